# Release 1.4: the 1.3 function laid out by the flow's own stages
#
# The level runs the flow's stages on the 1.3 sources in the 1.x slot, with
# the settings in flow/lanes1.tcl and its results under build/lanes1. It is
# signed off by signoff/dpd.toml.

LANES1_DIR ?= build/lanes1
LANES1_SETTINGS := flow/lanes1.tcl
LANES1_CONFIG := signoff/dpd.toml
LANES1_MAKE = $(MAKE) --no-print-directory FLOW_DIR=$(LANES1_DIR)/flow SYNTH_DIR=$(LANES1_DIR)/synth \
	FLOW_SETTINGS=$(LANES1_SETTINGS) FLOW_INPUTS=views/dpd.lef \
	EQUIV_DIR=$(LANES1_DIR)/equivalence EQUIV_DESIGN=$(ECO3_DIR)/design.json \
	DESIGN_FILES="$$(python3 scripts/eco_design.py files $(ECO3_DIR)/design.json)"

$(eval $(call level_targets,lanes1,LANES1,$(ECO3_DIR)/design.json))

# Hand-off views of 1.4, in the folder of the 1.x views
LANES1_VIEWS_DIR ?= build/views
LANES1_VIEWS_MAKE = $(MAKE) --no-print-directory VIEWS_DIR=$(LANES1_VIEWS_DIR) VIEWS_FLOW_DIR=$(LANES1_DIR)/flow \
	COMMITTED_VIEWS_DIR=views FLOW_SETTINGS=$(LANES1_SETTINGS)

# Own checks of the 1.4 layout
LANES1_CHECK_ARGS = CHECK_DEF=$(LANES1_DIR)/flow/final.def CHECK_GDS=$(LANES1_DIR)/flow/final.gds \
	CHECKS_DIR=$(LANES1_DIR)/checks CHECK_DESIGN=$(ECO3_DIR)/design.json CHECK_TESTS=$(ECO3_DIR)/src/tests/netlist \
	FLOW_SETTINGS=$(LANES1_SETTINGS) SPARES_DEF=$(LANES1_DIR)/flow/final.def
.PHONY: lanes1-checks lanes1-checks-fail
lanes1-checks: lanes1
	+$(MAKE) --no-print-directory $(LAYOUT_CHECKS) check-spares $(LANES1_CHECK_ARGS)
	+$(MAKE) --no-print-directory lanes1-check-views
lanes1-checks-fail: lanes1
	+$(MAKE) --no-print-directory check-spares-fails check-slvt-fails $(LANES1_CHECK_ARGS)
	+$(LANES1_MAKE) check-floorplan-fails
	+$(LANES1_MAKE) check-floorplan-supply-fails

# Picture of the 1.4 layout for the README
.PHONY: doc-picture-lanes1
doc-picture-lanes1: lanes1
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(LANES1_DIR)/flow/final.def PICTURE_PNG=runs/lanes1.png PICTURE_WIDTH=560 \
		$(OPENROAD) -exit flow/picture.tcl > $(LANES1_DIR)/flow/doc_picture.log 2>&1

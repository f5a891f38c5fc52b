# Release 2.1: the compact derivative of the 1.3 function
#
# The derivative runs the flow's own stages on the 1.3 sources, with the
# settings in flow/compact.tcl and its results under build/compact.

COMPACT_DIR ?= build/compact
COMPACT_SETTINGS := flow/compact.tcl
COMPACT_CONFIG := signoff/dpd_compact.toml
COMPACT_MAKE = $(MAKE) --no-print-directory FLOW_DIR=$(COMPACT_DIR)/flow SYNTH_DIR=$(COMPACT_DIR)/synth \
	FLOW_SETTINGS=$(COMPACT_SETTINGS) FLOW_INPUTS=views_compact/dpd.lef \
	EQUIV_DIR=$(COMPACT_DIR)/equivalence EQUIV_DESIGN=$(ECO3_DIR)/design.json \
	DESIGN_FILES="$$(python3 scripts/eco_design.py files $(ECO3_DIR)/design.json)"

$(eval $(call level_targets,compact,COMPACT,$(ECO3_DIR)/design.json))

# Hand-off views of 2.1 beside those of 1.4
COMPACT_VIEWS_DIR ?= build/views_compact
COMPACT_VIEWS_MAKE = $(MAKE) --no-print-directory VIEWS_DIR=$(COMPACT_VIEWS_DIR) VIEWS_FLOW_DIR=$(COMPACT_DIR)/flow \
	COMMITTED_VIEWS_DIR=views_compact

# Own checks of the 2.1 layout, with the derivative's settings
COMPACT_CHECK_ARGS = CHECK_DEF=$(COMPACT_DIR)/flow/final.def CHECK_GDS=$(COMPACT_DIR)/flow/final.gds \
	CHECKS_DIR=$(COMPACT_DIR)/checks CHECK_DESIGN=$(ECO3_DIR)/design.json CHECK_TESTS=$(ECO3_DIR)/src/tests/netlist \
	FLOW_SETTINGS=$(COMPACT_SETTINGS) SPARES_DEF=$(COMPACT_DIR)/flow/final.def
.PHONY: compact-checks compact-checks-fail
compact-checks: compact
	+$(MAKE) --no-print-directory layout-checks check-spares $(COMPACT_CHECK_ARGS)
	+$(MAKE) --no-print-directory compact-check-views
compact-checks-fail: compact
	+$(MAKE) --no-print-directory check-spares-fails $(COMPACT_CHECK_ARGS)
	+$(COMPACT_MAKE) check-floorplan-fails

# Picture of the 2.1 layout for the README
.PHONY: doc-picture-compact
doc-picture-compact: compact
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(COMPACT_DIR)/flow/final.def PICTURE_PNG=doc/layout.png PICTURE_WIDTH=560 \
		$(OPENROAD) -exit flow/picture.tcl > $(COMPACT_DIR)/flow/doc_picture.log 2>&1

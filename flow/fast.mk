# Release 3.1: the 1,228.8 MHz speed grade of the 1.3 function
#
# The speed grade runs the flow's own stages on the 1.3 sources in the 1.x
# outline, with the settings in flow/fast.tcl and its results under build/fast.

FAST_DIR ?= build/fast
FAST_SETTINGS := flow/fast.tcl
FAST_CONFIG := signoff/dpd_fast.toml
FAST_PERIOD_NS := 0.8138
FAST_PERIOD_PS := 813.8
FAST_MAKE = $(MAKE) --no-print-directory FLOW_DIR=$(FAST_DIR)/flow SYNTH_DIR=$(FAST_DIR)/synth \
	FLOW_SETTINGS=$(FAST_SETTINGS) FLOW_INPUTS=views/dpd.lef \
	EQUIV_DIR=$(FAST_DIR)/equivalence EQUIV_DESIGN=$(FAST_DIR)/design.json \
	DESIGN_FILES="$$(python3 scripts/eco_design.py files $(ECO3_DIR)/design.json)"

# Design description of the speed grade: that of 1.3 with core_clk at the new period
$(FAST_DIR)/design.sum: $(ECO3_DIR)/design.json scripts/eco_design.py flow/fast.mk content-check
	$(record_inputs)
$(FAST_DIR)/design.json: $(FAST_DIR)/design.sum
	python3 scripts/eco_design.py period $(ECO3_DIR)/design.json core_clk $(FAST_PERIOD_NS) > $@.new
	mv $@.new $@

.PHONY: fast-sources
fast-sources: $(FAST_DIR)/design.json
$(eval $(call level_targets,fast,FAST,$(FAST_DIR)/design.json))

# Hand-off views of 3.1 beside those of 1.4 and 2.1
FAST_VIEWS_DIR ?= build/views_fast
FAST_VIEWS_MAKE = $(MAKE) --no-print-directory VIEWS_DIR=$(FAST_VIEWS_DIR) VIEWS_FLOW_DIR=$(FAST_DIR)/flow \
	COMMITTED_VIEWS_DIR=views_fast FLOW_SETTINGS=$(FAST_SETTINGS) DPD_CORE_PERIOD=$(FAST_PERIOD_PS)

# Own checks of the 3.1 layout, with the speed grade's settings and clock
FAST_CHECK_ARGS = CHECK_DEF=$(FAST_DIR)/flow/final.def CHECK_GDS=$(FAST_DIR)/flow/final.gds \
	CHECKS_DIR=$(FAST_DIR)/checks CHECK_DESIGN=$(FAST_DIR)/design.json CHECK_TESTS=$(ECO3_DIR)/src/tests/netlist \
	FLOW_SETTINGS=$(FAST_SETTINGS) SPARES_DEF=$(FAST_DIR)/flow/final.def DPD_CORE_PERIOD=$(FAST_PERIOD_PS)
.PHONY: fast-checks fast-checks-fail
fast-checks: fast
	+$(MAKE) --no-print-directory layout-checks check-spares $(FAST_CHECK_ARGS)
	+$(MAKE) --no-print-directory fast-check-views
fast-checks-fail: fast
	+$(MAKE) --no-print-directory check-spares-fails check-slvt-fails $(FAST_CHECK_ARGS)
	+$(FAST_MAKE) check-floorplan-fails
	+$(FAST_MAKE) check-floorplan-supply-fails

# Picture of the 3.1 layout for the README
.PHONY: doc-picture-fast
doc-picture-fast: fast
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(FAST_DIR)/flow/final.def PICTURE_PNG=doc/layout.png PICTURE_WIDTH=560 \
		$(OPENROAD) -exit flow/picture.tcl > $(FAST_DIR)/flow/doc_picture.log 2>&1

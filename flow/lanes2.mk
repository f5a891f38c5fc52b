# Release 4.1: the two-lane derivative of the 1.3 function
#
# The derivative runs the flow's own stages on a copy of the 1.3 sources with
# CORR_LANES set to 2, with the settings in flow/lanes2.tcl and its results
# under build/lanes2.

LANES2_DIR ?= build/lanes2
LANES2_SETTINGS := flow/lanes2.tcl
LANES2_CONFIG := signoff/dpd_lanes2.toml
LANES2_LANES := 2
LANES2_MAKE = $(MAKE) --no-print-directory FLOW_DIR=$(LANES2_DIR)/flow SYNTH_DIR=$(LANES2_DIR)/synth \
	FLOW_SETTINGS=$(LANES2_SETTINGS) FLOW_INPUTS=views/dpd.lef \
	EQUIV_DIR=$(LANES2_DIR)/equivalence EQUIV_DESIGN=$(LANES2_DIR)/design.json \
	DESIGN_FILES="$$(python3 scripts/eco_design.py files $(LANES2_DIR)/design.json)"

# Sources of 4.1: those of 1.3 with the top's lane count set to two
$(LANES2_DIR)/sources.sum: $(ECO3_DIR)/sources.sum $(ECO3_DIR)/design.json scripts/eco_design.py flow/lanes2.mk content-check
	$(record_inputs)
$(LANES2_DIR)/design.json: $(LANES2_DIR)/sources.sum
	rm -rf $(LANES2_DIR)/src
	mkdir -p $(LANES2_DIR)
	cp -r $(ECO3_DIR)/src $(LANES2_DIR)/src
	python3 scripts/eco_design.py parameter $(LANES2_DIR)/src/rtl/dpd.sv CORR_LANES $(LANES2_LANES)
	python3 scripts/eco_design.py move $(LANES2_DIR)/src/design.json $(LANES2_DIR)/src > $@.new
	mv $@.new $@

.PHONY: lanes2-sources
lanes2-sources: $(LANES2_DIR)/design.json
$(eval $(call level_targets,lanes2,LANES2,$(LANES2_DIR)/design.json))

# Hand-off views of 4.1 beside those of 1.4, 2.1 and 3.1
LANES2_VIEWS_DIR ?= build/views_lanes2
LANES2_VIEWS_MAKE = $(MAKE) --no-print-directory VIEWS_DIR=$(LANES2_VIEWS_DIR) VIEWS_FLOW_DIR=$(LANES2_DIR)/flow \
	COMMITTED_VIEWS_DIR=views_lanes2 FLOW_SETTINGS=$(LANES2_SETTINGS)

# Own checks of the 4.1 layout, with the derivative's settings and sources
# Idle power takes full load over the first update and shows 1.4 over the
# same window, since the workload window of the bench mixes streaming alone
# with adaptation once the update is short.
LANES2_CHECK_ARGS = CHECK_DEF=$(LANES2_DIR)/flow/final.def CHECK_GDS=$(LANES2_DIR)/flow/final.gds \
	CHECKS_DIR=$(LANES2_DIR)/checks CHECK_DESIGN=$(LANES2_DIR)/design.json CHECK_TESTS=$(LANES2_DIR)/src/tests/netlist \
	FLOW_SETTINGS=$(LANES2_SETTINGS) SPARES_DEF=$(LANES2_DIR)/flow/final.def
.PHONY: lanes2-checks lanes2-checks-fail
lanes2-checks: lanes2 lanes1
	+$(MAKE) --no-print-directory $(filter-out check-idle-power,$(LAYOUT_CHECKS)) check-idle-power-update check-spares \
		$(LANES2_CHECK_ARGS)
	+$(MAKE) --no-print-directory lanes2-check-views
lanes2-checks-fail: lanes2
	+$(MAKE) --no-print-directory check-spares-fails check-slvt-fails check-idle-power-window-fails $(LANES2_CHECK_ARGS)
	+$(LANES2_MAKE) check-floorplan-fails
	+$(LANES2_MAKE) check-floorplan-supply-fails

# Picture of the 4.1 layout beside its run record
.PHONY: doc-picture-lanes2
doc-picture-lanes2: lanes2
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(LANES2_DIR)/flow/final.def PICTURE_PNG=runs/lanes2.png PICTURE_WIDTH=560 \
		$(OPENROAD) -exit flow/picture.tcl > $(LANES2_DIR)/flow/doc_picture.log 2>&1

# Flow stages from RTL to a routed database and GDS
#
# Each stage reruns only when the content of its inputs changes: a stage's
# .sum file holds their checksums and is rewritten only when these differ.

FLOW_DIR ?= build/flow
SYNTH_DIR ?= build/synth
KIT_DIR ?= build/kit
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
OPENROAD ?= openroad
PYTHON_EXE ?= python3
FLOW_SETTINGS ?=
# Files that the level's settings name, as inputs of the stages that read them
FLOW_INPUTS ?=
export FLOW_DIR SYNTH_DIR KIT_DIR FLOW_SETTINGS

ifndef DESIGN_FILES
DESIGN_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' 2>/dev/null)
endif
ifeq ($(strip $(DESIGN_FILES)),)
DESIGN_FILES := $(filter-out rtl/sim/% rtl/tests/%,$(wildcard rtl/*.sv rtl/*/*.sv))
endif
FUNC_SDC := constraints/dpd_func.sdc
KIT_FILES := $(addprefix $(KIT_DIR)/,tech.lef setRC.tcl make_tracks.tcl layers.tcl)
EARLY_DEF := $(FLOW_DIR)/2_place.def

.PHONY: synth floorplan place cts groute route finish eco early-inputs picture content-check
synth: $(SYNTH_DIR)/dpd.v
floorplan: $(FLOW_DIR)/1_floorplan.odb
place: $(FLOW_DIR)/2_place.odb
cts: $(FLOW_DIR)/3_cts.odb
groute: $(FLOW_DIR)/4_1_groute.odb
route: $(FLOW_DIR)/4_route.odb
eco: $(FLOW_DIR)/5_eco.odb
finish: $(FLOW_DIR)/final.odb
early-inputs: $(EARLY_DEF)
picture: $(FLOW_DIR)/2_place.png

# Record checksums of a stage's inputs, touching the file only when they change
# The list goes to a file of the shell's own, since two makes can record the same stage at once.
define record_inputs
	@mkdir -p $(dir $@)
	@new=$@.new.$$$$; sha256sum $(filter-out content-check,$^) > $$new; \
	if cmp -s $$new $@; then rm $$new; else mv $$new $@; echo "flow: inputs of $(notdir $(basename $@)) changed"; fi
endef

# Run a stage, keep its log and report its time
define run_stage
	@echo "flow: $(1) started"
	@start=$$(date +%s); \
	if $(2) > $(3) 2>&1; then \
		echo "flow: $(1) done in $$(( $$(date +%s) - start )) s, log in $(3)"; \
	else \
		tail -20 $(3); echo "flow: $(1) failed, log in $(3)"; exit 1; \
	fi
endef

content-check:

# Seven-layer stack
$(KIT_DIR)/stack.sum: flow/derive_stack.tcl $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
		$(PLATFORM_DIR)/setRC.tcl $(PLATFORM_DIR)/openRoad/make_tracks.tcl $(PLATFORM_DIR)/config.mk content-check
	$(record_inputs)
$(KIT_FILES) &: $(KIT_DIR)/stack.sum
	tclsh flow/derive_stack.tcl $(PLATFORM_DIR) $(KIT_DIR)

# Synthesis
$(SYNTH_DIR)/synth.sum: $(DESIGN_FILES) tools/synth.tcl flow/settings.tcl $(FUNC_SDC) $(KIT_DIR)/tech.lef $(FLOW_SETTINGS) content-check
	$(record_inputs)
$(SYNTH_DIR)/dpd.v: $(SYNTH_DIR)/synth.sum
	$(call run_stage,synthesis,$(SYNTH) $(SYNTH_DIR) $(KIT_DIR) $(FUNC_SDC) $(DESIGN_FILES),$(SYNTH_DIR)/synth.log)
	@grep -h "^cells\|^registers\|^area" $(SYNTH_DIR)/synth.log | sort -u

# Floorplan, pins, grid, taps and scan flops
$(FLOW_DIR)/floorplan.sum: $(SYNTH_DIR)/dpd.v $(FUNC_SDC) $(KIT_FILES) flow/setup.tcl flow/settings.tcl flow/floorplan.tcl \
		flow/pins.tcl flow/pdn.tcl flow/scan_swap.tcl $(FLOW_SETTINGS) $(FLOW_INPUTS) content-check
	$(record_inputs)
$(FLOW_DIR)/1_floorplan.odb: $(FLOW_DIR)/floorplan.sum
	$(call run_stage,floorplan,$(PNR) flow/floorplan.tcl,$(FLOW_DIR)/1_floorplan.log)

# Global placement
$(FLOW_DIR)/global.sum: $(FLOW_DIR)/1_floorplan.odb $(FUNC_SDC) $(KIT_DIR)/setRC.tcl flow/setup.tcl flow/settings.tcl flow/global_place.tcl $(FLOW_SETTINGS) content-check
	$(record_inputs)
$(FLOW_DIR)/2_1_global.odb: $(FLOW_DIR)/global.sum
	$(call run_stage,global placement,$(PNR) flow/global_place.tcl,$(FLOW_DIR)/2_1_global.log)

# Scan chains
$(FLOW_DIR)/stitch.sum: $(FLOW_DIR)/2_1_global.odb $(FUNC_SDC) $(KIT_DIR)/setRC.tcl flow/setup.tcl flow/settings.tcl flow/stitch.tcl flow/scan_stitch.tcl flow/pins.tcl $(FLOW_SETTINGS) $(FLOW_INPUTS) content-check
	$(record_inputs)
$(FLOW_DIR)/2_2_stitched.odb: $(FLOW_DIR)/stitch.sum
	$(call run_stage,scan stitching,$(PNR) flow/stitch.tcl,$(FLOW_DIR)/2_2_stitched.log)

# Detailed placement and repair
$(FLOW_DIR)/place.sum: $(FLOW_DIR)/2_2_stitched.odb $(FUNC_SDC) $(KIT_DIR)/setRC.tcl flow/setup.tcl flow/settings.tcl flow/place.tcl \
		flow/eco1_procs.tcl flow/eco2_procs.tcl $(FLOW_SETTINGS) content-check
	$(record_inputs)
$(FLOW_DIR)/2_place.odb: $(FLOW_DIR)/place.sum
	$(call run_stage,placement repair,$(PNR) flow/place.tcl,$(FLOW_DIR)/2_place.log)
	@grep -h "^worst slack\|^tns\|^Design area" $(FLOW_DIR)/2_place.log
$(FLOW_DIR)/2_place.def: $(FLOW_DIR)/2_place.odb

# Picture of the placement
$(FLOW_DIR)/2_place.png: $(FLOW_DIR)/2_place.def flow/picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$< PICTURE_PNG=$@ $(OPENROAD) -exit flow/picture.tcl > $(FLOW_DIR)/picture.log 2>&1
$(FLOW_DIR)/1_floorplan.def: $(FLOW_DIR)/1_floorplan.odb

# Floorplan and scan check, and its bad case, which must fail
.PHONY: check-floorplan check-floorplan-fails
check-floorplan: $(FLOW_DIR)/1_floorplan.def $(FLOW_DIR)/2_place.def
	CHECK_DEF=$(FLOW_DIR)/1_floorplan.def CHECK_STAGE=floorplan $(OPENROAD) -exit flow/check_floorplan.tcl
	CHECK_DEF=$(FLOW_DIR)/2_place.def CHECK_STAGE=placed $(OPENROAD) -exit flow/check_floorplan.tcl
check-floorplan-fails: $(FLOW_DIR)/2_place.def
	BAD_SOURCE_DEF=$(FLOW_DIR)/2_place.def BAD_DIR=$(FLOW_DIR)/bad $(OPENROAD) -exit tests/cases/bad_floorplan.tcl
	@if KIT_DIR=$(FLOW_DIR)/bad/kit CHECK_DEF=$(FLOW_DIR)/bad/2_place.def CHECK_STAGE=placed \
			$(OPENROAD) -exit flow/check_floorplan.tcl; then \
		echo "check: the bad case passed the floorplan check"; exit 1; \
	else \
		echo "check: the bad case failed the floorplan check, as it must"; \
	fi

# Supply strap bad case, for a level that names a pin_frame
.PHONY: check-floorplan-supply-fails
check-floorplan-supply-fails: $(FLOW_DIR)/2_place.def
	BAD_SOURCE_DEF=$(FLOW_DIR)/2_place.def BAD_DIR=$(FLOW_DIR)/bad $(OPENROAD) -exit tests/cases/bad_floorplan.tcl
	$(call expect_failure,CHECK_DEF=$(FLOW_DIR)/bad/supply.def CHECK_STAGE=placed $(OPENROAD) -exit flow/check_floorplan.tcl,$(FLOW_DIR)/bad/supply.log,^check: FAIL: 29 of 32 supply straps stand where views/dpd.lef has them)

# Clock trees and repair
$(FLOW_DIR)/cts.sum: $(FLOW_DIR)/2_place.odb $(FUNC_SDC) $(KIT_DIR)/setRC.tcl flow/setup.tcl flow/settings.tcl flow/layout_checks.tcl flow/cts.tcl $(FLOW_SETTINGS) content-check
	$(record_inputs)
$(FLOW_DIR)/3_cts.odb: $(FLOW_DIR)/cts.sum
	$(call run_stage,clock tree,$(PNR) flow/cts.tcl,$(FLOW_DIR)/3_cts.log)
	@grep -h "^clock: \|^scan: scan_en\|^worst slack\|^tns\|^Design area\|^flow: .* instances" $(FLOW_DIR)/3_cts.log
$(FLOW_DIR)/3_cts.def: $(FLOW_DIR)/3_cts.odb

# Global routing
$(FLOW_DIR)/groute.sum: $(FLOW_DIR)/3_cts.odb $(FUNC_SDC) $(KIT_DIR)/setRC.tcl $(KIT_DIR)/layers.tcl flow/setup.tcl flow/settings.tcl flow/layout_checks.tcl flow/global_route.tcl $(FLOW_SETTINGS) content-check
	$(record_inputs)
$(FLOW_DIR)/4_1_groute.odb: $(FLOW_DIR)/groute.sum
	$(call run_stage,global routing,$(PNR) flow/global_route.tcl,$(FLOW_DIR)/4_1_groute.log)
	@grep -h "^clock: \|GRT-9038\|^worst slack\|^tns\|^Design area\|^flow: .* instances" $(FLOW_DIR)/4_1_groute.log

# Detailed routing and fill
$(FLOW_DIR)/route.sum: $(FLOW_DIR)/4_1_groute.odb $(FUNC_SDC) $(KIT_DIR)/setRC.tcl $(KIT_DIR)/layers.tcl flow/setup.tcl flow/settings.tcl flow/layout_checks.tcl flow/route.tcl $(FLOW_SETTINGS) content-check
	$(record_inputs)
$(FLOW_DIR)/4_route.odb: $(FLOW_DIR)/route.sum
	$(call run_stage,detailed routing,$(PNR) flow/route.tcl,$(FLOW_DIR)/4_route.log)
	@grep -h "^clock: \|^flow: .* violations\|^worst slack\|^tns\|^Design area\|^flow: .* instances" $(FLOW_DIR)/4_route.log
$(FLOW_DIR)/4_route.def: $(FLOW_DIR)/4_route.odb

# Repair on the flow's own extraction, or on the SPEF files that ECO_PARASITICS names
# A sign-off run's parasitics are read only when named: read by default, they
# would be those of the stage's own result after the first sign-off, and
# could change the layout that was signed off.
ECO_PARASITICS ?=
export ECO_PARASITICS
$(FLOW_DIR)/eco.sum: $(FLOW_DIR)/4_route.odb $(if $(ECO_PARASITICS),$(wildcard $(ECO_PARASITICS)/*.spef)) $(FUNC_SDC) $(KIT_DIR)/setRC.tcl \
		$(KIT_DIR)/layers.tcl flow/setup.tcl flow/settings.tcl flow/layout_checks.tcl flow/eco.tcl $(FLOW_SETTINGS) content-check
	$(record_inputs)
$(FLOW_DIR)/5_eco.odb: $(FLOW_DIR)/eco.sum
	$(call run_stage,timing repair on routes,$(PNR) flow/eco.tcl,$(FLOW_DIR)/5_eco.log)
	@grep -h "^eco: \|^flow: .* violations\|^worst slack\|^tns\|^Design area\|^flow: .* instances" $(FLOW_DIR)/5_eco.log

# Final database, DEF and GDS
$(FLOW_DIR)/finish.sum: $(FLOW_DIR)/5_eco.odb $(KIT_DIR)/tech.lef flow/setup.tcl flow/settings.tcl flow/layout_checks.tcl flow/finish.tcl flow/gds.py $(FLOW_SETTINGS) content-check
	$(record_inputs)
$(FLOW_DIR)/final.odb: $(FLOW_DIR)/finish.sum
	$(call run_stage,final database,$(PNR) flow/finish.tcl,$(FLOW_DIR)/final.log)
	$(call run_stage,GDS,$(PYTHON_EXE) flow/gds.py $(FLOW_DIR)/final.def $(FLOW_DIR)/final.gds $(KIT_DIR)/tech.lef,$(FLOW_DIR)/gds.log)
	@grep -h "^gds: " $(FLOW_DIR)/gds.log
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(FLOW_DIR)/final.def PICTURE_PNG=$(FLOW_DIR)/final.png $(OPENROAD) -exit flow/picture.tcl > $(FLOW_DIR)/final_picture.log 2>&1
$(FLOW_DIR)/final.def $(FLOW_DIR)/final.gds $(FLOW_DIR)/final.png: $(FLOW_DIR)/final.odb

# Small picture of the routed layout for the README
.PHONY: doc-picture
doc-picture: $(FLOW_DIR)/final.def flow/picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$< PICTURE_PNG=doc/layout.png PICTURE_WIDTH=560 $(OPENROAD) -exit flow/picture.tcl > $(FLOW_DIR)/doc_picture.log 2>&1

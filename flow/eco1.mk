# Release 1.1 ECO on the released layout
#
# The ECO starts from the released database, which the 1.0 flow rebuilds, and
# reads the sign-off's parasitics of that layout, from a run of that check alone.

ECO1_DIR ?= build/eco1
ECO1_START ?= $(FLOW_DIR)/final.odb
ECO1_PARASITICS ?= $(ECO1_DIR)/release-parasitics/parasitics
ECO1_LOGIC_DIR := $(ECO1_DIR)/logic
ECO1_FLOW_DIR := $(ECO1_DIR)/flow
ECO1_NETLIST := $(ECO1_LOGIC_DIR)/dpd_clipped_logic.v
ECO1_REFERENCE := $(ECO1_DIR)/synth/dpd.v
ECO1_SCRIPTS := flow/eco1.tcl flow/eco1_procs.tcl flow/setup.tcl flow/settings.tcl flow/layout_checks.tcl $(FUNC_SDC) $(KIT_DIR)/setRC.tcl
ECO1_ENV = FLOW_DIR=$(ECO1_FLOW_DIR) ECO1_START=$(ECO1_START) ECO1_LOGIC=$(ECO1_NETLIST) \
	ECO1_REFERENCE=$(ECO1_REFERENCE) ECO1_PARASITICS=$(ECO1_PARASITICS)

.PHONY: eco1-logic eco1
eco1-logic: $(ECO1_NETLIST)
eco1: $(addprefix $(ECO1_FLOW_DIR)/,final.def final.gds final.odb final.v final.png)

# Sign-off parasitics of the released layout
$(ECO1_PARASITICS)/SS.spef $(ECO1_PARASITICS)/FF.spef &: $(FLOW_DIR)/final.def $(CONFIG)
	$(SIGNOFF) run $(CONFIG) --only parasitics --out $(dir $(ECO1_PARASITICS)) -j $(SIGNOFF_JOBS) \
		> $(ECO1_DIR)/release-parasitics.log 2>&1 || { tail -5 $(ECO1_DIR)/release-parasitics.log; exit 1; }
	@tail -2 $(ECO1_DIR)/release-parasitics.log

# Patch synthesis
$(ECO1_LOGIC_DIR)/logic.sum: eco/clipped_logic.sv eco/clipped_logic.sdc tools/eco1_synth.tcl $(KIT_DIR)/tech.lef content-check
	$(record_inputs)
$(ECO1_NETLIST): $(ECO1_LOGIC_DIR)/logic.sum
	$(call run_stage,patch synthesis,$(ECO1_SYNTH) $(ECO1_LOGIC_DIR) $(KIT_DIR) eco/clipped_logic.sdc dpd_clipped_logic eco/clipped_logic.sv,$(ECO1_LOGIC_DIR)/synth.log)
	@grep -h "^cells\|^registers\|^worst slack" $(ECO1_LOGIC_DIR)/synth.log

# Netlist edit
$(ECO1_FLOW_DIR)/edit.sum: $(ECO1_START) $(ECO1_NETLIST) $(ECO1_REFERENCE) $(ECO1_SCRIPTS) flow/eco1_edit.tcl content-check
	$(record_inputs)
$(ECO1_FLOW_DIR)/eco1_1_edit.odb: $(ECO1_FLOW_DIR)/edit.sum
	$(call run_stage,ECO netlist edit,$(ECO1_ENV) ECO1_STEP=edit $(PNR) flow/eco1.tcl,$(ECO1_FLOW_DIR)/eco1_1_edit.log)
	@grep -h "^eco1: " $(ECO1_FLOW_DIR)/eco1_1_edit.log

# Placement, clocks, scan and repair
# The parasitics' date line is left out of their checksum.
$(ECO1_FLOW_DIR)/place.sum: $(ECO1_FLOW_DIR)/eco1_1_edit.odb $(ECO1_PARASITICS)/SS.spef $(ECO1_PARASITICS)/FF.spef \
		$(ECO1_SCRIPTS) flow/eco1_place.tcl content-check
	@mkdir -p $(dir $@)
	@{ sha256sum $(filter-out %.spef content-check,$^); \
		for spef in $(filter %.spef,$^); do echo "$$(grep -v '^\*DATE' $$spef | sha256sum | cut -d' ' -f1)  $$spef"; done; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "eco1: inputs of place changed"; fi
$(ECO1_FLOW_DIR)/eco1_2_place.odb: $(ECO1_FLOW_DIR)/place.sum
	$(call run_stage,ECO placement and repair,$(ECO1_ENV) ECO1_STEP=place $(PNR) flow/eco1.tcl,$(ECO1_FLOW_DIR)/eco1_2_place.log)
	@grep -h "^eco1: \|^scan: chain\|^worst slack\|^tns" $(ECO1_FLOW_DIR)/eco1_2_place.log

# Incremental routing and fill
$(ECO1_FLOW_DIR)/route.sum: $(ECO1_FLOW_DIR)/eco1_2_place.odb $(ECO1_SCRIPTS) $(KIT_DIR)/layers.tcl flow/eco1_route.tcl content-check
	$(record_inputs)
$(ECO1_FLOW_DIR)/eco1_3_route.odb: $(ECO1_FLOW_DIR)/route.sum
	$(call run_stage,ECO routing,$(ECO1_ENV) ECO1_STEP=route $(PNR) flow/eco1.tcl,$(ECO1_FLOW_DIR)/eco1_3_route.log)
	@grep -h "^eco1: \|^flow: .* violations\|^scan: chain" $(ECO1_FLOW_DIR)/eco1_3_route.log

# Final database, DEF, netlist, GDS and picture
$(ECO1_FLOW_DIR)/finish.sum: $(ECO1_FLOW_DIR)/eco1_3_route.odb $(ECO1_SCRIPTS) $(KIT_DIR)/tech.lef flow/eco1_finish.tcl flow/gds.py flow/picture.tcl content-check
	$(record_inputs)
$(ECO1_FLOW_DIR)/final.odb: $(ECO1_FLOW_DIR)/finish.sum
	$(call run_stage,ECO final database,$(ECO1_ENV) ECO1_STEP=finish $(PNR) flow/eco1.tcl,$(ECO1_FLOW_DIR)/final.log)
	@grep -h "^eco1: \|^scan: \|^worst slack\|^tns" $(ECO1_FLOW_DIR)/final.log
	$(call run_stage,ECO GDS,$(PYTHON_EXE) flow/gds.py $(ECO1_FLOW_DIR)/final.def $(ECO1_FLOW_DIR)/final.gds $(KIT_DIR)/tech.lef,$(ECO1_FLOW_DIR)/gds.log)
	@grep -h "^gds: " $(ECO1_FLOW_DIR)/gds.log
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(ECO1_FLOW_DIR)/final.def PICTURE_PNG=$(ECO1_FLOW_DIR)/final.png $(OPENROAD) -exit flow/picture.tcl > $(ECO1_FLOW_DIR)/final_picture.log 2>&1
$(addprefix $(ECO1_FLOW_DIR)/,final.def final.gds final.v final.png): $(ECO1_FLOW_DIR)/final.odb

# Picture of the 1.1 layout for the README
.PHONY: doc-picture-eco1
doc-picture-eco1: $(ECO1_FLOW_DIR)/final.def flow/picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$< PICTURE_PNG=doc/layout.png PICTURE_WIDTH=560 $(OPENROAD) -exit flow/picture.tcl > $(ECO1_FLOW_DIR)/doc_picture.log 2>&1

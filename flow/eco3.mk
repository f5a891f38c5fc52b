# Release 1.3 clip flag in metal on the 1.2 layout
#
# The 1.3 sources are the 1.1 sources with a second patch, in a copy under
# build. The ECO maps the patch's logic onto spare cells of the released 1.2
# database and reroutes only the nets that it touches.

ECO3_START ?= $(ECO2_FLOW_DIR)/final.odb
ECO3_LOGIC_SOURCE := eco/clipping_logic.sv
ECO3_LOGIC_DIR := $(ECO3_DIR)/logic
ECO3_FLOW_DIR := $(ECO3_DIR)/flow
ECO3_NETLIST := $(ECO3_LOGIC_DIR)/dpd_clipping_logic.v
ECO3_SCRIPTS := flow/eco3.tcl flow/eco3_procs.tcl flow/eco2_procs.tcl flow/eco1_procs.tcl flow/setup.tcl flow/settings.tcl \
	flow/layout_checks.tcl $(FUNC_SDC) $(KIT_DIR)/setRC.tcl
ECO3_ENV = FLOW_DIR=$(ECO3_FLOW_DIR) ECO3_START=$(ECO3_START) ECO3_LOGIC=$(ECO3_NETLIST) \
	ECO3_LOGIC_SOURCE=$(ECO3_LOGIC_SOURCE)

.PHONY: eco3 eco3-synth eco3-logic
eco3: $(addprefix $(ECO3_FLOW_DIR)/,final.def final.gds final.odb final.v final.png)
eco3-synth: $(ECO3_DIR)/synth/dpd.v
eco3-logic: $(ECO3_NETLIST)

# Reference netlist of the patched RTL, for equivalence
$(ECO3_DIR)/synth/synth.sum: $(ECO3_DIR)/sources.sum $(ECO3_DIR)/design.json tools/synth.tcl $(FUNC_SDC) \
		$(KIT_DIR)/tech.lef content-check
	$(record_inputs)
$(ECO3_DIR)/synth/dpd.v: $(ECO3_DIR)/synth/synth.sum
	$(call run_stage,synthesis of 1.3,$(SYNTH) $(ECO3_DIR)/synth $(KIT_DIR) $(FUNC_SDC) \
		$$(python3 scripts/eco_design.py files $(ECO3_DIR)/design.json),$(ECO3_DIR)/synth/synth.log)
	@grep -h "^cells\|^registers\|^area" $(ECO3_DIR)/synth/synth.log | sort -u

# Patch synthesis onto the spare kinds
$(ECO3_LOGIC_DIR)/logic.sum: $(ECO3_LOGIC_SOURCE) eco/clipping_logic.sdc tools/eco3_synth.tcl $(KIT_DIR)/tech.lef content-check
	$(record_inputs)
$(ECO3_NETLIST): $(ECO3_LOGIC_DIR)/logic.sum
	$(call run_stage,patch synthesis,$(ECO3_SYNTH) $(ECO3_LOGIC_DIR) $(KIT_DIR) eco/clipping_logic.sdc dpd_clipping_logic $(ECO3_LOGIC_SOURCE),$(ECO3_LOGIC_DIR)/synth.log)
	@grep -h "^cells\|^worst slack" $(ECO3_LOGIC_DIR)/synth.log

# Spare assignment and netlist edit
$(ECO3_FLOW_DIR)/edit.sum: $(ECO3_START) $(ECO3_NETLIST) $(ECO3_LOGIC_SOURCE) $(ECO3_SCRIPTS) flow/eco3_edit.tcl content-check
	$(record_inputs)
$(ECO3_FLOW_DIR)/eco3_1_edit.odb: $(ECO3_FLOW_DIR)/edit.sum
	$(call run_stage,spare assignment,$(ECO3_ENV) ECO3_STEP=edit $(PNR) flow/eco3.tcl,$(ECO3_FLOW_DIR)/eco3_1_edit.log)
	@grep -h "^eco3: " $(ECO3_FLOW_DIR)/eco3_1_edit.log

# Routing of the touched nets
$(ECO3_FLOW_DIR)/route.sum: $(ECO3_FLOW_DIR)/eco3_1_edit.odb $(ECO3_SCRIPTS) $(KIT_DIR)/layers.tcl flow/eco3_route.tcl content-check
	$(record_inputs)
$(ECO3_FLOW_DIR)/eco3_2_route.odb: $(ECO3_FLOW_DIR)/route.sum
	$(call run_stage,ECO routing,$(ECO3_ENV) ECO3_STEP=route $(PNR) flow/eco3.tcl,$(ECO3_FLOW_DIR)/eco3_2_route.log)
	@grep -h "^eco3: \|^flow: .* violations\|^scan: chain" $(ECO3_FLOW_DIR)/eco3_2_route.log

# Final database, DEF, netlist, GDS and picture
$(ECO3_FLOW_DIR)/finish.sum: $(ECO3_FLOW_DIR)/eco3_2_route.odb $(ECO3_SCRIPTS) $(KIT_DIR)/tech.lef flow/eco3_finish.tcl \
		flow/gds.py flow/picture.tcl content-check
	$(record_inputs)
$(ECO3_FLOW_DIR)/final.odb: $(ECO3_FLOW_DIR)/finish.sum
	$(call run_stage,ECO final database,$(ECO3_ENV) ECO3_STEP=finish $(PNR) flow/eco3.tcl,$(ECO3_FLOW_DIR)/final.log)
	@grep -h "^eco3: \|^scan: \|^worst slack\|^tns" $(ECO3_FLOW_DIR)/final.log
	$(call run_stage,ECO GDS,$(PYTHON_EXE) flow/gds.py $(ECO3_FLOW_DIR)/final.def $(ECO3_FLOW_DIR)/final.gds $(KIT_DIR)/tech.lef,$(ECO3_FLOW_DIR)/gds.log)
	@grep -h "^gds: " $(ECO3_FLOW_DIR)/gds.log
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(ECO3_FLOW_DIR)/final.def PICTURE_PNG=$(ECO3_FLOW_DIR)/final.png $(OPENROAD) -exit flow/picture.tcl > $(ECO3_FLOW_DIR)/final_picture.log 2>&1
$(addprefix $(ECO3_FLOW_DIR)/,final.def final.gds final.v final.png): $(ECO3_FLOW_DIR)/final.odb

# Picture of the 1.3 layout for the README
.PHONY: doc-picture-eco3
doc-picture-eco3: $(ECO3_FLOW_DIR)/final.def flow/picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$< PICTURE_PNG=doc/layout.png PICTURE_WIDTH=560 $(OPENROAD) -exit flow/picture.tcl > $(ECO3_FLOW_DIR)/doc_picture.log 2>&1

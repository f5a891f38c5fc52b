# Release 1.2 spare cells on the released 1.1 layout

ECO2_DIR ?= build/eco2
ECO2_START ?= $(ECO1_FLOW_DIR)/final.odb
ECO2_FLOW_DIR := $(ECO2_DIR)/flow
ECO2_SCRIPTS := flow/eco2.tcl flow/eco2_procs.tcl flow/eco1_procs.tcl flow/setup.tcl flow/settings.tcl flow/layout_checks.tcl \
	$(FUNC_SDC) $(KIT_DIR)/setRC.tcl
ECO2_ENV = FLOW_DIR=$(ECO2_FLOW_DIR) ECO2_START=$(ECO2_START)

.PHONY: eco2
eco2: $(addprefix $(ECO2_FLOW_DIR)/,final.def final.gds final.odb final.v final.png)

# Spare clusters, ties and fill
$(ECO2_FLOW_DIR)/place.sum: $(ECO2_START) $(ECO2_SCRIPTS) flow/eco2_place.tcl content-check
	$(record_inputs)
$(ECO2_FLOW_DIR)/eco2_1_place.odb: $(ECO2_FLOW_DIR)/place.sum
	$(call run_stage,spare placement,$(ECO2_ENV) ECO2_STEP=place $(PNR) flow/eco2.tcl,$(ECO2_FLOW_DIR)/eco2_1_place.log)
	@grep -h "^spares: \(dense\|placed\|took\|each\)" $(ECO2_FLOW_DIR)/eco2_1_place.log

# Incremental routing of the tie nets and fill
$(ECO2_FLOW_DIR)/route.sum: $(ECO2_FLOW_DIR)/eco2_1_place.odb $(ECO2_SCRIPTS) $(KIT_DIR)/layers.tcl flow/eco2_route.tcl content-check
	$(record_inputs)
$(ECO2_FLOW_DIR)/eco2_2_route.odb: $(ECO2_FLOW_DIR)/route.sum
	$(call run_stage,spare routing,$(ECO2_ENV) ECO2_STEP=route $(PNR) flow/eco2.tcl,$(ECO2_FLOW_DIR)/eco2_2_route.log)
	@grep -h "^eco2: \|^flow: .* violations\|^scan: chain" $(ECO2_FLOW_DIR)/eco2_2_route.log

# Final database, DEF, netlist, GDS and picture
$(ECO2_FLOW_DIR)/finish.sum: $(ECO2_FLOW_DIR)/eco2_2_route.odb $(ECO2_SCRIPTS) $(KIT_DIR)/tech.lef flow/eco2_finish.tcl \
		flow/gds.py flow/picture.tcl content-check
	$(record_inputs)
$(ECO2_FLOW_DIR)/final.odb: $(ECO2_FLOW_DIR)/finish.sum
	$(call run_stage,spare final database,$(ECO2_ENV) ECO2_STEP=finish $(PNR) flow/eco2.tcl,$(ECO2_FLOW_DIR)/final.log)
	@grep -h "^eco2: \|^scan: \|^worst slack\|^tns" $(ECO2_FLOW_DIR)/final.log
	$(call run_stage,spare GDS,$(PYTHON_EXE) flow/gds.py $(ECO2_FLOW_DIR)/final.def $(ECO2_FLOW_DIR)/final.gds $(KIT_DIR)/tech.lef,$(ECO2_FLOW_DIR)/gds.log)
	@grep -h "^gds: " $(ECO2_FLOW_DIR)/gds.log
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(ECO2_FLOW_DIR)/final.def PICTURE_PNG=$(ECO2_FLOW_DIR)/final.png $(OPENROAD) -exit flow/picture.tcl > $(ECO2_FLOW_DIR)/final_picture.log 2>&1
$(addprefix $(ECO2_FLOW_DIR)/,final.def final.gds final.v final.png): $(ECO2_FLOW_DIR)/final.odb

# Picture of the 1.2 layout for the README
.PHONY: doc-picture-eco2
doc-picture-eco2: $(ECO2_FLOW_DIR)/final.def flow/picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$< PICTURE_PNG=doc/layout.png PICTURE_WIDTH=560 $(OPENROAD) -exit flow/picture.tcl > $(ECO2_FLOW_DIR)/doc_picture.log 2>&1

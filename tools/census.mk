# Router's timer for the timer census

CENSUS_PNR ?= laypnr -no_splash -exit -threads 2
CENSUS_JOINT_INPUTS ?= 1
census_router = CENSUS_JOINT_INPUTS=$(1) CENSUS_VIEWS=$(CENSUS_VIEWS) CENSUS_PROBES=$(CENSUS_DIR)/probes.txt \
	DPD_CORE_PERIOD=$(FAST_PERIOD_PS) CENSUS_SCRIPT=$(2) $(CENSUS_PNR) tools/census_router.tcl

.PHONY: census-joint-off

# Time every arc, one corner a session
$(CENSUS_DIR)/router_%.log: $(CENSUS_SCRIPT) tools/census_router.tcl
	CENSUS_CORNER=$* $(call census_router,$(CENSUS_JOINT_INPUTS),$(CENSUS_SCRIPT)) > $@.part 2>&1
	mv $@.part $@

# Time the probes in the routed 3.0 block at SS
$(CENSUS_DIR)/design_router_ss.log: $(CENSUS_DIR)/probes.txt scripts/census_design.tcl tools/census_router.tcl
	CENSUS_CORNER=ss $(call census_router,$(CENSUS_JOINT_INPUTS),scripts/census_design.tcl) > $@.part 2>&1
	mv $@.part $@

# Time the arcs and the probes again with joint inputs off (set_joint_inputs 0)
# The barred cells then no longer part, so the comparison must fail its check
# of the method, and its counts show what the setting leaves.
$(CENSUS_DIR)/joint_off/router_ss.log: $(CENSUS_SCRIPT) tools/census_router.tcl
	@mkdir -p $(dir $@)
	CENSUS_CORNER=ss $(call census_router,0,$(CENSUS_SCRIPT)) > $@.part 2>&1
	mv $@.part $@
$(CENSUS_DIR)/joint_off/design_router_ss.log: $(CENSUS_DIR)/probes.txt scripts/census_design.tcl tools/census_router.tcl
	@mkdir -p $(dir $@)
	CENSUS_CORNER=ss $(call census_router,0,scripts/census_design.tcl) > $@.part 2>&1
	mv $@.part $@
census-joint-off: $(CENSUS_DIR)/joint_off/router_ss.log $(CENSUS_DIR)/joint_off/design_router_ss.log \
		$(CENSUS_DIR)/signoff_ss.log $(CENSUS_DIR)/design_signoff_ss.log
	$(call expect_failure,$(call census_compare,ss,$(CENSUS_DIR)/joint_off) --table $(CENSUS_DIR)/joint_off/census_ss.tsv \
		--design $(CENSUS_DIR)/joint_off/design_router_ss.log $(CENSUS_DIR)/design_signoff_ss.log,$(CENSUS_DIR)/joint_off/census.log,^compare_census: FAIL: .* barred cells part by 2 ps or less)
	grep -E 'layout:|routed block' $(CENSUS_DIR)/joint_off/census.log

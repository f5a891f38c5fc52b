# Timer census of the combinational cells

CENSUS_DIR ?= build/census
CENSUS_CORNERS ?= ss ff
CENSUS_STA ?= sta -no_splash -threads 2 -exit
CENSUS_VIEWS ?= $(FAST_VIEWS_DIR)
CENSUS_BARRED ?= OA33x* AO33x* OA331* OA332* AO331* AO332*
CENSUS_SCRIPT := $(CENSUS_DIR)/census.tcl
census_compare = $(PYTHON_EXE) scripts/compare_census.py $(CENSUS_DIR)/census_arcs_$(1).tsv \
	$(2)/router_$(1).log $(CENSUS_DIR)/signoff_$(1).log --barred '$(CENSUS_BARRED)'

.PHONY: census census-fails
.PRECIOUS: $(CENSUS_DIR)/router_%.log $(CENSUS_DIR)/signoff_%.log
census: $(CENSUS_CORNERS:%=$(CENSUS_DIR)/census_%.tsv)

# Write the netlist, constraints, arc list and timing script from the SS libraries
$(CENSUS_SCRIPT): scripts/census_netlist.py
	$(PYTHON_EXE) scripts/census_netlist.py $(CENSUS_DIR)

# Time every arc in the sign-off timer, one corner a session
$(CENSUS_DIR)/signoff_%.log: $(CENSUS_SCRIPT)
	CENSUS_CORNER=$* $(CENSUS_STA) $(CENSUS_SCRIPT) > $@.part 2>&1
	mv $@.part $@

# List the probe instances of the 3.0 netlist: inputs on one signal, and every 20th other
$(CENSUS_DIR)/probes.txt: $(CENSUS_DIR)/router_ss.log $(CENSUS_DIR)/signoff_ss.log $(CENSUS_VIEWS)/dpd.v \
		scripts/compare_census.py
	$(call census_compare,ss,$(CENSUS_DIR)) --table $(CENSUS_DIR)/census_cells_ss.tsv --netlist $(CENSUS_VIEWS)/dpd.v --probes $@

# Time the probes in the routed 3.0 block at SS, in the sign-off timer
$(CENSUS_DIR)/design_signoff_ss.log: $(CENSUS_DIR)/probes.txt scripts/census_design.tcl
	CENSUS_CORNER=ss CENSUS_VIEWS=$(CENSUS_VIEWS) CENSUS_PROBES=$< DPD_CORE_PERIOD=$(FAST_PERIOD_PS) \
		$(CENSUS_STA) scripts/census_design.tcl > $@.part 2>&1
	mv $@.part $@

# Compare the timers cell by cell, and at SS in the routed block too
$(CENSUS_DIR)/census_ss.tsv: $(CENSUS_DIR)/design_router_ss.log $(CENSUS_DIR)/design_signoff_ss.log
	$(call census_compare,ss,$(CENSUS_DIR)) --table $@ --netlist $(CENSUS_VIEWS)/dpd.v \
		--design $(CENSUS_DIR)/design_router_ss.log $(CENSUS_DIR)/design_signoff_ss.log
$(CENSUS_DIR)/census_%.tsv: $(CENSUS_DIR)/router_%.log $(CENSUS_DIR)/signoff_%.log scripts/compare_census.py
	$(call census_compare,$*,$(CENSUS_DIR)) --table $@ --netlist $(CENSUS_VIEWS)/dpd.v

# Cut the router's SS log short, which the comparison must refuse
census-fails: $(CENSUS_DIR)/router_ss.log $(CENSUS_DIR)/signoff_ss.log
	@mkdir -p $(CENSUS_DIR)/bad
	head -n 12000 $(CENSUS_DIR)/router_ss.log > $(CENSUS_DIR)/bad/router_ss.log
	$(call expect_failure,$(PYTHON_EXE) scripts/compare_census.py $(CENSUS_DIR)/census_arcs_ss.tsv \
		$(CENSUS_DIR)/bad/router_ss.log $(CENSUS_DIR)/signoff_ss.log --table $(CENSUS_DIR)/bad/census_ss.tsv,$(CENSUS_DIR)/bad/census.log,^compare_census: FAIL: router .* no end line)

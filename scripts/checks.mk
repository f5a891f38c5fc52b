# Own checks of the layout, netlist and GDS

CHECKS_DIR ?= build/checks
CHECK_DEF ?= $(FLOW_DIR)/final.def
CHECK_NETLIST ?= $(CHECK_DEF)
CHECK_GDS ?= $(FLOW_DIR)/final.gds
CHECK_OPENROAD ?= openroad -no_splash -exit
CHECK_STA ?= sta -no_splash -exit
PYTHON_EXE ?= python3
BAD_DIR := $(CHECKS_DIR)/bad
comma := ,

# Design description and netlist benches of the release under check
CHECK_DESIGN ?= design.json
CHECK_TESTS ?= tests/netlist
export DESIGN_JSON := $(CHECK_DESIGN)
export NETLIST_TESTS := $(CHECK_TESTS)

.PHONY: checks checks-fail check-scan check-xprop check-slvt check-idle-power check-grid-tracks check-gds-layers \
	check-m1-access check-views check-spares
.PHONY: check-scan-fails check-xprop-fails check-slvt-fails check-idle-power-fails check-grid-tracks-fails \
	check-gds-layers-fails check-m1-access-fails check-views-fails check-spares-fails

LAYOUT_CHECKS := check-scan check-xprop check-slvt check-idle-power check-grid-tracks check-gds-layers check-m1-access \
	check-layout-floorplan

# Layout for the spare check's bad cases
SPARES_DEF ?= build/lanes1/flow/final.def

# Checks of the 1.4 layout and its views
.PHONY: layout-checks check-layout-floorplan
checks: lanes1-checks
layout-checks: $(LAYOUT_CHECKS)
checks-fail: check-scan-fails check-xprop-fails check-slvt-fails check-idle-power-fails check-grid-tracks-fails \
	check-gds-layers-fails check-m1-access-fails check-views-fails check-spares-fails

# Expect a check to fail on its bad case
# $(1) is the check's command, $(2) its log, $(3) a pattern that the log must
# hold, so that the failure is the one the bad case was made for.
define expect_failure
	@mkdir -p $(dir $(2))
	@if $(1) > $(2) 2>&1; then \
		cat $(2); echo "check: the bad case passed, log in $(2)"; exit 1; \
	elif ! grep -q -E '$(3)' $(2); then \
		cat $(2); echo "check: the bad case failed for another reason, log in $(2)"; exit 1; \
	else \
		grep -E 'FAIL' $(2) | tail -3; echo "check: the bad case failed, as it must"; \
	fi
endef

# Macros, pins and scan chains of the final layout
check-layout-floorplan:
	CHECK_DEF=$(CHECK_DEF) CHECK_STAGE=placed $(CHECK_OPENROAD) flow/check_floorplan.tcl

# Scan shift through every chain
check-scan:
	scripts/scan.sh $(CHECK_DEF) $(CHECKS_DIR)/scan

check-scan-fails:
	BAD_SOURCE_DEF=$(CHECK_DEF) BAD_CASE=scan BAD_DEF=$(BAD_DIR)/scan.def $(CHECK_OPENROAD) tests/cases/bad_netlist.tcl
	$(call expect_failure,scripts/scan.sh $(BAD_DIR)/scan.def $(BAD_DIR)/scan,$(BAD_DIR)/scan.log,^scan: chain 3 on core_clk FAILED)
	BAD_SOURCE_DEF=$(CHECK_DEF) BAD_CASE=scan_hold BAD_DEF=$(BAD_DIR)/scan_hold.def $(CHECK_OPENROAD) tests/cases/bad_netlist.tcl
	$(call expect_failure,scripts/scan.sh $(BAD_DIR)/scan_hold.def $(BAD_DIR)/scan_hold,$(BAD_DIR)/scan_hold.log,^scan: FAIL: chain 5 ends at scan_hold_5)

# No unknown control output after reset
check-xprop:
	scripts/xprop.sh $(CHECK_DEF) $(CHECKS_DIR)/xprop

check-xprop-fails:
	BAD_SOURCE_DEF=$(CHECK_DEF) BAD_CASE=xprop BAD_DEF=$(BAD_DIR)/xprop.def $(CHECK_OPENROAD) tests/cases/bad_netlist.tcl
	$(call expect_failure,scripts/xprop.sh $(BAD_DIR)/xprop.def $(BAD_DIR)/xprop,$(BAD_DIR)/xprop.log,^xprop: unknown in [1-9][0-9]* samples of tx_out_valid)
	BAD_SOURCE_DEF=$(CHECK_DEF) BAD_CASE=scan_hold BAD_DEF=$(BAD_DIR)/scan_hold.def $(CHECK_OPENROAD) tests/cases/bad_netlist.tcl
	$(call expect_failure,scripts/xprop.sh $(BAD_DIR)/scan_hold.def $(BAD_DIR)/xprop_scan_hold,$(BAD_DIR)/xprop_scan_hold.log,^xprop: scan_out other than 0 in [1-9][0-9]* samples)

# SLVT share of the standard cells
check-slvt:
	CHECK_FILE=$(CHECK_NETLIST) $(CHECK_OPENROAD) scripts/slvt.tcl

check-slvt-fails:
	tests/cases/bad_slvt.sh $(BAD_DIR)/slvt.v
	$(call expect_failure,CHECK_FILE=$(BAD_DIR)/slvt.v $(CHECK_OPENROAD) scripts/slvt.tcl,$(BAD_DIR)/slvt.log,^slvt: FAIL: SLVT share 75.00% of 4 standard cells)

# Idle power against full load
check-idle-power:
	scripts/idle_power.sh $(CHECK_DEF) $(CHECKS_DIR)/idle_power

check-idle-power-fails: check-idle-power-window-fails
	BAD_SOURCE_DEF=$(CHECK_DEF) BAD_CASE=power BAD_DEF=$(BAD_DIR)/power.def $(CHECK_OPENROAD) tests/cases/bad_netlist.tcl
	$(call expect_failure,scripts/idle_power.sh $(BAD_DIR)/power.def $(BAD_DIR)/idle_power,$(BAD_DIR)/idle_power.log,^idle_power: FAIL: idle [0-9.]+ mW is (1[5-9]|[2-9][0-9]|[0-9]{3})[.])

# Idle power over the first update, beside a second layout over the same window
# The second layout is that of 1.4, whose one-lane update outlasts the
# window of a shorter update. A first layout over the limit still hands its
# window on, so that both shares are seen.
IDLE_UPDATE_DIR = $(CHECKS_DIR)/idle_power_update
IDLE_REFERENCE_DEF ?= build/lanes1/flow/final.def
IDLE_REFERENCE_DESIGN ?= $(ECO3_DIR)/design.json
IDLE_REFERENCE_TESTS ?= $(ECO3_DIR)/src/tests/netlist
IDLE_REFERENCE_DIR = $(CHECKS_DIR)/idle_power_reference
.PHONY: check-idle-power-update lanes2-check-idle-power check-idle-power-window-fails
check-idle-power-update:
	@rm -f $(IDLE_UPDATE_DIR)/share.txt $(IDLE_REFERENCE_DIR)/share.txt
	-FULL_LOAD_WINDOW=update scripts/idle_power.sh $(CHECK_DEF) $(IDLE_UPDATE_DIR)
	-window=$$(sed -n 's/.* from_ns=\([0-9]*\) to_ns=\([0-9]*\) .*/\1,\2/p' $(IDLE_UPDATE_DIR)/share.txt) && \
		test -n "$$window" && DESIGN_JSON=$(IDLE_REFERENCE_DESIGN) NETLIST_TESTS=$(IDLE_REFERENCE_TESTS) \
		FULL_LOAD_WINDOW=fixed FULL_LOAD_WINDOW_NS=$$window scripts/idle_power.sh $(IDLE_REFERENCE_DEF) $(IDLE_REFERENCE_DIR)
	@status=0; for result in $(IDLE_UPDATE_DIR)/share.txt $(IDLE_REFERENCE_DIR)/share.txt; do \
		if [ -s $$result ]; then \
			awk '{ for (i = 1; i <= NF; i++) { split($$i, pair, "="); field[pair[1]] = pair[2] } \
				printf "idle_power: %-30s idle %s of %s mW, %6s%%, over the %-8s window from %s to %s ns, %s\n", \
				field["layout"], field["idle_mw"], field["full_load_mw"], field["share_pct"], field["window"], \
				field["from_ns"], field["to_ns"], field["verdict"] }' $$result; \
			grep -q ' verdict=PASS$$' $$result || status=1; \
		else \
			echo "idle_power: FAIL: no share in $$result"; status=1; \
		fi; \
	done; exit $$status

# The 4.1 layout over its update window, beside 1.4 over the same window
lanes2-check-idle-power: lanes2
	+$(MAKE) --no-print-directory check-idle-power-update $(LANES2_CHECK_ARGS)

# Full-load windows of made workload logs, with the stream's activity
# The good log must give its update window, and the bad ones fail on the
# missing trigger, the unparsed cycle count, a fixed window outside the
# update and a stream that stops inside the window.
WINDOW_CASES := $(BAD_DIR)/window
check-idle-power-window-fails:
	tests/cases/window_logs.sh $(WINDOW_CASES)
	FULL_LOAD_WINDOW=update scripts/idle_power.sh --window $(WINDOW_CASES)/good.log 0.909 $(WINDOW_CASES)/streaming.tsv \
		> $(WINDOW_CASES)/good.txt
	@cat $(WINDOW_CASES)/good.txt; grep -q '^idle_power: workload: full load over the update window from 17659 to 46805 ns' \
		$(WINDOW_CASES)/good.txt || { echo "check: the good log gave another window"; exit 1; }
	$(call expect_failure,FULL_LOAD_WINDOW=update scripts/idle_power.sh --window $(WINDOW_CASES)/no_trigger.log 0.909,$(WINDOW_CASES)/no_trigger.txt,^idle_power: FAIL: no update 0 trigger line)
	$(call expect_failure,FULL_LOAD_WINDOW=update scripts/idle_power.sh --window $(WINDOW_CASES)/unparsed.log 0.909,$(WINDOW_CASES)/unparsed.txt,^idle_power: FAIL: unparsed UPDATE_CYCLES line of update 0)
	$(call expect_failure,FULL_LOAD_WINDOW=fixed FULL_LOAD_WINDOW_NS=17168$(comma)65749 scripts/idle_power.sh --window $(WINDOW_CASES)/good.log 0.909,$(WINDOW_CASES)/outside.txt,^idle_power: FAIL: the fixed window from 17168 to 65749 ns is not inside)
	$(call expect_failure,FULL_LOAD_WINDOW=update scripts/idle_power.sh --window $(WINDOW_CASES)/good.log 0.909 $(WINDOW_CASES)/short_stream.tsv,$(WINDOW_CASES)/short_stream.txt,^idle_power: FAIL: tx_in_valid is 440 cycles off)

# Power grid share of the M6 and M7 tracks
check-grid-tracks:
	CHECK_DEF=$(CHECK_DEF) $(CHECK_OPENROAD) scripts/grid_tracks.tcl

check-grid-tracks-fails:
	BAD_SOURCE_DEF=$(CHECK_DEF) BAD_DEF=$(BAD_DIR)/grid.def $(CHECK_OPENROAD) tests/cases/bad_grid.tcl
	$(call expect_failure,CHECK_DEF=$(BAD_DIR)/grid.def $(CHECK_OPENROAD) scripts/grid_tracks.tcl,$(BAD_DIR)/grid.log,^grid_tracks: FAIL: grid share M6 [3-9][0-9])

# No shape above M7 in the GDS
check-gds-layers:
	$(PYTHON_EXE) scripts/gds_layers.py $(CHECK_GDS)

check-gds-layers-fails:
	$(PYTHON_EXE) tests/cases/gds_cases.py $(BAD_DIR)/gds
	$(PYTHON_EXE) scripts/gds_layers.py $(BAD_DIR)/gds/good.gds
	$(call expect_failure,$(PYTHON_EXE) scripts/gds_layers.py $(BAD_DIR)/gds/bad_m8.gds,$(BAD_DIR)/gds.log,^gds_layers: FAIL: 1 shapes above M7 .M8 1,)

# Router M1 over the cells' V0 cuts, on the whole die
check-m1-access:
	$(PYTHON_EXE) scripts/m1_access.py $(CHECK_GDS)

check-m1-access-fails:
	@mkdir -p $(BAD_DIR)
	$(PYTHON_EXE) tests/cases/bad_m1_access.py $(CHECK_GDS) $(BAD_DIR)/m1_access.gds
	$(call expect_failure,$(PYTHON_EXE) scripts/m1_access.py $(BAD_DIR)/m1_access.gds,$(BAD_DIR)/m1_access.log,^m1: FAIL: 1 router M1 shapes widen)

# Spare cells: mix, tie-offs, reach and placement
check-spares:
	CHECK_DEF=$(CHECK_DEF) $(CHECK_OPENROAD) scripts/check_spares.tcl

check-spares-fails:
	BAD_SOURCE_DEF=$(SPARES_DEF) BAD_CASE=tie BAD_DEF=$(BAD_DIR)/spares_tie.def $(CHECK_OPENROAD) tests/cases/bad_spares.tcl
	$(call expect_failure,CHECK_DEF=$(BAD_DIR)/spares_tie.def $(CHECK_OPENROAD) scripts/check_spares.tcl,$(BAD_DIR)/spares_tie.log,^spares: FAIL: spare_c07_nand2_1/B is on net spare_c08_low. not on spare_c07_low$$)
	BAD_SOURCE_DEF=$(SPARES_DEF) BAD_CASE=halo BAD_DEF=$(BAD_DIR)/spares_halo.def $(CHECK_OPENROAD) tests/cases/bad_spares.tcl
	$(call expect_failure,CHECK_DEF=$(BAD_DIR)/spares_halo.def $(CHECK_OPENROAD) scripts/check_spares.tcl,$(BAD_DIR)/spares_halo.log,^spares: FAIL: spare_c31_nor2_1 lies within 1.08 um of macro u_corr_mem.u_macro$$)

# Abstract in a parent, and timing models against flat timing at SS and FF
MODEL_CORNERS := ss ff
check-views: $(VIEWS_DIR)/dpd.lef $(VIEWS_DIR)/dpd.v $(VIEW_KIT_FILES) $(VIEWS_SDC) \
		$(foreach corner,$(MODEL_CORNERS),$(VIEWS_DIR)/dpd_$(corner).lib $(VIEWS_DIR)/dpd_$(corner).spef)
	$(CHECK_OPENROAD) scripts/check_abstract.tcl
	$(foreach corner,$(MODEL_CORNERS),scripts/check_model.sh $(corner) $(CHECKS_DIR)/model &&) true

check-views-fails: $(VIEWS_DIR)/dpd.lef $(VIEWS_DIR)/dpd.v $(VIEW_KIT_FILES) $(VIEWS_SDC) \
		$(foreach corner,$(MODEL_CORNERS),$(VIEWS_DIR)/dpd_$(corner).spef)
	$(PYTHON_EXE) tests/cases/bad_abstract.py $(VIEWS_DIR)/dpd.lef $(BAD_DIR)/views/dpd.lef
	$(call expect_failure,CHECK_LEF=$(BAD_DIR)/views/dpd.lef $(CHECK_OPENROAD) scripts/check_abstract.tcl,$(BAD_DIR)/abstract.log,^abstract: FAIL: u_dpd_0/tx_out_valid on M4 is on the east edge. frozen west)
	BAD_CASE=wires BAD_DIR=$(BAD_DIR)/views FLOW_DIR=$(VIEWS_FLOW_DIR) $(PNR) tests/cases/bad_model.tcl > $(BAD_DIR)/views/wires.log 2>&1
	$(call expect_failure,scripts/check_model.sh ss $(BAD_DIR)/model $(BAD_DIR)/views/dpd_ss.lib,$(BAD_DIR)/model_wires.log,^model: FAIL: ss: [0-9]+ of 208 figures differ by more than 2.0 ps)
	BAD_CASE=corners BAD_DIR=$(BAD_DIR)/views FLOW_DIR=$(VIEWS_FLOW_DIR) $(PNR) tests/cases/bad_model.tcl > $(BAD_DIR)/views/corners.log 2>&1
	$(call expect_failure,scripts/check_model.sh ff $(BAD_DIR)/model $(BAD_DIR)/views/dpd_ff.lib,$(BAD_DIR)/model_corners.log,^model: FAIL: ff: core_clk period: model 8[0-9][0-9][.])

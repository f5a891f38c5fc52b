# Own checks of the 1.1 to 1.3 ECO layouts
# The Makefile does not include this file or the ECO stages, which start from
# the 1.0 layout of the RTL before release 1.4 and run at the commit that the
# README names.

# Checks that only the 1.2 and 1.3 layouts pass, and the DEF for their bad cases
ECO2_CHECKS := check-spares
ECO3_CHECKS := check-spares check-metal-only
SPARES_DEF ?= $(ECO2_DIR)/flow/final.def

# The 1.3 layout, whose fix uses spares, for the bad case of a used spare
ECO3_DIR ?= build/eco3
SPARES_USED_DEF ?= $(ECO3_DIR)/flow/final.def

.PHONY: eco1-checks eco2-checks eco3-checks check-metal-only check-patch-timing
eco1-checks:
	$(MAKE) layout-checks CHECK_DEF=$(ECO1_DIR)/flow/final.def CHECK_GDS=$(ECO1_DIR)/flow/final.gds \
		CHECKS_DIR=$(ECO1_DIR)/checks CHECK_DESIGN=$(ECO1_DIR)/design.json CHECK_TESTS=$(ECO1_DIR)/src/tests/netlist
eco2-checks:
	$(MAKE) layout-checks $(ECO2_CHECKS) CHECK_DEF=$(ECO2_DIR)/flow/final.def CHECK_GDS=$(ECO2_DIR)/flow/final.gds \
		CHECKS_DIR=$(ECO2_DIR)/checks CHECK_DESIGN=$(ECO1_DIR)/design.json CHECK_TESTS=$(ECO1_DIR)/src/tests/netlist
eco3-checks:
	$(MAKE) layout-checks check-views $(ECO3_CHECKS) CHECK_DEF=$(ECO3_DIR)/flow/final.def CHECK_GDS=$(ECO3_DIR)/flow/final.gds \
		CHECKS_DIR=$(ECO3_DIR)/checks CHECK_DESIGN=$(ECO3_DIR)/design.json CHECK_TESTS=$(ECO3_DIR)/src/tests/netlist

# Masks that 1.3 changes against 1.2: the same cells in the same places, and
# only the layers that the ECO routes on or takes released wires off
METAL_ONLY_BEFORE ?= $(ECO2_DIR)/flow/final.gds
METAL_ONLY_LAYERS ?= V1,M2,V2,M3,V3,M4
check-metal-only:
	$(PYTHON_EXE) scripts/gds_diff.py $(METAL_ONLY_BEFORE) $(CHECK_GDS) --allow $(METAL_ONLY_LAYERS)

# Paths through the used spares and the nets they tap, on the sign-off's parasitics of 1.3 and 1.2
# The 1.2 run times the nets that the 1.3 run lists, so it gives the slack before the change.
SIGNOFF_OUT ?= build/signoff
check-patch-timing:
	@mkdir -p $(ECO3_DIR)/checks $(ECO2_DIR)/checks
	PATCH_NETLIST=$(ECO3_DIR)/flow/final.v PATCH_SPEF_DIR=$(SIGNOFF_OUT)/dpd_eco3/parasitics \
		PATCH_OUTPUT=$(ECO3_DIR)/checks/patch_timing.txt PATCH_TAPS=$(ECO3_DIR)/checks/patch_taps.txt \
		$(CHECK_STA) scripts/patch_timing.tcl 2>&1 | grep "^patch_timing" ; test $${PIPESTATUS[0]} -eq 0
	PATCH_NETLIST=$(ECO2_DIR)/flow/final.v PATCH_SPEF_DIR=$(SIGNOFF_OUT)/dpd_eco2/parasitics \
		PATCH_OUTPUT=$(ECO2_DIR)/checks/patch_timing.txt PATCH_TAPS=$(ECO3_DIR)/checks/patch_taps.txt \
		$(CHECK_STA) scripts/patch_timing.tcl 2>&1 | grep "^patch_timing" ; test $${PIPESTATUS[0]} -eq 0

check-patch-timing-fails:
	$(call expect_failure,PATCH_NETLIST=$(ECO2_DIR)/flow/final.v PATCH_SPEF_DIR=$(SIGNOFF_OUT)/dpd_eco2/parasitics \
		PATCH_OUTPUT=$(BAD_DIR)/patch_timing.txt PATCH_TAPS=$(BAD_DIR)/no_taps.txt $(CHECK_STA) scripts/patch_timing.tcl,$(BAD_DIR)/patch_timing.log,^patch_timing: FAIL: no spare drives a load)

check-metal-only-fails:
	$(call expect_failure,$(PYTHON_EXE) scripts/gds_diff.py $(METAL_ONLY_BEFORE) $(CHECK_GDS) --allow V1$(comma)M2$(comma)V2$(comma)M3$(comma)V3,$(BAD_DIR)/metal_only.log,^gds_diff: FAIL: M4 differ outside)

check-spares-used-fails:
	BAD_SOURCE_DEF=$(SPARES_USED_DEF) BAD_CASE=used BAD_DEF=$(BAD_DIR)/spares_used.def $(CHECK_OPENROAD) tests/cases/bad_spares.tcl
	$(call expect_failure,CHECK_DEF=$(BAD_DIR)/spares_used.def $(CHECK_OPENROAD) scripts/check_spares.tcl,$(BAD_DIR)/spares_used.log,^spares: FAIL: spare_c[0-9]{2}_nand2_[0-9]/A does not matter with B tied low .NAND2x1_ASAP7_75t_R)

# dpd block build

SHELL := /bin/bash
.DEFAULT_GOAL := help

SIGNOFF ?= signoff
CONFIG := signoff/dpd.toml
ECO1_CONFIG := signoff/dpd_eco1.toml
ECO2_CONFIG := signoff/dpd_eco2.toml
ECO3_CONFIG := signoff/dpd_eco3.toml
ECO1_DIR ?= build/eco1
ECO2_DIR ?= build/eco2
ECO3_DIR ?= build/eco3
export ECO1_DIR ECO2_DIR ECO3_DIR

include tools/tools.mk
include flow/flow.mk
include flow/eco1.mk
include flow/eco2.mk
include flow/eco3.mk
include flow/levels.mk
include flow/compact.mk
include flow/fast.mk
include flow/lanes2.mk
include flow/views.mk
include tools/equivalence.mk
include tools/checks.mk
include scripts/checks.mk
include scripts/census.mk
include tools/census.mk

.PHONY: help test unit signoff

help:
	@echo "make test      checks of every landing (specification, bench, flow to placement, equivalence, each level's constraints)"
	@echo "make unit      unit testbenches (make unit-eco1, unit-eco3: those that 1.1 and 1.3 touch, on their sources)"
	@echo "make synth     synthesis"
	@echo "make place     floorplan, scan and placement"
	@echo "make finish    clock trees, routing, ECO, final database and GDS"
	@echo "make eco1      release 1.1: the patched sources, their synthesis and the ECO on the 1.0 layout"
	@echo "make eco2      release 1.2: spare cells on the 1.1 layout"
	@echo "make eco3      release 1.3: the clip flag in metal on the spares of the 1.2 layout"
	@echo "make compact   release 2.0: the compact derivative, the flow's stages on the 1.3 sources"
	@echo "make fast      release 3.0: the 1,228.8 MHz speed grade, the flow's stages on the 1.3 sources"
	@echo "make lanes2    release 4.0: the two-lane derivative, the flow's stages on the 1.3 sources with two lanes"
	@echo "make views     hand-off views of the 1.3 layout in build/views (compact-views, fast-views, lanes2-views: 2.0, 3.0, 4.0)"
	@echo "make checks    the project's own checks on the four 1.x layouts, and on the 1.3 views (compact-checks, fast-checks, lanes2-checks)"
	@echo "make census    the router's timer against the sign-off timer on every combinational cell, and on the 3.0 block (after make fast-views)"
	@echo "make signoff   the seven layouts from a clean checkout, then their sign-offs and the own checks"

# Run the checks of every landing
test:
	.ci/checks

# Run the unit testbenches
unit:
	tools/unit.sh $(UNIT)

# Run the unit benches that the 1.1 patch touches, on the 1.1 sources
ECO1_UNITS ?= regs actuator
.PHONY: unit-eco1
unit-eco1: $(ECO1_DIR)/design.json
	$(foreach name,$(ECO1_UNITS),UNIT_ROOT=$(ECO1_DIR)/src tools/unit.sh $(name) &&) true

# Run the unit benches that the 1.3 patch touches, on the 1.3 sources
ECO3_UNITS ?= regs
.PHONY: unit-eco3
unit-eco3: $(ECO3_DIR)/design.json
	$(foreach name,$(ECO3_UNITS),UNIT_ROOT=$(ECO3_DIR)/src tools/unit.sh $(name) &&) true

# Release 1.1: the 1.0 sources with the ECO patch, in a copy under build
ECO1_PATCH := eco/clipped.patch
ECO1_SOURCES := design.json $(sort $(shell find rtl tb model sim tests/netlist tests/cases tests/unit -type f -not -name '*.pyc'))
.PHONY: eco1-sources eco1-synth
eco1-sources: $(ECO1_DIR)/design.json
eco1-synth: $(ECO1_DIR)/synth/dpd.v

$(ECO1_DIR)/sources.sum: $(ECO1_PATCH) $(ECO1_SOURCES) scripts/eco_design.py content-check
	$(record_inputs)
$(ECO1_DIR)/design.json: $(ECO1_DIR)/sources.sum
	rm -rf $(ECO1_DIR)/src
	mkdir -p $(ECO1_DIR)/src
	@echo "eco1: copying $(words $(ECO1_SOURCES)) source files to $(ECO1_DIR)/src"
	@cp --parents $(ECO1_SOURCES) $(ECO1_DIR)/src/
	patch -s -p1 -d $(ECO1_DIR)/src < $(ECO1_PATCH)
	python3 scripts/eco_design.py move $(ECO1_DIR)/src/design.json $(ECO1_DIR)/src > $@

# Reference netlist of the patched RTL, for equivalence
$(ECO1_DIR)/synth/synth.sum: $(ECO1_DIR)/sources.sum $(ECO1_DIR)/design.json tools/synth.tcl $(FUNC_SDC) \
		$(KIT_DIR)/tech.lef content-check
	$(record_inputs)
$(ECO1_DIR)/synth/dpd.v: $(ECO1_DIR)/synth/synth.sum
	$(call run_stage,synthesis of 1.1,$(SYNTH) $(ECO1_DIR)/synth $(KIT_DIR) $(FUNC_SDC) \
		$$(python3 scripts/eco_design.py files $(ECO1_DIR)/design.json),$(ECO1_DIR)/synth/synth.log)
	@grep -h "^cells\|^registers\|^area" $(ECO1_DIR)/synth/synth.log | sort -u

# Build the seven layouts to GDS and the views, then run the sign-offs and the own checks
# The views are those of 1.3, 2.0, 3.0 and 4.0, which their sign-offs hold to the committed ones.
# Two sign-offs run at a time, at 6 cores each: 1.0 while the ECOs build, and
# 1.3 once its layout is built, then 1.1 after 1.0, 1.2 after 1.3, 2.0
# after 1.1, 3.0 after 1.2 and 4.0 after 2.0. With make -j 4 the own checks run beside them.
# A sign-off run keeps its exit status in build/signoff-status, so that the
# level's own checks run whatever its verdict. make signoff then fails if any
# sign-off failed, and make signoff-1.0 (and the others) if its own did.
SIGNOFF_JOBS ?= 6
SIGNOFF_ARGS ?=
SIGNOFF_STATUS_DIR := build/signoff-status
SIGNOFF_LEVELS := 1.0 1.1 1.2 1.3 2.0 3.0 4.0
.PHONY: $(addprefix signoff-,$(SIGNOFF_LEVELS)) $(addprefix signoff-run-,$(SIGNOFF_LEVELS))
.PHONY: $(addprefix checks-,$(SIGNOFF_LEVELS))
signoff: $(addprefix signoff-run-,$(SIGNOFF_LEVELS)) $(addprefix checks-,$(SIGNOFF_LEVELS))
	@status=0; for level in $(SIGNOFF_LEVELS); do \
	  code=$$(cat $(SIGNOFF_STATUS_DIR)/$$level 2>/dev/null || echo missing); \
	  echo "signoff: $$level exit status $$code"; \
	  [ "$$code" = 0 ] || status=1; \
	done; exit $$status

# Run one sign-off and keep its exit status
# A missing status, as after an interrupted run, counts as a failure.
define run_signoff
	@mkdir -p $(SIGNOFF_STATUS_DIR)
	@rm -f $(SIGNOFF_STATUS_DIR)/$(2)
	$(SIGNOFF) run $(1) -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS); echo $$? > $(SIGNOFF_STATUS_DIR)/$(2)
endef
$(addprefix signoff-,$(SIGNOFF_LEVELS)): signoff-%: signoff-run-%
	@code=$$(cat $(SIGNOFF_STATUS_DIR)/$* 2>/dev/null || echo missing); \
	echo "signoff: $* exit status $$code"; [ "$$code" = 0 ]

signoff-run-1.0: finish
	$(call run_signoff,$(CONFIG),1.0)
signoff-run-1.1: eco1 | signoff-run-1.0
	$(call run_signoff,$(ECO1_CONFIG),1.1)
signoff-run-1.2: eco2 | signoff-run-1.3
	$(call run_signoff,$(ECO2_CONFIG),1.2)
signoff-run-1.3: eco3 eco3-synth views
	$(call run_signoff,$(ECO3_CONFIG),1.3)
checks-1.0: finish
	$(MAKE) layout-checks
checks-1.1: eco1
	$(MAKE) eco1-checks
checks-1.2: eco2
	$(MAKE) eco2-checks
checks-1.3: eco3 views | signoff-run-1.2 signoff-run-1.3
	$(MAKE) eco3-checks check-patch-timing
signoff-run-2.0: compact compact-views | signoff-run-1.1
	$(call run_signoff,$(COMPACT_CONFIG),2.0)
checks-2.0: compact compact-views | signoff-run-2.0
	$(MAKE) compact-checks compact-checks-fail
signoff-run-3.0: fast fast-views | signoff-run-1.2
	$(call run_signoff,$(FAST_CONFIG),3.0)
checks-3.0: fast fast-views | signoff-run-3.0
	$(MAKE) fast-checks fast-checks-fail
signoff-run-4.0: lanes2 lanes2-views | signoff-run-2.0
	$(call run_signoff,$(LANES2_CONFIG),4.0)
checks-4.0: lanes2 lanes2-views | signoff-run-4.0
	$(MAKE) lanes2-checks lanes2-checks-fail

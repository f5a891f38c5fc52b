# dpd block build

SHELL := /bin/bash
.DEFAULT_GOAL := help

SIGNOFF ?= signoff
CONFIG := signoff/dpd.toml
ECO1_DIR ?= build/eco1
ECO3_DIR ?= build/eco3
export ECO1_DIR ECO3_DIR

include tools/tools.mk
include flow/flow.mk
include flow/levels.mk
include flow/lanes1.mk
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
	@echo "make test      checks of every landing (specification, bench, flows to placement, equivalence, each level's constraints)"
	@echo "make unit      unit testbenches (make unit-eco1, unit-eco3: those that the 1.1 and 1.3 patches touch, on their sources)"
	@echo "make lanes1    release 1.4: the 1.3 function, the flow's stages in the 1.x slot, in build/lanes1"
	@echo "make compact   release 2.1: the compact derivative, the flow's stages on the 1.3 sources"
	@echo "make fast      release 3.1: the 1,228.8 MHz speed grade, the flow's stages on the 1.3 sources"
	@echo "make lanes2    release 4.1: the two-lane derivative, the flow's stages on the 1.3 sources with two lanes"
	@echo "make lanes1-views compact-views fast-views lanes2-views   hand-off views of 1.4, 2.1, 3.1 and 4.1"
	@echo "make checks    the project's own checks on the 1.4 layout and its views (compact-checks, fast-checks, lanes2-checks)"
	@echo "make census    the router's timer against the sign-off timer on every combinational cell, and on the 3.1 block (after make fast-views)"
	@echo "make signoff   the four layouts from a clean checkout, then their sign-offs and the own checks"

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

# Sources of the 1.1 function: the 1.0 sources with the first patch, in a copy under build
ECO1_PATCH := eco/clipped.patch
ECO1_SOURCES := design.json $(sort $(shell find rtl tb model sim tests/netlist tests/cases tests/unit -type f -not -name '*.pyc'))
.PHONY: eco1-sources eco3-sources
eco1-sources: $(ECO1_DIR)/design.json

$(ECO1_DIR)/sources.sum: $(ECO1_PATCH) $(ECO1_SOURCES) scripts/eco_design.py content-check
	$(record_inputs)
$(ECO1_DIR)/design.json: $(ECO1_DIR)/sources.sum
	rm -rf $(ECO1_DIR)/src
	mkdir -p $(ECO1_DIR)/src
	@echo "eco1: copying $(words $(ECO1_SOURCES)) source files to $(ECO1_DIR)/src"
	@cp --parents $(ECO1_SOURCES) $(ECO1_DIR)/src/
	patch -s -p1 -d $(ECO1_DIR)/src < $(ECO1_PATCH)
	python3 scripts/eco_design.py move $(ECO1_DIR)/src/design.json $(ECO1_DIR)/src > $@

# Sources of the 1.3 function: those of 1.1 with the clip flag patch
ECO3_PATCH := eco/clipping.patch
eco3-sources: $(ECO3_DIR)/design.json

$(ECO3_DIR)/sources.sum: $(ECO1_DIR)/sources.sum $(ECO1_DIR)/design.json $(ECO3_PATCH) \
		scripts/eco_design.py content-check
	$(record_inputs)
$(ECO3_DIR)/design.json: $(ECO3_DIR)/sources.sum
	rm -rf $(ECO3_DIR)/src
	mkdir -p $(ECO3_DIR)
	cp -r $(ECO1_DIR)/src $(ECO3_DIR)/src
	patch -s -p1 -d $(ECO3_DIR)/src < $(ECO3_PATCH)
	python3 scripts/eco_design.py move $(ECO3_DIR)/src/design.json $(ECO3_DIR)/src > $@

# Build the four layouts to GDS and their views, then run the sign-offs and the own checks
# The sign-offs run one at a time, 1.4 first, since 4.1's idle check reads
# the 1.4 layout over the same window. With make -j 4 the own checks run
# beside them. A sign-off run keeps its exit status in build/signoff-status,
# so that the level's own checks run whatever its verdict. make signoff then
# fails if any sign-off failed, and make signoff-1.4 (and the others) if its
# own did.
SIGNOFF_JOBS ?= 10
SIGNOFF_ARGS ?=
SIGNOFF_STATUS_DIR := build/signoff-status
SIGNOFF_LEVELS := 1.4 4.1 2.1 3.1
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

signoff-run-1.4: lanes1 lanes1-views
	$(call run_signoff,$(LANES1_CONFIG),1.4)
checks-1.4: lanes1 lanes1-views | signoff-run-1.4
	$(MAKE) lanes1-checks lanes1-checks-fail
signoff-run-4.1: lanes2 lanes2-views | signoff-run-1.4
	$(call run_signoff,$(LANES2_CONFIG),4.1)
checks-4.1: lanes1 lanes2 lanes2-views | signoff-run-4.1
	$(MAKE) lanes2-checks lanes2-checks-fail
signoff-run-2.1: compact compact-views | signoff-run-4.1
	$(call run_signoff,$(COMPACT_CONFIG),2.1)
checks-2.1: compact compact-views | signoff-run-2.1
	$(MAKE) compact-checks compact-checks-fail
signoff-run-3.1: fast fast-views | signoff-run-2.1
	$(call run_signoff,$(FAST_CONFIG),3.1)
checks-3.1: fast fast-views | signoff-run-3.1
	$(MAKE) fast-checks fast-checks-fail

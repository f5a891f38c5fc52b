# dpd block build

SHELL := /bin/bash
.DEFAULT_GOAL := help

SIGNOFF ?= signoff
CONFIG := signoff/dpd.toml

include tools/tools.mk
include flow/flow.mk
include flow/views.mk
include tools/equivalence.mk
include tools/checks.mk
include scripts/checks.mk

.PHONY: help test unit signoff signoff-early

help:
	@echo "make test      checks of every landing (specification, bench, flow to placement, equivalence)"
	@echo "make unit      unit testbenches"
	@echo "make synth     synthesis"
	@echo "make place     floorplan, scan and placement"
	@echo "make finish    clock trees, routing, ECO, final database and GDS"
	@echo "make views     hand-off views of the final layout in build/views"
	@echo "make checks    the project's own checks on the final layout and its views"
	@echo "make signoff   the layout from a clean checkout to GDS and views, then the sign-off and the own checks"

# Run the checks of every landing
test:
	.ci/checks

# Run the unit testbenches
unit:
	tools/unit.sh $(UNIT)

# Build to GDS and the views, then run the sign-off and the own checks
# The sign-off holds the committed views to the ones just built.
SIGNOFF_JOBS ?= 6
SIGNOFF_ARGS ?=
signoff: finish views
	$(SIGNOFF) run $(CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS)
	$(MAKE) checks

# dpd block build

SHELL := /bin/bash
.DEFAULT_GOAL := help

SIGNOFF ?= signoff
CONFIG := signoff/dpd.toml

include tools/tools.mk
include flow/flow.mk
include tools/equivalence.mk
include tools/checks.mk
include scripts/checks.mk

.PHONY: help test unit signoff signoff-early

help:
	@echo "make test      checks of every landing (specification, bench, flow to placement, equivalence)"
	@echo "make unit      unit testbenches"
	@echo "make synth     synthesis"
	@echo "make place     floorplan, scan and placement"
	@echo "make signoff   every level from a clean checkout to GDS, then the sign-off"

# Run the checks of every landing
test:
	.ci/checks

# Run the unit testbenches
unit:
	tools/unit.sh $(UNIT)

# Run the whole sign-off
signoff:
	$(SIGNOFF) run $(CONFIG)

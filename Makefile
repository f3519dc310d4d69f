# RF ingress canceller build
.DEFAULT_GOAL := help
PYTHON ?= python3
BUILD ?= build

-include tools/tools.mk
-include flow/flow.mk

.PHONY: help vectors

help:
	@echo "targets: vectors sim synth place-part place-top eqcheck early floorplan-check ci"

# Test vectors from the reference model
vectors:
	$(PYTHON) model/gen_cases.py --out tests/cases

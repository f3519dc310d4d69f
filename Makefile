# RF ingress canceller build
.DEFAULT_GOAL := help
PYTHON ?= python3
BUILD ?= build

# An ECO in eco/NAME on the routed top (flow/eco.mk) is built with
# make ECO_NAME=NAME; checks and hand-off then take its top
ECO_NAME ?=

-include tools/tools.mk
-include flow/flow.mk
-include flow/eco.mk
-include flow/fill.mk
-include flow/views.mk
-include checks/checks.mk
-include checks/eco_bench.mk
-include checks/assertions.mk
-include checks/power.mk
-include checks/fill_parasitics.mk

.PHONY: help vectors model-check vectors-check signoff-bench ci signoff

help:
	@echo "targets: ci signoff vectors sim synth place-part route-part place-top route-top eco gds-top views handoff equivalence early checks fill-trial"

# Test vectors from the reference model
vectors:
	$(PYTHON) model/gen_cases.py --out tests/cases

# Model checks, and the committed vectors against a fresh run of their generator
model-check:
	$(PYTHON) model/test_model.py

vectors-check:
	rm -rf $(BUILD)/cases
	$(PYTHON) model/gen_cases.py --out $(BUILD)/cases > /dev/null
	diff -r -q -x README.rst -x '*_bad' tests/cases $(BUILD)/cases

# Sign-off's design, bench, coverage and mutant checks at both levels
SIGNOFF_JOBS ?= 8

signoff-bench:
	@status=0; \
	signoff run -j $(SIGNOFF_JOBS) signoff/ric_part.toml --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/part_bench || status=1; \
	signoff run -j $(SIGNOFF_JOBS) signoff/ric_top.toml --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/top_bench || status=1; \
	exit $$status

# Continuous integration, in the order that fails soonest
CI_STEPS := model-check vectors-check sim-all check-clock-gates check-clock-gates-bad check-assertions-bad signoff-bench synth ci-flow \
  equivalence early

ci:
	scripts/ci_steps.sh $(CI_STEPS)

# Both levels from a clean checkout to GDS, an ECO on the top where
# ECO_NAME names one, the whole sign-off of each and the own checks. The top's flow
# takes the partition's routed views only if they exist when make starts, so
# each level gets a make of its own. SIGNOFF_FLAGS passes --record or
# --release to every sign-off run. A failed sign-off or check doesn't stop
# the rest, and the target fails at the end. CHECKS_JOBS runs the own checks
# side by side.
CHECKS_JOBS ?= 1

signoff:
	@status=0; \
	$(MAKE) --no-print-directory views-part && { $(MAKE) --no-print-directory signoff-part || status=1; } || status=1; \
	$(MAKE) --no-print-directory views-top && { $(MAKE) --no-print-directory signoff-top || status=1; } || status=1; \
	$(if $(ECO_NAME),$(MAKE) --no-print-directory eco-views eco-report signoff-eco || status=1;) \
	$(MAKE) --no-print-directory -k -j$(CHECKS_JOBS) checks || status=1; \
	exit $$status

# An ECO's bench and vectors on the tree's RTL, run by run

ifneq ($(ECO_NAME),)

.PHONY: eco-sim-base

# The runs that the ECO changes (ECO_BASE_FAILS, set in eco/NAME/settings.mk)
# must fail on the tree's RTL, and only on the responses of the register at
# ECO_BASE_ADDR. Every other run must pass. A run that ends without a verdict of
# the bench, or that fails on any other output, is wrong either way.
# ECO_BASE_RTL names another design file whose RTL stands in for the tree's,
# such as the copy's own, on which the target must fail.
ECO_BASE := $(ECO)/base
ECO_BASE_RTL ?= design.json
ECO_BASE_FAILS ?=
ECO_BASE_ADDR ?=
ECO_BASE_TIMEOUT ?= 600

# Design file with the tree's RTL and the copy's bench, vectors and run list
$(ECO_BASE)/design.json: $(ECO_SRC)/design.json FORCE
	@mkdir -p $(@D)
	@$(PYTHON) -c 'import json, sys; \
	  design = json.load(open(sys.argv[1])); \
	  design["files"] = json.load(open(sys.argv[2]))["files"]; \
	  open(sys.argv[3], "w").write(json.dumps(design, indent=2) + "\n")' $< $(ECO_BASE_RTL) $@
	@echo "$@: RTL of $(ECO_BASE_RTL), bench and vectors of $(ECO_SRC)"

eco-sim-base: $(ECO_BASE)/design.json
	@test -n "$(ECO_BASE_FAILS)" && test -n "$(ECO_BASE_ADDR)" \
	  || { echo "eco-sim-base: eco/$(ECO_NAME)/settings.mk sets no ECO_BASE_FAILS or ECO_BASE_ADDR"; exit 1; }
	@mkdir -p $(ECO_BASE)/sim
	@$(JSON_GET) $< bench.plusargs > $(ECO_BASE)/runs.txt
	@for name in $(ECO_BASE_FAILS); do \
	  grep -Eq "(^| )\+test=$$name( |$$)" $(ECO_BASE)/runs.txt || { echo "eco-sim-base: $< has no run $$name"; exit 1; }; \
	done
	@wrong=0; runs=0; \
	while read -r args; do \
	  name=$$(echo "$$args" | sed -n 's/.*+test=\([^ ]*\).*/\1/p'); \
	  log=$(ECO_BASE)/sim/$$name.log; \
	  rm -f $$log; \
	  begin=$$(date +%s); \
	  timeout $(ECO_BASE_TIMEOUT) $(MAKE) --no-print-directory sim SIM_DESIGN=$< SIM_DIR=$(ECO_BASE)/sim \
	    SIM_ARGS="$$args" SIM_LOG=$$log < /dev/null > $(ECO_BASE)/sim/$$name.make.log 2>&1; \
	  status=$$?; \
	  seconds=$$(( $$(date +%s) - begin )); \
	  failed=$$(grep -c '^edge [0-9]*: ' $$log 2>/dev/null); \
	  elsewhere=$$(grep '^edge [0-9]*: ' $$log 2>/dev/null | grep -vc ' addr $(ECO_BASE_ADDR) '); \
	  if [ $$status -eq 0 ]; then seen=pass; \
	  elif [ $$status -eq 124 ]; then seen="time-out after $(ECO_BASE_TIMEOUT) s"; \
	  elif ! grep -q '^BENCH FAIL' $$log 2>/dev/null; then seen="no verdict (exit $$status)"; \
	  elif [ "$$failed" -gt 0 ] && [ "$$elsewhere" -eq 0 ]; then seen=fail; \
	  else seen="fail on other outputs ($$elsewhere of $$failed shown)"; fi; \
	  case " $(ECO_BASE_FAILS) " in *" $$name "*) must=fail;; *) must=pass;; esac; \
	  if [ "$$seen" = "$$must" ]; then verdict=ok; else verdict=WRONG; wrong=$$((wrong + 1)); fi; \
	  if [ "$$seen" = fail ]; then \
	    seen="fail ($$(sed -n 's/.* \([0-9]*\) checks failed in test.*/\1/p' $$log | head -1) checks, those shown all at address $(ECO_BASE_ADDR))"; \
	  fi; \
	  cycles=$$(printf '%d' 0x$$(head -1 $(ECO_SRC)/tests/cases/$$name/meta.hex 2>/dev/null || echo 0)); \
	  echo "$$verdict $$name: $$seen, must $$must, $$cycles cycles, $$seconds s"; \
	  runs=$$((runs + 1)); \
	done < $(ECO_BASE)/runs.txt; \
	echo "eco-sim-base: $$((runs - wrong)) of $$runs runs as required"; \
	test $$runs -gt 0 && test $$wrong -eq 0

endif

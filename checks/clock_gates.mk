# Clock gate outputs rise only with their clock, on one bench run of the RTL

CLOCK_GATE_DESIGN ?= design.json
CLOCK_GATE_RUN ?= +test=shapes
CLOCK_GATE_TIMEOUT ?= 300
CLOCK_GATE_CHECKER := checks/clock_gate_check.sv
CLOCK_GATE_BAD := tests/cases/clock_gate_bad/ric_clock_gate.sv
CLOCK_GATE_OUT = $(CHECKS_OUT)/clock_gates

CLOCK_GATE_RTL = $(shell $(JSON_GET) $(CLOCK_GATE_DESIGN) files)
CLOCK_GATE_BENCH = $(shell $(JSON_GET) $(CLOCK_GATE_DESIGN) bench.files) $(CLOCK_GATE_CHECKER)
CLOCK_GATE_TOP = $(shell $(JSON_GET) $(CLOCK_GATE_DESIGN) bench.top)
CLOCK_GATE_PERIOD = $(shell $(JSON_GET) $(CLOCK_GATE_DESIGN) clocks.0.period_ns)
CLOCK_GATE_DEFINES = CLOCK_GATE_ROOT=$(shell $(JSON_GET) $(CLOCK_GATE_DESIGN) top) \
  CLOCK_GATE_ROOT_CLOCK=$(shell $(JSON_GET) $(CLOCK_GATE_DESIGN) clocks.0.port)

# $(call clock_gate_run,FOLDER): the bench with the checker bound to every gate
# and to the design's clock port
clock_gate_run = timeout $(CLOCK_GATE_TIMEOUT) $(CHECK_PIN) \
  $(call check_sim,$(1)/files.f,$(CLOCK_GATE_TOP),$(CLOCK_GATE_DEFINES),$(CLOCK_GATE_RUN) +period_ns=$(CLOCK_GATE_PERIOD)) > $(1)/run.log 2>&1

CLOCK_GATE_RESULT := ^clock gates: [0-9]+ of [0-9]+ pulsed, [0-9]+ bad edges$$

.PHONY: check-clock-gates check-clock-gates-bad

check-clock-gates:
	@mkdir -p $(CLOCK_GATE_OUT)
	@$(call check_sim_files,$(CLOCK_GATE_OUT)/files.f,$(CLOCK_GATE_RTL) $(CLOCK_GATE_BENCH))
	@echo "clock gates: $(CLOCK_GATE_DESIGN), $(CLOCK_GATE_RUN)"
	@$(call clock_gate_run,$(CLOCK_GATE_OUT)); status=$$?; \
	grep -E '^(BAD|IDLE) |^BENCH (PASS|FAIL)' $(CLOCK_GATE_OUT)/run.log; \
	result=$$(grep -E '$(CLOCK_GATE_RESULT)' $(CLOCK_GATE_OUT)/run.log | tail -1); \
	echo "$${result:-clock gates: no result}"; \
	test $$status -eq 0 && grep -q '^BENCH PASS' $(CLOCK_GATE_OUT)/run.log && grep -q '^CLOCK GATES PASS' $(CLOCK_GATE_OUT)/run.log \
	  || { grep -m5 -E 'ERROR|error' $(CLOCK_GATE_OUT)/run.log; echo "check-clock-gates failed (exit $$status)"; exit 1; }

# Every gate clocked by the inverted clock must end in bad edges, never in a crash
check-clock-gates-bad:
	@mkdir -p $(CLOCK_GATE_OUT)/bad
	@$(call check_sim_files,$(CLOCK_GATE_OUT)/bad/files.f,$(patsubst %/ric_clock_gate.sv,$(CLOCK_GATE_BAD),$(CLOCK_GATE_RTL)) $(CLOCK_GATE_BENCH))
	@grep -qx '$(CLOCK_GATE_BAD)' $(CLOCK_GATE_OUT)/bad/files.f \
	  || { echo "clock_gate_bad: $(CLOCK_GATE_DESIGN) lists no ric_clock_gate.sv to replace"; exit 1; }
	@$(call clock_gate_run,$(CLOCK_GATE_OUT)/bad); status=$$?; \
	result=$$(grep -E '$(CLOCK_GATE_RESULT)' $(CLOCK_GATE_OUT)/bad/run.log | tail -1); \
	if [ $$status -ne 0 ] && echo "$$result" | grep -qE ', [1-9][0-9]* bad edges$$' \
	  && grep -q '^CLOCK GATES FAIL' $(CLOCK_GATE_OUT)/bad/run.log; then \
	  echo "clock_gate_bad: $$result, as it must"; \
	else \
	  tail -20 $(CLOCK_GATE_OUT)/bad/run.log; echo "clock_gate_bad: the bad case reported no bad edges (exit $$status)"; exit 1; \
	fi

# Boundary slack of every partition copy, from flat timing of both levels (uses checks/checks.mk)

.PHONY: boundary-timing boundary-reports boundary-timing-bad

BOUNDARY_OUT = $(CHECKS_OUT)/boundary

# The north copies' spine outputs are left open by the top, because their
# results reach the top through the south copy's chain inputs.
BOUNDARY_OPEN := u_part1:sp_out u_part3:sp_out

# $(call boundary_session,FOLDER,MODE,CORNER): flat timing's constraints, whose budgets count
# from the top's reference register, as the top's sign-off and views do
boundary_session = env PLATFORM_DIR=$(PLATFORM_DIR) PDK_ROOT=$(PDK_ROOT) RIC_MODE=$(2) CORNER=$(3) \
  SDC_FILE=$(FLAT_OUT)/$(2)_$(3).sdc PARTITIONS="$(CHECK_PARTITIONS)" \
  TOP_NETLIST=$(CHECK_TOP_NETLIST) PART_NETLIST=$(CHECK_PART_NETLIST) \
  TOP_SPEF=$(call check_spef,TOP,$(3)) PART_SPEF=$(call check_spef,PART,$(3)) REPORT=$(1)/$(2)_$(3).rpt \
  timeout $(CHECK_TIMEOUT) $(CHECK_PIN) $(call check_timer,checks/boundary_timing.tcl) > $(1)/$(2)_$(3).log 2>&1 \
  || { tail -5 $(1)/$(2)_$(3).log; rm -f $(1)/$(2)_$(3).rpt; };

boundary-reports: flat-reports
	@mkdir -p $(BOUNDARY_OUT)
	@rm -f $(BOUNDARY_OUT)/*.rpt
	@echo "boundary timing: $(CHECK_TOP_NETLIST) with $(CHECK_PART_NETLIST)"
	@$(foreach mode,$(CHECK_MODES),$(foreach corner,$(CHECK_CORNERS),$(call boundary_session,$(BOUNDARY_OUT),$(mode),$(corner)))) true

boundary-timing: boundary-reports
	@$(PYTHON) scripts/boundary_table.py $(addprefix --open ,$(BOUNDARY_OPEN)) \
	  --csv $(BOUNDARY_OUT)/boundary.csv --rst $(BOUNDARY_OUT)/boundary.rst $(wildcard $(BOUNDARY_OUT)/*.rpt)

# One copy's reports: a group cut out of the setup report and a negative hold slack
BOUNDARY_BAD := tests/cases/boundary_timing_bad

boundary-timing-bad:
	$(call expect_failure,boundary_timing_bad,$(PYTHON) scripts/boundary_table.py --modes func --copies u_part0 \
	  $(BOUNDARY_BAD)/func_slow.rpt $(BOUNDARY_BAD)/func_fast.rpt)

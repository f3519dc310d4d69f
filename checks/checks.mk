# Checks of what the sign-off leaves unmeasured

-include tools/checks_tools.mk

PYTHON ?= python3
BUILD ?= build
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/ihp-sg13g2
CHECKS_OUT := $(BUILD)/checks
CHECK_PIN ?=
CHECK_TIMEOUT ?= 3600

.PHONY: checks checks-bad checks-placed check-floorplan-final check-scan check-scan-part check-scan-top check-scan-bad \
  check-reset-x check-reset-x-layout check-reset-x-bad check-reset-x-layout-bad check-flat check-flat-placed check-flat-bad flat-reports flat-reports-placed \
  check-targets check-targets-placed check-targets-bad check-em check-em-bad check-antenna check-antenna-bad \
  check-floorplan-final cell-count cell-count-bad timing-correlation timing-correlation-bad feed-points check-feed-points check-feed-points-bad \
  check-floorplan-used-spares-bad check-spare-clock-bad check-flat-spare-clock-bad

checks: check-floorplan-final check-scan check-reset-x check-reset-x-layout check-clock-gates check-flat check-targets check-em check-antenna cell-count \
  boundary-timing check-feed-points check-sram-power density-part check-density check-flat-fill check-targets-fill power-fill
checks-bad: check-scan-bad check-reset-x-bad check-reset-x-layout-bad check-flat-bad check-targets-bad check-em-bad check-antenna-bad cell-count-bad \
  boundary-timing-bad timing-correlation-bad check-feed-points-bad compare-views-bad \
  check-clock-gates-bad check-floorplan-used-spares-bad check-spare-clock-bad check-flat-spare-clock-bad \
  check-sram-power-bad power-breakdown-bad check-density-bad check-fill-bad check-clock-shapes-bad fill-parasitics-bad
checks-placed: check-scan check-reset-x check-flat-placed check-targets-placed

# Kit views
CHECK_LEF_DIR := $(PLATFORM_DIR)/lef
CHECK_SRAM := RM_IHPSG13_1P_2048x64_c2_bm_bist
CHECK_LEFS := $(CHECK_LEF_DIR)/sg13g2_tech.lef $(CHECK_LEF_DIR)/sg13g2_stdcell.lef $(CHECK_LEF_DIR)/$(CHECK_SRAM).lef
CHECK_PART_LEF = $(or $(wildcard $(BUILD)/ric_part/views/ric_part.lef),$(BUILD)/ric_part/pnr/ric_part.lef)

# Layouts and the sign-off's outputs. The final layout of a level is the DEF that its sign-off
# configuration names, with the netlist and parasitics that the flow writes beside it.
signoff_def = $(shell $(PYTHON) -c 'import sys, tomllib; print(tomllib.load(open(sys.argv[1], "rb"))["files"]["def"])' $(1))
# The top is the ECO's where there is one (flow/eco.mk), whose placement is the start's
CHECK_TOP_CONFIG ?= $(or $(ECO_CONFIG),signoff/ric_top.toml)
CHECK_PART_PNR := $(BUILD)/ric_part/pnr
CHECK_TOP_PNR ?= $(or $(ECO_PNR),$(BUILD)/ric_top/pnr)
CHECK_TOP_PLACED ?= $(BUILD)/ric_top/pnr
CHECK_PART_FINAL := $(call signoff_def,signoff/ric_part.toml)
CHECK_TOP_FINAL := $(call signoff_def,$(CHECK_TOP_CONFIG))
CHECK_PART_SIGNOFF := $(BUILD)/signoff/ric_part
CHECK_TOP_SIGNOFF ?= $(BUILD)/signoff/$(basename $(notdir $(CHECK_TOP_CONFIG)))

# The top's spare cells that a metal-only ECO put to use (its used_spares.txt). The floorplan
# check and the cell count then hold them to their function instead of the unused spares' rules.
CHECK_USED_SPARES ?= $(ECO_USED_SPARES)
CHECK_USED_SPARES_OPTION = $(if $(CHECK_USED_SPARES),--used-spares $(CHECK_USED_SPARES))

# Netlists: the sign-off's own where it has run, else the flow's final one, else the placed one
CHECK_PART_NETLIST = $(firstword $(wildcard $(CHECK_PART_SIGNOFF)/layout/final.v $(CHECK_PART_FINAL:.def=.v)) $(CHECK_PART_PNR)/3_place.v)
CHECK_TOP_NETLIST = $(firstword $(wildcard $(CHECK_TOP_SIGNOFF)/layout/final.v $(CHECK_TOP_FINAL:.def=.v)) $(CHECK_TOP_PLACED)/3_place.v)

# $(call check_spef,LEVEL,CORNER): the sign-off's extraction of the corner, else the flow's single one
check_spef = $(firstword $(wildcard $(CHECK_$(1)_SIGNOFF)/parasitics/$(CHECK_CORNER_NAME_$(2)).spef $(CHECK_$(1)_FINAL:.def=.spef)))
CHECK_PARTITIONS := u_part0 u_part1 u_part2 u_part3
CHECK_SUPPLIES := VDD VSS

# $(call expect_failure,NAME,COMMAND): a bad case must end in failed items, never in a crash
define expect_failure
@mkdir -p $(CHECKS_OUT)/bad
@$(2) > $(CHECKS_OUT)/bad/$(1).log 2>&1; status=$$?; \
	result=$$(grep -E '^[0-9]+ passed, [0-9]+ failed$$' $(CHECKS_OUT)/bad/$(1).log | tail -1); \
	if [ $$status -ne 0 ] && echo "$$result" | grep -qE '^[0-9]+ passed, [1-9][0-9]* failed$$'; then \
	  echo "$(1): $$result, as it must"; \
	else \
	  tail -20 $(CHECKS_OUT)/bad/$(1).log; echo "$(1): the bad case did not fail its checks (exit $$status)"; exit 1; \
	fi
endef

# Scan shift through every chain
SCAN_TB := checks/scan_shift_tb.sv

check-scan: check-scan-part check-scan-top

check-scan-part:
	@mkdir -p $(CHECKS_OUT)/scan_part
	@echo "scan shift: $(CHECK_PART_NETLIST)"
	@$(call check_sim_files,$(CHECKS_OUT)/scan_part/files.f,$(SCAN_TB) $(CHECK_PART_NETLIST))
	@$(CHECK_PIN) $(PYTHON) scripts/scan_shift.py --top ric_part --chains 4 --netlist $(CHECK_PART_NETLIST) \
	  $(addprefix --lef ,$(CHECK_LEFS)) --work $(CHECKS_OUT)/scan_part --timeout $(CHECK_TIMEOUT) \
	  --simulate '$(call check_sim,$(CHECKS_OUT)/scan_part/files.f,scan_shift_tb,,{plusargs})'

check-scan-top:
	@mkdir -p $(CHECKS_OUT)/scan_top
	@echo "scan shift: $(CHECK_TOP_NETLIST) with $(CHECK_PART_NETLIST)"
	@$(call check_sim_files,$(CHECKS_OUT)/scan_top/files.f,$(SCAN_TB) $(CHECK_TOP_NETLIST) $(CHECK_PART_NETLIST))
	@$(CHECK_PIN) $(PYTHON) scripts/scan_shift.py --top ric_top --chains 18 \
	  --netlist $(CHECK_TOP_NETLIST) --netlist $(CHECK_PART_NETLIST) \
	  $(addprefix --lef ,$(CHECK_LEFS)) --work $(CHECKS_OUT)/scan_top --timeout $(CHECK_TIMEOUT) \
	  --simulate '$(call check_sim,$(CHECKS_OUT)/scan_top/files.f,scan_shift_tb,SCAN_TOP,{plusargs})'

SCAN_BAD := tests/cases/scan_shift_bad/ric_part.v
SCAN_BAD_COMMAND = $(CHECK_PIN) $(PYTHON) scripts/scan_shift.py --top ric_part --chains 4 --netlist $(SCAN_BAD) \
  $(addprefix --lef ,$(CHECK_LEFS)) --work $(CHECKS_OUT)/bad/scan_shift --timeout 600 \
  --simulate '$(call check_sim,$(CHECKS_OUT)/bad/scan_shift/files.f,scan_shift_tb,,{plusargs})'

check-scan-bad:
	@mkdir -p $(CHECKS_OUT)/bad/scan_shift
	@$(call check_sim_files,$(CHECKS_OUT)/bad/scan_shift/files.f,$(SCAN_TB) $(SCAN_BAD))
	$(call expect_failure,scan_shift_bad,$(SCAN_BAD_COMMAND))

# Control outputs known after a minimum reset from an unknown start
RESET_X_TB := checks/reset_x_tb.sv
RESET_X_STIM := tests/cases/reset/stim.hex
RESET_X_COMMAND = timeout $(CHECK_TIMEOUT) $(CHECK_PIN) $(call check_sim,$(1),reset_x_tb,,+stim=$(RESET_X_STIM))

# $(call reset_x_run,FOLDER): the run on FOLDER/files.f and its verdict
define reset_x_run
	@$(call RESET_X_COMMAND,$(1)/files.f) > $(1)/run.log 2>&1; status=$$?; \
	grep -E '^(PASS|FAIL) |^[0-9]+ stimulus lines|^[0-9]+ edges in shift' $(1)/run.log; \
	result=$$(grep -E '^[0-9]+ passed, [0-9]+ failed$$' $(1)/run.log | tail -1); \
	echo "$${result:-no result}"; test $$status -eq 0 && echo "$$result" | grep -qE '^[0-9]+ passed, 0 failed$$' \
	  || { grep -m5 -E 'ERROR|error' $(1)/run.log; echo "$@ failed (exit $$status)"; exit 1; }
endef

check-reset-x:
	@mkdir -p $(CHECKS_OUT)/reset_x
	@$(call check_sim_files,$(CHECKS_OUT)/reset_x/files.f,$(TOP_RTL) $(RESET_X_TB))
	$(call reset_x_run,$(CHECKS_OUT)/reset_x)

# The same run on the final netlists of both levels, the ECO's top where there is one
check-reset-x-layout:
	@mkdir -p $(CHECKS_OUT)/reset_x_layout
	@echo "reset without unknowns: $(CHECK_TOP_NETLIST) with $(CHECK_PART_NETLIST)"
	@$(call check_sim_files,$(CHECKS_OUT)/reset_x_layout/files.f,$(CHECK_TOP_NETLIST) $(CHECK_PART_NETLIST) $(RESET_X_TB))
	$(call reset_x_run,$(CHECKS_OUT)/reset_x_layout)

RESET_X_LAYOUT_BAD := tests/cases/reset_x_layout_bad/break.sed

check-reset-x-layout-bad:
	@mkdir -p $(CHECKS_OUT)/bad/reset_x_layout
	@sed -f $(RESET_X_LAYOUT_BAD) $(CHECK_TOP_NETLIST) > $(CHECKS_OUT)/bad/reset_x_layout/top.v
	@cmp -s $(CHECK_TOP_NETLIST) $(CHECKS_OUT)/bad/reset_x_layout/top.v && { echo "$(RESET_X_LAYOUT_BAD) changed nothing"; exit 1; } || true
	@$(call check_sim_files,$(CHECKS_OUT)/bad/reset_x_layout/files.f,$(CHECKS_OUT)/bad/reset_x_layout/top.v $(CHECK_PART_NETLIST) $(RESET_X_TB))
	$(call expect_failure,reset_x_layout_bad,$(call RESET_X_COMMAND,$(CHECKS_OUT)/bad/reset_x_layout/files.f))

RESET_X_BAD := tests/cases/reset_x_bad/ric_reset_sync.sv

check-reset-x-bad:
	@mkdir -p $(CHECKS_OUT)/bad/reset_x
	@$(call check_sim_files,$(CHECKS_OUT)/bad/reset_x/files.f,$(filter-out rtl/common/ric_reset_sync.sv,$(TOP_RTL)) $(RESET_X_BAD) $(RESET_X_TB))
	$(call expect_failure,reset_x_bad,$(call RESET_X_COMMAND,$(CHECKS_OUT)/bad/reset_x/files.f))

# Flat timing of both levels, one session a mode and corner
CHECK_MODES := func shift
CHECK_CORNERS := slow fast
CHECK_CORNER_NAME_slow := slow_1p08V_125C
CHECK_CORNER_NAME_fast := fast_1p32V_m40C

# $(call flat_session,FOLDER,MODE,CORNER,TOP_NETLIST,PART_NETLIST,TOP_SPEF,PART_SPEF,CLOCK_TREE,SDC)
flat_session = env PLATFORM_DIR=$(PLATFORM_DIR) PDK_ROOT=$(PDK_ROOT) RIC_MODE=$(2) CORNER=$(3) \
  SDC_FILE=$(or $(strip $(9)),constraints/ric_top.sdc) PARTITIONS="$(CHECK_PARTITIONS)" TOP_NETLIST=$(strip $(4)) PART_NETLIST=$(strip $(5)) \
  TOP_SPEF=$(strip $(6)) PART_SPEF=$(strip $(7)) CLOCK_TREE=$(strip $(8)) REPORT=$(1)/$(2)_$(3).rpt \
  timeout $(CHECK_TIMEOUT) $(CHECK_PIN) $(call check_timer,checks/flat_timing.tcl) > $(1)/$(2)_$(3).log 2>&1 \
  || { tail -5 $(1)/$(2)_$(3).log; rm -f $(1)/$(2)_$(3).rpt; };

# $(call flat_reference,FOLDER,MODE,CORNER): the top's constraints with the budgets' reference register
# named, picked over the top's own registers with the partition's Liberty view of the corner, as the
# top's sign-off picks it
CHECK_PART_VIEWS ?= $(BUILD)/ric_part/views
flat_reference = env PLATFORM_DIR=$(PLATFORM_DIR) PDK_ROOT=$(PDK_ROOT) RIC_MODE=$(2) CORNER=$(3) \
  SDC_FILE=constraints/ric_top.sdc TOP_NETLIST=$(CHECK_TOP_NETLIST) TOP_SPEF=$(call check_spef,TOP,$(3)) \
  PART_LEF=$(CHECK_PART_LEF) PART_VIEW=$(CHECK_PART_VIEWS)/ric_part_$(3).lib REFERENCE_SDC=$(1)/$(2)_$(3).sdc \
  timeout $(CHECK_TIMEOUT) $(CHECK_PIN) $(call check_timer,checks/flat_timing.tcl) > $(1)/$(2)_$(3)_reference.log 2>&1 \
  || { tail -5 $(1)/$(2)_$(3)_reference.log; rm -f $(1)/$(2)_$(3).sdc; };

# Routed and extracted: both levels' final netlists and parasitics
FLAT_OUT := $(CHECKS_OUT)/flat
flat-reports:
	@mkdir -p $(FLAT_OUT)
	@rm -f $(FLAT_OUT)/*.rpt $(FLAT_OUT)/*.sdc
	@echo "flat timing: $(CHECK_TOP_NETLIST) with $(CHECK_PART_NETLIST), budgets' reference on $(CHECK_PART_VIEWS)"
	@$(foreach mode,$(CHECK_MODES),$(foreach corner,$(CHECK_CORNERS),$(call flat_reference,$(FLAT_OUT),$(mode),$(corner)) \
	  $(call flat_session,$(FLAT_OUT),$(mode),$(corner),$(CHECK_TOP_NETLIST),$(CHECK_PART_NETLIST),\
	  $(call check_spef,TOP,$(corner)),$(call check_spef,PART,$(corner)),1,$(FLAT_OUT)/$(mode)_$(corner).sdc))) true

check-flat: flat-reports
	@$(PYTHON) scripts/flat_timing.py --routed $(wildcard $(FLAT_OUT)/*.rpt)

# Placed netlists without parasitics and with ideal clocks, to try the check before routing
FLAT_PLACED_OUT := $(CHECKS_OUT)/flat_placed
flat-reports-placed:
	@mkdir -p $(FLAT_PLACED_OUT)
	@rm -f $(FLAT_PLACED_OUT)/*.rpt
	@echo "flat timing: $(CHECK_TOP_PLACED)/3_place.v and $(CHECK_PART_PNR)/3_place.v, no parasitics, ideal clocks"
	@$(foreach mode,$(CHECK_MODES),$(foreach corner,$(CHECK_CORNERS),$(call flat_session,$(FLAT_PLACED_OUT),$(mode),$(corner),\
	  $(CHECK_TOP_PLACED)/3_place.v,$(CHECK_PART_PNR)/3_place.v,,,0))) true

check-flat-placed: flat-reports-placed
	@$(PYTHON) scripts/flat_timing.py $(wildcard $(FLAT_PLACED_OUT)/*.rpt)

FLAT_BAD_SDC := tests/cases/flat_timing_bad/ric_top.sdc

check-flat-bad:
	@mkdir -p $(CHECKS_OUT)/bad/flat
	@rm -f $(CHECKS_OUT)/bad/flat/*.rpt
	@$(call flat_session,$(CHECKS_OUT)/bad/flat,func,slow,$(CHECK_TOP_PLACED)/3_place.v,$(CHECK_PART_PNR)/3_place.v,,,0,$(FLAT_BAD_SDC)) true
	$(call expect_failure,flat_timing_bad,$(PYTHON) scripts/flat_timing.py --modes func --corners slow $(CHECKS_OUT)/bad/flat/func_slow.rpt)

# A spare flop of the top moved off the clock net, onto a constant, in a copy of the top's final
# netlist: the flat session must stop at it rather than leave it out of the arrivals
FLAT_SPARE_CLOCK_BAD := tests/cases/spare_clock_bad/unclock.sed
FLAT_SPARE_CLOCK_OUT := $(CHECKS_OUT)/bad/flat_spare_clock

check-flat-spare-clock-bad:
	@mkdir -p $(FLAT_SPARE_CLOCK_OUT)
	@rm -f $(FLAT_SPARE_CLOCK_OUT)/*.rpt
	@sed -f $(FLAT_SPARE_CLOCK_BAD) $(CHECK_TOP_NETLIST) > $(FLAT_SPARE_CLOCK_OUT)/top.v
	@cmp -s $(CHECK_TOP_NETLIST) $(FLAT_SPARE_CLOCK_OUT)/top.v && { echo "$(FLAT_SPARE_CLOCK_BAD) changed nothing"; exit 1; } || true
	@$(call flat_session,$(FLAT_SPARE_CLOCK_OUT),func,slow,$(FLAT_SPARE_CLOCK_OUT)/top.v,$(CHECK_PART_NETLIST),\
	  $(call check_spef,TOP,slow),$(call check_spef,PART,slow),1,) true
	$(call expect_failure,flat_spare_clock_bad,$(PYTHON) scripts/flat_timing.py --modes func --corners slow \
	  $(wildcard $(FLAT_SPARE_CLOCK_OUT)/func_slow.rpt))
	@grep -q "no clock reaches 1 register clock pins, such as spare_00_sdfrbpq_0/CLK" $(FLAT_SPARE_CLOCK_OUT)/func_slow.log \
	  || { echo "flat_spare_clock_bad: the session did not stop at the unclocked spare flop"; exit 1; }

# Targets of the block
TARGET_INPUTS = $(addprefix --lef ,$(CHECK_LEFS) $(CHECK_PART_LEF)) \
  --part-netlist-def $(CHECK_PART_PNR)/3_place_ties.def --part-placement-log $(CHECK_PART_PNR)/3_place.log

check-targets: flat-reports
	@$(PYTHON) scripts/block_targets.py --routed $(TARGET_INPUTS) \
	  --part-def $(CHECK_PART_FINAL) --top-def $(CHECK_TOP_FINAL) \
	  $(addprefix --flat-report ,$(wildcard $(FLAT_OUT)/func_*.rpt))

check-targets-placed: flat-reports-placed
	@$(PYTHON) scripts/block_targets.py $(TARGET_INPUTS) \
	  --part-def $(CHECK_PART_PNR)/3_place.def --top-def $(CHECK_TOP_PLACED)/3_place.def \
	  $(addprefix --flat-report ,$(wildcard $(FLAT_PLACED_OUT)/func_*.rpt))

TARGETS_BAD := tests/cases/block_targets_bad

check-targets-bad:
	$(call expect_failure,block_targets_bad,$(PYTHON) scripts/block_targets.py \
	  $(addprefix --lef ,$(CHECK_LEFS) $(TARGETS_BAD)/ric_part.lef) \
	  --part-netlist-def $(TARGETS_BAD)/part_floorplan.def --part-placement-log $(TARGETS_BAD)/part_floorplan.log \
	  --part-def $(TARGETS_BAD)/part.def --top-def $(TARGETS_BAD)/top.def \
	  --flat-report $(TARGETS_BAD)/func_slow.rpt --flat-report $(TARGETS_BAD)/func_fast.rpt)

# Cells of both levels by class, and the block's total against the estimate
cell-count:
	@mkdir -p $(CHECKS_OUT)
	@$(PYTHON) scripts/cell_count.py $(addprefix --lef ,$(CHECK_LEFS) $(CHECK_PART_LEF)) --sram $(CHECK_SRAM) \
	  --part-def $(CHECK_PART_FINAL) --top-def $(CHECK_TOP_FINAL) --csv $(CHECKS_OUT)/cell_count.csv $(CHECK_USED_SPARES_OPTION)

CELL_COUNT_BAD := tests/cases/cell_count_bad

cell-count-bad:
	$(call expect_failure,cell_count_bad,$(PYTHON) scripts/cell_count.py \
	  $(addprefix --lef ,$(CHECK_LEFS) $(CELL_COUNT_BAD)/ric_part.lef) --sram $(CHECK_SRAM) \
	  --part-def $(CELL_COUNT_BAD)/part.def --top-def $(CELL_COUNT_BAD)/top.def --csv $(CHECKS_OUT)/bad/cell_count.csv)
	$(call expect_failure,cell_count_used_spares_bad,$(PYTHON) scripts/cell_count.py \
	  $(addprefix --lef ,$(CHECK_LEFS)) --sram $(CHECK_SRAM) --part-def $(USED_SPARES_BAD)/spares.def \
	  --top-def $(USED_SPARES_BAD)/spares.def --used-spares $(USED_SPARES_BAD)/used_spares.txt)
	@grep -q "^FAIL spares used spares: .*faults: 3," $(CHECKS_OUT)/bad/cell_count_used_spares_bad.log \
	  || { echo "cell_count_used_spares_bad: the list's three faults are not reported"; exit 1; }

# Supply grid currents of the sign-off's static IR run against the technology LEF's limits,
# on the sign-off's own copy of the layout where it has one
EM_PART_DEF = $(firstword $(wildcard $(CHECK_PART_SIGNOFF)/layout/final.def) $(CHECK_PART_FINAL))
EM_TOP_DEF = $(firstword $(wildcard $(CHECK_TOP_SIGNOFF)/layout/final.def) $(CHECK_TOP_FINAL))

check-em:
	@status=0; \
	echo "grid currents of ric_part: $(CHECK_PART_SIGNOFF)/ir on $(EM_PART_DEF)"; \
	$(PYTHON) scripts/em_check.py --def $(EM_PART_DEF) $(addprefix --lef ,$(CHECK_LEFS)) \
	  $(foreach net,$(CHECK_SUPPLIES),$(CHECK_PART_SIGNOFF)/ir/$(net).current.csv) || status=1; \
	echo "grid currents of ric_top: $(CHECK_TOP_SIGNOFF)/ir on $(EM_TOP_DEF)"; \
	$(PYTHON) scripts/em_check.py --def $(EM_TOP_DEF) $(addprefix --lef ,$(CHECK_LEFS) $(CHECK_PART_LEF)) \
	  $(foreach net,$(CHECK_SUPPLIES),$(CHECK_TOP_SIGNOFF)/ir/$(net).current.csv) || status=1; \
	exit $$status

EM_BAD := tests/cases/em_check_bad

check-em-bad:
	$(call expect_failure,em_check_bad,$(PYTHON) scripts/em_check.py --def $(EM_BAD)/grid.def \
	  $(addprefix --lef ,$(CHECK_LEFS)) $(EM_BAD)/VDD.current.csv)

# Antenna ratios of the assembled layout, partitions included, with a diode counted only on the
# layers that already join it. The kit's deck takes a net as protected once any layer joins a
# diode, and the sign-off reads a partition as its abstract, which has no antenna figures.
ANTENNA_THREADS ?= 6
signoff_gds = $(shell $(PYTHON) -c 'import sys, tomllib; print(tomllib.load(open(sys.argv[1], "rb"))["files"]["gds"])' $(1))
CHECK_TOP_GDS := $(call signoff_gds,$(CHECK_TOP_CONFIG))

check-antenna:
	@echo "antenna ratios: $(CHECK_TOP_GDS)"
	@$(CHECK_PIN) $(PYTHON) scripts/antenna_check.py --gds $(CHECK_TOP_GDS) --top ric_top \
	  --work $(CHECKS_OUT)/antenna --threads $(ANTENNA_THREADS) --timeout $(CHECK_TIMEOUT)

ANTENNA_BAD := tests/cases/antenna_bad

check-antenna-bad:
	@mkdir -p $(CHECKS_OUT)/bad/antenna
	@$(PYTHON) $(ANTENNA_BAD)/make_gds.py $(CHECKS_OUT)/bad/antenna/antenna_bad.gds
	$(call expect_failure,antenna_bad,$(PYTHON) scripts/antenna_check.py --gds $(CHECKS_OUT)/bad/antenna/antenna_bad.gds \
	  --top antenna_bad --work $(CHECKS_OUT)/bad/antenna --threads 2 --timeout 600)

-include checks/boundary.mk
-include checks/clock_gates.mk

# The flow's routed slack against sign-off's, on sign-off's 20 worst endpoints of
# each check. A report for the run records, not one of the checks above.
CORRELATION_PAIRS = $(foreach mode,$(CHECK_MODES),$(foreach corner,$(CHECK_CORNERS),\
  --pair part/$(mode)/$(corner):$(CHECK_PART_PNR)/6_timing_$(mode)_$(corner).endpoints.tsv:$(CHECK_PART_SIGNOFF)/timing/$(mode)/$(CHECK_CORNER_NAME_$(corner))/sta.tsv \
  --pair top/$(mode)/$(corner):$(CHECK_TOP_PNR)/final_$(mode)_$(corner).endpoints.tsv:$(CHECK_TOP_SIGNOFF)/timing/$(mode)/$(CHECK_CORNER_NAME_$(corner))/sta.tsv))

# The partition's routed reports are made here, since no other target needs them
timing-correlation: $(PART_TIMING)
	@mkdir -p $(CHECKS_OUT)
	@$(PYTHON) scripts/timing_correlation.py $(CORRELATION_PAIRS) --csv $(CHECKS_OUT)/timing_correlation.csv

CORRELATION_BAD := tests/cases/timing_correlation_bad

timing-correlation-bad:
	$(call expect_failure,timing_correlation_bad,$(PYTHON) scripts/timing_correlation.py \
	  --pair bad:$(CORRELATION_BAD)/flow.tsv:$(CORRELATION_BAD)/sta.tsv)

# The floorplan check's rules on the final layouts of both levels, so that
# the ties, the spares and the pins still hold after the clock trees,
# repairs and routing. Its bad cases run in CI (floorplan-check-bad).
check-floorplan-final:
	$(PYTHON) scripts/check_floorplan.py --lef-dir $(CHECK_LEF_DIR) --part-def $(CHECK_PART_FINAL) \
	  --part-netlist-def $(CHECK_PART_PNR)/3_place_ties.def --part-settings flow/part/settings.tcl \
	  --top-def $(CHECK_TOP_FINAL) --top-settings flow/top/settings.tcl --block-lef $(CHECK_PART_LEF) $(CHECK_USED_SPARES_OPTION)

# Used spares. The case's one small layout stands for both levels. Its control list, which
# names exactly the cells in use, must pass the spare rules, so that the faulty list fails
# them on its own faults, each of which must be reported.
USED_SPARES_BAD := tests/cases/used_spares_bad
USED_SPARES_FAULTS := "listed spare_01_nand2_0 is sg13g2_nand2_2, not sg13g2_nand2_1" \
  "listed spare_02_nand2_0 is not in the layout" "listed u_load is not a spare cell" \
  "spare_01_nand2_1/A is not on a tie-low net, and the cell is not listed as used" "listed spare_01_nor2_0 is not used"

# $(call used_spares_floorplan,LIST)
used_spares_floorplan = $(PYTHON) scripts/check_floorplan.py --lef-dir $(CHECK_LEF_DIR) \
  --part-def $(USED_SPARES_BAD)/spares.def --part-settings flow/part/settings.tcl --part-used-spares $(USED_SPARES_BAD)/$(1) \
  --top-def $(USED_SPARES_BAD)/spares.def --top-settings flow/top/settings.tcl --used-spares $(USED_SPARES_BAD)/$(1)

check-floorplan-used-spares-bad:
	@mkdir -p $(CHECKS_OUT)/bad
	@$(call used_spares_floorplan,used_spares_control.txt) > $(CHECKS_OUT)/bad/used_spares_control.log 2>&1; \
	for rule in "part spare groups" "top spare groups" "top tie nets"; do \
	  grep -q "^PASS $$rule:" $(CHECKS_OUT)/bad/used_spares_control.log || { cat $(CHECKS_OUT)/bad/used_spares_control.log; \
	    echo "used_spares_bad: the control list fails $$rule"; exit 1; }; \
	done
	$(call expect_failure,used_spares_bad,$(call used_spares_floorplan,used_spares.txt))
	@for level in part top; do for fault in $(USED_SPARES_FAULTS); do \
	  grep "^FAIL $$level spare groups:" $(CHECKS_OUT)/bad/used_spares_bad.log | grep -qF "$$fault" \
	    || { echo "used_spares_bad: $$level spare groups does not report: $$fault"; exit 1; }; \
	done; done

# Spare flops off the clock net: one clocked from a data net, one through an inverter. The
# case's one small layout stands for both levels, and each fault must be reported at each level.
SPARE_CLOCK_BAD := tests/cases/spare_clock_bad
SPARE_CLOCK_FAULTS := "spare_01_sdfrbpq_0/CLK is not reached from port clk" "spare_02_sdfrbpq_0/CLK is reached from port clk inverted"

check-spare-clock-bad:
	@mkdir -p $(CHECKS_OUT)/bad
	$(call expect_failure,spare_clock_bad,$(PYTHON) scripts/check_floorplan.py --lef-dir $(CHECK_LEF_DIR) \
	  --part-def $(SPARE_CLOCK_BAD)/spares.def --part-settings flow/part/settings.tcl \
	  --top-def $(SPARE_CLOCK_BAD)/spares.def --top-settings flow/top/settings.tcl)
	@for level in part top; do for fault in $(SPARE_CLOCK_FAULTS); do \
	  grep "^FAIL $$level spare groups:" $(CHECKS_OUT)/bad/spare_clock_bad.log | grep -qF "$$fault" \
	    || { echo "spare_clock_bad: $$level spare groups does not report: $$fault"; exit 1; }; \
	done; done

# Supply feed points of both sign-off configurations. The top is fed at both
# ends of every TopMetal2 strap, where the chip's straps continue them, and
# the partition where the top's straps cross its pins in the worst of its
# placements (the south copies, whose crossings the north copies mirror).
FEED_COPY := u_part0
FEED_OUT := $(CHECKS_OUT)/feed_points

# $(call feed_points,TOP_OUT,PART_OUT)
feed_points = $(PYTHON) scripts/feed_points.py --top-def $(CHECK_TOP_FINAL) --top-out $(1) \
  --part-def $(CHECK_PART_FINAL) --copy $(FEED_COPY) --part-out $(2)

feed-points:
	$(call feed_points,signoff/ric_top.feed.toml,signoff/ric_part.feed.toml)

check-feed-points:
	@mkdir -p $(FEED_OUT)
	@$(call feed_points,$(FEED_OUT)/ric_top.feed.toml,$(FEED_OUT)/ric_part.feed.toml)
	@diff -q signoff/ric_top.feed.toml $(FEED_OUT)/ric_top.feed.toml && diff -q signoff/ric_part.feed.toml $(FEED_OUT)/ric_part.feed.toml \
	  && echo "feed points: the committed files equal a fresh run on the routed layouts" \
	  || { echo "feed points: the committed files differ from the routed layouts' (make feed-points)"; exit 1; }

# A strap that stops short of the die edge must stop the generator
FEED_BAD := tests/cases/feed_points_bad

check-feed-points-bad:
	@mkdir -p $(CHECKS_OUT)/bad
	@if $(PYTHON) scripts/feed_points.py --top-def $(FEED_BAD)/top.def --top-out $(CHECKS_OUT)/bad/feed.toml \
	  > $(CHECKS_OUT)/bad/feed_points.log 2>&1; then cat $(CHECKS_OUT)/bad/feed_points.log; \
	  echo "feed_points_bad: the generator took a strap that stops short"; exit 1; \
	else echo "feed_points_bad: $$(tail -1 $(CHECKS_OUT)/bad/feed_points.log), as it must"; fi

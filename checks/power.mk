# Power of both levels by clock source, from the sign-off's per-instance table

PYTHON ?= python3
BUILD ?= build
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/ihp-sg13g2
POWER_OUT ?= $(BUILD)/checks/power

.PHONY: power-breakdown power-breakdown-bad check-sram-power check-sram-power-bad

# Sign-off folders, and the layout that each one's power check read
POWER_PART_SIGNOFF ?= $(BUILD)/signoff/ric_part
POWER_TOP_SIGNOFF ?= $(BUILD)/signoff/ric_top
POWER_PART_DEF ?= $(POWER_PART_SIGNOFF)/layout/final.def
POWER_TOP_DEF ?= $(POWER_TOP_SIGNOFF)/layout/final.def

# Cell, SRAM and partition views
POWER_SRAM ?= RM_IHPSG13_1P_2048x64_c2_bm_bist
POWER_LEFS ?= $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(PLATFORM_DIR)/lef/$(POWER_SRAM).lef
POWER_PART_LEF ?= $(BUILD)/ric_part/views/ric_part.lef

power-breakdown:
	@mkdir -p $(POWER_OUT)
	$(PYTHON) scripts/power_by_clock.py $(addprefix --lef ,$(POWER_LEFS) $(POWER_PART_LEF)) --sram $(POWER_SRAM) \
	  --part-signoff $(POWER_PART_SIGNOFF) --part-def $(POWER_PART_DEF) \
	  --top-signoff $(POWER_TOP_SIGNOFF) --top-def $(POWER_TOP_DEF) \
	  --part-config signoff/ric_part.toml --top-config signoff/ric_top.toml \
	  --tsv $(POWER_OUT)/power_by_clock.tsv > $(POWER_OUT)/power_by_clock.txt; \
	  status=$$?; cat $(POWER_OUT)/power_by_clock.txt; exit $$status

# A table row missing from the layout, a register clocked from a gate's output, a top whose
# sign-off figure left the partitions out, an unparsed table line and a missing layout.
# Each run must exit non-zero with the fault named.
POWER_BAD := tests/cases/power_breakdown_bad
POWER_BAD_OUT := $(POWER_OUT)/bad
power_bad_run = $(PYTHON) scripts/power_by_clock.py $(addprefix --lef ,$(POWER_LEFS) $(POWER_BAD)/ric_part.lef) \
  --sram $(POWER_SRAM) --part-signoff $(POWER_BAD)/$(1) --part-def $(POWER_BAD)/part.def \
  --top-signoff $(POWER_BAD)/top --top-def $(2) --part-config $(POWER_BAD)/ric_part.toml \
  --top-config $(POWER_BAD)/ric_top.toml

# $(call power_expect,NAME,COMMAND,PATTERN...): COMMAND fails and its log holds every PATTERN
define power_expect
	@mkdir -p $(POWER_BAD_OUT)
	@$(2) > $(POWER_BAD_OUT)/$(1).log 2>&1; status=$$?; \
	if [ $$status -eq 0 ]; then cat $(POWER_BAD_OUT)/$(1).log; echo "$(1): exit 0 on a bad case"; exit 1; fi; \
	for pattern in $(3); do \
	  grep -q -- "$$pattern" $(POWER_BAD_OUT)/$(1).log \
	    || { cat $(POWER_BAD_OUT)/$(1).log; echo "$(1): no line matches '$$pattern'"; exit 1; }; \
	done; \
	echo "$(1): exit $$status, $$(grep -cE '^FAIL ' $(POWER_BAD_OUT)/$(1).log) items failed, as they must"
endef

power-breakdown-bad:
	$(call power_expect,power_breakdown_bad,$(call power_bad_run,part,$(POWER_BAD)/top.def),\
	  '^FAIL ric_part instances: .*u_ghost.ghost_q\$$_DFF_P_ is in the power table and not in the layout' \
	  '^FAIL ric_part clock trace: .*stray_q\$$_DFF_P_/CLK is clocked by _101_/Y (sg13g2_nand2_1)' \
	  '^FAIL ric_top total: .*sign-off power_mw 0.018501$$' \
	  '^PASS ric_top instances' '^PASS ric_top clock trace')
	$(call power_expect,power_breakdown_unparsed_bad,$(call power_bad_run,unparsed,$(POWER_BAD)/top.def),\
	  '^FAIL inputs: .*unparsed/power/instances.tsv line 8: unparsed power')
	$(call power_expect,power_breakdown_missing_bad,$(call power_bad_run,part,$(POWER_BAD)/missing.def),\
	  '^FAIL inputs: .*missing.def')

# SRAM access power against the committed [power] macro_mw key of the partition
SRAM_POWER_CONFIG ?= signoff/ric_part.toml
sram_power_run = $(PYTHON) scripts/sram_power.py --cell $(POWER_SRAM) --activity $(1)/activity.tcl \
  --power-table $(2)/instances.tsv --liberty $(3) --sdc $(2)/mode.sdc --config $(4)

check-sram-power:
	@mkdir -p $(POWER_OUT)
	$(call sram_power_run,$(POWER_PART_SIGNOFF)/activity,$(POWER_PART_SIGNOFF)/power,$(POWER_PART_SIGNOFF)/power/macro0.lib,$(SRAM_POWER_CONFIG)) \
	  > $(POWER_OUT)/sram_power.txt; status=$$?; cat $(POWER_OUT)/sram_power.txt; exit $$status

# Excerpts of the release 1.3.1 run with the 10 ns value committed. The missing pin and the
# Liberty's table-based read energy are made from them at run time.
SRAM_POWER_BAD := tests/cases/sram_power_bad
SRAM_POWER_BAD_OUT := $(CHECKS_OUT)/bad/sram_power
SRAM_POWER_KIT_LIB := $(PLATFORM_DIR)/lib/$(POWER_SRAM)_typ_1p20V_25C.lib

check-sram-power-bad:
	@mkdir -p $(SRAM_POWER_BAD_OUT)
	$(call expect_failure,sram_power_bad,$(call sram_power_run,$(SRAM_POWER_BAD),$(SRAM_POWER_BAD),$(SRAM_POWER_KIT_LIB),$(SRAM_POWER_BAD)/ric_part.toml))
	@grep -q '^FAIL committed: .* has macro_mw 2.302, derived 1.956$$' $(CHECKS_OUT)/bad/sram_power_bad.log \
	  || { echo "sram_power_bad: the committed value is not the failing item"; exit 1; }
	@grep -v 'g_bank\\\[1\\\]\.u_bank\.u_sram\.u_macro\.A_WEN)' $(SRAM_POWER_BAD)/activity.tcl > $(SRAM_POWER_BAD_OUT)/activity.tcl
	$(call expect_failure,sram_power_pin_bad,$(call sram_power_run,$(SRAM_POWER_BAD_OUT),$(SRAM_POWER_BAD),$(SRAM_POWER_KIT_LIB),$(SRAM_POWER_BAD)/ric_part.toml))
	@grep -q '^FAIL inputs: activity has no pin g_bank\[1\]\.u_bank\.u_sram\.u_macro\.A_WEN$$' $(CHECKS_OUT)/bad/sram_power_pin_bad.log \
	  || { echo "sram_power_pin_bad: the missing pin is not reported"; exit 1; }
	@sed '/when : "A_MEN  & !A_WEN & A_REN"/{n;s/"scalar"/"read_template"/}' $(SRAM_POWER_KIT_LIB) > $(SRAM_POWER_BAD_OUT)/table.lib
	@grep -q '"read_template"' $(SRAM_POWER_BAD_OUT)/table.lib || { echo "sram_power_liberty_bad: the kit Liberty has no read group to edit"; exit 1; }
	$(call expect_failure,sram_power_liberty_bad,$(call sram_power_run,$(SRAM_POWER_BAD),$(SRAM_POWER_BAD),$(SRAM_POWER_BAD_OUT)/table.lib,$(SRAM_POWER_BAD)/ric_part.toml))
	@grep -q '^FAIL inputs: .*table.lib: pin A_CLK, .*unparsed rise_power group (read_template)' $(CHECKS_OUT)/bad/sram_power_liberty_bad.log \
	  || { echo "sram_power_liberty_bad: the unparsed group is not reported"; exit 1; }
	$(call expect_failure,sram_power_missing_bad,$(call sram_power_run,$(SRAM_POWER_BAD),$(SRAM_POWER_BAD_OUT)/none,$(SRAM_POWER_KIT_LIB),$(SRAM_POWER_BAD)/ric_part.toml))
	@grep -q '^FAIL inputs: .*none/instances.tsv' $(CHECKS_OUT)/bad/sram_power_missing_bad.log \
	  || { echo "sram_power_missing_bad: the missing table is not reported"; exit 1; }

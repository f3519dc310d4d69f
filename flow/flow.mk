# Place-and-route stages of ric_part and ric_top

PLATFORM_DIR ?= $(FLOW_HOME)/platforms/ihp-sg13g2
OPENROAD ?= openroad
PYTHON ?= python3

PART_PNR := $(BUILD)/ric_part/pnr
TOP_PNR := $(BUILD)/ric_top/pnr
PART_NETLIST ?= $(BUILD)/ric_part/synth/ric_part.v
TOP_NETLIST ?= $(BUILD)/ric_top/synth/ric_top.v
PART_SDC ?= constraints/ric_part.sdc
TOP_SDC ?= constraints/ric_top.sdc

FLOW_COMMON := $(wildcard flow/common/*.tcl)
PART_SCRIPTS := flow/part/settings.tcl $(FLOW_COMMON)
TOP_SCRIPTS := flow/top/settings.tcl $(FLOW_COMMON)

.PRECIOUS: $(PART_PNR)/3_place_%.stamp $(TOP_PNR)/3_place_%.stamp

.PHONY: floorplan-part place-part abstract-part place-top floorplan-check floorplan-check-bad ci-flow layout-images FORCE

# A stage's inputs, its environment and the layout tool's version are hashed
# into its stamp, which is rewritten only when the hash changes, so stages
# rerun on content and not on file dates.
define pnr_stamp
	@mkdir -p $(@D)
	@sha256sum $(filter-out FORCE,$^) > $@.new
	@{ echo "$(1)"; $(PNR) -version; } | sha256sum >> $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# $(call stage,RESULTS,FOLDER,SCRIPT,ENVIRONMENT[,LOG])
define stage
	@echo "$(2) $(3) $(5)"
	@cd $(CURDIR) && env RESULTS_DIR=$(abspath $(1)) PLATFORM_DIR=$(PLATFORM_DIR) $(4) \
	  $(PNR) -exit -no_init flow/$(2)/$(3).tcl > $(1)/$(or $(5),$(3)).log 2>&1 \
	  || { tail -40 $(1)/$(or $(5),$(3)).log; echo "$(3) failed, see $(1)/$(or $(5),$(3)).log"; exit 1; }
	@grep -h '^FAIL' $(1)/$(or $(5),$(3)).checks 2>/dev/null || true
endef

# Placement times both modes at once, with scan_en free at the functional
# period, so that repairs cover the shift paths too.
PNR_MODE ?= both

# Partition
PART_ENV = NETLIST=$(abspath $(PART_NETLIST)) SDC_FILE=$(abspath $(PART_SDC)) RIC_MODE=$(PNR_MODE)

$(PART_PNR)/1_floorplan.stamp: flow/part/1_floorplan.tcl $(PART_SCRIPTS) $(PART_NETLIST) $(PART_SDC) FORCE
	$(call pnr_stamp,$(PART_ENV))

$(PART_PNR)/1_floorplan.odb $(PART_PNR)/1_floorplan.def &: $(PART_PNR)/1_floorplan.stamp
	$(call stage,$(PART_PNR),part,1_floorplan,$(PART_ENV))

$(PART_PNR)/2_grid.stamp: flow/part/2_grid.tcl $(PART_SCRIPTS) $(PART_PNR)/1_floorplan.def FORCE
	$(call pnr_stamp)

$(PART_PNR)/2_grid.odb $(PART_PNR)/2_grid.def &: $(PART_PNR)/2_grid.stamp
	$(call stage,$(PART_PNR),part,2_grid,IN_DB=$(abspath $(PART_PNR))/1_floorplan.odb)

$(PART_PNR)/3_place.stamp: flow/part/3_place.tcl $(PART_SCRIPTS) $(PART_SDC) $(PART_PNR)/2_grid.def FORCE
	$(call pnr_stamp,$(PART_ENV))

$(PART_PNR)/3_place.odb $(PART_PNR)/3_place.def $(PART_PNR)/3_place.v &: $(PART_PNR)/3_place.stamp
	$(call stage,$(PART_PNR),part,3_place,$(PART_ENV) IN_DB=$(abspath $(PART_PNR))/2_grid.odb)

# Timing of the placed partition in each mode
$(PART_PNR)/3_place_%.stamp: flow/common/report_mode.tcl $(PART_SCRIPTS) $(PART_SDC) $(PART_PNR)/3_place.def FORCE
	$(call pnr_stamp)

$(PART_PNR)/3_place_%.summary.rpt: $(PART_PNR)/3_place_%.stamp
	$(call stage,$(PART_PNR),common,report_mode,LEVEL=part RIC_MODE=$* SDC_FILE=$(abspath $(PART_SDC)) IN_DB=$(abspath $(PART_PNR))/3_place.odb,3_place_$*)

# Abstract for the top: LEF from the placement and one timing view per
# corner, each in a session of its own, from constraints without drivers
$(PART_PNR)/abstract.sdc: $(PART_SDC)
	@mkdir -p $(@D)
	grep -v '^ *set_driving_cell' $< > $@

$(PART_PNR)/4_abstract.stamp: flow/part/4_abstract.tcl $(PART_SCRIPTS) $(PART_PNR)/abstract.sdc $(PART_PNR)/3_place.def FORCE
	$(call pnr_stamp)

$(PART_PNR)/ric_part.lef $(PART_PNR)/ric_part_slow.lib &: $(PART_PNR)/4_abstract.stamp
	$(call stage,$(PART_PNR),part,4_abstract,CORNER=slow RIC_MODE=$(PNR_MODE) SDC_FILE=$(abspath $(PART_PNR))/abstract.sdc IN_DB=$(abspath $(PART_PNR))/3_place.odb)

floorplan-part: $(PART_PNR)/2_grid.def
place-part: $(PART_PNR)/3_place.def $(PART_PNR)/3_place_func.summary.rpt $(PART_PNR)/3_place_shift.summary.rpt
abstract-part: $(PART_PNR)/ric_part.lef

# Top level
TOP_ENV = NETLIST=$(abspath $(TOP_NETLIST)) SDC_FILE=$(abspath $(TOP_SDC)) RIC_MODE=$(PNR_MODE) \
  BLOCK_LEFS=$(abspath $(PART_PNR))/ric_part.lef BLOCK_LIBS=$(abspath $(PART_PNR))/ric_part_slow.lib

$(TOP_PNR)/1_floorplan.stamp: flow/top/1_floorplan.tcl $(TOP_SCRIPTS) $(TOP_NETLIST) $(TOP_SDC) $(PART_PNR)/ric_part.lef FORCE
	$(call pnr_stamp,$(TOP_ENV))

$(TOP_PNR)/1_floorplan.odb $(TOP_PNR)/1_floorplan.def &: $(TOP_PNR)/1_floorplan.stamp
	$(call stage,$(TOP_PNR),top,1_floorplan,$(TOP_ENV))

$(TOP_PNR)/2_grid.stamp: flow/top/2_grid.tcl $(TOP_SCRIPTS) $(TOP_PNR)/1_floorplan.def FORCE
	$(call pnr_stamp)

$(TOP_PNR)/2_grid.odb $(TOP_PNR)/2_grid.def &: $(TOP_PNR)/2_grid.stamp
	$(call stage,$(TOP_PNR),top,2_grid,$(TOP_ENV) IN_DB=$(abspath $(TOP_PNR))/1_floorplan.odb)

$(TOP_PNR)/3_place.stamp: flow/top/3_place.tcl $(TOP_SCRIPTS) $(TOP_SDC) $(PART_PNR)/ric_part_slow.lib $(TOP_PNR)/2_grid.def FORCE
	$(call pnr_stamp,$(TOP_ENV))

$(TOP_PNR)/3_place.odb $(TOP_PNR)/3_place.def $(TOP_PNR)/3_place.v &: $(TOP_PNR)/3_place.stamp
	$(call stage,$(TOP_PNR),top,3_place,$(TOP_ENV) IN_DB=$(abspath $(TOP_PNR))/2_grid.odb)

# Timing of the placed top in each mode
$(TOP_PNR)/3_place_%.stamp: flow/common/report_mode.tcl $(TOP_SCRIPTS) $(TOP_SDC) $(PART_PNR)/ric_part_slow.lib $(TOP_PNR)/3_place.def FORCE
	$(call pnr_stamp)

$(TOP_PNR)/3_place_%.summary.rpt: $(TOP_PNR)/3_place_%.stamp
	$(call stage,$(TOP_PNR),common,report_mode,LEVEL=top RIC_MODE=$* SDC_FILE=$(abspath $(TOP_SDC)) BLOCK_LIBS=$(abspath $(PART_PNR))/ric_part_slow.lib IN_DB=$(abspath $(TOP_PNR))/3_place.odb,3_place_$*)

place-top: $(TOP_PNR)/3_place.def $(TOP_PNR)/3_place_func.summary.rpt $(TOP_PNR)/3_place_shift.summary.rpt

# Floorplan and scan targets, and the check's own failing case
floorplan-check: $(PART_PNR)/3_place.def floorplan-check-bad
	$(PYTHON) scripts/check_floorplan.py --lef-dir $(PLATFORM_DIR)/lef --part-def $(PART_PNR)/3_place.def \
	  --part-floorplan-def $(PART_PNR)/1_floorplan.def --part-settings flow/part/settings.tcl \
	  $(if $(wildcard $(TOP_PNR)/3_place.def),--top-def $(TOP_PNR)/3_place.def --top-settings flow/top/settings.tcl \
	  --block-lef $(PART_PNR)/ric_part.lef)

# The bad case must end in failed checks, not in a crash
floorplan-check-bad:
	@mkdir -p $(BUILD)
	@$(PYTHON) scripts/check_floorplan.py --lef-dir $(PLATFORM_DIR)/lef --part-def tests/cases/floorplan_bad/ric_part.def \
	  --part-settings tests/cases/floorplan_bad/settings.tcl > $(BUILD)/floorplan_bad.log 2>&1; \
	status=$$?; result=$$(tail -1 $(BUILD)/floorplan_bad.log); \
	if [ $$status -ne 0 ] && echo "$$result" | grep -q '^[0-9]* passed, [1-9][0-9]* failed$$'; then \
	  echo "bad floorplan case: $$result, as it must"; \
	else cat $(BUILD)/floorplan_bad.log; echo "check_floorplan.py did not fail the bad floorplan"; exit 1; fi

# CI: the partition through placement, its flow checks and the floorplan check
ci-flow: $(PART_PNR)/3_place.def floorplan-check
	@for stage in 1_floorplan 2_grid 3_place; do \
	  test -s $(PART_PNR)/$$stage.checks || { echo "no checks from $$stage"; exit 1; }; \
	done
	@! grep -H '^FAIL' $(PART_PNR)/1_floorplan.checks $(PART_PNR)/2_grid.checks $(PART_PNR)/3_place.checks
	@echo "flow checks passed"

# Pictures of the placed levels, drawn by the open tools
# The top is drawn wider, or the spine's cells fall under a pixel and are left out
doc/images/ric_part_place.png: $(PART_PNR)/3_place.def flow/common/image.tcl
	@mkdir -p $(@D)
	QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(PLATFORM_DIR) IMAGE_WIDTH=600 DEF=$(abspath $<) IMAGE=$(abspath $@) \
	  $(OPENROAD) -exit -no_init flow/common/image.tcl > $(PART_PNR)/image.log 2>&1

doc/images/ric_top_place.png: $(TOP_PNR)/3_place.def flow/common/image.tcl
	@mkdir -p $(@D)
	QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(PLATFORM_DIR) IMAGE_WIDTH=1400 DEF=$(abspath $<) IMAGE=$(abspath $@) \
	  BLOCK_LEFS=$(abspath $(PART_PNR))/ric_part.lef $(OPENROAD) -exit -no_init flow/common/image.tcl > $(TOP_PNR)/image.log 2>&1

layout-images: doc/images/ric_part_place.png doc/images/ric_top_place.png

# Hand-off views of both levels, the hand-off folder, and the views against sign-off's timing

.PHONY: views views-part views-top handoff handoff-folder compare-views compare-views-bad

VIEW_CORNERS := slow typ fast
VIEW_MODES := func shift

# $(call read_back,FOLDER,LEVEL,SDC,ENVIRONMENT): a written mode read in a fresh session on the
# hand-off netlist, which fails on a query that matches nothing or on any warning from the SDC on
define read_back
	@rm -f $@
	$(call stage,$(1),common,check_sdc,LEVEL=$(2) SDC_FILE=$(abspath $(3)) $(4),$(notdir $(basename $(3)))_readback)
	@if sed -n '/ sdc_plain /,$$p' $(1)/$(notdir $(basename $(3)))_readback.log | grep -H --label=$(notdir $(3)) 'WARNING\|ERROR'; then \
	  rm -f $@; exit 1; fi
endef

# Partition
# Each corner's timing model is written in a session of its own, from the
# parasitics of that corner. The kit's extraction rules are nominal only, so
# the slow and fast parasitics scale every capacitance by 1.12 and 0.88, as
# sign-off reads these rules.
PART_VIEWS := $(PART_FINAL)/views
PART_VIEW_FILES := $(PART_VIEWS)/ric_part.lef $(foreach corner,$(VIEW_CORNERS),$(PART_VIEWS)/ric_part_$(corner).lib \
  $(PART_VIEWS)/ric_part_$(corner).spef) $(PART_VIEWS)/ric_part.v $(PART_VIEWS)/ric_part.sdc \
  $(foreach mode,$(VIEW_MODES),$(PART_VIEWS)/ric_part_$(mode).sdc $(PART_VIEWS)/ric_part_$(mode).checks)

$(foreach corner,$(VIEW_CORNERS),$(PART_VIEWS)/$(corner).stamp): $(PART_VIEWS)/%.stamp: flow/part/7_views.tcl $(PART_SCRIPTS) \
  $(PART_PNR)/abstract.sdc $(PART_FINAL)/final.def $(PART_VIEWS)/ric_part_%.spef FORCE
	$(call pnr_stamp,$*)

$(PART_VIEWS)/ric_part_slow.lib $(PART_VIEWS)/ric_part.lef &: $(PART_VIEWS)/slow.stamp
	$(call stage,$(PART_VIEWS),part,7_views,CORNER=slow RIC_MODE=func SDC_FILE=$(abspath $(PART_PNR))/abstract.sdc \
	  SPEF=$(abspath $(PART_VIEWS))/ric_part_slow.spef LEF=$(abspath $(PART_VIEWS))/ric_part.lef IN_DB=$(abspath $(PART_FINAL))/final.odb,7_views_slow)

$(PART_VIEWS)/ric_part_typ.lib $(PART_VIEWS)/ric_part_fast.lib: $(PART_VIEWS)/ric_part_%.lib: $(PART_VIEWS)/%.stamp
	$(call stage,$(PART_VIEWS),part,7_views,CORNER=$* RIC_MODE=func SDC_FILE=$(abspath $(PART_PNR))/abstract.sdc \
	  SPEF=$(abspath $(PART_VIEWS))/ric_part_$*.spef IN_DB=$(abspath $(PART_FINAL))/final.odb,7_views_$*)

$(PART_VIEWS)/ric_part_%.spef: $(PART_FINAL)/final.spef flow/common/scale_spef.py
	@mkdir -p $(@D)
	$(PYTHON) flow/common/scale_spef.py $< $@ --capacitance $(SPEF_SCALE_$*) --corner $*

$(PART_VIEWS)/ric_part.v: $(PART_FINAL)/final.v
	cp $< $@

$(PART_VIEWS)/ric_part.sdc: $(PART_SDC)
	cp $< $@

# One plain SDC a mode, written on the routed partition at the slow corner.
# The budgets count from the register nearest the mean clock arrival, which
# the file names by its clock pin, so it reads only with the partition's
# netlist.
$(foreach mode,$(VIEW_MODES),$(PART_VIEWS)/sdc_$(mode).stamp): $(PART_VIEWS)/sdc_%.stamp: flow/part/7_views.tcl $(PART_SCRIPTS) \
  $(PART_SDC) $(PART_FINAL)/final.def $(PART_VIEWS)/ric_part_slow.spef FORCE
	$(call pnr_stamp,$*)

$(foreach mode,$(VIEW_MODES),$(PART_VIEWS)/ric_part_$(mode).sdc): $(PART_VIEWS)/ric_part_%.sdc: $(PART_VIEWS)/sdc_%.stamp
	$(call stage,$(PART_VIEWS),part,7_views,CORNER=slow RIC_MODE=$* SDC_FILE=$(abspath $(PART_SDC)) \
	  SPEF=$(abspath $(PART_VIEWS))/ric_part_slow.spef SDC_OUT=$(abspath $@) IN_DB=$(abspath $(PART_FINAL))/final.odb,7_views_$*)

$(foreach mode,$(VIEW_MODES),$(PART_VIEWS)/ric_part_$(mode).checks): $(PART_VIEWS)/%.checks: $(PART_VIEWS)/%.sdc \
  $(PART_VIEWS)/ric_part.v flow/common/check_sdc.tcl
	$(call read_back,$(PART_VIEWS),part,$<,CORNER=slow NETLIST=$(abspath $(PART_VIEWS))/ric_part.v)

views-part: $(PART_VIEW_FILES)

# Top level, from its final database, with the partition's views of the same corner
TOP_VIEWS ?= $(BUILD)/ric_top/views
TOP_VIEW_FILES := $(TOP_VIEWS)/ric_top.lef $(foreach corner,$(VIEW_CORNERS),$(TOP_VIEWS)/ric_top_$(corner).lib \
  $(TOP_VIEWS)/ric_top_$(corner).spef) $(TOP_VIEWS)/ric_top.v \
  $(foreach mode,$(VIEW_MODES),$(TOP_VIEWS)/ric_top_$(mode).sdc $(TOP_VIEWS)/ric_top_$(mode).checks)

$(TOP_PNR)/abstract.sdc: $(TOP_SDC)
	@mkdir -p $(@D)
	grep -v '^ *set_driving_cell' $< > $@

$(foreach corner,$(VIEW_CORNERS),$(TOP_VIEWS)/$(corner).stamp): $(TOP_VIEWS)/%.stamp: flow/top/8_views.tcl $(TOP_SCRIPTS) \
  $(TOP_PNR)/abstract.sdc $(TOP_PNR)/final.def $(TOP_VIEWS)/ric_top_%.spef $(PART_VIEWS)/ric_part_%.lib FORCE
	$(call pnr_stamp,$*)

$(TOP_VIEWS)/ric_top_slow.lib $(TOP_VIEWS)/ric_top.lef &: $(TOP_VIEWS)/slow.stamp
	$(call stage,$(TOP_VIEWS),top,8_views,CORNER=slow RIC_MODE=func SDC_FILE=$(abspath $(TOP_PNR))/abstract.sdc \
	  BLOCK_LIBS=$(abspath $(PART_VIEWS))/ric_part_slow.lib SPEF=$(abspath $(TOP_VIEWS))/ric_top_slow.spef \
	  LEF=$(abspath $(TOP_VIEWS))/ric_top.lef IN_DB=$(abspath $(TOP_PNR))/final.odb,8_views_slow)

$(TOP_VIEWS)/ric_top_typ.lib $(TOP_VIEWS)/ric_top_fast.lib: $(TOP_VIEWS)/ric_top_%.lib: $(TOP_VIEWS)/%.stamp
	$(call stage,$(TOP_VIEWS),top,8_views,CORNER=$* RIC_MODE=func SDC_FILE=$(abspath $(TOP_PNR))/abstract.sdc \
	  BLOCK_LIBS=$(abspath $(PART_VIEWS))/ric_part_$*.lib SPEF=$(abspath $(TOP_VIEWS))/ric_top_$*.spef \
	  IN_DB=$(abspath $(TOP_PNR))/final.odb,8_views_$*)

$(TOP_VIEWS)/ric_top_%.spef: $(TOP_PNR)/final.spef flow/common/scale_spef.py
	@mkdir -p $(@D)
	$(PYTHON) flow/common/scale_spef.py $< $@ --capacitance $(SPEF_SCALE_$*) --corner $*

$(TOP_VIEWS)/ric_top.v: $(TOP_PNR)/final.v
	@mkdir -p $(@D)
	cp $< $@

$(foreach mode,$(VIEW_MODES),$(TOP_VIEWS)/sdc_$(mode).stamp): $(TOP_VIEWS)/sdc_%.stamp: flow/top/8_views.tcl $(TOP_SCRIPTS) \
  $(TOP_SDC) $(TOP_PNR)/final.def $(TOP_VIEWS)/ric_top_slow.spef $(PART_VIEWS)/ric_part_slow.lib FORCE
	$(call pnr_stamp,$*)

$(foreach mode,$(VIEW_MODES),$(TOP_VIEWS)/ric_top_$(mode).sdc): $(TOP_VIEWS)/ric_top_%.sdc: $(TOP_VIEWS)/sdc_%.stamp
	$(call stage,$(TOP_VIEWS),top,8_views,CORNER=slow RIC_MODE=$* SDC_FILE=$(abspath $(TOP_SDC)) \
	  BLOCK_LIBS=$(abspath $(PART_VIEWS))/ric_part_slow.lib SPEF=$(abspath $(TOP_VIEWS))/ric_top_slow.spef \
	  SDC_OUT=$(abspath $@) IN_DB=$(abspath $(TOP_PNR))/final.odb,8_views_$*)

$(foreach mode,$(VIEW_MODES),$(TOP_VIEWS)/ric_top_$(mode).checks): $(TOP_VIEWS)/%.checks: $(TOP_VIEWS)/%.sdc \
  $(TOP_VIEWS)/ric_top.v $(PART_VIEWS)/ric_part.lef $(PART_VIEWS)/ric_part_slow.lib flow/common/check_sdc.tcl
	$(call read_back,$(TOP_VIEWS),top,$<,CORNER=slow NETLIST=$(abspath $(TOP_VIEWS))/ric_top.v \
	  BLOCK_LEFS=$(abspath $(PART_VIEWS))/ric_part.lef BLOCK_LIBS=$(abspath $(PART_VIEWS))/ric_part_slow.lib)

views-top: $(TOP_VIEW_FILES)

# The top's flow picks the partition's views when make starts, so from a
# clean checkout the top is made by a second call, once those views exist
views:
	@$(MAKE) --no-print-directory views-part
	@$(MAKE) --no-print-directory views-top

# Hand-off folder: the views and GDS of both levels, and a manifest of sizes and hashes
HANDOFF := $(BUILD)/handoff
HANDOFF_PART := $(filter-out %.checks $(PART_VIEWS)/ric_part.sdc,$(PART_VIEW_FILES))
HANDOFF_TOP := $(filter-out %.checks,$(TOP_VIEW_FILES))

# The top that is handed off is the ECO's where there is one (flow/eco.mk)
handoff:
	@$(MAKE) --no-print-directory views-part gds-part
ifneq ($(ECO_NAME),)
	@$(MAKE) --no-print-directory eco-top
	@$(ECO_MAKE) views-top gds-top handoff-folder
else
	@$(MAKE) --no-print-directory views-top gds-top handoff-folder
endif

# Both levels are handed off filled (flow/fill.mk)
handoff-folder: $(HANDOFF_PART) $(PART_FINAL)/final_filled.gds $(HANDOFF_TOP) $(dir $(TOP_GDS))final_filled.gds
	@for file in $^; do test -s $$file || { echo "handoff: $$file is missing or empty"; exit 1; }; done
	@rm -rf $(HANDOFF)
	@mkdir -p $(HANDOFF)/ric_part $(HANDOFF)/ric_top
	cp $(HANDOFF_PART) $(HANDOFF)/ric_part/
	cp $(PART_FINAL)/final_filled.gds $(HANDOFF)/ric_part/ric_part.gds
	cp $(HANDOFF_TOP) $(HANDOFF)/ric_top/
	cp $(dir $(TOP_GDS))final_filled.gds $(HANDOFF)/ric_top/ric_top.gds
	@cd $(HANDOFF) && find ric_part ric_top -type f | sort | while read -r file; do \
	  test -s $$file || { echo "handoff: $$file is empty" >&2; exit 1; }; \
	  echo "$$(stat -c %s $$file) $$(sha256sum $$file | cut -d' ' -f1) $$file"; \
	done > MANIFEST.txt
	@echo "$(HANDOFF): $$(wc -l < $(HANDOFF)/MANIFEST.txt) files in MANIFEST.txt"

# Each level's Liberty against sign-off's timing of its routed layout, mode func
COMPARE_SIGNOFF ?= $(BUILD)/signoff
COMPARE_TOP ?= $(TOP_VIEWS) $(COMPARE_SIGNOFF)/ric_top
COMPARE_CORNERS := slow=slow_1p08V_125C typ=typ_1p20V_25C fast=fast_1p32V_m40C
COMPARE_ARGS = --timer '$(PNR) -exit -no_init' --cell-lib '$(PLATFORM_DIR)/lib/sg13g2_stdcell_{corner}.lib' --mode func

compare-views:
	@$(PYTHON) scripts/compare_views.py $(COMPARE_ARGS) $(addprefix --corner ,$(COMPARE_CORNERS)) \
	  --level ric_part $(PART_VIEWS) $(COMPARE_SIGNOFF)/ric_part --level ric_top $(COMPARE_TOP) \
	  --out $(BUILD)/compare_views

# The bad case's partition view has no chain outputs
COMPARE_BAD := tests/cases/compare_views_bad

compare-views-bad:
	$(call expect_failure,compare_views_bad,$(PYTHON) scripts/compare_views.py $(COMPARE_ARGS) --corner slow=slow_1p08V_125C \
	  --level ric_part $(COMPARE_BAD)/views $(COMPARE_BAD)/signoff --out $(CHECKS_OUT)/bad/compare_views)

# Metal fill's parasitics in timing and power, as estimates beside the sign-off's figures.
# The sign-off extracts its database, which holds no GDS fill, so we extract each level
# again with the fill of its filled GDS added as grounded shapes.

.PHONY: fill-parasitics fill-parasitics-part fill-parasitics-top flat-reports-fill check-flat-fill \
  check-targets-fill power-fill fill-parasitics-bad

FILLED_OUT ?= $(BUILD)/fill_parasitics
FILLED_PART_GDS ?= $(BUILD)/ric_part/final_filled.gds
FILLED_TOP_GDS ?= $(BUILD)/ric_top/final_filled.gds
OPENROAD ?= openroad

# The extraction rules and the layer map of the kit, as sign-off reads them
FILLED_RULES ?= $(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
FILLED_MAP ?= $(PLATFORM_DIR)/sg13g2.map

# The partition fills its own metals, and the top its own plus TopMetal2 over the whole die.
# The top's TopMetal2 fill over a partition is left out of the partition's extraction, which
# serves all four mirrored copies.
FILLED_PART_LAYERS ?= Metal1,Metal2,Metal3,Metal4,Metal5,TopMetal1
FILLED_TOP_LAYERS ?= $(FILLED_PART_LAYERS),TopMetal2
FILLED_CORNERS := $(CHECK_CORNER_NAME_slow) typ_1p20V_25C $(CHECK_CORNER_NAME_fast)
FILLED_POWER_CORNER := typ_1p20V_25C

# Each level's routed layout and parasitics as its sign-off read and wrote them
FILLED_LEVELS := part top
FILLED_NAME_part := ric_part
FILLED_NAME_top := ric_top
FILLED_GDS_part = $(FILLED_PART_GDS)
FILLED_GDS_top = $(FILLED_TOP_GDS)
FILLED_LAYERS_part = $(FILLED_PART_LAYERS)
FILLED_LAYERS_top = $(FILLED_TOP_LAYERS)
FILLED_EXCLUDE_top := --exclude-cell ric_part
FILLED_BLOCK_LEFS_top = $(CHECK_PART_LEF)
FILLED_SIGNOFF_part = $(CHECK_PART_SIGNOFF)
FILLED_SIGNOFF_top = $(CHECK_TOP_SIGNOFF)
FILLED_DEF_part = $(FILLED_SIGNOFF_part)/layout/final.def
FILLED_DEF_top = $(FILLED_SIGNOFF_top)/layout/final.def

# Inputs that other targets build are checked and hashed here rather than named as
# prerequisites, so that these estimates never start the flow or a sign-off run.
# $(call filled_stamp,FILES): the stamp's hash of FILES, rewritten only when it changes
define filled_stamp
	@mkdir -p $(@D)
	@for file in $(1); do test -s $$file || { echo "missing input: $$file"; exit 1; }; done
	@sha256sum $(1) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# $(call filled_extract,LEVEL,FILL,SPEF): one extraction, with the fill's rectangles where FILL names them
filled_extract = env PLATFORM_DIR=$(PLATFORM_DIR) RULES=$(FILLED_RULES) DEF=$(FILLED_DEF_$(1)) \
  $(if $(FILLED_BLOCK_LEFS_$(1)),BLOCK_LEFS="$(FILLED_BLOCK_LEFS_$(1))") $(if $(2),FILL=$(2)) SPEF=$(3) \
  timeout $(CHECK_TIMEOUT) $(OPENROAD) -no_splash -no_init -threads 1 -exit checks/fill_extract.tcl > $(3:.spef=.log) 2>&1 \
  || { tail -5 $(3:.spef=.log); rm -f $(3); echo "extraction failed: $(3:.spef=.log)"; exit 1; }

fill-parasitics: fill-parasitics-part fill-parasitics-top

define filled_level
fill-parasitics-$(1): $(FILLED_OUT)/$(FILLED_NAME_$(1))/parasitics.txt

$(FILLED_OUT)/$(FILLED_NAME_$(1))/inputs.sha256: FORCE
	$$(call filled_stamp,$$(FILLED_DEF_$(1)) $(FILLED_RULES) $$(FILLED_BLOCK_LEFS_$(1)) \
	  $$(foreach corner,$(FILLED_CORNERS),$$(FILLED_SIGNOFF_$(1))/parasitics/$$(corner).spef))

# Fill rectangles from the filled GDS, kept when they are unchanged
$(FILLED_OUT)/$(FILLED_NAME_$(1))/fill.def: $(FILLED_OUT)/$(FILLED_NAME_$(1))/inputs.sha256 scripts/fill_shapes.py FORCE
	@test -s $$(FILLED_GDS_$(1)) || { echo "missing input: $$(FILLED_GDS_$(1))"; exit 1; }
	@echo "fill of $(FILLED_NAME_$(1)): $$(FILLED_GDS_$(1))"
	@$(PYTHON) scripts/fill_shapes.py --gds $$(FILLED_GDS_$(1)) --top $(FILLED_NAME_$(1)) \
	  --def $$(FILLED_DEF_$(1)) --map $(FILLED_MAP) --layers $$(FILLED_LAYERS_$(1)) \
	  $(FILLED_EXCLUDE_$(1)) --out $$@.new > $$(@D)/fill.txt; status=$$$$?; cat $$(@D)/fill.txt; \
	  if [ $$$$status -ne 0 ]; then rm -f $$@.new $$@; exit 1; fi; \
	  if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi

# Our extraction without fill, which must reproduce the sign-off's, and with it
$(FILLED_OUT)/$(FILLED_NAME_$(1))/plain.spef: $(FILLED_OUT)/$(FILLED_NAME_$(1))/inputs.sha256 checks/fill_extract.tcl
	@$$(call filled_extract,$(1),,$$@)

$(FILLED_OUT)/$(FILLED_NAME_$(1))/filled.spef: $(FILLED_OUT)/$(FILLED_NAME_$(1))/fill.def \
  $(FILLED_OUT)/$(FILLED_NAME_$(1))/inputs.sha256 checks/fill_extract.tcl
	@$$(call filled_extract,$(1),$$<,$$@)

# Estimated parasitics per corner, scaled as the sign-off scales its own
$(FILLED_OUT)/$(FILLED_NAME_$(1))/parasitics.txt: $(FILLED_OUT)/$(FILLED_NAME_$(1))/plain.spef \
  $(FILLED_OUT)/$(FILLED_NAME_$(1))/filled.spef scripts/fill_parasitics.py
	@mkdir -p $$(@D)/parasitics
	@$(PYTHON) scripts/fill_parasitics.py --level $(FILLED_NAME_$(1)) --plain $$(@D)/plain.spef --filled $$(@D)/filled.spef \
	  --reference $$(FILLED_SIGNOFF_$(1))/parasitics/$(FILLED_POWER_CORNER).spef \
	  $$(foreach corner,$(FILLED_CORNERS),--corner $$(FILLED_SIGNOFF_$(1))/parasitics/$$(corner).spef:$$(@D)/parasitics/$$(corner).spef) \
	  > $$@.new; status=$$$$?; cat $$@.new; \
	  if [ $$$$status -eq 0 ]; then mv $$@.new $$@; else rm -f $$@.new $$@ $$(@D)/parasitics/*.spef; exit 1; fi
endef
$(foreach level,$(FILLED_LEVELS),$(eval $(call filled_level,$(level))))

# Flat timing of both levels on the estimates. The sessions are those of check-flat, with the
# estimated SPEFs found where check_spef looks and the netlists that the sign-off wrote.
FILLED_FLAT := $(FILLED_OUT)/flat
FILLED_CHECK_VARS = FLAT_OUT=$(FILLED_FLAT) CHECK_PART_SIGNOFF=$(FILLED_OUT)/ric_part CHECK_TOP_SIGNOFF=$(FILLED_OUT)/ric_top \
  CHECK_PART_NETLIST=$(CHECK_PART_NETLIST) CHECK_TOP_NETLIST=$(CHECK_TOP_NETLIST)

# $(call filled_estimate,COMMAND,LOG): COMMAND's verdict lines marked as the fill estimate's
filled_estimate = $(1) > $(2); status=$$?; \
  sed -E 's/^(PASS|FAIL|note:) /\1 fill estimate, /' $(2); exit $$status

flat-reports-fill: fill-parasitics
	@$(MAKE) --no-print-directory flat-reports $(FILLED_CHECK_VARS)

check-flat-fill: flat-reports-fill
	@$(call filled_estimate,$(PYTHON) scripts/flat_timing.py --routed $(wildcard $(FILLED_FLAT)/*.rpt),$(FILLED_FLAT)/check.txt)

# Insertion, tap arrivals and skew from the same flat reports, with the block's other targets
check-targets-fill: flat-reports-fill
	@$(call filled_estimate,$(PYTHON) scripts/block_targets.py --routed $(TARGET_INPUTS) \
	  --part-def $(CHECK_PART_FINAL) --top-def $(CHECK_TOP_FINAL) \
	  $(addprefix --flat-report ,$(wildcard $(FILLED_FLAT)/func_*.rpt)),$(FILLED_FLAT)/targets.txt)

# Power on the workload, in our own session on the sign-off's database, activity and port
# loads, once with the sign-off's parasitics and once with the estimate. The layout tool's
# power came out 2.4 mW under the sign-off's on the same inputs at the partition, with the
# same switching power, so the open timer that the sign-off runs does this step.
FILLED_POWER := $(FILLED_OUT)/power
FILLED_POWER_LEFS = $(CHECK_LEFS)
FILLED_POWER_LIB := $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib
filled_power_libs = $(FILLED_POWER_LIB) $(sort $(wildcard $(FILLED_SIGNOFF_$(1))/power/macro*.lib))
filled_power_inputs = $(FILLED_DEF_$(1)) $(FILLED_SIGNOFF_$(1))/power/ports.sdc $(FILLED_SIGNOFF_$(1))/activity/activity.tcl \
  $(FILLED_SIGNOFF_$(1))/power/instances.tsv $(FILLED_SIGNOFF_$(1))/report.json $(FILLED_SIGNOFF_$(1))/power/macro0.lib \
  $(FILLED_POWER_LEFS) $(FILLED_BLOCK_LEFS_$(1)) $(call filled_power_libs,$(1))

# $(call filled_power,LEVEL,SPEF,REPORT)
filled_power = env LIBS="$(call filled_power_libs,$(1))" LEFS="$(FILLED_POWER_LEFS) $(FILLED_BLOCK_LEFS_$(1))" \
  DEF=$(FILLED_DEF_$(1)) SPEF=$(2) PORTS_SDC=$(FILLED_SIGNOFF_$(1))/power/ports.sdc \
  ACTIVITY=$(FILLED_SIGNOFF_$(1))/activity/activity.tcl REPORT=$(3) \
  timeout $(CHECK_TIMEOUT) $(OPENROAD) -no_splash -no_init -threads 1 -exit checks/fill_power.tcl > $(3:.rpt=.log) 2>&1 \
  || { tail -5 $(3:.rpt=.log); rm -f $(3); echo "power run failed: $(3:.rpt=.log)"; exit 1; }

define filled_power_level
$(FILLED_POWER)/$(FILLED_NAME_$(1))_inputs.sha256: FORCE
	$$(call filled_stamp,$$(call filled_power_inputs,$(1)) $$(FILLED_SIGNOFF_$(1))/parasitics/$(FILLED_POWER_CORNER).spef)

$(FILLED_POWER)/$(FILLED_NAME_$(1))_plain.rpt: $(FILLED_POWER)/$(FILLED_NAME_$(1))_inputs.sha256 checks/fill_power.tcl
	@$$(call filled_power,$(1),$$(FILLED_SIGNOFF_$(1))/parasitics/$(FILLED_POWER_CORNER).spef,$$@)

$(FILLED_POWER)/$(FILLED_NAME_$(1))_filled.rpt: $(FILLED_OUT)/$(FILLED_NAME_$(1))/parasitics.txt \
  $(FILLED_POWER)/$(FILLED_NAME_$(1))_inputs.sha256 checks/fill_power.tcl
	@$$(call filled_power,$(1),$(FILLED_OUT)/$(FILLED_NAME_$(1))/parasitics/$(FILLED_POWER_CORNER).spef,$$@)
endef
$(foreach level,$(FILLED_LEVELS),$(eval $(call filled_power_level,$(level))))

FILLED_POWER_REPORTS := $(foreach level,$(FILLED_LEVELS),$(FILLED_POWER)/$(FILLED_NAME_$(level))_plain.rpt \
  $(FILLED_POWER)/$(FILLED_NAME_$(level))_filled.rpt)
filled_power_levels = $(foreach level,$(FILLED_LEVELS),\
  --level $(FILLED_NAME_$(level)):$(FILLED_SIGNOFF_$(level)):$(1)/$(FILLED_NAME_$(level))_plain.rpt:$(1)/$(FILLED_NAME_$(level))_filled.rpt)

power-fill: $(FILLED_POWER_REPORTS) scripts/fill_power.py
	@$(call filled_estimate,$(PYTHON) scripts/fill_power.py $(call filled_power_levels,$(FILLED_POWER)) \
	  --goal-config $(CHECK_TOP_CONFIG),$(FILLED_POWER)/power.txt)

# Each judgement above on a bad input (tests/cases/fill_parasitics_bad), on the build's own
# sign-off outputs and our runs on them
FILLED_BAD := tests/cases/fill_parasitics_bad
FILLED_BAD_OUT := $(CHECKS_OUT)/bad/fill_parasitics

# $(call filled_expect,NAME,COMMAND,PATTERN...): COMMAND fails and its log holds every PATTERN
define filled_expect
	@mkdir -p $(FILLED_BAD_OUT)
	@( $(2) ) > $(FILLED_BAD_OUT)/$(1).log 2>&1; status=$$?; \
	if [ $$status -eq 0 ]; then tail -20 $(FILLED_BAD_OUT)/$(1).log; echo "$(1): exit 0 on a bad case"; exit 1; fi; \
	for pattern in $(3); do \
	  grep -q -- "$$pattern" $(FILLED_BAD_OUT)/$(1).log \
	    || { tail -20 $(FILLED_BAD_OUT)/$(1).log; echo "$(1): no line matches '$$pattern'"; exit 1; }; \
	done; \
	echo "$(1): exit $$status with every expected line, as it must"
endef

fill-parasitics-bad: $(FILLED_OUT)/ric_part/plain.spef $(FILLED_POWER)/ric_part_plain.rpt $(FILLED_POWER)/ric_top_plain.rpt \
  $(FILLED_POWER_REPORTS)
	@mkdir -p $(FILLED_BAD_OUT)
	@$(PYTHON) $(FILLED_BAD)/make_gds.py $(FILLED_BAD_OUT)/fill_bad.gds
	$(call filled_expect,fill_shapes_bad,$(PYTHON) scripts/fill_shapes.py --gds $(FILLED_BAD_OUT)/fill_bad.gds --top ric_top \
	  --def $(FILLED_BAD)/outline.def --map $(FILLED_MAP) --layers $(FILLED_TOP_LAYERS) --exclude-cell ric_part \
	  --out $(FILLED_BAD_OUT)/fill_bad.def,'^FAIL fill outline: 1 fill rectangles' '^FAIL fill shapes: no fill')
	$(call filled_expect,fill_extract_bad,$(call filled_extract,part,$(FILLED_BAD)/fill.def,$(FILLED_BAD_OUT)/extract_bad.spef),\
	  'fill.def line 3: unparsed line')
	$(call filled_expect,fill_parasitics_bad,$(PYTHON) scripts/fill_parasitics.py --level ric_part \
	  --plain $(FILLED_OUT)/ric_part/plain.spef --filled $(FILLED_OUT)/ric_part/plain.spef \
	  --reference $(FILLED_SIGNOFF_part)/parasitics/$(CHECK_CORNER_NAME_slow).spef --net no_such_net \
	  --corner $(FILLED_SIGNOFF_top)/parasitics/$(CHECK_CORNER_NAME_slow).spef:$(FILLED_BAD_OUT)/corner_bad.spef,\
	  '^FAIL ric_part reproduces sign-off: .* 20998 nets differ' '^FAIL ric_part fill seen: .* 0 of 20998 nets changed' \
	  '^FAIL ric_part net no_such_net: not in both' '^FAIL ric_part estimate .*corner_bad.spef: .* is not ')
	@sed -f $(FILLED_BAD)/unparsed.sed $(FILLED_OUT)/ric_part/plain.spef > $(FILLED_BAD_OUT)/unparsed.spef
	$(call filled_expect,fill_parasitics_unparsed_bad,$(PYTHON) scripts/fill_parasitics.py --level ric_part \
	  --plain $(FILLED_BAD_OUT)/unparsed.spef --filled $(FILLED_OUT)/ric_part/plain.spef \
	  --reference $(FILLED_SIGNOFF_part)/parasitics/$(FILLED_POWER_CORNER).spef,'^FAIL ric_part inputs: .*unparsed.spef line 2: unparsed line')
	@sed -f $(FILLED_BAD)/unparsed.sed $(FILLED_SIGNOFF_part)/activity/activity.tcl > $(FILLED_BAD_OUT)/activity.tcl
	$(call filled_expect,fill_power_activity_bad,$(subst ACTIVITY=$(FILLED_SIGNOFF_part)/activity/activity.tcl,ACTIVITY=$(FILLED_BAD_OUT)/activity.tcl,\
	  $(call filled_power,part,$(FILLED_SIGNOFF_part)/parasitics/$(FILLED_POWER_CORNER).spef,$(FILLED_BAD_OUT)/activity_bad.rpt)),\
	  'activity.tcl line 2: unparsed line')
	$(call filled_expect,fill_power_bad,$(PYTHON) scripts/fill_power.py \
	  $(subst _plain.rpt:,_filled.rpt:,$(call filled_power_levels,$(FILLED_POWER))) --goal-config $(FILLED_BAD)/ric_top.toml,\
	  '^FAIL ric_part reproduces sign-off' '^FAIL ric_top reproduces sign-off' '^FAIL power with fill: .* at most 100.0 mW')
	$(call filled_expect,fill_power_copies_bad,$(PYTHON) scripts/fill_power.py $(call filled_power_levels,$(FILLED_POWER)) \
	  --partition ric_top --goal-config $(CHECK_TOP_CONFIG),'^FAIL copies: no ric_top in the top')
	@sed -f $(FILLED_BAD)/unparsed.sed $(FILLED_POWER)/ric_part_plain.rpt > $(FILLED_BAD_OUT)/unparsed.rpt
	$(call filled_expect,fill_power_unparsed_bad,$(PYTHON) scripts/fill_power.py \
	  $(subst $(FILLED_POWER)/ric_part_plain.rpt,$(FILLED_BAD_OUT)/unparsed.rpt,$(call filled_power_levels,$(FILLED_POWER))) \
	  --goal-config $(CHECK_TOP_CONFIG),'^FAIL inputs: .*unparsed.rpt line 2: unparsed line')

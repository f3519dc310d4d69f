# Place-and-route stages of ric_part and ric_top

PLATFORM_DIR ?= $(FLOW_HOME)/platforms/ihp-sg13g2
OPENROAD ?= openroad
PYTHON ?= python3

PART_PNR := $(BUILD)/ric_part/pnr
# The top's folders. An ECO finishes its own layout with the same rules, in a
# make call that points these at its folder and names its last stage.
TOP_PNR ?= $(BUILD)/ric_top/pnr
TOP_FINISH_FROM ?= $(TOP_PNR)/6_hold
TOP_GDS ?= $(BUILD)/ric_top/final.gds
PART_NETLIST ?= $(BUILD)/ric_part/synth/ric_part.v
TOP_NETLIST ?= $(BUILD)/ric_top/synth/ric_top.v
PART_SDC ?= constraints/ric_part.sdc
TOP_SDC ?= constraints/ric_top.sdc

FLOW_COMMON := $(wildcard flow/common/*.tcl)
# Used by the routed timing reports alone. It stays out of flow/common, whose
# every file is an input of every layout stage, so that a change to it reruns
# only those reports.
ROUTED_REPORT_SCRIPTS := flow/output_budgets.tcl
PART_SCRIPTS := flow/part/settings.tcl $(FLOW_COMMON)
TOP_SCRIPTS := flow/top/settings.tcl $(FLOW_COMMON)

.PRECIOUS: $(PART_PNR)/3_place_%.stamp $(PART_PNR)/6_timing_%.stamp $(TOP_PNR)/3_place_%.stamp

.PHONY: floorplan-part place-part abstract-part route-part views-part gds-part signoff-part place-top floorplan-check floorplan-check-bad ci-flow layout-images FORCE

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

# A trial keeps release 1.0's outline (make trial)
TRIAL_OUTLINE ?=
TRIAL_ENV = $(if $(TRIAL_OUTLINE),TRIAL_OUTLINE=1)

# Partition
PART_ENV = NETLIST=$(abspath $(PART_NETLIST)) SDC_FILE=$(abspath $(PART_SDC)) RIC_MODE=$(PNR_MODE) $(TRIAL_ENV)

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

# Clock tree and repairs, timed at the slow and fast corners together
PART_CORNERS = CORNERS="slow fast"

$(PART_PNR)/4_cts.stamp: flow/part/4_cts.tcl flow/part/sram_clock.tcl $(PART_SCRIPTS) $(PART_SDC) $(PART_PNR)/3_place.def FORCE
	$(call pnr_stamp,$(PART_ENV) $(PART_CORNERS))

$(PART_PNR)/4_cts.odb $(PART_PNR)/4_cts.def &: $(PART_PNR)/4_cts.stamp
	$(call stage,$(PART_PNR),part,4_cts,$(PART_ENV) $(PART_CORNERS) IN_DB=$(abspath $(PART_PNR))/3_place.odb)

# Global and detailed route
$(PART_PNR)/5_route.stamp: flow/part/5_route.tcl $(PART_SCRIPTS) $(PART_SDC) $(PART_PNR)/4_cts.def FORCE
	$(call pnr_stamp,$(PART_ENV) $(PART_CORNERS))

$(PART_PNR)/5_route.odb $(PART_PNR)/5_route.def &: $(PART_PNR)/5_route.stamp
	$(call stage,$(PART_PNR),part,5_route,$(PART_ENV) $(PART_CORNERS) IN_DB=$(abspath $(PART_PNR))/4_cts.odb)

# Final database, netlist and parasitics
PART_FINAL := $(BUILD)/ric_part

PART_FINAL_ENV = SDC_FILE=$(abspath $(PART_SDC)) RIC_MODE=func

$(PART_PNR)/6_final.stamp: flow/part/6_final.tcl $(PART_SCRIPTS) $(PART_SDC) $(PART_PNR)/5_route.def FORCE
	$(call pnr_stamp,$(PART_FINAL_ENV))

$(PART_FINAL)/final.odb $(PART_FINAL)/final.def $(PART_FINAL)/final.v &: $(PART_PNR)/6_final.stamp
	@mkdir -p $(PART_FINAL)
	$(call stage,$(PART_FINAL),part,6_final,$(PART_FINAL_ENV) IN_DB=$(abspath $(PART_PNR))/5_route.odb)

# Parasitics by the extraction that sign-off runs. The layout tool's own
# reads about 10% more capacitance on short nets, which put the top's routed
# setup up to 0.19 ns under sign-off's.
# $(call extract,DEF,SPEF[,BLOCK_LEFS])
define extract
	@echo "extract $(2)"
	@env PLATFORM_DIR=$(PLATFORM_DIR) DEF=$(abspath $(1)) SPEF=$(abspath $(2)) $(if $(3),BLOCK_LEFS="$(abspath $(3))") \
	  $(OPENROAD) -exit -no_init flow/common/extract.tcl > $(2:.spef=.extract.log) 2>&1 \
	  || { tail -20 $(2:.spef=.extract.log); rm -f $(2); exit 1; }
endef

$(PART_FINAL)/final.spef: $(PART_FINAL)/final.def flow/common/extract.tcl
	$(call extract,$<,$@)

# Routed timing of each mode at each corner, in a session of its own
PART_TIMING := $(foreach mode,func shift,$(foreach corner,slow typ fast,$(PART_PNR)/6_timing_$(mode)_$(corner).summary.rpt))

# Sign-off scales the kit's nominal capacitance by corner, and so does the flow
SPEF_SCALE_slow := 1.12
SPEF_SCALE_typ := 1.0
SPEF_SCALE_fast := 0.88

$(PART_FINAL)/final_%.spef: $(PART_FINAL)/final.spef flow/common/scale_spef.py
	$(PYTHON) flow/common/scale_spef.py $< $@ --capacitance $(SPEF_SCALE_$*) --corner $*

.SECONDEXPANSION:
$(PART_PNR)/6_timing_%.stamp: flow/part/6_timing.tcl flow/part/sram_clock.tcl $(ROUTED_REPORT_SCRIPTS) $(PART_SCRIPTS) $(PART_SDC) $(PART_FINAL)/final.def \
  $(PART_FINAL)/final_$$(word 2,$$(subst _, ,$$*)).spef FORCE
	$(call pnr_stamp)

$(PART_PNR)/6_timing_%.summary.rpt: $(PART_PNR)/6_timing_%.stamp
	$(call stage,$(PART_PNR),part,6_timing,SDC_FILE=$(abspath $(PART_SDC)) RIC_MODE=$(word 1,$(subst _, ,$*)) \
	  CORNER=$(word 2,$(subst _, ,$*)) SPEF=$(abspath $(PART_FINAL))/final_$(word 2,$(subst _, ,$*)).spef \
	  IN_DB=$(abspath $(PART_FINAL))/final.odb,6_timing_$*)

route-part: $(PART_FINAL)/final.def $(PART_TIMING)

# Global route alone, for a trial
$(PART_PNR)/5_groute.odb: $(PART_PNR)/5_route.stamp
	$(call stage,$(PART_PNR),part,5_route,$(PART_ENV) $(PART_CORNERS) GLOBAL_ROUTE_ONLY=1 IN_DB=$(abspath $(PART_PNR))/4_cts.odb,5_groute)

groute-part: $(PART_PNR)/5_groute.odb

# GDS: the routed DEF with the kit's cell and SRAM layouts, pins on their pin datatype
GDS_LAYOUTS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds \
  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/gds/$(SRAM).gds
PART_LEFS := $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(PLATFORM_DIR)/lef/$(SRAM).lef

$(PART_FINAL)/final.gds: $(PART_FINAL)/final.def flow/common/stream_gds.py
	klayout -b -r flow/common/stream_gds.py -rd def=$< -rd out=$@ -rd map=$(PLATFORM_DIR)/sg13g2.map \
	  -rd lefs="$(PART_LEFS)" -rd layouts="$(GDS_LAYOUTS)" > $(PART_FINAL)/gds.log 2>&1 \
	  || { grep -v 'No mapping' $(PART_FINAL)/gds.log | tail -5; rm -f $@; exit 1; }
	@tail -1 $(PART_FINAL)/gds.log

gds-part: $(PART_FINAL)/final.gds

# The whole sign-off of the partition, every check in both modes
SIGNOFF_THREADS ?= 6

signoff-part: $(PART_FINAL)/final_filled.gds $(PART_FINAL)/final.def
	$(SIGNOFF) run signoff/ric_part.toml --out $(BUILD)/signoff/ric_part -j $(SIGNOFF_THREADS) $(SIGNOFF_FLAGS)

# Top level
# The partition's routed views take over from its placed abstract once they
# exist, and bring the fast corner with them
ifndef TOP_PART_VIEWS
TOP_PART_VIEWS := $(if $(wildcard $(BUILD)/ric_part/views/ric_part_fast.lib),$(BUILD)/ric_part/views,$(PART_PNR))
endif
TOP_CORNERS := $(if $(wildcard $(TOP_PART_VIEWS)/ric_part_fast.lib),slow fast,slow)

TOP_ENV = NETLIST=$(abspath $(TOP_NETLIST)) SDC_FILE=$(abspath $(TOP_SDC)) RIC_MODE=$(PNR_MODE) $(TRIAL_ENV) \
  BLOCK_LEFS=$(abspath $(TOP_PART_VIEWS))/ric_part.lef BLOCK_LIBS=$(abspath $(TOP_PART_VIEWS))/ric_part_slow.lib

$(TOP_PNR)/1_floorplan.stamp: flow/top/1_floorplan.tcl $(TOP_SCRIPTS) $(TOP_NETLIST) $(TOP_SDC) $(TOP_PART_VIEWS)/ric_part.lef FORCE
	$(call pnr_stamp,$(TOP_ENV))

$(TOP_PNR)/1_floorplan.odb $(TOP_PNR)/1_floorplan.def &: $(TOP_PNR)/1_floorplan.stamp
	$(call stage,$(TOP_PNR),top,1_floorplan,$(TOP_ENV))

$(TOP_PNR)/2_grid.stamp: flow/top/2_grid.tcl $(TOP_SCRIPTS) $(TOP_PNR)/1_floorplan.def FORCE
	$(call pnr_stamp)

$(TOP_PNR)/2_grid.odb $(TOP_PNR)/2_grid.def &: $(TOP_PNR)/2_grid.stamp
	$(call stage,$(TOP_PNR),top,2_grid,$(TOP_ENV) IN_DB=$(abspath $(TOP_PNR))/1_floorplan.odb)

$(TOP_PNR)/3_place.stamp: flow/top/3_place.tcl $(TOP_SCRIPTS) $(TOP_SDC) $(TOP_PART_VIEWS)/ric_part_slow.lib $(TOP_PNR)/2_grid.def FORCE
	$(call pnr_stamp,$(TOP_ENV))

$(TOP_PNR)/3_place.odb $(TOP_PNR)/3_place.def $(TOP_PNR)/3_place.v &: $(TOP_PNR)/3_place.stamp
	$(call stage,$(TOP_PNR),top,3_place,$(TOP_ENV) IN_DB=$(abspath $(TOP_PNR))/2_grid.odb)

# Timing of the placed top in each mode
$(TOP_PNR)/3_place_%.stamp: flow/common/report_mode.tcl $(TOP_SCRIPTS) $(TOP_SDC) $(TOP_PART_VIEWS)/ric_part_slow.lib $(TOP_PNR)/3_place.def FORCE
	$(call pnr_stamp)

$(TOP_PNR)/3_place_%.summary.rpt: $(TOP_PNR)/3_place_%.stamp
	$(call stage,$(TOP_PNR),common,report_mode,LEVEL=top RIC_MODE=$* SDC_FILE=$(abspath $(TOP_SDC)) BLOCK_LIBS=$(abspath $(TOP_PART_VIEWS))/ric_part_slow.lib IN_DB=$(abspath $(TOP_PNR))/3_place.odb,3_place_$*)

place-top: $(TOP_PNR)/3_place.def $(TOP_PNR)/3_place_func.summary.rpt $(TOP_PNR)/3_place_shift.summary.rpt

# Clock tree, routing and finish of the top, timed at both corners where the
# partition's views have them
.PHONY: cts-top route-top gds-top signoff-top
.PRECIOUS: $(TOP_PNR)/final_%.stamp

# The router's hook for the top's layer plan comes with the tool's make include.
# TOP_LAYER_PLAN_SPAN overrides the plan's span (um; 0 builds without a plan).
TOP_LAYER_PLAN_SPAN ?=
TOP_LATE_SCRIPTS := $(TOP_SCRIPTS) flow/top/common.tcl $(NET_LAYERS_HOOK)
TOP_LATE_ENV = SDC_FILE=$(abspath $(TOP_SDC)) RIC_MODE=$(PNR_MODE) CORNERS="$(TOP_CORNERS)" PART_VIEWS=$(abspath $(TOP_PART_VIEWS)) \
  NET_LAYERS_HOOK=$(abspath $(NET_LAYERS_HOOK)) $(if $(TOP_LAYER_PLAN_SPAN),LAYER_PLAN_SPAN=$(TOP_LAYER_PLAN_SPAN))
PART_TIMING_VIEWS = $(foreach corner,$(TOP_CORNERS),$(TOP_PART_VIEWS)/ric_part_$(corner).lib)

$(TOP_PNR)/4_cts.stamp: flow/top/4_cts.tcl flow/top/htree.tcl $(TOP_LATE_SCRIPTS) $(TOP_SDC) $(PART_TIMING_VIEWS) $(TOP_PNR)/3_place.def FORCE
	$(call pnr_stamp,$(TOP_LATE_ENV))

$(TOP_PNR)/4_cts.odb $(TOP_PNR)/4_cts.def &: $(TOP_PNR)/4_cts.stamp
	$(call stage,$(TOP_PNR),top,4_cts,$(TOP_LATE_ENV) IN_DB=$(abspath $(TOP_PNR))/3_place.odb)

$(TOP_PNR)/5_grt.stamp: flow/top/5_grt.tcl $(TOP_LATE_SCRIPTS) $(TOP_SDC) $(PART_TIMING_VIEWS) $(TOP_PNR)/4_cts.def FORCE
	$(call pnr_stamp,$(TOP_LATE_ENV))

$(TOP_PNR)/5_grt.odb $(TOP_PNR)/5_grt.def &: $(TOP_PNR)/5_grt.stamp
	$(call stage,$(TOP_PNR),top,5_grt,$(TOP_LATE_ENV) IN_DB=$(abspath $(TOP_PNR))/4_cts.odb)

$(TOP_PNR)/6_route.stamp: flow/top/6_route.tcl $(TOP_LATE_SCRIPTS) $(TOP_SDC) $(PART_TIMING_VIEWS) $(TOP_PNR)/5_grt.def FORCE
	$(call pnr_stamp,$(TOP_LATE_ENV))

$(TOP_PNR)/6_route.odb $(TOP_PNR)/6_route.def &: $(TOP_PNR)/6_route.stamp
	$(call stage,$(TOP_PNR),top,6_route,$(TOP_LATE_ENV) IN_DB=$(abspath $(TOP_PNR))/5_grt.odb)

# Hold repair on the routed top, against its own extraction
$(TOP_PNR)/6_route.spef: $(TOP_PNR)/6_route.def $(TOP_PART_VIEWS)/ric_part.lef flow/common/extract.tcl
	$(call extract,$<,$@,$(TOP_PART_VIEWS)/ric_part.lef)

$(TOP_PNR)/6_route_%.spef: $(TOP_PNR)/6_route.spef flow/common/scale_spef.py
	$(PYTHON) flow/common/scale_spef.py $< $@ --capacitance $(SPEF_SCALE_$*) --corner $*

$(TOP_PNR)/6_hold.stamp: flow/top/6_hold.tcl $(TOP_LATE_SCRIPTS) $(TOP_SDC) $(PART_TIMING_VIEWS) $(TOP_PNR)/6_route.def \
  $(foreach corner,$(TOP_CORNERS),$(TOP_PNR)/6_route_$(corner).spef) FORCE
	$(call pnr_stamp,$(TOP_LATE_ENV))

$(TOP_PNR)/6_hold.odb $(TOP_PNR)/6_hold.def &: $(TOP_PNR)/6_hold.stamp
	$(call stage,$(TOP_PNR),top,6_hold,$(TOP_LATE_ENV) $(foreach corner,$(TOP_CORNERS),SPEF_$(corner)=$(abspath $(TOP_PNR))/6_route_$(corner).spef) \
	  IN_DB=$(abspath $(TOP_PNR))/6_route.odb)

$(TOP_PNR)/7_finish.stamp: flow/top/7_finish.tcl $(TOP_LATE_SCRIPTS) $(TOP_FINISH_FROM).def FORCE
	$(call pnr_stamp,$(TOP_LATE_ENV))

$(TOP_PNR)/final.odb $(TOP_PNR)/final.def $(TOP_PNR)/final.v &: $(TOP_PNR)/7_finish.stamp
	$(call stage,$(TOP_PNR),top,7_finish,$(TOP_LATE_ENV) IN_DB=$(abspath $(TOP_FINISH_FROM)).odb)

$(TOP_PNR)/final.spef: $(TOP_PNR)/final.def $(TOP_PART_VIEWS)/ric_part.lef flow/common/extract.tcl
	$(call extract,$<,$@,$(TOP_PART_VIEWS)/ric_part.lef)

# Routed timing and clock of each mode at each corner, in a session of its own
TOP_TIMING = $(foreach mode,func shift,$(foreach corner,$(TOP_CORNERS),$(TOP_PNR)/final_$(mode)_$(corner).summary.rpt))

$(TOP_PNR)/final_%.spef: $(TOP_PNR)/final.spef flow/common/scale_spef.py
	$(PYTHON) flow/common/scale_spef.py $< $@ --capacitance $(SPEF_SCALE_$*) --corner $*

$(TOP_PNR)/final_%.stamp: flow/top/report_routed.tcl $(ROUTED_REPORT_SCRIPTS) $(TOP_LATE_SCRIPTS) $(TOP_SDC) $(PART_TIMING_VIEWS) $(TOP_PNR)/final.def \
  $(TOP_PNR)/final_$$(word 2,$$(subst _, ,$$*)).spef FORCE
	$(call pnr_stamp,$(TOP_PART_VIEWS))

$(TOP_PNR)/final_%.summary.rpt: $(TOP_PNR)/final_%.stamp
	$(call stage,$(TOP_PNR),top,report_routed,SDC_FILE=$(abspath $(TOP_SDC)) RIC_MODE=$(word 1,$(subst _, ,$*)) \
	  CORNER=$(word 2,$(subst _, ,$*)) PART_VIEWS=$(abspath $(TOP_PART_VIEWS)) SPEF=$(abspath $(TOP_PNR))/final_$(word 2,$(subst _, ,$*)).spef \
	  IN_DB=$(abspath $(TOP_PNR))/final.odb,final_$*)

# The top's GDS with empty partition cells, then the assembled GDS with the
# partition's own filled layout in its four places (flow/fill.mk)
PART_GDS ?= $(BUILD)/ric_part/final_filled.gds
TOP_LEFS := $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
TOP_CELL_LAYOUTS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds

$(TOP_PNR)/ric_top.gds: $(TOP_PNR)/final.def $(TOP_PART_VIEWS)/ric_part.lef flow/common/stream_gds.py
	klayout -b -r flow/common/stream_gds.py -rd def=$< -rd out=$@ -rd map=$(PLATFORM_DIR)/sg13g2.map \
	  -rd lefs="$(TOP_LEFS) $(abspath $(TOP_PART_VIEWS))/ric_part.lef" -rd layouts="$(TOP_CELL_LAYOUTS)" -rd abstracts=ric_part \
	  > $(TOP_PNR)/gds.log 2>&1 || { grep -v 'No mapping' $(TOP_PNR)/gds.log | tail -5; rm -f $@; exit 1; }
	@tail -1 $(TOP_PNR)/gds.log

$(TOP_GDS): $(TOP_PNR)/ric_top.gds $(PART_GDS) flow/top/merge_gds.py
	$(PYTHON) flow/top/merge_gds.py --top $(TOP_PNR)/ric_top.gds --block $(PART_GDS) --top-cell ric_top -o $@ \
	  > $(TOP_PNR)/merge_gds.log 2>&1 || { cat $(TOP_PNR)/merge_gds.log; rm -f $@; exit 1; }
	@tail -1 $(TOP_PNR)/merge_gds.log

doc/images/ric_top_route.png: $(TOP_PNR)/final.def flow/common/image.tcl
	@mkdir -p $(@D)
	QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(PLATFORM_DIR) IMAGE_WIDTH=800 DEF=$(abspath $<) IMAGE=$(abspath $@) \
	  BLOCK_LEFS=$(abspath $(TOP_PART_VIEWS))/ric_part.lef $(OPENROAD) -exit -no_init flow/common/image.tcl > $(TOP_PNR)/image_route.log 2>&1

cts-top: $(TOP_PNR)/4_cts.def
groute-top: $(TOP_PNR)/5_grt.def

# Overflow and vertical demand of the spine's bands, from the global route
# that the detailed router takes (6_route), with the nets on the overflowing
# edges: the south copies' mouths and the 290 um below them, the spine
# centre, and the north copies' mouths and the 260 um below them
CONGESTION_BANDS ?= --band south:360:960 --band centre:1580:2000 --band north:2000:2580
congestion_bands = $(PYTHON) scripts/congestion_bands.py --report $(1) --guides $(2) --def $(3) \
  --lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef --lef $(TOP_PART_VIEWS)/ric_part.lef $(CONGESTION_BANDS)

.PHONY: congestion-bands congestion-bands-bad
congestion-bands: $(TOP_PNR)/6_route.def
	$(call congestion_bands,$(TOP_PNR)/6_route.congestion.rpt,$(TOP_PNR)/6_route.guide,$(TOP_PNR)/5_grt.def) \
	  --tsv $(TOP_PNR)/congestion_bands.tsv > $(TOP_PNR)/congestion_bands.txt; \
	  status=$$?; cat $(TOP_PNR)/congestion_bands.txt; exit $$status

# A report cut off inside an entry, and a guide file with a line of four
# fields: each run must fail on its unparsed text
congestion-bands-bad: $(TOP_PNR)/6_route.def
	@mkdir -p $(BUILD)/congestion_bad
	@head -c 2000 $(TOP_PNR)/6_route.congestion.rpt > $(BUILD)/congestion_bad/cut.rpt
	@sed '3s/ [A-Za-z0-9]*$$//' $(TOP_PNR)/6_route.guide > $(BUILD)/congestion_bad/short.guide
	@for run in "cut.rpt $(abspath $(TOP_PNR))/6_route.guide" "$(abspath $(TOP_PNR))/6_route.congestion.rpt short.guide"; do \
	  set -- $$run; report=$$1; guides=$$2; \
	  case $$report in /*) ;; *) report=$(BUILD)/congestion_bad/$$report;; esac; \
	  case $$guides in /*) ;; *) guides=$(BUILD)/congestion_bad/$$guides;; esac; \
	  if $(call congestion_bands,$$report,$$guides,$(TOP_PNR)/5_grt.def) > $(BUILD)/congestion_bad/run.log 2>&1; then \
	    cat $(BUILD)/congestion_bad/run.log; echo "congestion-bands-bad: $$run did not fail"; exit 1; fi; \
	  grep -q "^FAIL congestion bands: .*unparsed" $(BUILD)/congestion_bad/run.log \
	    || { cat $(BUILD)/congestion_bad/run.log; echo "congestion-bands-bad: $$run failed without naming the unparsed text"; exit 1; }; \
	  echo "congestion-bands-bad: $$(tail -1 $(BUILD)/congestion_bad/run.log | cut -c1-100), as it must"; \
	done
route-top: $(TOP_PNR)/final.def $(TOP_TIMING)
gds-top: $(TOP_GDS)

TOP_SIGNOFF_JOBS ?= 4

signoff-top: $(TOP_PNR)/final.def $(dir $(TOP_GDS))final_filled.gds $(TOP_SYNTH)/ric_top.v
	$(SIGNOFF) run signoff/ric_top.toml -D part_views=$(TOP_PART_VIEWS) --out $(BUILD)/signoff/ric_top -j $(TOP_SIGNOFF_JOBS) $(SIGNOFF_FLAGS)

# Floorplan and scan targets, and the check's own failing case
floorplan-check: $(PART_PNR)/3_place.def floorplan-check-bad
	$(PYTHON) scripts/check_floorplan.py --lef-dir $(PLATFORM_DIR)/lef --part-def $(PART_PNR)/3_place.def \
	  --part-netlist-def $(PART_PNR)/3_place_ties.def --part-settings flow/part/settings.tcl \
	  $(if $(wildcard $(TOP_PNR)/3_place.def),--top-def $(TOP_PNR)/3_place.def --top-settings flow/top/settings.tcl \
	  --block-lef $(TOP_PART_VIEWS)/ric_part.lef)

# The bad cases must end in failed checks, not in a crash, and the ties and
# spares case must fail each of the rules listed for it
floorplan-check-bad:
	@mkdir -p $(BUILD)
	@$(PYTHON) scripts/check_floorplan.py --lef-dir $(PLATFORM_DIR)/lef --part-def tests/cases/floorplan_bad/ric_part.def \
	  --part-settings tests/cases/floorplan_bad/settings.tcl > $(BUILD)/floorplan_bad.log 2>&1; \
	status=$$?; result=$$(tail -1 $(BUILD)/floorplan_bad.log); \
	if [ $$status -ne 0 ] && echo "$$result" | grep -q '^[0-9]* passed, [1-9][0-9]* failed$$'; then \
	  echo "bad floorplan case: $$result, as it must"; \
	else cat $(BUILD)/floorplan_bad.log; echo "check_floorplan.py did not fail the bad floorplan"; exit 1; fi
	@$(PYTHON) scripts/check_floorplan.py --lef-dir $(PLATFORM_DIR)/lef \
	  --part-def tests/cases/ties_spares_bad/ric_part.def --part-netlist-def tests/cases/ties_spares_bad/ric_part.def \
	  --part-settings tests/cases/ties_spares_bad/part_settings.tcl \
	  --top-def tests/cases/ties_spares_bad/ric_top.def --top-settings tests/cases/ties_spares_bad/top_settings.tcl \
	  > $(BUILD)/ties_spares_bad.log 2>&1; \
	status=$$?; result=$$(tail -1 $(BUILD)/ties_spares_bad.log); missing=""; \
	for rule in "part utilization" "part tie nets" "part spare coverage" "part spare groups" \
	  "top tie nets" "top spare coverage" "top spare groups"; do \
	  grep -q "^FAIL $$rule:" $(BUILD)/ties_spares_bad.log || missing="$$missing, $$rule"; \
	done; \
	if [ $$status -ne 0 ] && [ -z "$$missing" ] && echo "$$result" | grep -q '^[0-9]* passed, [1-9][0-9]* failed$$'; then \
	  echo "bad ties and spares case: $$result, as it must"; \
	else cat $(BUILD)/ties_spares_bad.log; echo "check_floorplan.py did not fail the ties and spares case$${missing:+ on$${missing#,}}"; exit 1; fi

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
	  BLOCK_LEFS=$(abspath $(TOP_PART_VIEWS))/ric_part.lef $(OPENROAD) -exit -no_init flow/common/image.tcl > $(TOP_PNR)/image.log 2>&1

doc/images/ric_part_route.png: $(PART_FINAL)/final.def flow/common/image.tcl
	@mkdir -p $(@D)
	QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(PLATFORM_DIR) IMAGE_WIDTH=600 DEF=$(abspath $<) IMAGE=$(abspath $@) \
	  $(OPENROAD) -exit -no_init flow/common/image.tcl > $(PART_FINAL)/image.log 2>&1

layout-images: doc/images/ric_part_place.png doc/images/ric_top_place.png doc/images/ric_part_route.png

# The README's picture of the assembled layout, from the top's merged GDS
.PHONY: layout-picture
layout-picture: $(TOP_GDS) scripts/layout_picture.py
	$(PYTHON) scripts/layout_picture.py --gds $(TOP_GDS) --width 1100 -o doc/images/ric_top_layout.png

# Close view of the filled block's Metal2 where an SRAM corner of the
# south-west partition meets the west column channel and the spine
FILL_PICTURE_WINDOW ?= 1640,1540,1760,1620
fill-picture: $(dir $(TOP_GDS))final_filled.gds scripts/fill_picture.py
	klayout -zz -r scripts/fill_picture.py -rd gds=$< -rd lyp=$(PLATFORM_DIR)/sg13g2.lyp \
	  -rd out=doc/images/ric_top_fill_metal2.png -rd window=$(FILL_PICTURE_WINDOW) -rd layers=10 -rd width=900

# Trial placement at release 1.0's outline, with shared ties and spares,
# through global route at both levels, in a build folder of its own
TRIAL_BUILD := $(BUILD)/trial
TRIAL_MAKE = $(MAKE) --no-print-directory BUILD=$(TRIAL_BUILD) TRIAL_OUTLINE=1 \
  PART_NETLIST=$(PART_NETLIST) TOP_NETLIST=$(TOP_NETLIST)

.PHONY: trial groute-part groute-top
trial: $(PART_NETLIST) $(TOP_NETLIST)
	@$(TRIAL_MAKE) groute-part abstract-part
	@$(TRIAL_MAKE) groute-top


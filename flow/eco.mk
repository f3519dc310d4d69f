# A functional ECO on the routed top that the tree builds
#
# The tree holds the frozen design. eco/NAME holds a change: an RTL and a
# test patch, applied to a copy of the tree under the build folder, and the
# netlist patch that the ECO places and routes on the start's database, or
# the script that derives it there. The
# start is the top's own final layout, so this file names it by its path and
# not by TOP_PNR, which the ECO's finish points at its own folder. Every rule
# here needs ECO_NAME, for example make ECO_NAME=NAME eco-source, and the
# sign-off configuration signoff/ric_top_NAME.toml.

ECO_NAME ?=
ifneq ($(ECO_NAME),)

.PHONY: eco eco-source eco-patch eco-patch-check eco-report eco-top eco-views eco-sim-all eco-model-check \
  eco-bench signoff-eco

ECO_DIR := eco/$(ECO_NAME)
ECO := $(BUILD)/eco/$(ECO_NAME)
ECO_SRC := $(ECO)/src
ECO_SYNTH := $(ECO)/synth
ECO_PNR := $(ECO)/pnr
ECO_VIEWS := $(ECO)/views
ECO_GDS := $(ECO)/final.gds
ECO_CONFIG := signoff/ric_top_$(ECO_NAME).toml
ECO_START := $(BUILD)/ric_top/pnr/final

# eco/NAME/settings.mk may set ECO_METAL_ONLY = 1, for a change that only
# rewires placed cells (spares among them) and keeps every layer below the
# first metal, and ECO_DERIVE, the script that derives its patch by query on
# the start's database.
ECO_METAL_ONLY :=
ECO_DERIVE :=
-include $(ECO_DIR)/settings.mk

# Patched copy of the tree
# The copy sits at build/eco/NAME/src, where a test patch that moves the
# bench's vectors must point it, since sign-off runs it from the project's root.
ECO_TREE := rtl tb model design.json tests/cases/README.rst
ECO_SOURCE_PATCHES := $(ECO_DIR)/rtl.patch $(ECO_DIR)/test.patch
ECO_RTL = $(call json_get,$(ECO_SRC)/design.json,files)

$(ECO)/source.sha256: FORCE
	@mkdir -p $(@D)
	@find $(ECO_TREE) $(ECO_SOURCE_PATCHES) scripts/eco_design.py -name __pycache__ -prune -o -type f -print | sort | xargs sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(ECO_SRC)/design.json: $(ECO)/source.sha256
	@test "$(ECO_SRC)" = build/eco/$(ECO_NAME)/src || { echo "the ECO's copy must be build/eco/$(ECO_NAME)/src, not $(ECO_SRC)"; exit 1; }
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r --parents $(ECO_TREE) $(ECO_SRC)/
	rm -rf $(ECO_SRC)/model/__pycache__
	@for patch in $(ECO_SOURCE_PATCHES); do \
	  log=$(ECO)/$$(basename $$patch .patch).log; \
	  patch -p1 -d $(ECO_SRC) --fuzz=0 --no-backup-if-mismatch --forward < $$patch > $$log 2>&1 && ! grep -q 'Hunk\|fuzz\|offset' $$log \
	    || { cat $$log; echo "$$patch does not apply cleanly to the tree"; rm -f $@; exit 1; }; \
	  echo "applied $$patch ($$(grep -c '^patching file' $$log) files)"; \
	done
	$(PYTHON) $(ECO_SRC)/model/gen_cases.py --out $(ECO_SRC)/tests/cases > $(ECO)/vectors.log
	$(PYTHON) scripts/eco_design.py --folder $(ECO_SRC) $(ECO_SRC)/design.json

eco-source: $(ECO_SRC)/design.json

# The copy's model tests and its bench in the four-state simulator
eco-model-check: $(ECO_SRC)/design.json
	$(PYTHON) $(ECO_SRC)/model/test_model.py

eco-sim-all: $(ECO_SRC)/design.json
	@$(MAKE) --no-print-directory sim-all SIM_DESIGN=$(ECO_SRC)/design.json SIM_DIR=$(ECO)/sim

# Sign-off's design, bench, coverage and mutant checks of the copy
eco-bench: $(ECO_SRC)/design.json
	$(SIGNOFF) run -j $(SIGNOFF_JOBS) $(ECO_CONFIG) --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/eco_bench

# Synthesis of the copy, for the sign-off's equivalence with the ECO'd layout
$(ECO_SYNTH)/inputs.sha256: $(ECO_SRC)/design.json FORCE
	$(call stamp,tools/synth.tcl constraints/ric_top.sdc $(ECO_SRC)/design.json $(ECO_RTL))

$(ECO_SYNTH)/ric_top.v: $(ECO_SYNTH)/inputs.sha256
	$(call synth_top,$(ECO_SYNTH),$(ECO_RTL))

ECO_LIBERTY := $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib
ECO_SCRIPTS := $(TOP_SCRIPTS) flow/top/eco/eco.tcl
# The stages that route give the top's layer plan first (flow/top/common.tcl),
# with its hook and TOP_LAYER_PLAN_SPAN. That file also reads the partition's
# timing views.
ECO_ROUTE_INPUTS := $(TOP_LATE_SCRIPTS) flow/top/eco/eco.tcl $(PART_TIMING_VIEWS)
ECO_PART_LEF := $(TOP_PART_VIEWS)/ric_part.lef
ECO_HOLD_ENV = $(TOP_LATE_ENV) $(foreach corner,$(TOP_CORNERS),SPEF_$(corner)=$(abspath $(ECO_PNR))/1_patch_$(corner).spef) \
  IN_DB=$(abspath $(ECO_PNR))/1_patch.odb

ifeq ($(ECO_METAL_ONLY),1)

# Metal-only: the patch is derived afresh on the start's database, applied
# with every cell kept, and routed net by net. Hold is a report, since a
# delay cell would change the base layers, and a miss is mended by routing.
ECO_PATCH := $(ECO_PNR)/netlist.patch
ECO_USED_SPARES := $(ECO_PNR)/used_spares.txt
ECO_FINAL := $(ECO_PNR)/1_patch

$(ECO_PNR)/0_derive.stamp: $(ECO_DERIVE) $(ECO_SCRIPTS) $(ECO_START).def FORCE
	$(call pnr_stamp)

$(ECO_PATCH) $(ECO_USED_SPARES) &: $(ECO_PNR)/0_derive.stamp
	@echo "eco derive $(ECO_DERIVE)"
	@env RESULTS_DIR=$(abspath $(ECO_PNR)) PLATFORM_DIR=$(PLATFORM_DIR) IN_DB=$(abspath $(ECO_START)).odb \
	  $(PNR) -exit -no_init $(ECO_DERIVE) > $(ECO_PNR)/0_derive.log 2>&1 \
	  || { tail -20 $(ECO_PNR)/0_derive.log; echo "$(ECO_DERIVE) failed, see $(ECO_PNR)/0_derive.log"; exit 1; }
	@grep '^derive:' $(ECO_PNR)/0_derive.log

eco-patch: $(ECO_PATCH)

# Stage 1: the patch, routed net by net
$(ECO_PNR)/1_patch.stamp: flow/top/eco/apply_patch.tcl $(ECO_ROUTE_INPUTS) $(ECO_PATCH) $(ECO_START).def FORCE
	$(call pnr_stamp,$(TOP_LATE_ENV) METAL_ONLY=1)

$(ECO_PNR)/1_patch.odb $(ECO_PNR)/1_patch.def &: $(ECO_PNR)/1_patch.stamp
	$(call stage,$(ECO_PNR),top/eco,apply_patch,$(TOP_LATE_ENV) STAGE=1_patch METAL_ONLY=1 PATCH=$(abspath $(ECO_PATCH)) \
	  IN_DB=$(abspath $(ECO_START)).odb,1_patch)

# Stage 2: a hold report on the patched layout
$(ECO_PNR)/2_hold.stamp: flow/top/eco/2_hold.tcl $(TOP_LATE_SCRIPTS) $(TOP_SDC) $(PART_TIMING_VIEWS) $(ECO_PNR)/1_patch.def \
  $(foreach corner,$(TOP_CORNERS),$(ECO_PNR)/1_patch_$(corner).spef) FORCE
	$(call pnr_stamp,$(TOP_LATE_ENV) HOLD_REPORT_ONLY=1)

$(ECO_PNR)/2_hold.rpt: $(ECO_PNR)/2_hold.stamp
	$(call stage,$(ECO_PNR),top/eco,2_hold,$(ECO_HOLD_ENV) HOLD_REPORT_ONLY=1)

eco: $(ECO_PNR)/2_hold.rpt

else

# Netlist patch
# It is committed and must equal a fresh derivation from the start's netlist.
ECO_PATCH := $(ECO_DIR)/netlist.patch
ECO_USED_SPARES :=
ECO_FINAL := $(ECO_PNR)/3_hold

eco-patch: $(ECO_START).v
	$(PYTHON) flow/top/eco/derive_patch.py --netlist $(ECO_START).v --liberty $(ECO_LIBERTY) -o $(ECO_PATCH)

$(ECO_PNR)/patch.checked: $(ECO_START).v $(ECO_PATCH) flow/top/eco/derive_patch.py
	@mkdir -p $(@D)
	$(PYTHON) flow/top/eco/derive_patch.py --netlist $(ECO_START).v --liberty $(ECO_LIBERTY) -o $(ECO_PNR)/derived.patch
	@diff -u $(ECO_PATCH) $(ECO_PNR)/derived.patch || { echo "$(ECO_PATCH) differs from its derivation; make eco-patch writes it again"; exit 1; }
	@touch $@

eco-patch-check: $(ECO_PNR)/patch.checked

# $(call eco_sites,PATCH,DEF): sites of a patch's cells on a layout
define eco_sites
	$(PYTHON) flow/top/eco/place_patch.py --def $(2) --lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef --patch $(1) -o $@
endef

# Stage 1: the netlist patch, on filler sites, routed net by net
$(ECO_PNR)/1_patch.sites: $(ECO_PATCH) $(ECO_START).def flow/top/eco/place_patch.py $(ECO_PNR)/patch.checked
	$(call eco_sites,$(ECO_PATCH),$(ECO_START).def)

$(ECO_PNR)/1_patch.stamp: flow/top/eco/apply_patch.tcl $(ECO_ROUTE_INPUTS) $(ECO_PATCH) $(ECO_PNR)/1_patch.sites $(ECO_START).def FORCE
	$(call pnr_stamp,$(TOP_LATE_ENV))

$(ECO_PNR)/1_patch.odb $(ECO_PNR)/1_patch.def &: $(ECO_PNR)/1_patch.stamp
	$(call stage,$(ECO_PNR),top/eco,apply_patch,$(TOP_LATE_ENV) STAGE=1_patch PATCH=$(abspath $(ECO_PATCH)) \
	  SITES=$(abspath $(ECO_PNR))/1_patch.sites IN_DB=$(abspath $(ECO_START)).odb,1_patch)

# Stage 2: hold on the patched layout, and a patch of delay cells if it misses the margin
$(ECO_PNR)/2_hold.stamp: flow/top/eco/2_hold.tcl $(TOP_LATE_SCRIPTS) $(TOP_SDC) $(PART_TIMING_VIEWS) $(ECO_PNR)/1_patch.def \
  $(foreach corner,$(TOP_CORNERS),$(ECO_PNR)/1_patch_$(corner).spef) FORCE
	$(call pnr_stamp,$(TOP_LATE_ENV))

$(ECO_PNR)/2_hold.patch: $(ECO_PNR)/2_hold.stamp
	$(call stage,$(ECO_PNR),top/eco,2_hold,$(ECO_HOLD_ENV))

# Stage 3: the delay cells, placed and routed as the first patch was
$(ECO_PNR)/2_hold.sites: $(ECO_PNR)/2_hold.patch $(ECO_PNR)/1_patch.def flow/top/eco/place_patch.py
	$(call eco_sites,$<,$(ECO_PNR)/1_patch.def)

$(ECO_PNR)/3_hold.stamp: flow/top/eco/apply_patch.tcl $(ECO_ROUTE_INPUTS) $(ECO_PNR)/2_hold.patch $(ECO_PNR)/2_hold.sites $(ECO_PNR)/1_patch.def FORCE
	$(call pnr_stamp,$(TOP_LATE_ENV))

$(ECO_PNR)/3_hold.odb $(ECO_PNR)/3_hold.def &: $(ECO_PNR)/3_hold.stamp
	$(call stage,$(ECO_PNR),top/eco,apply_patch,$(TOP_LATE_ENV) STAGE=3_hold PATCH=$(abspath $(ECO_PNR))/2_hold.patch \
	  SITES=$(abspath $(ECO_PNR))/2_hold.sites IN_DB=$(abspath $(ECO_PNR))/1_patch.odb,3_hold)

eco: $(ECO_PNR)/3_hold.def

endif

# Extraction of the patched layout, for the hold stage
$(ECO_PNR)/1_patch.spef: $(ECO_PNR)/1_patch.def $(ECO_PART_LEF) flow/common/extract.tcl
	$(call extract,$<,$@,$(ECO_PART_LEF))

$(ECO_PNR)/1_patch_%.spef: $(ECO_PNR)/1_patch.spef flow/common/scale_spef.py
	$(PYTHON) flow/common/scale_spef.py $< $@ --capacitance $(SPEF_SCALE_$*) --corner $*

# Finish, timing, GDS and views of the ECO'd top, by the top's own rules in a
# make call that points them at the ECO's folder
ECO_MAKE = $(MAKE) --no-print-directory TOP_PNR=$(ECO_PNR) TOP_FINISH_FROM=$(ECO_FINAL) TOP_GDS=$(ECO_GDS) TOP_VIEWS=$(ECO_VIEWS)

eco-top: eco
	@$(ECO_MAKE) route-top gds-top

eco-views: eco-top
	@$(ECO_MAKE) views-top

signoff-eco: eco-top $(ECO_SYNTH)/ric_top.v
	$(SIGNOFF) run $(ECO_CONFIG) -D part_views=$(TOP_PART_VIEWS) --out $(BUILD)/signoff/ric_top_$(ECO_NAME) -j $(TOP_SIGNOFF_JOBS) $(SIGNOFF_FLAGS)

# The ECO's report: its changes, and timing against the start's, whose
# reports the start's own rules make
$(ECO_PNR)/eco.rpt: $(TOP_TIMING) $(ECO_PNR)/final.def $(ECO_PNR)/1_patch.def $(ECO_FINAL).def flow/top/eco/eco_report.py
	$(PYTHON) flow/top/eco/eco_report.py --start $(dir $(ECO_START)) --final $(ECO_PNR) --eco $(ECO_PNR) \
	  --patch $(ECO_PATCH) -o $@
	@cat $@

eco-report: eco-top $(ECO_PNR)/eco.rpt

# Picture of the nets that the patch changed, in the window that the ECO's
# settings give. Highlighting needs the viewer's own mode, which runs offscreen.
ECO_PICTURE := doc/images/ric_top_$(ECO_NAME)_nets.png
ECO_PICTURE_AREA ?=

.PHONY: eco-picture
eco-picture: $(ECO_PNR)/final.def $(ECO_PNR)/1_patch.eco.rpt flow/top/eco/nets_image.tcl
	@test -n "$(ECO_PICTURE_AREA)" || { echo "$(ECO_DIR)/settings.mk gives no ECO_PICTURE_AREA"; exit 1; }
	QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(PLATFORM_DIR) DEF=$(abspath $<) BLOCK_LEFS=$(abspath $(ECO_PART_LEF)) \
	  NETS="$$(sed -n 's/^net \([^ ]*\).*/\1/p' $(ECO_PNR)/1_patch.eco.rpt)" AREA="$(ECO_PICTURE_AREA)" IMAGE_WIDTH=360 \
	  IMAGE=$(abspath $(ECO_PICTURE)) $(OPENROAD) -gui -exit -no_init flow/top/eco/nets_image.tcl > $(ECO_PNR)/nets_image.log 2>&1 \
	  || { tail -5 $(ECO_PNR)/nets_image.log; exit 1; }
	@grep -q 'no net' $(ECO_PNR)/nets_image.log && { grep 'no net' $(ECO_PNR)/nets_image.log; exit 1; } || true
	@echo "$(ECO_PICTURE)"

# Clock gate edges on the copy's RTL (checks/clock_gates.mk)
.PHONY: eco-clock-gates
eco-clock-gates: $(ECO_SRC)/design.json
	@$(MAKE) --no-print-directory check-clock-gates CLOCK_GATE_DESIGN=$(ECO_SRC)/design.json CLOCK_GATE_OUT=$(ECO)/clock_gates

endif

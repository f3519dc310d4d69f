# Release 1.1: the DATACOUNT change as an ECO on the routed top of release 1.0
#
# The start is 1.0's final top (flow/release.mk). The patch is committed and
# must equal a fresh derivation from the start's netlist. Each patch is placed
# on filler sites and routed net by net; cells of the start never move.

.PHONY: eco eco-patch eco-patch-check eco-report

ECO_PATCH := flow/top/eco/datacount.patch
ECO_LIBERTY := $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib
ECO_START := $(REL10_TOP_PNR)/final
ECO_SCRIPTS := $(TOP_SCRIPTS) flow/top/eco/eco.tcl
ECO_PART_LEF := $(TOP_PART_VIEWS)/ric_part.lef

$(ECO_START).odb $(ECO_START).def $(ECO_START).v &: release-1.0-top ;

# The patch, derived again from the start
eco-patch: $(ECO_START).v
	$(PYTHON) flow/top/eco/derive_patch.py --netlist $(ECO_START).v --liberty $(ECO_LIBERTY) -o $(ECO_PATCH)

$(TOP_ECO)/patch.checked: $(ECO_START).v $(ECO_PATCH) flow/top/eco/derive_patch.py
	@mkdir -p $(@D)
	$(PYTHON) flow/top/eco/derive_patch.py --netlist $(ECO_START).v --liberty $(ECO_LIBERTY) -o $(TOP_ECO)/derived.patch
	@diff -u $(ECO_PATCH) $(TOP_ECO)/derived.patch || { echo "$(ECO_PATCH) differs from its derivation; make eco-patch writes it again"; exit 1; }
	@touch $@

eco-patch-check: $(TOP_ECO)/patch.checked

# $(call eco_sites,PATCH,DEF): sites of a patch's cells on a layout
define eco_sites
	$(PYTHON) flow/top/eco/place_patch.py --def $(2) --lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef --patch $(1) -o $@
endef

# Stage 1: the DATACOUNT patch
$(TOP_ECO)/1_patch.sites: $(ECO_PATCH) $(ECO_START).def flow/top/eco/place_patch.py $(TOP_ECO)/patch.checked
	$(call eco_sites,$(ECO_PATCH),$(ECO_START).def)

$(TOP_ECO)/1_patch.stamp: flow/top/eco/apply_patch.tcl $(ECO_SCRIPTS) $(ECO_PATCH) $(TOP_ECO)/1_patch.sites $(ECO_START).def FORCE
	$(call pnr_stamp)

$(TOP_ECO)/1_patch.odb $(TOP_ECO)/1_patch.def &: $(TOP_ECO)/1_patch.stamp
	$(call stage,$(TOP_ECO),top/eco,apply_patch,STAGE=1_patch PATCH=$(abspath $(ECO_PATCH)) \
	  SITES=$(abspath $(TOP_ECO))/1_patch.sites IN_DB=$(abspath $(ECO_START)).odb,1_patch)

$(TOP_ECO)/1_patch.spef: $(TOP_ECO)/1_patch.def $(ECO_PART_LEF) flow/common/extract.tcl
	$(call extract,$<,$@,$(ECO_PART_LEF))

$(TOP_ECO)/1_patch_%.spef: $(TOP_ECO)/1_patch.spef flow/common/scale_spef.py
	$(PYTHON) flow/common/scale_spef.py $< $@ --capacitance $(SPEF_SCALE_$*) --corner $*

# Stage 2: hold on the patched layout, and a patch of delay cells if it misses the margin
$(TOP_ECO)/2_hold.stamp: flow/top/eco/2_hold.tcl $(TOP_LATE_SCRIPTS) $(TOP_SDC) $(PART_TIMING_VIEWS) $(TOP_ECO)/1_patch.def \
  $(foreach corner,$(TOP_CORNERS),$(TOP_ECO)/1_patch_$(corner).spef) FORCE
	$(call pnr_stamp,$(TOP_LATE_ENV))

$(TOP_ECO)/2_hold.patch: $(TOP_ECO)/2_hold.stamp
	$(call stage,$(TOP_ECO),top/eco,2_hold,$(TOP_LATE_ENV) $(foreach corner,$(TOP_CORNERS),SPEF_$(corner)=$(abspath $(TOP_ECO))/1_patch_$(corner).spef) \
	  IN_DB=$(abspath $(TOP_ECO))/1_patch.odb)

# Stage 3: the delay cells, placed and routed as the first patch was
$(TOP_ECO)/2_hold.sites: $(TOP_ECO)/2_hold.patch $(TOP_ECO)/1_patch.def flow/top/eco/place_patch.py
	$(call eco_sites,$<,$(TOP_ECO)/1_patch.def)

$(TOP_ECO)/3_hold.stamp: flow/top/eco/apply_patch.tcl $(ECO_SCRIPTS) $(TOP_ECO)/2_hold.patch $(TOP_ECO)/2_hold.sites $(TOP_ECO)/1_patch.def FORCE
	$(call pnr_stamp)

$(TOP_ECO)/3_hold.odb $(TOP_ECO)/3_hold.def &: $(TOP_ECO)/3_hold.stamp
	$(call stage,$(TOP_ECO),top/eco,apply_patch,STAGE=3_hold PATCH=$(abspath $(TOP_ECO))/2_hold.patch \
	  SITES=$(abspath $(TOP_ECO))/2_hold.sites IN_DB=$(abspath $(TOP_ECO))/1_patch.odb,3_hold)

# The ECO's report: its changes, and timing against the start
$(TOP_ECO)/eco.rpt: $(TOP_TIMING) $(TOP_ECO)/1_patch.def $(TOP_ECO)/3_hold.def flow/top/eco/eco_report.py
	$(PYTHON) flow/top/eco/eco_report.py --start $(REL10_TOP_PNR) --final $(TOP_PNR) --eco $(TOP_ECO) \
	  --patch $(ECO_PATCH) -o $@
	@cat $@

eco: $(TOP_ECO)/3_hold.def
eco-report: $(TOP_ECO)/eco.rpt

# The patch's cells (red) in the classify stage of the spine, drawn from the final DEF
doc/images/ric_top_eco.png: $(TOP_PNR)/final.def flow/top/eco/picture.py
	$(PYTHON) flow/top/eco/picture.py --def $< --lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(ECO_PART_LEF) \
	  --window 1680 990 1860 1260 --scale 3 -o $@

# Metal, Activ and GatPoly fill of both levels, and the kit's density rules

FILL_THREADS ?= 4
FILL_TIMEOUT ?= 60m
FILL_MAP := $(PLATFORM_DIR)/sg13g2.map
KIT_DRC := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/run_drc.py
CLOCK_PORT := $(call json_get,design.json,clocks.0.port)

PART_FILLED := $(PART_FINAL)/final_filled.gds
PART_CLOCK_SHAPES := $(PART_FINAL)/clock_shapes.txt
TOP_FILLED := $(dir $(TOP_GDS))final_filled.gds
TOP_CLOCK_SHAPES := $(TOP_PNR)/clock_shapes.txt
DENSITY := $(BUILD)/density

.PHONY: fill-part fill-top density-part check-density check-density-bad check-clock-shapes-bad check-fill-bad

# Clock wires of a routed database, traced from the clock port and held to
# the clock tree's own report
# $(call clock_shapes,RESULTS,DATABASE,REPORTS,OUTPUT)
clock_shapes = $(call stage,$(1),common,clock_shapes,IN_DB=$(abspath $(2)) LIBERTY="$(abspath $(SLOW_LIBS))" \
  CLOCK_PORT=$(CLOCK_PORT) CLOCK_REPORTS="$(abspath $(3))" CLOCK_SHAPES=$(abspath $(4)),$(basename $(notdir $(4))))

$(PART_CLOCK_SHAPES): $(PART_FINAL)/final.odb flow/common/clock_shapes.tcl
	$(call clock_shapes,$(PART_FINAL),$<,$(PART_PNR)/4_cts.tree.rpt,$@)
	@grep -h -E '^(clock nets|.*subnets|[0-9]+ wire)' $(PART_FINAL)/clock_shapes.log

$(TOP_CLOCK_SHAPES): $(TOP_PNR)/final.odb flow/common/clock_shapes.tcl
	$(call clock_shapes,$(TOP_PNR),$<,$(TOP_PNR)/7_finish.htree.rpt,$@)
	@grep -h -E '^(clock nets|.*nets, all traced|[0-9]+ wire)' $(TOP_PNR)/clock_shapes.log

# $(call fill,INPUT,OUTPUT,LOG,OPTIONS)
define fill
	/usr/bin/time -f "fill: %e s, %M kB" timeout $(FILL_TIMEOUT) $(PYTHON) flow/common/fill_layout.py --gds $(1) \
	  --map $(FILL_MAP) --threads $(FILL_THREADS) -o $(2).new $(4) > $(3) 2>&1 \
	  || { tail -20 $(3); rm -f $(2).new; echo "fill failed, see $(3)"; exit 1; }
	@mv $(2).new $(2)
	@sed -n '/^layer /,$$p' $(3)
endef

# The partition fills Metal1 to TopMetal1, Activ and GatPoly in its own cell
$(PART_FILLED): $(PART_FINAL)/final.gds $(PART_CLOCK_SHAPES) flow/common/fill_layout.py
	$(call fill,$<,$@,$(PART_FINAL)/fill.log,--clock ric_part=$(PART_CLOCK_SHAPES) --macro $(SRAM) \
	  --layers Activ Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1)

# The top fills TopMetal2 over the whole die and the other layers outside
# the partitions, in the assembled GDS
$(TOP_FILLED): $(TOP_GDS) $(TOP_CLOCK_SHAPES) $(PART_CLOCK_SHAPES) flow/common/fill_layout.py
	$(call fill,$<,$@,$(dir $(TOP_GDS))fill.log,--clock ric_top=$(TOP_CLOCK_SHAPES) --clock ric_part=$(PART_CLOCK_SHAPES) \
	  --block ric_part)

fill-part: $(PART_FILLED)
fill-top: $(TOP_FILLED)

# The kit's density rules. Its runner exits 1 on markers as on a crash, so its
# status is only printed, and the summary judges the reports.
# $(call density,LAYOUT,TOP_CELL,RUN)
define density
	@rm -rf $(DENSITY)/$(3) && mkdir -p $(DENSITY)
	@cd $(DENSITY) && /usr/bin/time -f "density rules, $(3): %e s, %M kB" timeout $(FILL_TIMEOUT) \
	  $(PYTHON) $(KIT_DRC) --path=$(abspath $(1)) --topcell=$(2) --density_only --density_thr=$(FILL_THREADS) \
	  --run_dir=$(3) > $(3).log 2>&1; echo "density rules, $(3): exit $$?"; tail -1 $(3).log
endef

# A partition alone can't meet the global rules (it holds no TopMetal2), so
# its figures are reported and not judged. DENSITY_BEFORE=1 adds the unfilled
# partition beside it.
DENSITY_BEFORE ?=

density-part: $(PART_FILLED)
	$(if $(DENSITY_BEFORE),$(call density,$(PART_FINAL)/final.gds,ric_part,part_unfilled))
	$(call density,$(PART_FILLED),ric_part,part_filled)
	$(PYTHON) scripts/density_summary.py $(if $(DENSITY_BEFORE),$(DENSITY)/part_unfilled) $(DENSITY)/part_filled \
	  --filled $(DENSITY)/part_filled --unfilled-layer TopMetal2 \
	  > $(DENSITY)/part_summary.txt; status=$$?; cat $(DENSITY)/part_summary.txt; exit $$status

# The assembled filled block must pass every density rule, global and window
check-density: $(TOP_FILLED)
	$(call density,$(TOP_FILLED),ric_top,top_filled)
	$(PYTHON) scripts/density_summary.py $(DENSITY)/top_filled --filled $(DENSITY)/top_filled --judge $(DENSITY)/top_filled \
	  > $(DENSITY)/top_summary.txt; status=$$?; cat $(DENSITY)/top_summary.txt; exit $$status

# The same judgement on the unfilled assembled block must fail on rules,
# not on an unread report
# The assembled block with neither level's fill: the top's routed GDS and the
# partition's unfilled stream
TOP_UNFILLED := $(dir $(TOP_GDS))final_unfilled.gds

$(TOP_UNFILLED): $(TOP_PNR)/ric_top.gds $(PART_FINAL)/final.gds flow/top/merge_gds.py
	$(PYTHON) flow/top/merge_gds.py --top $(TOP_PNR)/ric_top.gds --block $(PART_FINAL)/final.gds --top-cell ric_top -o $@ \
	  > $(TOP_PNR)/merge_unfilled.log 2>&1 || { cat $(TOP_PNR)/merge_unfilled.log; rm -f $@; exit 1; }

check-density-bad: $(TOP_UNFILLED)
	$(call density,$(TOP_UNFILLED),ric_top,top_unfilled)
	@if $(PYTHON) scripts/density_summary.py $(DENSITY)/top_unfilled --judge $(DENSITY)/top_unfilled \
	  > $(DENSITY)/top_unfilled_summary.txt 2>&1; then \
	  cat $(DENSITY)/top_unfilled_summary.txt; echo "check-density-bad: the unfilled block passed"; exit 1; fi
	@if grep -q '^FAIL run' $(DENSITY)/top_unfilled_summary.txt || ! grep -q '^FAIL rule' $(DENSITY)/top_unfilled_summary.txt; then \
	  cat $(DENSITY)/top_unfilled_summary.txt; echo "check-density-bad: failed without a failing rule"; exit 1; fi
	@grep '^FAIL rule' $(DENSITY)/top_unfilled_summary.txt
	@echo "check-density-bad: the unfilled block fails $$(grep -c '^FAIL rule' $(DENSITY)/top_unfilled_summary.txt) rules, as it must"

# The clock trace must fail against a tree report with more subnets than it
# finds, and against a scripted tree's report naming a net it lacks
FILL_BAD := $(BUILD)/fill_bad
check-clock-shapes-bad: $(PART_FINAL)/final.odb
	@mkdir -p $(FILL_BAD)
	@for report in tests/cases/fill_clocks_bad/tree.rpt tests/cases/fill_clocks_bad/htree.rpt; do \
	  name=$$(basename $$report .rpt); \
	  if env RESULTS_DIR=$(abspath $(FILL_BAD)) PLATFORM_DIR=$(PLATFORM_DIR) IN_DB=$(abspath $<) LIBERTY="$(abspath $(SLOW_LIBS))" \
	    CLOCK_PORT=$(CLOCK_PORT) CLOCK_REPORTS=$(abspath $$report) CLOCK_SHAPES=$(abspath $(FILL_BAD))/$$name.txt \
	    $(PNR) -exit -no_init flow/common/clock_shapes.tcl > $(FILL_BAD)/$$name.log 2>&1; then \
	    tail -5 $(FILL_BAD)/$$name.log; echo "check-clock-shapes-bad: $$report passed"; exit 1; fi; \
	  grep -q "^ERROR .*$$(basename $$report)" $(FILL_BAD)/$$name.log \
	    || { tail -5 $(FILL_BAD)/$$name.log; echo "check-clock-shapes-bad: $$report failed for another reason"; exit 1; }; \
	  echo "check-clock-shapes-bad: $$(grep -m1 '^ERROR' $(FILL_BAD)/$$name.log | cut -c1-110), as it must"; \
	done

# The fill must stop on a clock shape that it can't read
check-fill-bad: $(PART_FINAL)/final.gds
	@mkdir -p $(FILL_BAD)
	@if $(PYTHON) flow/common/fill_layout.py --gds $< --map $(FILL_MAP) --threads 1 -o $(FILL_BAD)/filled.gds \
	  --clock ric_part=tests/cases/fill_layout_bad/clock_shapes.txt --macro $(SRAM) --layers Metal2 \
	  > $(FILL_BAD)/fill.log 2>&1; then \
	  cat $(FILL_BAD)/fill.log; echo "check-fill-bad: the fill ran"; exit 1; fi
	@grep -q 'unreadable line' $(FILL_BAD)/fill.log \
	  || { tail -5 $(FILL_BAD)/fill.log; echo "check-fill-bad: failed for another reason"; exit 1; }
	@echo "check-fill-bad: $$(grep -m1 'unreadable line' $(FILL_BAD)/fill.log | cut -c1-110), as it must"

# Tool commands: synthesis, layout, simulation, equivalence and sign-off

PDK_ROOT ?= /opt/pdk
export PDK_ROOT
PYTHON ?= python3
BUILD ?= build

SYNTH := gatesyn
PNR := laypnr
SIM := poppy
EQCHECK := eqcheck
SIGNOFF := signoff
TOOL_THREADS := 3
# The layout tool's per-net routing layers, for the top's layer plan
NET_LAYERS_HOOK := tools/net_layers.tcl

KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
SRAM := RM_IHPSG13_1P_2048x64_c2_bm_bist
SLOW_LIBS := $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
             $(KIT)/sg13g2_sram/lib/$(SRAM)_slow_1p08V_125C.lib

# Design files: $(call json_get,FILE,KEY.KEY) prints a value, or a list one item a line
JSON_GET = $(PYTHON) -c 'import functools, json, sys; \
  v = functools.reduce(lambda d, k: d[int(k)] if isinstance(d, list) else d[k], sys.argv[2].split("."), json.load(open(sys.argv[1]))); \
  print("\n".join(v) if isinstance(v, list) else v)'
json_get = $(shell $(JSON_GET) $(1) $(2))
TOP_RTL := $(call json_get,design.json,files)
PART_RTL := $(call json_get,designs/ric_part.json,files)
BENCH_TOP := $(call json_get,design.json,bench.top)
BENCH_FILES := $(call json_get,design.json,bench.files)
PERIOD_NS := $(call json_get,design.json,clocks.0.period_ns)

.PHONY: synth synth-part synth-top sim sim-all equivalence early signoff-design FORCE

# Content stamps
# A stamp holds a hash of its inputs and of the tool's version, and is only
# rewritten when that hash changes, so a stage reruns on content, not dates.
define stamp
	@mkdir -p $(@D)
	@{ $(SYNTH) --version; for f in $(1); do echo "$$f"; cat "$$f"; done; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# Synthesis
PART_SYNTH := $(BUILD)/ric_part/synth
TOP_SYNTH := $(BUILD)/ric_top/synth

synth: synth-part synth-top
synth-part: $(PART_SYNTH)/ric_part.v
synth-top: $(TOP_SYNTH)/ric_top.v

$(PART_SYNTH)/inputs.sha256: FORCE
	$(call stamp,tools/synth.tcl constraints/ric_part.sdc designs/ric_part.json $(PART_RTL))

$(TOP_SYNTH)/inputs.sha256: FORCE
	$(call stamp,tools/synth.tcl constraints/ric_top.sdc design.json $(TOP_RTL))

$(PART_SYNTH)/ric_part.v: $(PART_SYNTH)/inputs.sha256
	rm -rf $(PART_SYNTH)/stages
	RIC_MODE=func SYNTH_THREADS=$(TOOL_THREADS) $(SYNTH) tools/synth.tcl ric_part $(PART_SYNTH) constraints/ric_part.sdc $(PART_RTL) \
	  > $(PART_SYNTH)/synth.log 2>&1 || { tail -20 $(PART_SYNTH)/synth.log; rm -f $@; exit 1; }
	@grep -h 'FLOW-040\|PROOF-001' $(PART_SYNTH)/synth.log; cat $(PART_SYNTH)/counts.txt

# $(call synth_top,FOLDER,SOURCES): the top with the partition as a black box,
# also used for an ECO's patched copy of the RTL
define synth_top
	rm -rf $(1)/stages
	RIC_MODE=func SYNTH_THREADS=$(TOOL_THREADS) $(SYNTH) tools/synth.tcl ric_top $(1) constraints/ric_top.sdc -blackbox ric_part $(2) \
	  > $(1)/synth.log 2>&1 || { tail -20 $(1)/synth.log; rm -f $@; exit 1; }
	@grep -h 'FLOW-040\|PROOF-001' $(1)/synth.log; cat $(1)/counts.txt
endef

$(TOP_SYNTH)/ric_top.v: $(TOP_SYNTH)/inputs.sha256
	$(call synth_top,$(TOP_SYNTH),$(TOP_RTL))

# RTL bench, one run a call: make sim TEST=packets, or SIM_ARGS='+test=random +seed=2'.
# SIM_DESIGN names another design file, such as an ECO's patched copy.
TEST ?= workload
SEED ?= 1
SIM_ARGS ?= +test=$(TEST)
SIM_DESIGN ?= design.json
SIM_DIR ?= $(BUILD)/sim
SIM_LOG = $(SIM_DIR)/$(subst $(eval) ,_,$(strip $(subst +,,$(SIM_ARGS)))).log
SIM_MODELS := $(KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v \
              $(KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
              $(KIT)/sg13g2_sram/verilog/$(SRAM).v \
              $(KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v

sim:
	@mkdir -p $(SIM_DIR)
	@printf '%s\n' $(call json_get,$(SIM_DESIGN),files) $(call json_get,$(SIM_DESIGN),bench.files) $(addprefix -v ,$(SIM_MODELS)) \
	  > $(SIM_DIR)/files.f
	@echo "sim $(SIM_ARGS)"
	@$(SIM) sim -f $(SIM_DIR)/files.f --top $(call json_get,$(SIM_DESIGN),bench.top) --seed $(SEED) -nospecify $(SIM_ARGS) \
	  +period_ns=$(call json_get,$(SIM_DESIGN),clocks.0.period_ns) \
	  > $(SIM_LOG) 2>&1; status=$$?; tail -3 $(SIM_LOG); \
	  test $$status -eq 0 && grep -q '^BENCH PASS' $(SIM_LOG) && ! grep -q 'BENCH FAIL' $(SIM_LOG)

sim-all:
	@mkdir -p $(SIM_DIR)
	@$(JSON_GET) $(SIM_DESIGN) bench.plusargs > $(SIM_DIR)/runs.txt
	@failed=0; \
	while read -r args; do \
	  $(MAKE) --no-print-directory sim SIM_ARGS="$$args" < /dev/null || failed=$$((failed + 1)); \
	done < $(SIM_DIR)/runs.txt; \
	echo "sim-all: $$failed of $$(wc -l < $(SIM_DIR)/runs.txt) runs failed"; test $$failed -eq 0

# Equivalence of the partition's last placed netlist with its RTL
# The checker refuses inputs behind a link or in its working folder, so it runs
# in the real build folder with its inputs one folder below.
EQ_NETLIST = $(firstword $(wildcard $(BUILD)/ric_part/pnr/3_place.v) $(PART_SYNTH)/ric_part.v)

equivalence: $(PART_SYNTH)/ric_part.v
	@echo "eqcheck: $(EQ_NETLIST) against the RTL"
	@set -e; dir=$$(realpath $(BUILD))/ric_part/eqcheck; \
	rm -rf $$dir; mkdir -p $$dir/in; \
	$(SYNTH) ref --top ric_part $(addprefix --lib ,$(SLOW_LIBS)) --remove-port scan_out \
	  --findings $$dir/in/ref.found -o $$dir/in/ref.v $(PART_RTL) > $$dir/ref.log 2>&1 \
	  || { tail -20 $$dir/ref.log; exit 1; }; \
	cp -r $(PART_SYNTH)/stages $$dir/in/stages; \
	$(PYTHON) tools/eqcheck_job.py --top ric_part --netlist $(EQ_NETLIST) --remove-port scan_out \
	  --hold scan_en=0 --clock clk --threads $(TOOL_THREADS) --folder $$dir $(addprefix --lib ,$(SLOW_LIBS)); \
	cd $$dir; status=0; $(EQCHECK) --config job.yaml > eqcheck.log 2>&1 || status=$$?; \
	tail -5 eqcheck.log; echo "eqcheck exit $$status"; test $$status -eq 0

# Early sign-off on the placed partition if there is one, else on the netlists
PART_EARLY = $(firstword $(wildcard $(BUILD)/ric_part/pnr/3_place.def) $(PART_SYNTH)/ric_part.v)

early: $(PART_SYNTH)/ric_part.v $(TOP_SYNTH)/ric_top.v
	@status=0; \
	$(SIGNOFF) run -j $(TOOL_THREADS) signoff/ric_part.toml --early $(PART_EARLY) --out $(BUILD)/signoff/part_early || status=1; \
	$(SIGNOFF) run -j $(TOOL_THREADS) signoff/ric_top.toml --early $(TOP_SYNTH)/ric_top.v --out $(BUILD)/signoff/top_early || status=1; \
	exit $$status

signoff-design:
	@status=0; \
	$(SIGNOFF) run -j $(TOOL_THREADS) signoff/ric_part.toml --only lock,design,bench --out $(BUILD)/signoff/part_design || status=1; \
	$(SIGNOFF) run -j $(TOOL_THREADS) signoff/ric_top.toml --only lock,design,bench --out $(BUILD)/signoff/top_design || status=1; \
	exit $$status

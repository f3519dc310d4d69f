# Metal fill trial on a copy of the assembled top, with the kit's fill and density rules

# The assembled top that is handed off: the ECO's where there is one (flow/eco.mk)
FILL_FROM ?= $(BUILD)
FILL_TOP := $(if $(ECO_NAME),$(FILL_FROM)/eco/$(ECO_NAME),$(FILL_FROM)/ric_top)
FILL_GDS := $(FILL_TOP)/final.gds
FILL_DEF := $(FILL_TOP)/pnr/final.def
FILL_OUT := $(BUILD)/fill_trial
FILL_THREADS ?= 4
FILL_TIMEOUT ?= 60m
FILL_ACTIV ?= 0

KIT_KLAYOUT := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout
KIT_FILL_ENV := PDK=ihp-sg13g2 KLAYOUT_PATH=$(KIT_KLAYOUT)

# The kit's seal ring keeps the inner edge of its EdgeSeal ring 36.4 um inside its cell box, so
# the ring is placed that far outside the outline and its hole, where the fill goes, is the
# outline itself
SEAL_RING_INSET := 36.4

.PHONY: fill-trial

fill-trial:
	@test -f $(FILL_GDS) -a -f $(FILL_DEF) || { echo "fill trial needs $(FILL_GDS) and $(FILL_DEF)"; exit 1; }
	rm -rf $(FILL_OUT)
	mkdir -p $(FILL_OUT)
	cp $(FILL_GDS) $(FILL_OUT)/unfilled.gds

# Seal ring around the outline. sealring.py hands its width to the Y axis, so the sizes go in swapped.
	@ring=$$(awk '/^DIEAREA/ { printf "%.3f %.3f", $$8 / 1000 + 2 * $(SEAL_RING_INSET), $$7 / 1000 + 2 * $(SEAL_RING_INSET) }' $(FILL_DEF)); \
	test -n "$$ring" || { echo "no DIEAREA in $(FILL_DEF)"; exit 1; }; \
	set -- $$ring; echo "seal ring $$2 x $$1 um"; \
	cd $(FILL_OUT) && env $(KIT_FILL_ENV) timeout 10m klayout -n sg13g2 -zz -r $(KIT_KLAYOUT)/tech/scripts/sealring.py \
	  -rd input=unfilled.gds -rd output=ring.gds -rd width=$$1 -rd height=$$2 \
	  -rd offset_x=-$(SEAL_RING_INSET) -rd offset_y=-$(SEAL_RING_INSET) > sealring.log 2>&1 \
	  || { tail -5 sealring.log; exit 1; }

# Metal and top metal fill, Activ and GatPoly only with FILL_ACTIV=1
	cd $(FILL_OUT) && env $(KIT_FILL_ENV) /usr/bin/time -f "fill: %e s, %M kB" timeout $(FILL_TIMEOUT) \
	  klayout -n sg13g2 -zz -r $(KIT_KLAYOUT)/tech/scripts/filler.py -rd output_file=filled_ring.gds \
	  $(if $(filter 1,$(FILL_ACTIV)),,-rd no_activ) ring.gds > filler.log 2>&1 \
	  || { tail -5 filler.log; echo "fill failed or timed out, see $(FILL_OUT)/filler.log"; exit 1; }
	@tail -1 $(FILL_OUT)/filler.log

# The ring only bounds the fill, so it is taken out again before the density rules, and the
# fill must then lie within the unfilled layout's box
	$(PYTHON) -c 'import sys, klayout.db as db; filled, plain = db.Layout(), db.Layout(); \
	  filled.read(sys.argv[1]); plain.read(sys.argv[2]); filled.delete_cell_rec(filled.cell("sealring").cell_index()); \
	  box = filled.top_cell().dbbox(); print("filled layout", box); \
	  sys.exit("fill outside the outline") if box != plain.top_cell().dbbox() else filled.write(sys.argv[3])' \
	  $(FILL_OUT)/filled_ring.gds $(FILL_OUT)/unfilled.gds $(FILL_OUT)/filled.gds

# Density rules on both copies. The runner exits 1 on markers as on a crash, so its status is
# only printed, and the summary judges the reports.
	@for layout in unfilled filled; do \
	  ( cd $(FILL_OUT) && timeout $(FILL_TIMEOUT) $(PYTHON) $(KIT_KLAYOUT)/tech/drc/run_drc.py --path=$$layout.gds \
	    --topcell=ric_top --density_only --density_thr=$(FILL_THREADS) --run_dir=density_$$layout \
	    > density_$$layout.log 2>&1 ); \
	  echo "density rules, $$layout: exit $$?"; \
	done
	@$(PYTHON) scripts/density_summary.py $(FILL_OUT)/density_unfilled --filled $(FILL_OUT)/density_filled \
	  > $(FILL_OUT)/summary.txt; status=$$?; cat $(FILL_OUT)/summary.txt; exit $$status

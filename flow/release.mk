# Release 1.0, rebuilt from its commit: the start of the top's ECO
#
# The files of the 1.0 release commit are taken out of git into the build
# folder and built there by the 1.0 flow, with a build folder of their own.
# No database, netlist or DEF is committed; this is the only way to 1.0's.

.PHONY: release-1.0 release-1.0-src release-1.0-part release-1.0-top release-1.0-views

REL10_COMMIT := ea37d7ca7b7c9bb5843879508397eff4b24acd2c
REL10 := $(BUILD)/release-1.0
REL10_SRC := $(REL10)/src
REL10_BUILD := $(REL10_SRC)/build
REL10_TOP_PNR := $(REL10_BUILD)/ric_top/pnr

# The ECO's folder and its last stage, which the top's finish takes
TOP_ECO := $(BUILD)/ric_top/eco
TOP_ECO_LAST := $(TOP_ECO)/3_hold

# The tree is written again only when the commit named above changes
$(REL10)/commit.txt: FORCE
	@mkdir -p $(@D)
	@git cat-file -e $(REL10_COMMIT)^{commit} 2>/dev/null || { echo "release 1.0: commit $(REL10_COMMIT) is not in this clone's history"; exit 1; }
	@echo $(REL10_COMMIT) > $@.new
	@if cmp -s $@.new $@ && test -f $(REL10_SRC)/Makefile; then rm $@.new; else \
	  rm -rf $(REL10_SRC) && mkdir -p $(REL10_SRC) && git archive $(REL10_COMMIT) | tar -x -C $(REL10_SRC) && mv $@.new $@ \
	  && echo "release 1.0: files of $(REL10_COMMIT) in $(REL10_SRC)"; fi

release-1.0-src: $(REL10)/commit.txt

# The 1.0 flow's own targets, in the two make calls that its Makefile's signoff uses
release-1.0-part: release-1.0-src
	$(MAKE) --no-print-directory -C $(REL10_SRC) BUILD=build views-part gds-part

release-1.0-top: release-1.0-part
	$(MAKE) --no-print-directory -C $(REL10_SRC) BUILD=build route-top gds-top

release-1.0-views: release-1.0-top
	$(MAKE) --no-print-directory -C $(REL10_SRC) BUILD=build views-top

release-1.0: release-1.0-views

# The partition of 1.1 against 1.0's: every view, layout and netlist must be
# the same file. A SPEF's *DATE line is left out, since each write stamps it.
# The top's abstract must not change either.
.PHONY: compare-release-1.0
REL10_PART_FILES := synth/ric_part.v final.def final.v final.gds views/ric_part.lef views/ric_part.v views/ric_part.sdc \
  $(foreach corner,slow typ fast,views/ric_part_$(corner).lib views/ric_part_$(corner).spef) \
  $(foreach mode,func shift,views/ric_part_$(mode).sdc)

compare-release-1.0: release-1.0-views
	@status=0; \
	for file in $(addprefix ric_part/,$(REL10_PART_FILES)) ric_top/views/ric_top.lef; do \
	  new=$(BUILD)/$$file; old=$(REL10_BUILD)/$$file; \
	  if [ ! -s $$new ] || [ ! -s $$old ]; then echo "MISSING $$file"; status=1; continue; fi; \
	  case $$file in \
	    *.spef) grep -v '^\*DATE' $$new > $(REL10)/new.spef; grep -v '^\*DATE' $$old > $(REL10)/old.spef; \
	      cmp -s $(REL10)/new.spef $(REL10)/old.spef ;; \
	    *) cmp -s $$new $$old ;; \
	  esac && echo "same    $$file" || { echo "DIFFERS $$file"; status=1; }; \
	done; exit $$status

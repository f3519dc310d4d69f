# RTL assertions, each seen to fire on a copy of the RTL that breaks what it guards

PYTHON ?= python3
BUILD ?= build
CHECKS_OUT ?= $(BUILD)/checks

ASSERTIONS_BAD := tests/cases/assertions_bad
ASSERTIONS_DESIGN ?= design.json
ASSERTIONS_RUN ?= +test=workload
ASSERTIONS_TIMEOUT ?= 300
ASSERTIONS_OUT = $(CHECKS_OUT)/assertions_bad
ASSERTIONS_CASES = $(sort $(basename $(notdir $(wildcard $(ASSERTIONS_BAD)/*.sed))))

.PHONY: check-assertions-bad

# $(call assertions_copy,FOLDER): the design's RTL copied into FOLDER, with a design
# file that names the copies and keeps the tree's bench
define assertions_copy
rm -rf $(1); mkdir -p $(1); \
for source in $$($(JSON_GET) $(ASSERTIONS_DESIGN) files); do \
  mkdir -p $(1)/$$(dirname $$source) && cp $$source $(1)/$$source || exit 1; \
done; \
$(PYTHON) -c 'import json, sys; \
  design = json.load(open(sys.argv[1])); \
  design["files"] = [sys.argv[2] + "/" + name for name in design["files"]]; \
  open(sys.argv[2] + "/design.json", "w").write(json.dumps(design, indent=2) + "\n")' $(ASSERTIONS_DESIGN) $(1) || exit 1
endef

# $(call assertions_run,FOLDER): one bench run on the copy, its exit status in $$status
define assertions_run
rm -f $(1)/run.log; \
timeout $(ASSERTIONS_TIMEOUT) $(MAKE) --no-print-directory sim SIM_DESIGN=$(1)/design.json SIM_DIR=$(1) \
  SIM_ARGS="$(ASSERTIONS_RUN)" SIM_LOG=$(1)/run.log < /dev/null > $(1)/make.log 2>&1; status=$$?
endef

# The unchanged copy must pass with no assertion message. Each broken copy must
# fail, and its log must hold the message that the script names.
check-assertions-bad:
	@test -n "$(ASSERTIONS_CASES)" || { echo "check-assertions-bad: no scripts in $(ASSERTIONS_BAD)"; exit 1; }
	@wrong=0; \
	messages=$$(sed -n 's/^# message //p' $(ASSERTIONS_BAD)/*.sed); \
	folder=$(ASSERTIONS_OUT)/control; \
	$(call assertions_copy,$$folder); \
	$(call assertions_run,$$folder); \
	if [ $$status -eq 0 ] && grep -q '^BENCH PASS' $$folder/run.log \
	  && ! echo "$$messages" | grep -qFf - $$folder/run.log; then \
	  echo "ok control: the unchanged copy passes $(ASSERTIONS_RUN)"; \
	else \
	  echo "WRONG control: the unchanged copy fails $(ASSERTIONS_RUN) (exit $$status)"; wrong=$$((wrong + 1)); \
	fi; \
	for case in $(ASSERTIONS_CASES); do \
	  script=$(ASSERTIONS_BAD)/$$case.sed; \
	  file=$$(sed -n 's/^# file //p' $$script); \
	  message=$$(sed -n 's/^# message //p' $$script); \
	  if [ -z "$$file" ] || [ -z "$$message" ]; then \
	    echo "WRONG $$case: $$script names no file or no message"; wrong=$$((wrong + 1)); continue; \
	  fi; \
	  folder=$(ASSERTIONS_OUT)/$$case; \
	  $(call assertions_copy,$$folder); \
	  sed -f $$script $$file > $$folder/$$file || exit 1; \
	  if cmp -s $$file $$folder/$$file; then \
	    echo "WRONG $$case: $$script changed nothing in $$file"; wrong=$$((wrong + 1)); continue; \
	  fi; \
	  $(call assertions_run,$$folder); \
	  if [ $$status -eq 124 ]; then \
	    echo "WRONG $$case: time-out after $(ASSERTIONS_TIMEOUT) s"; wrong=$$((wrong + 1)); \
	  elif [ $$status -ne 0 ] && grep -qF "$$message" $$folder/run.log; then \
	    echo "ok $$case: fails with \"$$message\", as it must"; \
	  else \
	    echo "WRONG $$case: exit $$status, without \"$$message\""; tail -5 $$folder/run.log; wrong=$$((wrong + 1)); \
	  fi; \
	done; \
	echo "check-assertions-bad: $$wrong wrong of $(words control $(ASSERTIONS_CASES)) runs"; \
	test $$wrong -eq 0

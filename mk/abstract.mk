# Release 2.0.1's abstract (flow/abstract.tcl) from release 2.0's final database and abstract, and
# the view check's open rule seen to pass on it and to fail on a copy with one opening too narrow.
#   make abstract-2-0-1  writes $(BUILD)/g201/abstract/dongying_pcp.lef
#   make abstract-probe  the abstract step on that abstract (must pass) and on the copy (must
#                        fail with a miss that names the pin)
.PHONY: abstract-2-0-1 abstract-probe

ABSTRACT_DIR := $(BUILD)/g201/abstract
ABSTRACT_2_0_DATABASE := $(BUILD)/g20/layout/6_final.odb
ABSTRACT_2_0 := $(BUILD)/g20/handoff/$(DESIGN).lef
ABSTRACT_2_0_1 := $(ABSTRACT_DIR)/$(DESIGN).lef
# the committed abstract of release 2.0, whose pin sections the check compares line for line
ABSTRACT_CHECK_BASE := views/release_2_0/$(DESIGN).lef
ABSTRACT_PROBE_DIR := $(BUILD)/g201/abstract_probe
ABSTRACT_FAULT_PIN := s_axis_tdata[0]

# Release 2.0's database and abstract are read only and have no rule here, so that no make of
# this file rebuilds release 2.0; the abstract is written again on each call.
abstract-2-0-1:
	@mkdir -p $(ABSTRACT_DIR)
	@test -s $(ABSTRACT_2_0_DATABASE) || { echo "MISS: no database $(ABSTRACT_2_0_DATABASE)"; exit 1; }
	@test -s $(ABSTRACT_2_0) || { echo "MISS: no abstract $(ABSTRACT_2_0)"; exit 1; }
	@rm -f $(ABSTRACT_2_0_1)
	ABSTRACT_DATABASE=$(ABSTRACT_2_0_DATABASE) ABSTRACT_BASE=$(ABSTRACT_2_0) ABSTRACT_OUT=$(ABSTRACT_2_0_1) \
		$(call layout,flow/abstract.tcl,$(ABSTRACT_DIR)/abstract.log) || { tail -5 $(ABSTRACT_DIR)/abstract.log; exit 1; }
	@grep '^abstract:' $(ABSTRACT_DIR)/abstract.log

# $(call abstract_check,NAME): the view check's abstract step with the open rule on
# $(ABSTRACT_PROBE_DIR)/NAME/$(DESIGN).lef, its output in NAME.log and its exit code in NAME.rc
define abstract_check
	CHECK_STEP=abstract CHECK_ARG=lef VIEW_DIR=$(ABSTRACT_PROBE_DIR)/$(1) CHECK_DIR=$(ABSTRACT_PROBE_DIR)/$(1) \
		CHECK_SDC=$(FUNC_SDC) CHECK_NOTES=$(VIEW_NOTES) CHECK_ABSTRACT_RULE=open CHECK_ABSTRACT_BASE=$(ABSTRACT_CHECK_BASE) \
		$(OPENROAD) scripts/check_views.tcl > $(ABSTRACT_PROBE_DIR)/$(1).log 2>&1; echo $$? > $(ABSTRACT_PROBE_DIR)/$(1).rc
endef

abstract-probe: abstract-2-0-1
	@rm -rf $(ABSTRACT_PROBE_DIR)
	@mkdir -p $(ABSTRACT_PROBE_DIR)/good $(ABSTRACT_PROBE_DIR)/narrow
	cp $(ABSTRACT_2_0_1) $(ABSTRACT_PROBE_DIR)/good/$(DESIGN).lef
	$(PYTHON_EXE) scripts/abstract_fault.py $(ABSTRACT_2_0_1) $(ABSTRACT_PROBE_DIR)/narrow/$(DESIGN).lef '$(ABSTRACT_FAULT_PIN)'
	$(call abstract_check,good)
	$(call abstract_check,narrow)
	@status=0; \
	grep -E '^(MISS|check_views)' $(ABSTRACT_PROBE_DIR)/good.log | sed 's/^/good: /'; \
	if [ "$$(cat $(ABSTRACT_PROBE_DIR)/good.rc)" = 0 ] && grep -q '^check_views abstract lef: pass' $(ABSTRACT_PROBE_DIR)/good.log; then \
		echo "abstract-probe: the abstract passes the open rule"; \
	else echo "abstract-probe: MISS: the abstract fails the open rule ($(ABSTRACT_PROBE_DIR)/good.log)"; status=1; fi; \
	grep -E '^(MISS|check_views)' $(ABSTRACT_PROBE_DIR)/narrow.log | sed 's/^/narrow: /'; \
	misses=$$(grep -c '^MISS' $(ABSTRACT_PROBE_DIR)/narrow.log); \
	named=$$(grep -cF 'MISS: $(ABSTRACT_FAULT_PIN): its opening' $(ABSTRACT_PROBE_DIR)/narrow.log); \
	if [ "$$(cat $(ABSTRACT_PROBE_DIR)/narrow.rc)" != 0 ] && [ $$named -ge 1 ] && [ $$named -eq $$misses ] && \
		grep -q '^check_views abstract lef: .* misses' $(ABSTRACT_PROBE_DIR)/narrow.log; then \
		echo "abstract-probe: the copy with the opening of $(ABSTRACT_FAULT_PIN) too narrow fails, as it must, with a miss naming the pin ($$misses in all)"; \
	else echo "abstract-probe: MISS: the copy with a narrow opening does not fail on $(ABSTRACT_FAULT_PIN) alone ($(ABSTRACT_PROBE_DIR)/narrow.log)"; status=1; fi; \
	exit $$status

# Release 2.0.1's hand-off against release 2.0's (scripts/compare_models.py --same-layout): at
# each corner the timing models equal in every arc, and the abstracts equal but for the
# obstructions, whose difference it names layer by layer
.PHONY: compare-views

compare-views: handoff
	@status=0; for corner in slow fast; do \
		python3 scripts/compare_models.py --same-layout $(BUILD)/g20/handoff/$(DESIGN)_$$corner.lib \
			$(HANDOFF_DIR)/$(DESIGN)_$$corner.lib views/release_2_0/$(DESIGN).lef $(HANDOFF_DIR)/$(DESIGN).lef \
			> $(HANDOFF_DIR)/compare_$$corner.txt 2>&1 || status=1; \
		echo "== $$corner"; grep -E '^(Metal|TopMetal|compare_models|pins|footprint|MISS)' $(HANDOFF_DIR)/compare_$$corner.txt; \
	done; exit $$status

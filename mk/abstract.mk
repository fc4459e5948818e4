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
		CHECK_SDC=$(FUNC_SDC) CHECK_NOTES=$(VIEW_NOTES) CHECK_NOTES_SECTION='Outline and pins of releases 1.0 to 2.1' \
		CHECK_ABSTRACT_RULE=open CHECK_ABSTRACT_BASE=$(ABSTRACT_CHECK_BASE) \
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
# obstructions, whose difference it names layer by layer; under release 2.0.1 only
.PHONY: compare-views

compare-views: $(call serving,2.0.1,handoff)
	$(call refuse,2.0.1)
	@status=0; for corner in slow fast; do \
		python3 scripts/compare_models.py --same-layout $(BUILD)/g20/handoff/$(DESIGN)_$$corner.lib \
			$(HANDOFF_DIR)/$(DESIGN)_$$corner.lib views/release_2_0/$(DESIGN).lef $(HANDOFF_DIR)/$(DESIGN).lef \
			> $(HANDOFF_DIR)/compare_$$corner.txt 2>&1 || status=1; \
		echo "== $$corner"; grep -E '^(Metal|TopMetal|compare_models|pins|footprint|MISS)' $(HANDOFF_DIR)/compare_$$corner.txt; \
	done; exit $$status

# Release 2.1's hand-off against release 2.0.1's committed views (scripts/compare_models.py, two
# layouts): at each corner the footprint, pins, directions and uses equal, every arc that differs
# named with its change, and the abstracts' obstructions layer by layer.
#   make compare-views-2-1        2.1's timing models and abstract against 2.0.1's
#   make compare-views-2-1-probe  the comparison on a copy of 2.1's abstract with one pin moved
#                                 and on a copy of its slow model with one pin renamed; each must
#                                 fail and name that pin
.PHONY: compare-views-2-1 compare-views-2-1-probe

# the views that the comparison reads, from the hand-off; the view check is make RELEASE=2.1
# handoff's. The comparison writes into a folder of its own.
COMPARE_2_1_HANDOFF := $(BUILD)/g21/handoff
COMPARE_2_1_VIEWS := $(addprefix $(COMPARE_2_1_HANDOFF)/$(DESIGN),_slow.lib _fast.lib .lef)
COMPARE_2_1_DIR := $(BUILD)/g21/compare_2_0_1
COMPARE_2_0_1_MODELS := views/release_2_0
COMPARE_2_0_1_LEF := views/release_2_0_1/$(DESIGN).lef
COMPARE_PROBE_DIR := $(COMPARE_2_1_DIR)/compare_probe
COMPARE_FAULT_PIN := s_axis_tdata[0]
COMPARE_FAULT_MODEL_PIN := cfg_ack
COMPARE_LINES := ^(Metal|TopMetal|compare_models|pins|footprint|pin directions|arcs compared|MISS)

# $(call compare_2_1,CORNER,NEW.lib,NEW.lef,OUT): the comparison's own exit status
define compare_2_1
python3 scripts/compare_models.py $(COMPARE_2_0_1_MODELS)/$(DESIGN)_$(1).lib $(2) $(COMPARE_2_0_1_LEF) $(3) > $(4) 2>&1
endef

compare-views-2-1:
	$(MAKE) RELEASE=2.1 $(COMPARE_2_1_VIEWS)
	@mkdir -p $(COMPARE_2_1_DIR)
	@status=0; for corner in slow fast; do \
		$(call compare_2_1,$$corner,$(COMPARE_2_1_HANDOFF)/$(DESIGN)_$$corner.lib,$(COMPARE_2_1_HANDOFF)/$(DESIGN).lef,$(COMPARE_2_1_DIR)/compare_2_0_1_$$corner.txt) \
			|| status=1; \
		echo "== $$corner"; grep -E '$(COMPARE_LINES)' $(COMPARE_2_1_DIR)/compare_2_0_1_$$corner.txt; \
		echo "named: $$(grep -c "^  changed: " $(COMPARE_2_1_DIR)/compare_2_0_1_$$corner.txt) arcs with a table changed by more than 0.5 ps, $$(grep -c '^  other table sizes: ' \
			$(COMPARE_2_1_DIR)/compare_2_0_1_$$corner.txt) with tables of other sizes ($(COMPARE_2_1_DIR)/compare_2_0_1_$$corner.txt)"; \
	done; exit $$status

# each probe passes only when the comparison fails and names the faulty pin, and only it
compare-views-2-1-probe:
	$(MAKE) RELEASE=2.1 $(COMPARE_2_1_VIEWS)
	@rm -rf $(COMPARE_PROBE_DIR)
	@mkdir -p $(COMPARE_PROBE_DIR)
	$(PYTHON_EXE) $(TRIAL_CASE)/shift_pin.py $(COMPARE_2_1_HANDOFF)/$(DESIGN).lef '$(COMPARE_FAULT_PIN)' 0.84 $(COMPARE_PROBE_DIR)/$(DESIGN).lef
	sed 's/^\( *pin("\)$(COMPARE_FAULT_MODEL_PIN)")/\1$(COMPARE_FAULT_MODEL_PIN)_renamed")/' $(COMPARE_2_1_HANDOFF)/$(DESIGN)_slow.lib \
		> $(COMPARE_PROBE_DIR)/$(DESIGN)_slow.lib
	@status=0; \
	$(call compare_2_1,slow,$(COMPARE_2_1_HANDOFF)/$(DESIGN)_slow.lib,$(COMPARE_PROBE_DIR)/$(DESIGN).lef,$(COMPARE_PROBE_DIR)/moved_pin.txt); \
		code=$$?; grep -E '^(footprint|compare_models: the)' $(COMPARE_PROBE_DIR)/moved_pin.txt | sed 's/^/moved pin: /'; \
	if [ $$code -ne 0 ] && grep -qF "pins with other layers or shapes: ['$(COMPARE_FAULT_PIN)']" $(COMPARE_PROBE_DIR)/moved_pin.txt; then \
		echo "compare-views-2-1-probe: the abstract with $(COMPARE_FAULT_PIN) moved 0.84 um fails, as it must, naming the pin alone"; \
	else echo "compare-views-2-1-probe: MISS: the abstract with a moved pin does not fail on $(COMPARE_FAULT_PIN) alone (exit $$code)"; status=1; fi; \
	$(call compare_2_1,slow,$(COMPARE_PROBE_DIR)/$(DESIGN)_slow.lib,$(COMPARE_2_1_HANDOFF)/$(DESIGN).lef,$(COMPARE_PROBE_DIR)/renamed_pin.txt); \
		code=$$?; grep -E '^(pins:|compare_models: the)' $(COMPARE_PROBE_DIR)/renamed_pin.txt | sed 's/^/renamed pin: /'; \
	if [ $$code -ne 0 ] && grep -qF "only in the old: ['$(COMPARE_FAULT_MODEL_PIN)']; only in the new: ['$(COMPARE_FAULT_MODEL_PIN)_renamed']" \
			$(COMPARE_PROBE_DIR)/renamed_pin.txt; then \
		echo "compare-views-2-1-probe: the slow model with $(COMPARE_FAULT_MODEL_PIN) renamed fails, as it must, naming the pin alone"; \
	else echo "compare-views-2-1-probe: MISS: the model with a renamed pin does not fail on $(COMPARE_FAULT_MODEL_PIN) alone (exit $$code)"; status=1; fi; \
	exit $$status

# Release 3.0's hand-off against release 2.1's committed views (scripts/compare_models.py
# --new-outline): at each corner the outline and the pin places named, as they differ by design;
# the pin names, each pin's edge and layer, the order along each edge, directions and uses equal;
# every arc that differs named with its change, and the abstracts' obstructions layer by layer.
#   make compare-views-3-0        3.0's timing models and abstract against 2.1's
#   make compare-views-3-0-probe  the comparison on a copy of 3.0's abstract with two pins of one
#                                 edge trading places and on a copy of its slow model with one pin
#                                 renamed; each must fail and name those pins
.PHONY: compare-views-3-0 compare-views-3-0-probe

COMPARE_3_0_HANDOFF := $(BUILD)/g30/handoff
COMPARE_3_0_VIEWS := $(addprefix $(COMPARE_3_0_HANDOFF)/$(DESIGN),_slow.lib _fast.lib .lef)
COMPARE_3_0_DIR := $(BUILD)/g30/compare_2_1
COMPARE_2_1_MODELS := views/release_2_1
COMPARE_2_1_LEF := views/release_2_1/$(DESIGN).lef
COMPARE_3_0_PROBE_DIR := $(COMPARE_3_0_DIR)/compare_probe
# two north pins far apart in the order, so that a miss must name those two alone
COMPARE_SWAP_PINS := cfg_req scan_en
COMPARE_3_0_LINES := ^(Metal|TopMetal|compare_models|pin|footprint|arcs compared|MISS)

# $(call compare_3_0,CORNER,NEW.lib,NEW.lef,OUT): the comparison's own exit status
define compare_3_0
python3 scripts/compare_models.py --new-outline $(COMPARE_2_1_MODELS)/$(DESIGN)_$(1).lib $(2) $(COMPARE_2_1_LEF) $(3) > $(4) 2>&1
endef

compare-views-3-0:
	$(MAKE) RELEASE=3.0 $(COMPARE_3_0_VIEWS)
	@mkdir -p $(COMPARE_3_0_DIR)
	@status=0; for corner in slow fast; do \
		$(call compare_3_0,$$corner,$(COMPARE_3_0_HANDOFF)/$(DESIGN)_$$corner.lib,$(COMPARE_3_0_HANDOFF)/$(DESIGN).lef,$(COMPARE_3_0_DIR)/compare_2_1_$$corner.txt) \
			|| status=1; \
		echo "== $$corner"; grep -E '$(COMPARE_3_0_LINES)' $(COMPARE_3_0_DIR)/compare_2_1_$$corner.txt; \
		echo "named: $$(grep -c '^  moved: ' $(COMPARE_3_0_DIR)/compare_2_1_$$corner.txt) pin moves, $$(grep -c "^  changed: " \
			$(COMPARE_3_0_DIR)/compare_2_1_$$corner.txt) arcs with a table changed by more than 0.5 ps, $$(grep -c '^  other table sizes: ' \
			$(COMPARE_3_0_DIR)/compare_2_1_$$corner.txt) with tables of other sizes ($(COMPARE_3_0_DIR)/compare_2_1_$$corner.txt)"; \
	done; exit $$status

# each probe passes only when the comparison fails and names the faulty pins, and only them
compare-views-3-0-probe:
	$(MAKE) RELEASE=3.0 $(COMPARE_3_0_VIEWS)
	@rm -rf $(COMPARE_3_0_PROBE_DIR)
	@mkdir -p $(COMPARE_3_0_PROBE_DIR)
	PYTHONDONTWRITEBYTECODE=1 $(PYTHON_EXE) $(TRIAL_CASE)/swap_pins.py $(COMPARE_3_0_HANDOFF)/$(DESIGN).lef $(COMPARE_SWAP_PINS) \
		$(COMPARE_3_0_PROBE_DIR)/$(DESIGN).lef
	sed 's/^\( *pin("\)$(COMPARE_FAULT_MODEL_PIN)")/\1$(COMPARE_FAULT_MODEL_PIN)_renamed")/' $(COMPARE_3_0_HANDOFF)/$(DESIGN)_slow.lib \
		> $(COMPARE_3_0_PROBE_DIR)/$(DESIGN)_slow.lib
	@status=0; \
	$(call compare_3_0,slow,$(COMPARE_3_0_HANDOFF)/$(DESIGN)_slow.lib,$(COMPARE_3_0_PROBE_DIR)/$(DESIGN).lef,$(COMPARE_3_0_PROBE_DIR)/swapped_pins.txt); \
		code=$$?; grep -E '^(pin order|compare_models: the)' $(COMPARE_3_0_PROBE_DIR)/swapped_pins.txt | sed 's/^/swapped pins: /'; \
	if [ $$code -ne 0 ] && grep -qF "pins out of order: ['$(word 1,$(COMPARE_SWAP_PINS))', '$(word 2,$(COMPARE_SWAP_PINS))']" \
			$(COMPARE_3_0_PROBE_DIR)/swapped_pins.txt; then \
		echo "compare-views-3-0-probe: the abstract with $(word 1,$(COMPARE_SWAP_PINS)) and $(word 2,$(COMPARE_SWAP_PINS)) trading places fails, as it must, naming those pins alone"; \
	else echo "compare-views-3-0-probe: MISS: the abstract with two pins out of order does not fail on $(COMPARE_SWAP_PINS) alone (exit $$code)"; status=1; fi; \
	$(call compare_3_0,slow,$(COMPARE_3_0_PROBE_DIR)/$(DESIGN)_slow.lib,$(COMPARE_3_0_HANDOFF)/$(DESIGN).lef,$(COMPARE_3_0_PROBE_DIR)/renamed_pin.txt); \
		code=$$?; grep -E '^(pins:|compare_models: the)' $(COMPARE_3_0_PROBE_DIR)/renamed_pin.txt | sed 's/^/renamed pin: /'; \
	if [ $$code -ne 0 ] && grep -qF "only in the old: ['$(COMPARE_FAULT_MODEL_PIN)']; only in the new: ['$(COMPARE_FAULT_MODEL_PIN)_renamed']" \
			$(COMPARE_3_0_PROBE_DIR)/renamed_pin.txt; then \
		echo "compare-views-3-0-probe: the slow model with $(COMPARE_FAULT_MODEL_PIN) renamed fails, as it must, naming the pin alone"; \
	else echo "compare-views-3-0-probe: MISS: the model with a renamed pin does not fail on $(COMPARE_FAULT_MODEL_PIN) alone (exit $$code)"; status=1; fi; \
	exit $$status

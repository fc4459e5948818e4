# The GDS half of the chip-level trial (tests/cases/chip_trial): the routed trial DEF of one
# abstract (build/trial/NAME/route.def, from make trial or make trial-probe) streamed to GDS with
# release 2.0's block GDS at both instances and the kit's SRAM cells emptied, then checked.
#   make trial-gds           the merged GDS of TRIAL_NAME (r201 unless given: r20, shifted, shifted_gap)
#   make trial-connectivity  the block's pin labels on their pin shapes, then each die pin's net on
#                            the same-named block pin of its instance and on no other block pin
#   make trial-drc           the kit's deck as the sign-off runs it, over bands along each
#                            instance's pin spans and over the whole die on TopMetal1, TopVia2 and
#                            TopMetal2 (no density rules)
#   make trial-gds-probe     the connectivity check seen to fail on both shifted-pin trials, and the
#                            DRC run seen to fail on a copy of the r201 GDS with two spacing faults
# Release 2.1: the same on the r21 trials (make trial-2-1, trial-probe-2-1) with release 2.1's
# hand-off GDS at both instances: make trial-gds-2-1, trial-connectivity-2-1, trial-drc-2-1 and
# trial-gds-probe-2-1, in build/trial_gds/r21 and beside it.
# Release 3.0: the same on the r30 trials (make trial-3-0, trial-probe-3-0) with release 3.0's
# hand-off GDS at both instances: make trial-gds-3-0, trial-connectivity-3-0, trial-drc-3-0 and
# trial-gds-probe-3-0, in build/trial_gds/r30 and beside it.
.PHONY: trial-gds trial-connectivity trial-drc trial-gds-probe
.PHONY: trial-gds-2-1 trial-connectivity-2-1 trial-drc-2-1 trial-gds-probe-2-1
.PHONY: trial-gds-3-0 trial-connectivity-3-0 trial-drc-3-0 trial-gds-probe-3-0

TRIAL_NAME ?= r201
TRIAL_GDS_CASE := tests/cases/chip_trial
TRIAL_GDS_ROUTES := $(BUILD)/trial
TRIAL_GDS_DIR := $(BUILD)/trial_gds
TRIAL_GDS_BLOCK := $(BUILD)/g20/layout/6_final.gds
# only the block's size is read from the abstract, the same in every abstract of 2.0 and 2.0.1
TRIAL_GDS_LEF := views/release_2_0_1/dongying_pcp.lef
TRIAL_GDS_THREADS := 4
# release 2.1's hand-off GDS, and its abstract for the block's size
TRIAL_GDS_BLOCK_2_1 := $(BUILD)/g21/handoff/dongying_pcp.gds
TRIAL_GDS_LEF_2_1 = $(TRIAL_LEF_2_1)
# release 3.0's hand-off GDS, and its abstract for the block's size
TRIAL_GDS_BLOCK_3_0 := $(BUILD)/g30/handoff/dongying_pcp.gds
TRIAL_GDS_LEF_3_0 = $(TRIAL_LEF_3_0)

# the scripts import their neighbours; no byte code beside them in the repository
trial-gds trial-connectivity trial-drc trial-gds-probe: export PYTHONDONTWRITEBYTECODE := 1
trial-gds-2-1 trial-connectivity-2-1 trial-drc-2-1 trial-gds-probe-2-1: export PYTHONDONTWRITEBYTECODE := 1
trial-gds-3-0 trial-connectivity-3-0 trial-drc-3-0 trial-gds-probe-3-0: export PYTHONDONTWRITEBYTECODE := 1

# $(call trial_merge,NAME[,BLOCK.gds,BLOCK.lef]): release 2.0's block unless given
define trial_merge
	@test -s $(TRIAL_GDS_ROUTES)/$(1)/route.def || \
		{ echo "MISS: no $(TRIAL_GDS_ROUTES)/$(1)/route.def (make trial, trial-probe, trial-2-1, trial-probe-2-1, trial-3-0 or trial-probe-3-0)"; exit 1; }
	@test -s $(or $(2),$(TRIAL_GDS_BLOCK)) || { echo "MISS: no block GDS $(or $(2),$(TRIAL_GDS_BLOCK))"; exit 1; }
	@mkdir -p $(TRIAL_GDS_DIR)/$(1)
	@$(PYTHON_EXE) $(TRIAL_GDS_CASE)/merge.py $(TRIAL_GDS_ROUTES)/$(1)/route.def $(or $(2),$(TRIAL_GDS_BLOCK)) \
		$(or $(3),$(TRIAL_GDS_LEF)) $(TRIAL_GDS_DIR)/$(1)/merged.gds > $(TRIAL_GDS_DIR)/$(1)/merge.log 2>&1; \
		status=$$?; sed 's/^/  /' $(TRIAL_GDS_DIR)/$(1)/merge.log; exit $$status
endef

# $(call trial_connect,NAME): the check's own exit status
define trial_connect
	$(PYTHON_EXE) $(TRIAL_GDS_CASE)/connectivity.py $(TRIAL_GDS_DIR)/$(1)/merged.gds \
		$(TRIAL_GDS_ROUTES)/$(1)/route.def > $(TRIAL_GDS_DIR)/$(1)/connectivity.log 2>&1
endef

trial-gds:
	$(call trial_merge,$(TRIAL_NAME))

trial-connectivity: trial-gds
	@$(PYTHON_EXE) $(TRIAL_GDS_CASE)/connectivity.py --block $(TRIAL_GDS_BLOCK) \
		> $(TRIAL_GDS_DIR)/block_pins.log 2>&1; status=$$?; sed 's/^/  /' $(TRIAL_GDS_DIR)/block_pins.log; exit $$status
	@$(call trial_connect,$(TRIAL_NAME)); status=$$?; \
		sed 's/^/  /' $(TRIAL_GDS_DIR)/$(TRIAL_NAME)/connectivity.log; exit $$status

trial-drc: trial-gds
	@$(PYTHON_EXE) $(TRIAL_GDS_CASE)/drc_regions.py $(TRIAL_GDS_DIR)/$(TRIAL_NAME)/merged.gds \
		$(TRIAL_GDS_ROUTES)/$(TRIAL_NAME)/route.def $(TRIAL_GDS_DIR)/$(TRIAL_NAME)/drc \
		--threads $(TRIAL_GDS_THREADS) > $(TRIAL_GDS_DIR)/$(TRIAL_NAME)/drc.log 2>&1; status=$$?; \
		grep -v 'in the halo only$$' $(TRIAL_GDS_DIR)/$(TRIAL_NAME)/drc.log | sed 's/^/  /'; exit $$status

# each probe passes only when its check fails with the fault's own miss
trial-gds-probe:
	$(call trial_merge,shifted)
	@$(call trial_connect,shifted) && { echo "MISS: the connectivity check passed the shifted pin"; exit 1; }; \
		sed 's/^/  /' $(TRIAL_GDS_DIR)/shifted/connectivity.log; \
		grep -q 'shares its net with die pin' $(TRIAL_GDS_DIR)/shifted/connectivity.log || \
			{ echo "MISS: no merged nets reported on the shifted pin"; exit 1; }
	@echo "probe shifted: the connectivity check fails, two nets merged on each instance"
	$(call trial_merge,shifted_gap)
	@$(call trial_connect,shifted_gap) && { echo "MISS: the connectivity check passed the pin shifted into a gap"; exit 1; }; \
		sed 's/^/  /' $(TRIAL_GDS_DIR)/shifted_gap/connectivity.log; \
		grep -q 'is reached by no die pin' $(TRIAL_GDS_DIR)/shifted_gap/connectivity.log || \
			{ echo "MISS: no unreached block pin reported on the pin shifted into a gap"; exit 1; }
	@echo "probe shifted_gap: the connectivity check fails, the block pin left open"
	$(call trial_merge,r201)
	@mkdir -p $(TRIAL_GDS_DIR)/drc_fault
	@$(PYTHON_EXE) $(TRIAL_GDS_CASE)/drc_fault.py $(TRIAL_GDS_DIR)/r201/merged.gds $(TRIAL_GDS_ROUTES)/r201/route.def \
		$(TRIAL_GDS_DIR)/drc_fault/merged.gds | sed 's/^/  /'
	@$(PYTHON_EXE) $(TRIAL_GDS_CASE)/drc_regions.py $(TRIAL_GDS_DIR)/drc_fault/merged.gds \
		$(TRIAL_GDS_ROUTES)/r201/route.def $(TRIAL_GDS_DIR)/drc_fault/drc --threads $(TRIAL_GDS_THREADS) \
		> $(TRIAL_GDS_DIR)/drc_fault/drc.log 2>&1 && { echo "MISS: the DRC run passed the faults"; exit 1; }; \
		grep -v 'in the halo only$$' $(TRIAL_GDS_DIR)/drc_fault/drc.log | sed 's/^/  /'; \
		grep -q 'MISS bands back M3' $(TRIAL_GDS_DIR)/drc_fault/drc.log && \
		grep -q 'MISS top_metals back TM2' $(TRIAL_GDS_DIR)/drc_fault/drc.log || \
			{ echo "MISS: the DRC run did not mark both faults"; exit 1; }
	@echo "probe drc: the run fails on the Metal3 fault in a band and the TopMetal2 fault on the die"

# release 2.1: the r21 trials with release 2.1's block
trial-gds-2-1:
	$(call trial_merge,r21,$(TRIAL_GDS_BLOCK_2_1),$(TRIAL_GDS_LEF_2_1))

trial-connectivity-2-1: trial-gds-2-1
	@$(PYTHON_EXE) $(TRIAL_GDS_CASE)/connectivity.py --block $(TRIAL_GDS_BLOCK_2_1) \
		> $(TRIAL_GDS_DIR)/r21/block_pins.log 2>&1; status=$$?; sed 's/^/  /' $(TRIAL_GDS_DIR)/r21/block_pins.log; exit $$status
	@$(call trial_connect,r21); status=$$?; sed 's/^/  /' $(TRIAL_GDS_DIR)/r21/connectivity.log; exit $$status

trial-drc-2-1: trial-gds-2-1
	@$(PYTHON_EXE) $(TRIAL_GDS_CASE)/drc_regions.py $(TRIAL_GDS_DIR)/r21/merged.gds $(TRIAL_GDS_ROUTES)/r21/route.def \
		$(TRIAL_GDS_DIR)/r21/drc --threads $(TRIAL_GDS_THREADS) > $(TRIAL_GDS_DIR)/r21/drc.log 2>&1; status=$$?; \
		grep -v 'in the halo only$$' $(TRIAL_GDS_DIR)/r21/drc.log | sed 's/^/  /'; exit $$status

trial-gds-probe-2-1:
	$(call trial_merge,r21_shifted,$(TRIAL_GDS_BLOCK_2_1),$(TRIAL_GDS_LEF_2_1))
	@$(call trial_connect,r21_shifted) && { echo "MISS: the connectivity check passed the shifted pin"; exit 1; }; \
		sed 's/^/  /' $(TRIAL_GDS_DIR)/r21_shifted/connectivity.log; \
		grep -q 'shares its net with die pin' $(TRIAL_GDS_DIR)/r21_shifted/connectivity.log || \
			{ echo "MISS: no merged nets reported on the shifted pin"; exit 1; }
	@echo "probe r21_shifted: the connectivity check fails, two nets merged on each instance"
	$(call trial_merge,r21_shifted_gap,$(TRIAL_GDS_BLOCK_2_1),$(TRIAL_GDS_LEF_2_1))
	@$(call trial_connect,r21_shifted_gap) && { echo "MISS: the connectivity check passed the pin shifted into a gap"; exit 1; }; \
		sed 's/^/  /' $(TRIAL_GDS_DIR)/r21_shifted_gap/connectivity.log; \
		grep -q 'is reached by no die pin' $(TRIAL_GDS_DIR)/r21_shifted_gap/connectivity.log || \
			{ echo "MISS: no unreached block pin reported on the pin shifted into a gap"; exit 1; }
	@echo "probe r21_shifted_gap: the connectivity check fails, the block pin left open"
	$(call trial_merge,r21,$(TRIAL_GDS_BLOCK_2_1),$(TRIAL_GDS_LEF_2_1))
	@mkdir -p $(TRIAL_GDS_DIR)/r21_drc_fault
	@$(PYTHON_EXE) $(TRIAL_GDS_CASE)/drc_fault.py $(TRIAL_GDS_DIR)/r21/merged.gds $(TRIAL_GDS_ROUTES)/r21/route.def \
		$(TRIAL_GDS_DIR)/r21_drc_fault/merged.gds | sed 's/^/  /'
	@$(PYTHON_EXE) $(TRIAL_GDS_CASE)/drc_regions.py $(TRIAL_GDS_DIR)/r21_drc_fault/merged.gds \
		$(TRIAL_GDS_ROUTES)/r21/route.def $(TRIAL_GDS_DIR)/r21_drc_fault/drc --threads $(TRIAL_GDS_THREADS) \
		> $(TRIAL_GDS_DIR)/r21_drc_fault/drc.log 2>&1 && { echo "MISS: the DRC run passed the faults"; exit 1; }; \
		grep -v 'in the halo only$$' $(TRIAL_GDS_DIR)/r21_drc_fault/drc.log | sed 's/^/  /'; \
		grep -q 'MISS bands back M3' $(TRIAL_GDS_DIR)/r21_drc_fault/drc.log && \
		grep -q 'MISS top_metals back TM2' $(TRIAL_GDS_DIR)/r21_drc_fault/drc.log || \
			{ echo "MISS: the DRC run did not mark both faults"; exit 1; }
	@echo "probe r21 drc: the run fails on the Metal3 fault in a band and the TopMetal2 fault on the die"

# release 3.0: the r30 trials with release 3.0's block
trial-gds-3-0:
	$(call trial_merge,r30,$(TRIAL_GDS_BLOCK_3_0),$(TRIAL_GDS_LEF_3_0))

trial-connectivity-3-0: trial-gds-3-0
	@$(PYTHON_EXE) $(TRIAL_GDS_CASE)/connectivity.py --block $(TRIAL_GDS_BLOCK_3_0) \
		> $(TRIAL_GDS_DIR)/r30/block_pins.log 2>&1; status=$$?; sed 's/^/  /' $(TRIAL_GDS_DIR)/r30/block_pins.log; exit $$status
	@$(call trial_connect,r30); status=$$?; sed 's/^/  /' $(TRIAL_GDS_DIR)/r30/connectivity.log; exit $$status

trial-drc-3-0: trial-gds-3-0
	@$(PYTHON_EXE) $(TRIAL_GDS_CASE)/drc_regions.py $(TRIAL_GDS_DIR)/r30/merged.gds $(TRIAL_GDS_ROUTES)/r30/route.def \
		$(TRIAL_GDS_DIR)/r30/drc --threads $(TRIAL_GDS_THREADS) > $(TRIAL_GDS_DIR)/r30/drc.log 2>&1; status=$$?; \
		grep -v 'in the halo only$$' $(TRIAL_GDS_DIR)/r30/drc.log | sed 's/^/  /'; exit $$status

trial-gds-probe-3-0:
	$(call trial_merge,r30_shifted,$(TRIAL_GDS_BLOCK_3_0),$(TRIAL_GDS_LEF_3_0))
	@$(call trial_connect,r30_shifted) && { echo "MISS: the connectivity check passed the shifted pin"; exit 1; }; \
		sed 's/^/  /' $(TRIAL_GDS_DIR)/r30_shifted/connectivity.log; \
		grep -q 'shares its net with die pin' $(TRIAL_GDS_DIR)/r30_shifted/connectivity.log || \
			{ echo "MISS: no merged nets reported on the shifted pin"; exit 1; }
	@echo "probe r30_shifted: the connectivity check fails, two nets merged on each instance"
	$(call trial_merge,r30_shifted_gap,$(TRIAL_GDS_BLOCK_3_0),$(TRIAL_GDS_LEF_3_0))
	@$(call trial_connect,r30_shifted_gap) && { echo "MISS: the connectivity check passed the pin shifted into a gap"; exit 1; }; \
		sed 's/^/  /' $(TRIAL_GDS_DIR)/r30_shifted_gap/connectivity.log; \
		grep -q 'is reached by no die pin' $(TRIAL_GDS_DIR)/r30_shifted_gap/connectivity.log || \
			{ echo "MISS: no unreached block pin reported on the pin shifted into a gap"; exit 1; }
	@echo "probe r30_shifted_gap: the connectivity check fails, the block pin left open"
	$(call trial_merge,r30,$(TRIAL_GDS_BLOCK_3_0),$(TRIAL_GDS_LEF_3_0))
	@mkdir -p $(TRIAL_GDS_DIR)/r30_drc_fault
	@$(PYTHON_EXE) $(TRIAL_GDS_CASE)/drc_fault.py $(TRIAL_GDS_DIR)/r30/merged.gds $(TRIAL_GDS_ROUTES)/r30/route.def \
		$(TRIAL_GDS_DIR)/r30_drc_fault/merged.gds | sed 's/^/  /'
	@$(PYTHON_EXE) $(TRIAL_GDS_CASE)/drc_regions.py $(TRIAL_GDS_DIR)/r30_drc_fault/merged.gds \
		$(TRIAL_GDS_ROUTES)/r30/route.def $(TRIAL_GDS_DIR)/r30_drc_fault/drc --threads $(TRIAL_GDS_THREADS) \
		> $(TRIAL_GDS_DIR)/r30_drc_fault/drc.log 2>&1 && { echo "MISS: the DRC run passed the faults"; exit 1; }; \
		grep -v 'in the halo only$$' $(TRIAL_GDS_DIR)/r30_drc_fault/drc.log | sed 's/^/  /'; \
		grep -q 'MISS bands back M3' $(TRIAL_GDS_DIR)/r30_drc_fault/drc.log && \
		grep -q 'MISS top_metals back TM2' $(TRIAL_GDS_DIR)/r30_drc_fault/drc.log || \
			{ echo "MISS: the DRC run did not mark both faults"; exit 1; }
	@echo "probe r30 drc: the run fails on the Metal3 fault in a band and the TopMetal2 fault on the die"

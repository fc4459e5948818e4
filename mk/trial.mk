# Chip-level trial of the block's abstract (tests/cases/chip_trial): two instances on a trial die,
# routed by the router, the chip's TopMetal2 grid over both, and the checks by query of the routed
# database. Each abstract gets its own folder under build/trial with route.def (with the die's
# pins), route.odb, route.log, feeds.tsv (one line per strap crossing) and summary.txt.
#   make trial        release 2.0.1's abstract: routing clean, no open net, every TopVia2 feed
#   make trial-2-1    release 2.1's abstract, the same checks, in build/trial/r21
#   make trial-probe-2-1  release 2.1's whole-layer abstract (the hand-off's base for the opened
#                     one), which must fail the TopVia2 count; the open-net check seen to fail on
#                     the routed r21 trial; the shifted-pin copies of 2.1's abstract, routed for the
#                     connectivity check of its merged GDS
#   make trial-probe  release 2.0's abstract, which must fail the TopVia2 count; the shifted-pin
#                     copies, routed for the connectivity check of the merged GDS; the open-net
#                     check seen to fail
#   make trial-3-0    release 3.0's abstract, the same checks with 3.0's own feed count, in
#                     build/trial/r30
#   make trial-probe-3-0  release 3.0's whole-layer abstract, which must fail the TopVia2 count;
#                     3.0's abstract counted against 2.1's 315 feed points, which must fail; the
#                     open-net check seen to fail on the routed r30 trial; the shifted-pin copies
#                     of 3.0's abstract, routed for the connectivity check of its merged GDS
.PHONY: trial trial-probe trial-2-1 trial-probe-2-1 trial-3-0 trial-probe-3-0

TRIAL_DIR := $(BUILD)/trial
TRIAL_CASE := tests/cases/chip_trial
# pinned, so that the route repeats
TRIAL_THREADS := 4
TRIAL_LEF_2_0_1 ?= views/release_2_0_1/dongying_pcp.lef
TRIAL_LEF_2_0 := views/release_2_0/dongying_pcp.lef
# the committed abstract of release 2.1; TRIAL_LEF_2_1=$(BUILD)/g21/handoff/dongying_pcp.lef takes
# the built one before it is committed
TRIAL_LEF_2_1 ?= views/release_2_1/dongying_pcp.lef
# the whole-layer abstract that make RELEASE=2.1 handoff opens
TRIAL_LEF_2_1_WHOLE := $(BUILD)/g21/handoff/whole/dongying_pcp.lef
# the committed abstract of release 3.0; TRIAL_LEF_3_0=$(BUILD)/g30/handoff/dongying_pcp.lef takes
# the built one before it is committed
TRIAL_LEF_3_0 ?= views/dongying_pcp.lef
TRIAL_LEF_3_0_WHOLE := $(BUILD)/g30/handoff/whole/dongying_pcp.lef
# The feed points per net of each release's drop analysis, the crossings of its TopMetal1 straps
# with the chip's TopMetal2 straps (200 um pitch for each net): 45 straps x 7 chip straps in
# releases 2.0, 2.0.1 and 2.1, and 39 x 6 on release 3.0's smaller outline. The TopVia2 count
# fails on any other number of crossings.
TRIAL_FEEDS := 315
TRIAL_FEEDS_3_0 := 234
# one west pin moved by one pitch: onto its neighbour s_axis_tdata[9], and into a free place
TRIAL_SHIFT_PIN := s_axis_tdata[0]
TRIAL_SCRIPTS := $(addprefix $(TRIAL_CASE)/,route.tcl floorplan.tcl top.tcl checks.tcl)

# $(call trial_route,NAME,ABSTRACT,EXPECT[,FEEDS]): route.tcl ends with 1 on a miss, and a run
# that writes no verdict fails as well; TRIAL_FEEDS feed points per net unless given
define trial_route
	@mkdir -p $(TRIAL_DIR)/$(1)
	@rm -f $(TRIAL_DIR)/$(1)/summary.txt $(TRIAL_DIR)/$(1)/route.def
	@test -s $(2) || { echo "MISS: no abstract $(2)"; exit 1; }
	@echo "trial $(1): $(2)"
	@TRIAL_LEF=$(2) TRIAL_DIR=$(TRIAL_DIR)/$(1) TRIAL_THREADS=$(TRIAL_THREADS) TRIAL_EXPECT=$(3) \
		TRIAL_FEED_POINTS=$(or $(4),$(TRIAL_FEEDS)) $(call layout,$(TRIAL_CASE)/route.tcl,$(TRIAL_DIR)/$(1)/route.log); \
		status=$$?; \
		grep -s -v '^  ' $(TRIAL_DIR)/$(1)/summary.txt | sed 's/^/  /'; \
		grep -qs '^verdict' $(TRIAL_DIR)/$(1)/summary.txt || { echo "MISS: trial $(1) wrote no verdict"; exit 1; }; \
		exit $$status
endef

# $(call trial_shift,NAME,DISTANCE_UM[,ABSTRACT[,FEEDS]]): a copy of release 2.0.1's abstract
# unless given
define trial_shift
	@mkdir -p $(TRIAL_DIR)/$(1)
	$(PYTHON_EXE) $(TRIAL_CASE)/shift_pin.py $(or $(3),$(TRIAL_LEF_2_0_1)) '$(TRIAL_SHIFT_PIN)' $(2) $(TRIAL_DIR)/$(1)/dongying_pcp.lef
	$(call trial_route,$(1),$(TRIAL_DIR)/$(1)/dongying_pcp.lef,routed,$(4))
endef

trial trial-probe trial-2-1 trial-probe-2-1 trial-3-0 trial-probe-3-0: THREADS = $(TRIAL_THREADS)

trial:
	$(call trial_route,r201,$(TRIAL_LEF_2_0_1),clean)

trial-2-1:
	$(call trial_route,r21,$(TRIAL_LEF_2_1),clean)

trial-probe:
	$(call trial_route,r20,$(TRIAL_LEF_2_0),feed_miss)
	@TRIAL_DIR=$(TRIAL_DIR)/r20 $(call layout,$(TRIAL_CASE)/open_probe.tcl,$(TRIAL_DIR)/r20/open_probe.log); \
		status=$$?; grep '^open probe' $(TRIAL_DIR)/r20/open_probe.log | sed 's/^/  /'; exit $$status
	$(call trial_shift,shifted,0.84)
	$(call trial_shift,shifted_gap,-0.84)

# the open-net check on the routed r21 trial (make trial-2-1 first)
trial-probe-2-1:
	$(call trial_route,r21_whole,$(TRIAL_LEF_2_1_WHOLE),feed_miss)
	@test -s $(TRIAL_DIR)/r21/route.odb || { echo "MISS: no $(TRIAL_DIR)/r21/route.odb (make trial-2-1)"; exit 1; }
	@TRIAL_DIR=$(TRIAL_DIR)/r21 $(call layout,$(TRIAL_CASE)/open_probe.tcl,$(TRIAL_DIR)/r21/open_probe.log); \
		status=$$?; grep '^open probe' $(TRIAL_DIR)/r21/open_probe.log | sed 's/^/  /'; exit $$status
	$(call trial_shift,r21_shifted,0.84,$(TRIAL_LEF_2_1))
	$(call trial_shift,r21_shifted_gap,-0.84,$(TRIAL_LEF_2_1))

trial-3-0:
	$(call trial_route,r30,$(TRIAL_LEF_3_0),clean,$(TRIAL_FEEDS_3_0))

# the open-net check on the routed r30 trial (make trial-3-0 first). The count against 2.1's
# figure must stop on the crossings: a miss that names that figure for all four instance and
# net pairs, and no verdict.
trial-probe-3-0:
	$(call trial_route,r30_whole,$(TRIAL_LEF_3_0_WHOLE),feed_miss,$(TRIAL_FEEDS_3_0))
	@mkdir -p $(TRIAL_DIR)/r30_feeds_$(TRIAL_FEEDS)
	@rm -f $(TRIAL_DIR)/r30_feeds_$(TRIAL_FEEDS)/summary.txt
	@test -s $(TRIAL_LEF_3_0) || { echo "MISS: no abstract $(TRIAL_LEF_3_0)"; exit 1; }
	@echo "trial r30_feeds_$(TRIAL_FEEDS): $(TRIAL_LEF_3_0) counted against $(TRIAL_FEEDS) feed points per net"
	@TRIAL_LEF=$(TRIAL_LEF_3_0) TRIAL_DIR=$(TRIAL_DIR)/r30_feeds_$(TRIAL_FEEDS) TRIAL_THREADS=$(TRIAL_THREADS) TRIAL_EXPECT=clean \
		TRIAL_FEED_POINTS=$(TRIAL_FEEDS) $(call layout,$(TRIAL_CASE)/route.tcl,$(TRIAL_DIR)/r30_feeds_$(TRIAL_FEEDS)/route.log) \
		&& { echo "MISS: the trial passed 3.0's abstract against $(TRIAL_FEEDS) feed points per net"; exit 1; }; \
		grep -s -E '^(feeds [a-z]|MISS|verdict)' $(TRIAL_DIR)/r30_feeds_$(TRIAL_FEEDS)/summary.txt | sed 's/^/  /'; \
		grep -qs '^MISS: the count found other than $(TRIAL_FEEDS) crossings per net for 4 instance and net pairs' \
			$(TRIAL_DIR)/r30_feeds_$(TRIAL_FEEDS)/summary.txt && ! grep -qs '^verdict' $(TRIAL_DIR)/r30_feeds_$(TRIAL_FEEDS)/summary.txt || \
			{ echo "MISS: the count against $(TRIAL_FEEDS) did not fail on the crossings of all four pairs"; exit 1; }
	@echo "probe r30_feeds_$(TRIAL_FEEDS): the TopVia2 count fails, as it must, on 3.0's abstract against $(TRIAL_FEEDS) feed points per net"
	@test -s $(TRIAL_DIR)/r30/route.odb || { echo "MISS: no $(TRIAL_DIR)/r30/route.odb (make trial-3-0)"; exit 1; }
	@TRIAL_DIR=$(TRIAL_DIR)/r30 $(call layout,$(TRIAL_CASE)/open_probe.tcl,$(TRIAL_DIR)/r30/open_probe.log); \
		status=$$?; grep '^open probe' $(TRIAL_DIR)/r30/open_probe.log | sed 's/^/  /'; exit $$status
	$(call trial_shift,r30_shifted,0.84,$(TRIAL_LEF_3_0),$(TRIAL_FEEDS_3_0))
	$(call trial_shift,r30_shifted_gap,-0.84,$(TRIAL_LEF_3_0),$(TRIAL_FEEDS_3_0))

# the picture of the routed trial on release 2.0.1's abstract that the run record shows
runs/chip_trial.png: $(TRIAL_DIR)/r201/route.def $(TRIAL_CASE)/picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_LEF=$(TRIAL_LEF_2_0_1) PICTURE_DEF=$< PICTURE_PNG=$@ PICTURE_WIDTH=1200 \
		openroad -no_init -exit $(TRIAL_CASE)/picture.tcl > $(TRIAL_DIR)/r201/picture.log 2>&1

# the same of the routed trial on release 3.0's abstract
runs/chip_trial_3_0.png: $(TRIAL_DIR)/r30/route.def $(TRIAL_CASE)/picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_LEF=$(TRIAL_LEF_3_0) PICTURE_DEF=$< PICTURE_PNG=$@ PICTURE_WIDTH=1200 \
		openroad -no_init -exit $(TRIAL_CASE)/picture.tcl > $(TRIAL_DIR)/r30/picture.log 2>&1

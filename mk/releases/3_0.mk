# Release 3.0: release 2.1's netlist on a compact outline for the chip's revised slot, with a
# floorplan of its own (flow/floorplan.tcl, FLOW_COMPACT), in build/g30. Starts from release 2.1
# (mk/releases/2_1.mk) and changes its folders, sign-off configuration, hand-off, sign-off run,
# check and committed view folders (views/), the floorplan, spare and check settings below, the
# view check's pin section and outline, and the early sign-off's run.
include mk/releases/2_1.mk
GRADE_DIR := $(BUILD)/g30
SYNTH_DIR := $(GRADE_DIR)/synth
LAYOUT_DIR := $(GRADE_DIR)/layout
CONFIG := signoff/$(DESIGN)_3_0.toml
FINAL_DIR := $(LAYOUT_DIR)
HANDOFF_DIR := $(GRADE_DIR)/handoff
SIGNOFF_RUN := $(SIGNOFF_DIR)/full_3_0
CHECK_DIR := $(BUILD)/checks_3_0
COMMITTED_VIEW_DIR := views
export FLOW_COMPACT := 1
# the channel between the corner-turn rows in rows of 3.78 um, and the corner-turn columns'
# shift east of the middle (um), which widens the west strip for the window
export FLOW_CHANNEL_ROWS := 50
export FLOW_COLUMN_SHIFT := 100.0
# each corner-turn capture register left farther than this from its read-data pin moves to it (um)
export FLOW_CAPTURE_AT_PINS := 25
# release 2.1's 61 spare groups, centres planned within 136 um of every cell so that each cell is
# within 140 um of a group's centre once placed (review finding CD-4)
export FLOW_SPARE_COUNT := 61
export FLOW_SPARE_TARGET := 136
export FLOW_SPARE_LIMIT := 140
# a group's cells within 60 um of its target (50 um in release 2.1)
export FLOW_SPARE_REACH := 60
# 70% at the start, the outline's sizing (review finding CD-3)
export CHECK_START_UTILIZATION := 70.0
# every standard cell within 140 um of a spare group's centre (review finding CD-4)
export CHECK_SPARE_REACH := 140
# the settings above in the stages' stamps
RELEASE_STAMP += compact $(FLOW_COMPACT) $(FLOW_SPARE_COUNT) $(FLOW_SPARE_LIMIT) $(FLOW_SPARE_REACH) \
	$(FLOW_CHANNEL_ROWS) $(FLOW_COLUMN_SHIFT) $(FLOW_CAPTURE_AT_PINS)
# its abstract and timing models in views/, checked against the pin table of its own section of
# the integration notes and its outline (um)
COMMITTED_LEF := views/$(DESIGN).lef
VIEW_NOTES_SECTION := Outline and pins
VIEW_DIE := 2009.76 1266.30
EARLY_RUN := early_3_0
# make clean: release 2.1's list in this release's folders, and the density run
RELEASE_FOLDERS += $(SIGNOFF_DIR)/density-3-0
RELEASE_EXCERPT_DIR := runs/excerpts

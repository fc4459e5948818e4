# Release 2.0.1, release 2.0's layout and views with the abstract opened around the pins and
# straps for chip integration. Starts from release 2.0 (mk/releases/2_0.mk) and changes its
# sign-off configuration, hand-off, sign-off run, check and committed abstract folders, and the
# view check's abstract rule.
include mk/releases/2_0.mk
CONFIG := signoff/$(DESIGN)_2_0_1.toml
HANDOFF_DIR := $(BUILD)/g201/handoff
SIGNOFF_RUN := $(SIGNOFF_DIR)/full_2_0_1
CHECK_DIR := $(BUILD)/checks_2_0_1
# release 2.0's hand-off, from which it copies every view but the abstract, and release 2.0's
# committed abstract, from which flow/abstract.tcl opens its own
GRADE_HANDOFF_DIR := $(GRADE_DIR)/handoff
GRADE_ABSTRACT := views/release_2_0/$(DESIGN).lef
COMMITTED_LEF := views/release_2_0_1/$(DESIGN).lef
# the abstract opens around each pin and strap, each opening as the check recomputes it, and
# keeps release 2.0's pin sections
ABSTRACT_RULE := open
ABSTRACT_BASE = $(GRADE_ABSTRACT)
# make clean: its own folder, runs and power runs (release 2.0's layout stays)
RELEASE_FOLDERS = $(BUILD)/g201 $(CHECK_DIR) $(SIGNOFF_RUN) $(POWER_DIR) $(addprefix $(POWER_RUNS)_,$(POWER_STATES))
RELEASE_EXCERPT_DIR := runs/release_2_0_1/excerpts

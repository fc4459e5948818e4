# Release 1.0, built by the layout stages from the 1.0 sources (design.json). Starts from the
# defaults (mk/releases/defaults.mk) and sets its sign-off configuration, final stage, hand-off,
# sign-off run, check and committed view folders, shift constraints and bench.
CONFIG := signoff/$(DESIGN)_1_0.toml
FINAL_DIR := $(LAYOUT_DIR)
FINAL_STAGE := 6_final
HANDOFF_DIR := $(BUILD)/handoff
SIGNOFF_RUN := $(SIGNOFF_DIR)/full_1_0
CHECK_DIR := $(BUILD)/checks_1_0
COMMITTED_VIEW_DIR := views/release_1_0
SHIFT_SDC := constraints/shift.sdc
RELEASE_DESIGN := design.json
RELEASE_TESTS := tests
RELEASE_SRC :=
# what make clean removes: the release's own folders and runs
RELEASE_FOLDERS = $(SYNTH_DIR) $(LAYOUT_DIR) $(HANDOFF_DIR) $(CHECK_DIR) $(SIGNOFF_RUN) $(SIGNOFF_DIR)/$(EARLY_RUN) $(EQUIV_DIR)
# the excerpts of its reports in the run records (make excerpts)
RELEASE_EXCERPT_DIR := runs/release_1_0/excerpts

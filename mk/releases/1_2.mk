# Release 1.2, the metal-only change on the final 1.1 database (stage 11 in build/eco12/layout).
# Starts from release 1.1 (mk/releases/1_1.mk) and changes its sign-off configuration, final
# folder and stage, hand-off, sign-off run, check and committed view folders, its shift
# constraints (the change's own file added), its design file, bench and patched sources
# (eco/1_2/design.json, build/eco12/src), and adds the path reports of the change.
include mk/releases/1_1.mk
CONFIG := signoff/$(DESIGN)_1_2.toml
FINAL_DIR := $(BUILD)/eco12/layout
FINAL_STAGE := 11_final
HANDOFF_DIR := $(BUILD)/eco12/handoff
SIGNOFF_RUN := $(SIGNOFF_DIR)/full_1_2
CHECK_DIR := $(BUILD)/checks_1_2
COMMITTED_VIEW_DIR := views/release_1_2
SHIFT_SDC := constraints/shift.sdc constraints/shift_1_2.sdc
RELEASE_DESIGN := eco/1_2/design.json
RELEASE_TESTS := $(BUILD)/eco12/src/tests
RELEASE_SRC := eco12-src
# the paths through the nets of the metal-only change, in each mode at every corner
RELEASE_PATH_REPORTS := $(foreach mode,func shift,$(foreach corner,slow typ fast,change:$(mode):$(corner)))
# make clean: the metal-only change's folder and its round's run
RELEASE_FOLDERS = $(BUILD)/eco12 $(CHECK_DIR) $(SIGNOFF_RUN) $(SIGNOFF_DIR)/mo_round_0
RELEASE_EXCERPT_DIR := runs/release_1_2/excerpts

# Release 1.1, the change order on the final 1.0 database (stage 9 in build/eco/layout). Starts
# from release 1.0 (mk/releases/1_0.mk) and changes its sign-off configuration, final folder and
# stage, hand-off, sign-off run, check and committed view folders, and its design file, bench and
# patched sources (eco/design.json, build/eco/src).
include mk/releases/1_0.mk
CONFIG := signoff/$(DESIGN).toml
FINAL_DIR := $(ECO_LAYOUT_DIR)
FINAL_STAGE := 9_final
HANDOFF_DIR := $(ECO_DIR)/handoff
SIGNOFF_RUN := $(SIGNOFF_DIR)/full
CHECK_DIR := $(BUILD)/checks
COMMITTED_VIEW_DIR := views/release_1_1
RELEASE_DESIGN := eco/design.json
RELEASE_TESTS := $(ECO_DIR)/src/tests
RELEASE_SRC := eco-src
# make clean: the change order's folder, its rounds' runs and the proof of its surviving mutant
RELEASE_FOLDERS = $(ECO_DIR) $(CHECK_DIR) $(SIGNOFF_RUN) $(addprefix $(SIGNOFF_DIR)/eco_round_,0 1 2) $(BUILD)/mutant_proof
RELEASE_EXCERPT_DIR := runs/release_1_1/excerpts

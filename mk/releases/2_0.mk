# Release 2.0, the 115 MHz grade: a new layout of the 1.2 function by the layout stages, in
# build/g20. Starts from the defaults (mk/releases/defaults.mk) and changes its folders, design
# file (grade/design.json) and netlist constraints (constraints/func_2_0.sdc), its sign-off
# configuration, final stage, hand-off, sign-off run, check and committed view folders, its
# shift constraints and bench (the 1.2 sources), and the grade's layout and check settings below.
GRADE_DIR := $(BUILD)/g20
SYNTH_DIR := $(GRADE_DIR)/synth
LAYOUT_DIR := $(GRADE_DIR)/layout
DESIGN_FILE := grade/design.json
FUNC_SDC := constraints/func_2_0.sdc
CONFIG := signoff/$(DESIGN)_2_0.toml
FINAL_DIR := $(LAYOUT_DIR)
FINAL_STAGE := 6_final
HANDOFF_DIR := $(GRADE_DIR)/handoff
SIGNOFF_RUN := $(SIGNOFF_DIR)/full_2_0
CHECK_DIR := $(BUILD)/checks_2_0
COMMITTED_VIEW_DIR := views/release_2_0
SHIFT_SDC := constraints/shift.sdc
RELEASE_DESIGN := grade/design.json
RELEASE_TESTS := $(BUILD)/eco12/src/tests
RELEASE_SRC := eco12-src
# The grade's layout settings: parasitics estimated and extracted as sign-off extracts them,
# shared tie cells, spare groups placed with the logic, SRAM clock pins ahead of their capture
# registers by CTS_SRAM_LEAD ns at the slow corner, and each lane's clock gates on one leaf.
export FLOW_SIGNOFF_RC := 1
export FLOW_SHARE_TIES := 1
export FLOW_SPARES := 1
export CTS_SRAM_LEAD := 0.2
export CTS_SHARED_LANE_LEAVES := 1
export FLOW_PIN_PLACES := grade/pins.tcl
export FLOW_HOLD_PORT_BUFFERS := 1
# The own checks of the grade: the SRAM clock pins' lead on their capture registers (least at
# slow, most), the highest clock slew at a sink, and one capture flop alone within 25 um of each
# corner-turn read-data pin.
export CLOCK_SRAM_LEAD := 0.10 0.25
export CLOCK_SLEW_LIMIT := 0.15
export CHECK_SRAM_CAPTURE := 25
# release 1.0's outline with the grade's netlist: 53.8% at the start, not 1.0's 53%
export CHECK_START_UTILIZATION := 53.8
# the grade's settings in the stages' stamps, read when a stamp is written, and the scripts that
# only its placement reads
RELEASE_STAMP = grade $(FLOW_SIGNOFF_RC) $(FLOW_SHARE_TIES) $(FLOW_SPARES) $(CTS_SRAM_LEAD) \
	$(CTS_SHARED_LANE_LEAVES) $(FLOW_HOLD_PORT_BUFFERS)
GRADE_PLACE_SCRIPTS := flow/ties.tcl flow/eco_spares.tcl
# the grade's own abstract, committed with the timing models
COMMITTED_LEF := views/release_2_0/$(DESIGN).lef
COMMITTED_ABSTRACT = $(COMMITTED_LEF)
# the early sign-off with the release's own configuration, and the grade's equivalence folder
EARLY_CONFIG = $(CONFIG)
EARLY_RUN := early_2_0
EQUIV_DIR = $(GRADE_DIR)/equiv
# make clean: the release's folder and runs
RELEASE_FOLDERS = $(GRADE_DIR) $(CHECK_DIR) $(SIGNOFF_RUN) $(SIGNOFF_RUN)_timing $(SIGNOFF_DIR)/$(EARLY_RUN)
RELEASE_EXCERPT_DIR := runs/release_2_0/excerpts

# Release 2.1, the grade with the coefficient bank: a new layout with the power recovery settings,
# in build/g21. Starts from release 2.0 (mk/releases/2_0.mk) and changes its folders, design file
# (grade/2_1/design.json), sign-off configuration, hand-off, sign-off run, check and committed view
# folders, the layout settings below, the view check's abstract rule and the early sign-off's run.
include mk/releases/2_0.mk
GRADE_DIR := $(BUILD)/g21
SYNTH_DIR := $(GRADE_DIR)/synth
LAYOUT_DIR := $(GRADE_DIR)/layout
DESIGN_FILE := grade/2_1/design.json
CONFIG := signoff/$(DESIGN)_2_1.toml
FINAL_DIR := $(LAYOUT_DIR)
HANDOFF_DIR := $(GRADE_DIR)/handoff
SIGNOFF_RUN := $(SIGNOFF_DIR)/full_2_1
CHECK_DIR := $(BUILD)/checks_2_1
RELEASE_DESIGN := grade/2_1/design.json
COMMITTED_VIEW_DIR := views/release_2_1
# the coefficient bank's slices under the coefficient SRAMs, at this placement density
export FLOW_BANK_DENSITY := 0.6
# power recovery: the cells behind the clock gates sized down after the builder to this slew
# aim at their loads (ns); the branches' tree built for the same aim at the registers with its
# cells driving their whole capacitance limit; setup repair at global routing only below this
# slack (ns)
export CTS_GATED_SLEW := 0.12
export CTS_SINK_SLEW := 0.12
export CTS_LEAF_CAP_SHARE := 1.0
export CTS_BRANCH_OPTIONS_ONLY := 1
export FLOW_ROUTE_SETUP_MARGIN := 0.25
# a buffer at each coefficient SRAM's clock pin, and the SRAM lead aimed at 0.18 ns, so that the
# routed lead stays within 0.25 ns
export CTS_SRAM_PIN_BUFFER := 1
export CTS_SRAM_LEAD := 0.18
# rows beside each coefficient SRAM's pins left outside the channel's blockage and the regions
export FLOW_PIN_ROWS := 2
# the change stage's aims for the clock's skew and slew at slow (ns), under the rules' 0.6 and 0.15
export FLOW_CLOCK_SKEW := 0.55
export FLOW_CLOCK_SLEW := 0.145
# and the corner-turn SRAMs' lead, within the rule's 0.10 to 0.25
export FLOW_CLOCK_LEAD := 0.11 0.24
# each gated tree's first cell beside its gate, which has the kit's one clock gate size
export CTS_ROOT_BESIDE_GATE := 1
# the cells that the flow adds and whose loads all lie in the window join its region
export FLOW_WINDOW_JOIN := 1
# the corner-turn SRAMs' capture registers held at their pins through the clock tree stage
export CTS_HOLD_CAPTURE := 1
# the core reset's scan bypass timed at the shift constraints' bound (ns)
export FLOW_SCAN_RESET_BOUND := 20.0
# up to five rounds of the change stage on the final wires
export FLOW_ECO_ROUNDS := 5
# spare groups: fill-in centres within 140 um of every cell, so that legalization keeps 160
export FLOW_SPARE_TARGET := 140
# each port's only cell at its pin
export FLOW_PORT_CELLS_AT_PINS := 1
# release 1.0's outline with 2.1's netlist, the bank included: 56.0% at the start
export CHECK_START_UTILIZATION := 56.0
# the settings above in the stages' stamps
RELEASE_STAMP += $(FLOW_BANK_DENSITY) $(CTS_SINK_SLEW) $(CTS_LEAF_CAP_SHARE) $(FLOW_ROUTE_SETUP_MARGIN) \
	$(FLOW_SPARE_TARGET) $(FLOW_PORT_CELLS_AT_PINS) $(CTS_BRANCH_OPTIONS_ONLY) $(CTS_SRAM_PIN_BUFFER) \
	$(CTS_GATED_LANES) $(FLOW_CLOCK_SKEW) $(FLOW_CLOCK_SLEW) $(FLOW_PIN_ROWS) $(CTS_ROOT_BESIDE_GATE) \
	$(FLOW_CLOCK_LEAD) $(FLOW_WINDOW_JOIN) $(CTS_HOLD_CAPTURE) $(FLOW_SCAN_RESET_BOUND) $(FLOW_ECO_ROUNDS)
# its own abstract, opened as release 2.0.1's is: the whole-layer abstract that the abstract
# writer makes stays in $(HANDOFF_DIR)/whole
COMMITTED_LEF := views/release_2_1/$(DESIGN).lef
ABSTRACT_RULE := open
ABSTRACT_BASE = $(HANDOFF_DIR)/whole/$(DESIGN).lef
EARLY_RUN := early_2_1
# make clean: release 2.0's list in this release's folders, and its power runs
RELEASE_FOLDERS += $(POWER_DIR) $(addprefix $(POWER_RUNS)_,$(POWER_STATES))
RELEASE_EXCERPT_DIR := runs/release_2_1/excerpts

# The settings that every release starts from: release 1.0's design file and netlist
# constraints, and the grade's layout and check settings off. Set here, and exported, so that a
# make of a 1.x release called from a make of the grade does not take the grade's from its
# environment. Each release's own file (mk/releases/*.mk) changes them.
DESIGN_FILE := design.json
FUNC_SDC := constraints/func.sdc
export FLOW_SIGNOFF_RC := 0
export FLOW_SHARE_TIES := 0
export FLOW_SPARES := 0
export CTS_SRAM_LEAD :=
export CTS_SHARED_LANE_LEAVES := 0
export FLOW_PIN_PLACES :=
export FLOW_HOLD_PORT_BUFFERS := 0
export FLOW_BANK_DENSITY :=
export CTS_SINK_SLEW :=
export CTS_LEAF_CAP_SHARE :=
export CTS_GATED_SLEW :=
export CTS_BRANCH_OPTIONS_ONLY := 0
export CTS_SRAM_PIN_BUFFER := 0
export CTS_GATED_LANES := 0
export CTS_ROOT_BESIDE_GATE := 0
export CTS_HOLD_CAPTURE := 0
export FLOW_SCAN_RESET_BOUND :=
export FLOW_ECO_ROUNDS :=
export FLOW_CLOCK_SKEW :=
export FLOW_CLOCK_SLEW :=
export FLOW_CLOCK_LEAD :=
export FLOW_WINDOW_JOIN := 0
export FLOW_PIN_ROWS := 2
export FLOW_ROUTE_SETUP_MARGIN :=
export FLOW_SPARE_TARGET :=
export FLOW_PORT_CELLS_AT_PINS := 0
export FLOW_COMPACT := 0
export FLOW_SPARE_COUNT :=
export FLOW_SPARE_LIMIT :=
export FLOW_SPARE_REACH :=
export FLOW_CHANNEL_ROWS :=
export FLOW_COLUMN_SHIFT :=
export FLOW_CAPTURE_AT_PINS :=
export CLOCK_SRAM_LEAD :=
export CLOCK_SLEW_LIMIT :=
export CHECK_SRAM_CAPTURE :=
export CHECK_START_UTILIZATION :=
export CHECK_SPARE_REACH :=
# no grade settings in the stages' stamps, and no script that only the grade's placement reads
GRADE_PLACE_SCRIPTS :=
# the committed abstract: release 1.0's, which releases 1.1 and 1.2 rebuild unchanged; committed
# with the timing models by make views only for the grade's releases
COMMITTED_LEF := views/release_1_2/$(DESIGN).lef
COMMITTED_ABSTRACT :=
# the view check's section of the integration notes with the pin table, no outline of its own,
# and each abstract layer covered whole
VIEW_NOTES_SECTION := Outline and pins of releases 1.0 to 2.1
VIEW_DIE :=
ABSTRACT_RULE := whole
ABSTRACT_BASE :=
# the early sign-off of the constraints on release 1.0's placed design, and its equivalence folder
EARLY_CONFIG := signoff/$(DESIGN)_1_0.toml
EARLY_RUN := early
EQUIV_DIR := $(BUILD)/equiv
# no path report beyond the common ones
RELEASE_PATH_REPORTS :=

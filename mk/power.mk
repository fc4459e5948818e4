# Power by unit and by operating state, from the sign-off's own power check.
#   power-units    the per-instance power of a sign-off power run grouped by unit (POWER_RECORD,
#                  default signoff-19's record of release 2.0); the script must fail on a copy of
#                  the listing cut short
#   power-bench    the state bench (tests/cases/power) on the RTL: every run must end BENCH PASS,
#                  and the 1-tap run must fail with a sign error in the lanes' products
#   power-monitor  the phase times of the locked bench's workload run, from a monitor around it
#   power-states   the sign-off power check on each state (POWER_CONFIG, one run a state)
#   power-tables   the table of states and the unit tables of the state runs
# Each sign-off power run takes about two minutes; run at most two at once (make -j2).
.PHONY: power-units power-bench power-monitor power-states power-tables

POWER_DIR := $(BUILD)/power
POWER_CASES := tests/cases/power
POWER_RECORD ?= $(SIGNOFF_DIR)/full_2_0_record
POWER_NETLIST ?= $(BUILD)/g20/handoff/dongying_pcp.v
POWER_CONFIG ?= signoff/$(DESIGN)_2_0_1_power.toml
POWER_CORES ?= 2
POWER_PERIOD_NS := 8.69
POWER_WORKLOAD := +test=workload +seed=1
POWER_KIT_MODELS := $(addprefix $(PDK_ROOT)/ihp-sg13g2/libs.ref/,sg13g2_stdcell/verilog/sg13g2_udp.v \
	sg13g2_stdcell/verilog/sg13g2_stdcell.v sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
	sg13g2_sram/verilog/RM_IHPSG13_1P_1024x64_c2_bm_bist.v sg13g2_sram/verilog/RM_IHPSG13_1P_64x64_c2_bm_bist.v)
power_json = $(shell python3 -c 'import json; d = json.load(open("$(1)")); print(" ".join($(2)))')

power-bench power-monitor: THREADS = 4

# unit split
power-units: $(POWER_DIR)/units.rst

$(POWER_DIR)/units.rst: scripts/power_units.py $(POWER_RECORD)/power/instances.tsv $(POWER_RECORD)/report.json
	@mkdir -p $(@D)
	@head -c 5000000 $(POWER_RECORD)/power/instances.tsv > $(POWER_DIR)/instances_cut.tsv
	@if python3 scripts/power_units.py $(POWER_DIR)/instances_cut.tsv $(POWER_RECORD)/report.json $(POWER_NETLIST) \
		$(POWER_DIR)/units_cut.rst; then echo "power-units: FAIL, a listing cut short was taken"; exit 1; \
		else echo "power-units: a listing cut short fails, as it must"; fi
	python3 scripts/power_units.py $(POWER_RECORD)/power/instances.tsv $(POWER_RECORD)/report.json \
		$(POWER_NETLIST) $@ --cells $(POWER_DIR)/units_cells.tsv

# the state bench on the RTL, built as the sign-off's bench check builds a bench
POWER_BENCH_DIR := $(POWER_DIR)/bench
POWER_BENCH_RUNS = $(call power_json,$(POWER_CASES)/design.json,["@".join(run.split()) for run in d["bench"]["plusargs"]])

power-bench: eco12-src
	@rm -rf $(POWER_BENCH_DIR) && mkdir -p $(POWER_BENCH_DIR)
	verilator --binary --timing -j $(THREADS) -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL \
		--top-module dongying_pcp_power_tb $(POWER_KIT_MODELS) \
		$(call power_json,$(POWER_CASES)/design.json,d["files"] + d["bench"]["files"]) \
		-Mdir $(POWER_BENCH_DIR)/obj -o bench > $(POWER_BENCH_DIR)/build.log 2>&1 \
		|| { grep -m 10 Error $(POWER_BENCH_DIR)/build.log; exit 1; }
	@failed=0; for run in $(POWER_BENCH_RUNS); do \
		plusargs=$$(echo $$run | tr '@' ' '); name=$$(echo $$plusargs | tr -d '+' | tr ' ' ','); \
		$(POWER_BENCH_DIR)/obj/bench $$plusargs +period_ns=$(POWER_PERIOD_NS) > $(POWER_BENCH_DIR)/$$name.log 2>&1; \
		verdict=$$(grep '^BENCH' $(POWER_BENCH_DIR)/$$name.log | tail -1); \
		echo "power-bench: $$name: $$verdict"; [ "$$verdict" = "BENCH PASS" ] || failed=1; \
	done; [ $$failed = 0 ]
	@mkdir -p $(POWER_BENCH_DIR)/fault/grade && cp -r grade/rtl $(POWER_BENCH_DIR)/fault/grade/ && \
		patch -d $(POWER_BENCH_DIR)/fault -p1 -s --no-backup-if-mismatch < $(POWER_CASES)/product_sign.patch
	verilator --binary --timing -j $(THREADS) -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL \
		--top-module dongying_pcp_power_tb $(POWER_KIT_MODELS) \
		$(addprefix $(POWER_BENCH_DIR)/fault/,$(call power_json,$(POWER_CASES)/design.json,d["files"])) \
		$(call power_json,$(POWER_CASES)/design.json,d["bench"]["files"]) \
		-Mdir $(POWER_BENCH_DIR)/fault/obj -o bench > $(POWER_BENCH_DIR)/fault/build.log 2>&1 \
		|| { grep -m 10 Error $(POWER_BENCH_DIR)/fault/build.log; exit 1; }
	@$(POWER_BENCH_DIR)/fault/obj/bench +state=continuous +taps=1 +seed=1 +period_ns=$(POWER_PERIOD_NS) \
		> $(POWER_BENCH_DIR)/fault/run.log 2>&1; \
		verdict=$$(grep '^BENCH' $(POWER_BENCH_DIR)/fault/run.log | tail -1); \
		echo "power-bench: product sign error: $$verdict"; \
		case "$$verdict" in "BENCH FAIL"*) ;; *) echo "power-bench: the fault was not caught"; exit 1;; esac

# the locked bench's workload run inside a monitor of its ports and of the FFT engine's busy flag
POWER_MONITOR_LOG := $(POWER_DIR)/monitor/workload.log

power-monitor: $(POWER_MONITOR_LOG)

$(POWER_MONITOR_LOG): $(POWER_CASES)/phase_monitor.sv grade/design.json | eco12-src
	@rm -rf $(@D) && mkdir -p $(@D)
	verilator --binary --timing -j $(THREADS) -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL \
		--top-module power_phase_monitor $(POWER_KIT_MODELS) \
		$(call power_json,grade/design.json,d["files"] + d["bench"]["files"]) $< \
		-Mdir $(@D)/obj -o monitor > $(@D)/build.log 2>&1 || { grep -m 10 Error $(@D)/build.log; exit 1; }
	$(@D)/obj/monitor $(POWER_WORKLOAD) +period_ns=$(POWER_PERIOD_NS) > $@.part 2>&1
	@grep -q '^BENCH PASS' $@.part || { echo "power-monitor: the workload run did not pass"; exit 1; }
	@mv $@.part $@
	@grep '^FIGURE' $@

# The states, each by the sign-off's power check in its own folder. The phases of the one-frame
# workload are windows over the locked bench's workload run at the times that the monitor
# printed; a [vars] entry reaches the check only as text, which it takes for a FIGURE name, so
# these windows stand in a copy of POWER_CONFIG written for each phase. The other states are
# runs of the state bench, windowed at the FIGURE times that it prints.
POWER_FRAME_STATES := frame_configure frame_compression frame_fft frame_tail frame_fast
POWER_BENCH_STATES := continuous_40 continuous_40_compression_fft continuous_40_compression continuous_1 \
	idle reset continuous_40_fast
POWER_STATES := $(POWER_FRAME_STATES) $(POWER_BENCH_STATES)

POWER_FROM_frame_compression := first_input_ns
POWER_FROM_frame_fft := engine_start_ns
POWER_FROM_frame_tail := last_output_ns
POWER_TO_frame_configure := first_input_ns
POWER_TO_frame_compression := engine_start_ns
POWER_TO_frame_fft := last_output_ns
POWER_ARGS_frame_fast := -D corner=fast_1p32V_m40C
POWER_ARGS_continuous_40 := -D workload=state=continuous,taps=40,seed=1
POWER_ARGS_continuous_40_compression_fft := $(POWER_ARGS_continuous_40) -D from=period_start_ns \
	-D to=period_output_end_ns
POWER_ARGS_continuous_40_compression := $(POWER_ARGS_continuous_40) -D from=period_output_end_ns -D to=period_end_ns
POWER_ARGS_continuous_40_fast := $(POWER_ARGS_continuous_40) -D corner=fast_1p32V_m40C
POWER_ARGS_continuous_1 := -D workload=state=continuous,taps=1,seed=1
POWER_ARGS_idle := -D workload=state=idle,seed=1 -D from=idle_start_ns -D to=idle_end_ns
POWER_ARGS_reset := -D workload=state=reset,seed=1 -D from=reset_start_ns -D to=reset_end_ns

# a window bound from the monitor's log, or a deleted line for the run's start or end
power_bound = $(if $(2),s|^$(1) = .*|$(1) = '"$$(awk '$$1 == "FIGURE" && $$2 == "$(2)" { print $$3 }' $(POWER_MONITOR_LOG))"'|,/^$(1) = /d)

$(POWER_DIR)/configs/%.toml: $(POWER_CONFIG) $(POWER_MONITOR_LOG)
	@mkdir -p $(@D)
	sed -e 's|^design = .*|design = "grade/design.json"|' -e 's|^workload = .*|workload = "test=workload,seed=1"|' \
		-e '$(call power_bound,from_ns,$(POWER_FROM_$*))' -e '$(call power_bound,to_ns,$(POWER_TO_$*))' $< > $@
	@grep -q '^workload = "test=workload,seed=1"' $@ || { echo "power-states: $< has no workload line"; rm -f $@; exit 1; }

# one state's power run: $(call power_run,CONFIG,STATE,ARGS)
power_run = mkdir -p $(POWER_DIR) && echo "power-states: $(2)" && \
	signoff run $(1) --only power -j $(POWER_CORES) $(3) --out $(SIGNOFF_DIR)/power_$(2) > $(POWER_DIR)/power_$(2).log 2>&1; \
	grep -E '^(PASS|FAIL|ERROR|figures)|note: activity is counted|error' $(POWER_DIR)/power_$(2).log; \
	grep -q '^PASS  power' $(POWER_DIR)/power_$(2).log && grep -q '^BENCH PASS' $(SIGNOFF_DIR)/power_$(2)/activity/run.log \
		|| { echo "power-states: $(2) did not pass"; rm -f $(SIGNOFF_DIR)/power_$(2)/report.json; exit 1; }

power-states: $(foreach state,$(POWER_STATES),$(SIGNOFF_DIR)/power_$(state)/report.json)

$(POWER_FRAME_STATES:%=$(SIGNOFF_DIR)/power_%/report.json): $(SIGNOFF_DIR)/power_%/report.json: $(POWER_DIR)/configs/%.toml
	@$(call power_run,$<,$*,$(POWER_ARGS_$*))

$(POWER_BENCH_STATES:%=$(SIGNOFF_DIR)/power_%/report.json): $(SIGNOFF_DIR)/power_%/report.json: $(POWER_CONFIG) \
		$(POWER_CASES)/power_tb.sv $(POWER_CASES)/design.json | eco12-src
	@$(call power_run,$(POWER_CONFIG),$*,$(POWER_ARGS_$*))

# the table of states, and the unit split of each state run
POWER_TABLE_STATES := frame=$(POWER_RECORD) $(foreach state,$(POWER_STATES),$(state)=$(SIGNOFF_DIR)/power_$(state))

power-tables: power-units power-states
	python3 scripts/power_units.py --states $(POWER_DIR)/states.rst $(POWER_TABLE_STATES)
	@for state in $(POWER_STATES); do \
		python3 scripts/power_units.py $(SIGNOFF_DIR)/power_$$state/power/instances.tsv \
			$(SIGNOFF_DIR)/power_$$state/report.json $(POWER_NETLIST) $(POWER_DIR)/units_$$state.rst || exit 1; \
	done

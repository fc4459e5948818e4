# Power by unit and by operating state, from the sign-off's own power check, of release 2.0.1
# (release 2.0's layout), 2.1 or 3.0, each in folders and runs of its own; under any other
# release each target refuses, naming the releases it serves.
#   power-units    the per-instance power of a sign-off power run grouped by unit (POWER_RECORD,
#                  for 2.0.1 signoff-19's record of release 2.0, for 2.1 and 3.0 the release's whole
#                  sign-off run); the script must fail on a copy of the listing cut short
#   power-bench    the state bench (tests/cases/power) on the RTL: every run must end BENCH PASS,
#                  and the 1-tap run must fail with a sign error in the lanes' products
#   power-monitor  the phase times of the locked bench's workload run, from a monitor around it
#   power-states   the sign-off power check on each state (POWER_CONFIG, one run a state)
#   power-tables   the table of states and the unit tables of the state runs
#   power-sram-estimate  the project's own estimate of each SRAM's power in the states, from the
#                  kit's typical Liberty (energy of a clock edge by its pin states, leakage) and
#                  the edges that a counter bound into each SRAM counts in the state's window
# Each sign-off power run takes about two minutes; run at most two at once (make -j2).
.PHONY: power-units power-bench power-monitor power-states power-tables power-sram-estimate

POWER_RELEASES := 2.0.1 2.1 3.0
POWER_CASES := tests/cases/power
POWER_CORES ?= 2
# the states, listed for every release: make clean removes the state runs of the one chosen
POWER_FRAME_STATES := frame_configure frame_compression frame_fft frame_tail frame_fast
POWER_BENCH_STATES := continuous_40 continuous_40_compression_fft continuous_40_compression continuous_1 \
	idle reset continuous_40_fast continuous_1_compression_fft continuous_1_compression
POWER_STATES := $(POWER_FRAME_STATES) $(POWER_BENCH_STATES)

ifeq ($(filter $(POWER_RELEASES),$(RELEASE)),)
power-units power-bench power-monitor power-states power-tables power-sram-estimate:
	$(call refuse,$(POWER_RELEASES))
else
# release 3.0 is release 2.1's RTL and bench on its own layout
ifneq ($(filter 2.1 3.0,$(RELEASE)),)
POWER_RELEASE := $(subst .,_,$(RELEASE))
POWER_GRADE_DIR := $(BUILD)/g$(subst .,,$(RELEASE))
POWER_DIR := $(BUILD)/power_$(POWER_RELEASE)
POWER_RUNS := $(SIGNOFF_DIR)/power_$(POWER_RELEASE)
POWER_RECORD ?= $(SIGNOFF_DIR)/full_$(POWER_RELEASE)
POWER_NETLIST ?= $(POWER_GRADE_DIR)/handoff/dongying_pcp.v
POWER_CONFIG ?= signoff/$(DESIGN)_$(POWER_RELEASE)_power.toml
POWER_LAYOUT := $(POWER_GRADE_DIR)/layout/6_final.def
POWER_BENCH_DESIGN := $(POWER_CASES)/design_2_1.json
POWER_GRADE_DESIGN := grade/2_1/design.json
POWER_FAULT_COPY = cp -r grade/rtl $(POWER_BENCH_DIR)/fault/grade/ && mkdir -p $(POWER_BENCH_DIR)/fault/grade/2_1 && \
	cp -r grade/2_1/rtl $(POWER_BENCH_DIR)/fault/grade/2_1/
else
# release 2.0.1, release 2.0's layout
POWER_DIR := $(BUILD)/power
POWER_RUNS := $(SIGNOFF_DIR)/power
POWER_RECORD ?= $(SIGNOFF_DIR)/full_2_0_record
POWER_NETLIST ?= $(BUILD)/g20/handoff/dongying_pcp.v
POWER_CONFIG ?= signoff/$(DESIGN)_2_0_1_power.toml
POWER_LAYOUT := $(BUILD)/g20/layout/6_final.def
POWER_BENCH_DESIGN := $(POWER_CASES)/design.json
POWER_GRADE_DESIGN := grade/design.json
POWER_FAULT_COPY = cp -r grade/rtl $(POWER_BENCH_DIR)/fault/grade/
endif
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
POWER_BENCH_RUNS = $(call power_json,$(POWER_BENCH_DESIGN),["@".join(run.split()) for run in d["bench"]["plusargs"]])

power-bench: eco12-src
	@rm -rf $(POWER_BENCH_DIR) && mkdir -p $(POWER_BENCH_DIR)
	verilator --binary --timing -j $(THREADS) -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL \
		--top-module dongying_pcp_power_tb $(POWER_KIT_MODELS) \
		$(call power_json,$(POWER_BENCH_DESIGN),d["files"] + d["bench"]["files"]) \
		-Mdir $(POWER_BENCH_DIR)/obj -o bench > $(POWER_BENCH_DIR)/build.log 2>&1 \
		|| { grep -m 10 Error $(POWER_BENCH_DIR)/build.log; exit 1; }
	@failed=0; for run in $(POWER_BENCH_RUNS); do \
		plusargs=$$(echo $$run | tr '@' ' '); name=$$(echo $$plusargs | tr -d '+' | tr ' ' ','); \
		$(POWER_BENCH_DIR)/obj/bench $$plusargs +period_ns=$(POWER_PERIOD_NS) > $(POWER_BENCH_DIR)/$$name.log 2>&1; \
		verdict=$$(grep '^BENCH' $(POWER_BENCH_DIR)/$$name.log | tail -1); \
		echo "power-bench: $$name: $$verdict"; [ "$$verdict" = "BENCH PASS" ] || failed=1; \
	done; [ $$failed = 0 ]
	@mkdir -p $(POWER_BENCH_DIR)/fault/grade && $(POWER_FAULT_COPY) && \
		patch -d $(POWER_BENCH_DIR)/fault -p1 -s --no-backup-if-mismatch < $(POWER_CASES)/product_sign.patch
	verilator --binary --timing -j $(THREADS) -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL \
		--top-module dongying_pcp_power_tb $(POWER_KIT_MODELS) \
		$(addprefix $(POWER_BENCH_DIR)/fault/,$(call power_json,$(POWER_BENCH_DESIGN),d["files"])) \
		$(call power_json,$(POWER_BENCH_DESIGN),d["bench"]["files"]) \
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

$(POWER_MONITOR_LOG): $(POWER_CASES)/phase_monitor.sv $(POWER_GRADE_DESIGN) | eco12-src
	@rm -rf $(@D) && mkdir -p $(@D)
	verilator --binary --timing -j $(THREADS) -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL \
		--top-module power_phase_monitor $(POWER_KIT_MODELS) \
		$(call power_json,$(POWER_GRADE_DESIGN),d["files"] + d["bench"]["files"]) $< \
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
POWER_ARGS_continuous_1_compression_fft := $(POWER_ARGS_continuous_1) -D from=period_start_ns \
	-D to=period_output_end_ns
POWER_ARGS_continuous_1_compression := $(POWER_ARGS_continuous_1) -D from=period_output_end_ns -D to=period_end_ns
POWER_ARGS_idle := -D workload=state=idle,seed=1 -D from=idle_start_ns -D to=idle_end_ns
POWER_ARGS_reset := -D workload=state=reset,seed=1 -D from=reset_start_ns -D to=reset_end_ns

# a window bound from the monitor's log, or a deleted line for the run's start or end
power_bound = $(if $(2),s|^$(1) = .*|$(1) = '"$$(awk '$$1 == "FIGURE" && $$2 == "$(2)" { print $$3 }' $(POWER_MONITOR_LOG))"'|,/^$(1) = /d)

$(POWER_DIR)/configs/%.toml: $(POWER_CONFIG) $(POWER_MONITOR_LOG)
	@mkdir -p $(@D)
	sed -e 's|^design = .*|design = "$(POWER_GRADE_DESIGN)"|' -e 's|^workload = .*|workload = "test=workload,seed=1"|' \
		-e '$(call power_bound,from_ns,$(POWER_FROM_$*))' -e '$(call power_bound,to_ns,$(POWER_TO_$*))' $< > $@
	@grep -q '^workload = "test=workload,seed=1"' $@ || { echo "power-states: $< has no workload line"; rm -f $@; exit 1; }

# one state's power run: $(call power_run,CONFIG,STATE,ARGS)
power_run = mkdir -p $(POWER_DIR) && echo "power-states: $(2)" && \
	signoff run $(1) --only power -j $(POWER_CORES) $(3) --out $(POWER_RUNS)_$(2) > $(POWER_DIR)/power_$(2).log 2>&1; \
	grep -E '^(PASS|FAIL|ERROR|figures)|note: activity is counted|error' $(POWER_DIR)/power_$(2).log; \
	grep -q '^PASS  power' $(POWER_DIR)/power_$(2).log && grep -q '^BENCH PASS' $(POWER_RUNS)_$(2)/activity/run.log \
		|| { echo "power-states: $(2) did not pass"; rm -f $(POWER_RUNS)_$(2)/report.json; exit 1; }

power-states: $(foreach state,$(POWER_STATES),$(POWER_RUNS)_$(state)/report.json)

# a state run is redone when the layout's final DEF is written again, which its stage does only
# when its inputs change
$(POWER_FRAME_STATES:%=$(POWER_RUNS)_%/report.json): $(POWER_RUNS)_%/report.json: $(POWER_DIR)/configs/%.toml $(POWER_LAYOUT)
	@$(call power_run,$<,$*,$(POWER_ARGS_$*))

$(POWER_BENCH_STATES:%=$(POWER_RUNS)_%/report.json): $(POWER_RUNS)_%/report.json: $(POWER_CONFIG) \
		$(POWER_CASES)/power_tb.sv $(POWER_BENCH_DESIGN) $(POWER_LAYOUT) | eco12-src
	@$(call power_run,$(POWER_CONFIG),$*,$(POWER_ARGS_$*))

# the table of states, and the unit split of each state run
POWER_TABLE_STATES := frame=$(POWER_RECORD) $(foreach state,$(POWER_STATES),$(state)=$(POWER_RUNS)_$(state))

power-tables: power-units power-states
	python3 scripts/power_units.py --states $(POWER_DIR)/states.rst $(POWER_TABLE_STATES)
	@for state in $(POWER_STATES); do \
		python3 scripts/power_units.py $(POWER_RUNS)_$$state/power/instances.tsv \
			$(POWER_RUNS)_$$state/report.json $(POWER_NETLIST) $(POWER_DIR)/units_$$state.rst || exit 1; \
	done

# The project's own estimate of each SRAM's power in the states, beside the check's figure, which
# is low for an SRAM used part of the window: the state bench and the locked bench's workload run
# with a counter bound into each SRAM macro, run once for the FIGURE times of each window and again
# to count the clock edges by pin state in it; scripts/sram_energy.py takes the energy of each edge
# and the leakage from the kit's typical Liberty. The script must fail on a count log without one
# SRAM's line and on a Liberty cut short.
POWER_SRAM_DIR := $(POWER_DIR)/sram
POWER_SRAM_LIBS := $(addprefix $(SRAM_LIB_DIR)/RM_IHPSG13_1P_,64x64_c2_bm_bist_typ_1p20V_25C.lib \
	1024x64_c2_bm_bist_typ_1p20V_25C.lib)
POWER_SRAM_WINDOWS := continuous_40 continuous_40_compression_fft continuous_40_compression continuous_1 \
	continuous_1_compression_fft continuous_1_compression idle reset
POWER_SRAM_RUN_continuous_40 := +state=continuous +taps=40 +seed=1
POWER_SRAM_RUN_continuous_40_compression_fft := $(POWER_SRAM_RUN_continuous_40)
POWER_SRAM_RUN_continuous_40_compression := $(POWER_SRAM_RUN_continuous_40)
POWER_SRAM_RUN_continuous_1 := +state=continuous +taps=1 +seed=1
POWER_SRAM_RUN_continuous_1_compression_fft := $(POWER_SRAM_RUN_continuous_1)
POWER_SRAM_RUN_continuous_1_compression := $(POWER_SRAM_RUN_continuous_1)
POWER_SRAM_RUN_idle := +state=idle +seed=1
POWER_SRAM_RUN_reset := +state=reset +seed=1
POWER_SRAM_FROM_continuous_40 := steady_start_ns
POWER_SRAM_TO_continuous_40 := steady_end_ns
POWER_SRAM_FROM_continuous_40_compression_fft := period_start_ns
POWER_SRAM_TO_continuous_40_compression_fft := period_output_end_ns
POWER_SRAM_FROM_continuous_40_compression := period_output_end_ns
POWER_SRAM_TO_continuous_40_compression := period_end_ns
POWER_SRAM_FROM_continuous_1 := steady_start_ns
POWER_SRAM_TO_continuous_1 := steady_end_ns
POWER_SRAM_FROM_continuous_1_compression_fft := period_start_ns
POWER_SRAM_TO_continuous_1_compression_fft := period_output_end_ns
POWER_SRAM_FROM_continuous_1_compression := period_output_end_ns
POWER_SRAM_TO_continuous_1_compression := period_end_ns
POWER_SRAM_FROM_idle := idle_start_ns
POWER_SRAM_TO_idle := idle_end_ns
POWER_SRAM_FROM_reset := reset_start_ns
POWER_SRAM_TO_reset := reset_end_ns
POWER_SRAM_STATES := frame=$(POWER_SRAM_DIR)/frame.log continuous_40=$(POWER_SRAM_DIR)/continuous_40.log \
	continuous_40_compression_fft=$(POWER_SRAM_DIR)/continuous_40_compression_fft.log \
	continuous_40_compression=$(POWER_SRAM_DIR)/continuous_40_compression.log \
	continuous_40_period=$(POWER_SRAM_DIR)/continuous_40_compression_fft.log+$(POWER_SRAM_DIR)/continuous_40_compression.log \
	continuous_1=$(POWER_SRAM_DIR)/continuous_1.log \
	continuous_1_compression_fft=$(POWER_SRAM_DIR)/continuous_1_compression_fft.log \
	continuous_1_compression=$(POWER_SRAM_DIR)/continuous_1_compression.log \
	continuous_1_period=$(POWER_SRAM_DIR)/continuous_1_compression_fft.log+$(POWER_SRAM_DIR)/continuous_1_compression.log \
	idle=$(POWER_SRAM_DIR)/idle.log reset=$(POWER_SRAM_DIR)/reset.log
power_sram_estimate = python3 scripts/sram_energy.py --liberty $(1) --period-ns $(POWER_PERIOD_NS) --instances 6 \
	--out $(2) $(3)

# a bench with the counters: $(call power_sram_build,FOLDER,TOP,FILES)
power_sram_build = verilator --binary --timing -j $(THREADS) -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL \
	--top-module $(2) $(POWER_KIT_MODELS) $(3) $(POWER_CASES)/sram_counter.sv -Mdir $(1)/obj -o bench \
	> $(1)/build.log 2>&1 || { grep -m 10 Error $(1)/build.log; exit 1; }

power-sram-estimate: THREADS = 4
power-sram-estimate: $(POWER_SRAM_DIR)/estimate.rst

$(POWER_SRAM_DIR)/estimate.rst: scripts/sram_energy.py $(POWER_CASES)/sram_counter.sv $(POWER_CASES)/power_tb.sv \
		$(POWER_BENCH_DESIGN) $(POWER_GRADE_DESIGN) | eco12-src
	@rm -rf $(POWER_SRAM_DIR) && mkdir -p $(POWER_SRAM_DIR)/state $(POWER_SRAM_DIR)/frame
	$(call power_sram_build,$(POWER_SRAM_DIR)/state,dongying_pcp_power_tb,$(call power_json,$(POWER_BENCH_DESIGN),d["files"] + d["bench"]["files"]))
	$(call power_sram_build,$(POWER_SRAM_DIR)/frame,dongying_pcp_tb,$(call power_json,$(POWER_GRADE_DESIGN),d["files"] + d["bench"]["files"]))
	@$(POWER_SRAM_DIR)/frame/obj/bench $(POWER_WORKLOAD) +period_ns=$(POWER_PERIOD_NS) > $(POWER_SRAM_DIR)/frame.log 2>&1; \
		grep -q '^BENCH PASS' $(POWER_SRAM_DIR)/frame.log || { echo "power-sram-estimate: the workload run did not pass"; exit 1; }
	@$(foreach window,$(POWER_SRAM_WINDOWS),run="$(POWER_SRAM_RUN_$(window))"; \
		log=$(POWER_SRAM_DIR)/$$(echo $$run | tr -d '+' | tr ' =' '_-').log; \
		[ -f $$log ] || $(POWER_SRAM_DIR)/state/obj/bench $$run +period_ns=$(POWER_PERIOD_NS) > $$log 2>&1; \
		from=$$(awk '$$1 == "FIGURE" && $$2 == "$(POWER_SRAM_FROM_$(window))" { print $$3 }' $$log); \
		to=$$(awk '$$1 == "FIGURE" && $$2 == "$(POWER_SRAM_TO_$(window))" { print $$3 }' $$log); \
		grep -q '^BENCH PASS' $$log && [ -n "$$from" ] && [ -n "$$to" ] \
			|| { echo "power-sram-estimate: $(window): $$log did not pass or has no window"; exit 1; }; \
		echo "power-sram-estimate: $(window): $$run, $$from to $$to ns"; \
		$(POWER_SRAM_DIR)/state/obj/bench $$run +period_ns=$(POWER_PERIOD_NS) +count_from_ns=$$from +count_to_ns=$$to \
			> $(POWER_SRAM_DIR)/$(window).log 2>&1; \
		grep -q '^BENCH PASS' $(POWER_SRAM_DIR)/$(window).log \
			|| { echo "power-sram-estimate: $(window): the counting run did not pass"; exit 1; };)
	@awk '/^SRAM_COUNT/ && !dropped { dropped = 1; next } { print }' $(POWER_SRAM_DIR)/idle.log \
		> $(POWER_SRAM_DIR)/idle_one_missing.log; \
		if $(call power_sram_estimate,$(POWER_SRAM_LIBS),$(POWER_SRAM_DIR)/bad.rst,idle=$(POWER_SRAM_DIR)/idle_one_missing.log); \
		then echo "power-sram-estimate: FAIL, a count log without one SRAM was taken"; exit 1; \
		else echo "power-sram-estimate: a count log without one SRAM fails, as it must"; fi
	@head -c 30000 $(word 1,$(POWER_SRAM_LIBS)) > $(POWER_SRAM_DIR)/liberty_cut.lib; \
		if $(call power_sram_estimate,$(POWER_SRAM_DIR)/liberty_cut.lib $(word 2,$(POWER_SRAM_LIBS)),$(POWER_SRAM_DIR)/bad.rst,idle=$(POWER_SRAM_DIR)/idle.log); \
		then echo "power-sram-estimate: FAIL, a Liberty cut short was taken"; exit 1; \
		else echo "power-sram-estimate: a Liberty cut short fails, as it must"; fi
	$(call power_sram_estimate,$(POWER_SRAM_LIBS),$@.part,$(POWER_SRAM_STATES))
	@mv $@.part $@
endif

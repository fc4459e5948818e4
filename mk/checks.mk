# Checks of the grade's RTL changes beside the locked bench (tests/cases/butterfly, prefix_adder,
# coef_word, coef_latency, and locked_bench/run_bench.sh, which builds and runs the locked bench
# as the sign-off bench check does). Each check runs on the grade's RTL, which must pass, and on
# a bad input, which must fail: a patch of a grade/rtl file applied to a copy in
# build/grade_checks, or release 1.2's RTL. Each part prints one line, and the target ends 0 only
# when every part does as it must.
#   check-butterfly      the butterfly against 1.2's, one cycle later, on 4,594,272 inputs; with a
#                        wrong rounding constant
#   check-prefix-adder   the prefix adder against a + b at widths 1 to 40 and pcp_lane against
#                        1.2's, in the equivalence checker; with one join dropped per level
#   check-coef-word      the eleven runs of the locked bench; with the coefficient word loaded one
#                        cycle late
#   check-coef-latency   a COEF_DATA access on the bench's settings run: 5 clk cycles from
#                        reg_valid to reg_done, 8 cfg_clk edges from cfg_req to cfg_ack; release
#                        1.2's RTL (4 cycles) must fail
#   check-bench-mutants  the locked bench with the dropped join, and with 1.2's FFT sequencer
#                        beside the grade's butterfly
#   grade-checks         all five
.PHONY: grade-checks check-butterfly check-prefix-adder check-coef-word check-coef-latency check-bench-mutants

GRADE_CHECK_DIR := $(BUILD)/grade_checks
GRADE_CASES := tests/cases
GRADE_RUN_BENCH := sh $(GRADE_CASES)/locked_bench/run_bench.sh
GRADE_SOURCES = $(shell python3 -c 'import json; print(" ".join(json.load(open("grade/design.json"))["files"]))')
GRADE_BENCH_SOURCES = $(shell python3 -c 'import json; print(" ".join(json.load(open("grade/design.json"))["bench"]["files"]))')
RELEASE_1_2_SOURCES = $(shell python3 -c 'import json; print(" ".join(json.load(open("eco/1_2/design.json"))["files"]))')

check-butterfly check-prefix-adder check-coef-word check-coef-latency check-bench-mutants: THREADS = 4

grade-checks: check-butterfly check-prefix-adder check-coef-word check-coef-latency check-bench-mutants

# a copy of grade/rtl in DIR/grade/rtl with PATCH applied: $(call grade_copy,DIR,PATCH)
grade_copy = rm -rf $(1) && mkdir -p $(1)/grade && cp -r grade/rtl $(1)/grade/ && \
	patch -d $(1) -p1 -s --no-backup-if-mismatch < $(2)

# the sources of the locked bench, one a line: $(call bench_sources,DESIGN_FILES,MORE_FILES,LIST)
bench_sources = printf '%s\n' $(1) $(GRADE_BENCH_SOURCES) $(2) > $(3)

# The grade's butterfly and one with the constant row at 2^13 + 2, each beside 1.2's, in the
# simulator; both run at once.
BUTTERFLY_DIR := $(GRADE_CHECK_DIR)/butterfly
BUTTERFLY_BENCH := $(GRADE_CASES)/butterfly/bfly_compare_tb.sv

check-butterfly: eco12-src
	@rm -rf $(BUTTERFLY_DIR) && mkdir -p $(BUTTERFLY_DIR)
	@sed 's/^module pcp_bfly (/module pcp_bfly_release_1_2 (/' $(ECO12_SRC)/rtl/pcp_bfly.sv \
		> $(BUTTERFLY_DIR)/pcp_bfly_release_1_2.sv
	@grep -q '^module pcp_bfly_release_1_2 (' $(BUTTERFLY_DIR)/pcp_bfly_release_1_2.sv \
		|| { echo "check-butterfly: FAIL, 1.2's butterfly not renamed"; exit 1; }
	@$(call grade_copy,$(BUTTERFLY_DIR)/rounding,$(GRADE_CASES)/butterfly/rounding_constant.patch)
	@echo "check-butterfly: grade's pcp_bfly against 1.2's, one cycle later"
	@( $(call simulate,grade/rtl/pcp_clock_gate.sv $(BUTTERFLY_DIR)/pcp_bfly_release_1_2.sv \
		$(BUTTERFLY_DIR)/rounding/grade/rtl/pcp_bfly.sv $(BUTTERFLY_BENCH),bfly_compare_tb,$(BUTTERFLY_DIR)/rounding.log) ) & \
	$(call simulate,grade/rtl/pcp_clock_gate.sv $(BUTTERFLY_DIR)/pcp_bfly_release_1_2.sv \
		grade/rtl/pcp_bfly.sv $(BUTTERFLY_BENCH),bfly_compare_tb,$(BUTTERFLY_DIR)/grade.log); \
	wait; \
	grade=$$(grep -m1 '^butterfly inputs' $(BUTTERFLY_DIR)/grade.log); \
	rounding=$$(grep -m1 '^butterfly inputs' $(BUTTERFLY_DIR)/rounding.log); \
	if grep -q '^BUTTERFLY EQUAL' $(BUTTERFLY_DIR)/grade.log; then good=passes; else good=fails; fi; \
	if grep -q '^BUTTERFLY DIFFERENT' $(BUTTERFLY_DIR)/rounding.log; then bad=fails; else bad=passes; fi; \
	echo "  grade's RTL: $${grade:-no result, see $(BUTTERFLY_DIR)/grade.log}: $$good (must pass)"; \
	echo "  rounding constant 2^13 + 2: $${rounding:-no result, see $(BUTTERFLY_DIR)/rounding.log}: $$bad (must fail)"; \
	if [ $$good = passes ] && [ $$bad = fails ]; then echo "check-butterfly: PASS"; \
	else echo "check-butterfly: FAIL"; exit 1; fi

# The prefix adder against a + b at each width from 1 to 40, and pcp_lane against 1.2's with
# every register paired by name, in the equivalence checker; then the same with the dropped join.
# A width or lane job with no answer fails the check on either input.
PREFIX_ADDER_DIR := $(GRADE_CHECK_DIR)/prefix_adder
PREFIX_ADDER_WIDTHS := $(shell seq 1 40)

# $(call prove_adder_widths,NAME,ADDER_FILE): one line a width in NAME_widths.txt, then a count
define prove_adder_widths
	equivalent=0; different=0; unanswered=0; \
	for width in $(PREFIX_ADDER_WIDTHS); do \
		dir=$(PREFIX_ADDER_DIR)/$(1)/width_$$width; \
		mkdir -p $$dir/src; \
		sed "s/parameter int WIDTH = 28/parameter int WIDTH = $$width/" $(GRADE_CASES)/prefix_adder/prefix_sum.sv > $$dir/src/prefix_sum.sv; \
		sed "s/parameter int WIDTH = 28/parameter int WIDTH = $$width/" $(GRADE_CASES)/prefix_adder/plain_sum.sv > $$dir/src/plain_sum.sv; \
		$(call prove_unit,$$dir/proof,plain_sum,$$dir/src/plain_sum.sv,prefix_sum,$(2) $$dir/src/prefix_sum.sv,) > $$dir/result.txt; \
		status=$$?; \
		grep -q '^proof: EQUIVALENT' $$dir/result.txt || [ $$status -ne 0 ] || status=2; \
		case $$status in 0) equivalent=$$((equivalent + 1)) ;; 1) different=$$((different + 1)) ;; *) unanswered=$$((unanswered + 1)) ;; esac; \
		sed "s/^proof:/width $$width:/" $$dir/result.txt >> $(PREFIX_ADDER_DIR)/$(1)_widths.txt; \
	done
endef

check-prefix-adder: eco12-src
	@$(if $(value prove_unit),true,echo "check-prefix-adder: FAIL: no prove_unit in tools/"; exit 1)
	@rm -rf $(PREFIX_ADDER_DIR) && mkdir -p $(PREFIX_ADDER_DIR)
	@$(call grade_copy,$(PREFIX_ADDER_DIR)/dropped,$(GRADE_CASES)/prefix_adder/dropped_join.patch)
	@echo "check-prefix-adder: pcp_prefix_adder against a + b at widths 1 to 40, pcp_lane against 1.2's"
	@$(call prove_adder_widths,grade,grade/rtl/pcp_prefix_adder.sv); \
	if [ $$equivalent -eq 40 ]; then good_widths=passes; else good_widths=fails; fi; \
	echo "  grade's adder, widths 1 to 40: $$equivalent equivalent, $$different not, $$unanswered no answer: $$good_widths (must pass)"; \
	$(call prove_adder_widths,dropped,$(PREFIX_ADDER_DIR)/dropped/grade/rtl/pcp_prefix_adder.sv); \
	if [ $$different -gt 0 ] && [ $$unanswered -eq 0 ]; then bad_widths=fails; else bad_widths=passes; fi; \
	echo "  dropped join, widths 1 to 40: $$equivalent equivalent, $$different not, $$unanswered no answer: $$bad_widths (must fail)"; \
	$(call prove_unit,$(PREFIX_ADDER_DIR)/lane,pcp_lane,$(ECO12_SRC)/rtl/pcp_clock_gate.sv $(ECO12_SRC)/rtl/pcp_lane.sv,pcp_lane,grade/rtl/pcp_clock_gate.sv grade/rtl/pcp_prefix_adder.sv grade/rtl/pcp_lane.sv,clk) \
		> $(PREFIX_ADDER_DIR)/lane.txt; \
	if [ $$? -eq 0 ] && grep -q '^lane: EQUIVALENT' $(PREFIX_ADDER_DIR)/lane.txt; then good_lane=passes; else good_lane=fails; fi; \
	echo "  grade's pcp_lane against 1.2's: $$(sed 's/^lane: //' $(PREFIX_ADDER_DIR)/lane.txt): $$good_lane (must pass)"; \
	$(call prove_unit,$(PREFIX_ADDER_DIR)/lane_dropped,pcp_lane,$(ECO12_SRC)/rtl/pcp_clock_gate.sv $(ECO12_SRC)/rtl/pcp_lane.sv,pcp_lane,grade/rtl/pcp_clock_gate.sv $(PREFIX_ADDER_DIR)/dropped/grade/rtl/pcp_prefix_adder.sv grade/rtl/pcp_lane.sv,clk) \
		> $(PREFIX_ADDER_DIR)/lane_dropped.txt; \
	if [ $$? -eq 1 ]; then bad_lane=fails; else bad_lane=passes; fi; \
	echo "  pcp_lane with the dropped join against 1.2's: $$(sed 's/^lane_dropped: //' $(PREFIX_ADDER_DIR)/lane_dropped.txt): $$bad_lane (must fail)"; \
	if [ $$good_widths = passes ] && [ $$bad_widths = fails ] && [ $$good_lane = passes ] && [ $$bad_lane = fails ]; then \
		echo "check-prefix-adder: PASS"; else echo "check-prefix-adder: FAIL"; exit 1; fi

# The eleven runs of the locked bench on the grade's RTL and with the coefficient word loaded one
# cycle late, built one after the other.
COEF_WORD_DIR := $(GRADE_CHECK_DIR)/coef_word

check-coef-word:
	@rm -rf $(COEF_WORD_DIR) && mkdir -p $(COEF_WORD_DIR)
	@$(call grade_copy,$(COEF_WORD_DIR)/late,$(GRADE_CASES)/coef_word/late_load.patch)
	@$(call bench_sources,$(GRADE_SOURCES),,$(COEF_WORD_DIR)/grade_sources.txt)
	@$(call bench_sources,$(addprefix $(COEF_WORD_DIR)/late/,$(GRADE_SOURCES)),,$(COEF_WORD_DIR)/late_sources.txt)
	@echo "check-coef-word: the locked bench, grade's RTL (must pass)"; \
	$(GRADE_RUN_BENCH) $(COEF_WORD_DIR)/grade $(COEF_WORD_DIR)/grade_sources.txt; \
	if [ $$? -eq 0 ]; then good=passes; else good=fails; fi; \
	echo "check-coef-word: the locked bench, coefficient word loaded one cycle late (must fail)"; \
	$(GRADE_RUN_BENCH) $(COEF_WORD_DIR)/late $(COEF_WORD_DIR)/late_sources.txt; \
	if [ $$? -eq 1 ]; then bad=fails; else bad=passes; fi; \
	echo "  grade's RTL $$good (must pass), late load $$bad (must fail)"; \
	if [ $$good = passes ] && [ $$bad = fails ]; then echo "check-coef-word: PASS"; \
	else echo "check-coef-word: FAIL"; exit 1; fi

# The COEF_DATA latency monitor (tests/cases/coef_latency), bound into the locked bench's build,
# on its settings run; the grade's RTL must show 5 clk cycles and 8 cfg_clk edges for every
# access, and release 1.2's RTL, 4 cycles, must fail that.
COEF_LATENCY_DIR := $(GRADE_CHECK_DIR)/coef_latency
COEF_LATENCY_MONITOR := $(GRADE_CASES)/coef_latency/coef_latency_monitor.sv $(GRADE_CASES)/coef_latency/coef_latency_bind.sv
COEF_LATENCY_RUN := test=settings
COEF_LATENCY_EXPECT := +coef_cycles=5 +coef_ack_edges=8

check-coef-latency: eco12-src
	@rm -rf $(COEF_LATENCY_DIR) && mkdir -p $(COEF_LATENCY_DIR)
	@$(call bench_sources,$(GRADE_SOURCES),$(COEF_LATENCY_MONITOR),$(COEF_LATENCY_DIR)/grade_sources.txt)
	@$(call bench_sources,$(RELEASE_1_2_SOURCES),$(COEF_LATENCY_MONITOR),$(COEF_LATENCY_DIR)/release_1_2_sources.txt)
	@echo "check-coef-latency: COEF_DATA accesses of the settings run, expected $(COEF_LATENCY_EXPECT)"; \
	$(GRADE_RUN_BENCH) $(COEF_LATENCY_DIR)/grade $(COEF_LATENCY_DIR)/grade_sources.txt $(COEF_LATENCY_RUN) '$(COEF_LATENCY_EXPECT)'; \
	bench=$$?; \
	grep -h '^coef_latency' $(COEF_LATENCY_DIR)/grade/$(COEF_LATENCY_RUN)*.log | sed 's/^/  grade: /'; \
	if [ $$bench -eq 0 ] && grep -q '^COEF LATENCY PASS' $(COEF_LATENCY_DIR)/grade/$(COEF_LATENCY_RUN)*.log; then good=passes; else good=fails; fi; \
	$(GRADE_RUN_BENCH) $(COEF_LATENCY_DIR)/release_1_2 $(COEF_LATENCY_DIR)/release_1_2_sources.txt $(COEF_LATENCY_RUN) '$(COEF_LATENCY_EXPECT)'; \
	grep -h '^coef_latency' $(COEF_LATENCY_DIR)/release_1_2/$(COEF_LATENCY_RUN)*.log | sed 's/^/  release 1.2: /'; \
	if grep -q '^COEF LATENCY FAIL' $(COEF_LATENCY_DIR)/release_1_2/$(COEF_LATENCY_RUN)*.log; then bad=fails; else bad=passes; fi; \
	echo "  grade's RTL $$good (must pass), release 1.2's RTL $$bad (must fail)"; \
	if [ $$good = passes ] && [ $$bad = fails ]; then echo "check-coef-latency: PASS"; \
	else echo "check-coef-latency: FAIL"; exit 1; fi

# The locked bench sees the other two changes: with the dropped join, and with release 1.2's FFT
# sequencer, whose write-backs meet the reads with the grade's butterfly; each must fail a run.
BENCH_MUTANTS_DIR := $(GRADE_CHECK_DIR)/bench_mutants

check-bench-mutants: eco12-src
	@rm -rf $(BENCH_MUTANTS_DIR) && mkdir -p $(BENCH_MUTANTS_DIR)
	@$(call grade_copy,$(BENCH_MUTANTS_DIR)/dropped,$(GRADE_CASES)/prefix_adder/dropped_join.patch)
	@$(call bench_sources,$(addprefix $(BENCH_MUTANTS_DIR)/dropped/,$(GRADE_SOURCES)),,$(BENCH_MUTANTS_DIR)/dropped_sources.txt)
	@$(call bench_sources,$(patsubst grade/rtl/pcp_fft_seq.sv,$(ECO12_SRC)/rtl/pcp_fft_seq.sv,$(GRADE_SOURCES)),,$(BENCH_MUTANTS_DIR)/sequencer_sources.txt)
	@grep -q '^$(ECO12_SRC)/rtl/pcp_fft_seq.sv$$' $(BENCH_MUTANTS_DIR)/sequencer_sources.txt \
		|| { echo "check-bench-mutants: FAIL, 1.2's sequencer not in the list"; exit 1; }
	@echo "check-bench-mutants: the locked bench, prefix adder with one join dropped per level (must fail)"; \
	$(GRADE_RUN_BENCH) $(BENCH_MUTANTS_DIR)/dropped $(BENCH_MUTANTS_DIR)/dropped_sources.txt; \
	if [ $$? -eq 1 ]; then dropped=fails; else dropped=passes; fi; \
	echo "check-bench-mutants: the locked bench, release 1.2's pcp_fft_seq with the grade's butterfly (must fail)"; \
	$(GRADE_RUN_BENCH) $(BENCH_MUTANTS_DIR)/sequencer $(BENCH_MUTANTS_DIR)/sequencer_sources.txt; \
	if [ $$? -eq 1 ]; then sequencer=fails; else sequencer=passes; fi; \
	echo "  dropped join $$dropped (must fail), 1.2's sequencer $$sequencer (must fail)"; \
	if [ $$dropped = fails ] && [ $$sequencer = fails ]; then echo "check-bench-mutants: PASS"; \
	else echo "check-bench-mutants: FAIL"; exit 1; fi

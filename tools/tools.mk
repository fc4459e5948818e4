SYNTHESIS := gatesyn
ROUTER := laypnr
SIMULATOR := poppy
EQUIVALENCE := eqcheck

TOOL_LIBS := $(FLOW_HOME)/platforms/ihp-sg13g2/lib
TOOL_SRAM_LIBS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
TOOL_LIBERTY := $(TOOL_LIBS)/sg13g2_stdcell_slow_1p08V_125C.lib \
	$(TOOL_SRAM_LIBS)/RM_IHPSG13_1P_1024x64_c2_bm_bist_slow_1p08V_125C.lib \
	$(TOOL_SRAM_LIBS)/RM_IHPSG13_1P_64x64_c2_bm_bist_slow_1p08V_125C.lib

# synthesis: $(call synthesize,TOP,FILES,SDC,OUT,LOG)
synthesize = SYNTH_TOP='$(1)' SYNTH_FILES='$(2)' SYNTH_SDC='$(3)' SYNTH_OUT='$(4)' \
	SYNTH_THREADS='$(THREADS)' $(SYNTHESIS) tools/synth.tcl > $(5) 2>&1

# a layout step: $(call layout,SCRIPT,LOG)
layout = $(ROUTER) -no_init -no_splash -threads $(THREADS) -exit $(1) > $(2) 2>&1

# Equivalence of a layout netlist with the RTL: $(call equivalence,TOP,FILES,NETLIST,STAGES,OUT).
# The checker refuses paths through links and inputs in its working folder, so it runs in the
# real folder with its inputs one below. The RTL ties the scan outputs low, so the reference and
# a copy of the netlist go without them, and scan_en is held at 0.
equivalence = rm -rf $(5) && mkdir -p $(5)/in && \
	python3 tools/drop_scan_outputs.py $(3) $(5)/in/netlist.v && \
	cp -r $(4) $(5)/in/stages && \
	$(SYNTHESIS) ref --top $(1) $(addprefix --lib ,$(TOOL_LIBERTY)) --remove-port scan_out \
		--findings $(5)/in/findings.txt -o $(5)/in/ref.v $(2) > $(5)/ref.log 2>&1 && \
	{ echo 'input_paths: [in/ref.v, in/netlist.v]'; \
	  echo 'verilog_design1_top: $(1)'; \
	  echo 'verilog_design2_top: $(1)'; \
	  echo 'liberty_files: [$(subst $(space),$(comma)$(space),$(strip $(TOOL_LIBERTY)))]'; \
	  echo 'mode: replace'; \
	  echo 'golden_x: free'; \
	  echo 'coarse_cells: true'; \
	  echo 'clock: [clk, cfg_clk]'; \
	  echo 'control_rule: off'; \
	  echo 'constants: {scan_en: 0}'; \
	  echo 'hints: [in/stages]'; \
	  echo 'report_json: report.json'; \
	  echo 'log_file: check.log'; \
	  echo 'threads: $(THREADS)'; \
	  echo 'budget_wall_s: 1200'; } > $(5)/job.yaml && \
	cd $$(realpath $(5)) && $(EQUIVALENCE) --config job.yaml > run.log 2>&1; \
	status=$$?; tail -1 run.log; exit $$status

comma := ,
empty :=
space := $(empty) $(empty)
# four-state simulation with the kit's cell and SRAM models: $(call simulate,FILES,TOP,LOG)
KIT_MODELS := $(PDK_ROOT)/ihp-sg13g2/libs.ref
SIMULATION_MODELS := $(KIT_MODELS)/sg13g2_stdcell/verilog/sg13g2_udp.v \
	$(KIT_MODELS)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
	$(KIT_MODELS)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
	$(KIT_MODELS)/sg13g2_sram/verilog/RM_IHPSG13_1P_1024x64_c2_bm_bist.v \
	$(KIT_MODELS)/sg13g2_sram/verilog/RM_IHPSG13_1P_64x64_c2_bm_bist.v
simulate = $(SIMULATOR) sim -nospecify --timescale 1ns/1ps $(addprefix -v ,$(SIMULATION_MODELS)) $(1) --top $(2) --seed 1 > $(3) 2>&1

# settings from tools.mk
set top $env(SYNTH_TOP)
set out $env(SYNTH_OUT)
set platform $env(FLOW_HOME)/platforms/ihp-sg13g2
file mkdir $out
set_thread_count $env(SYNTH_THREADS)

# the cells' views as the layout platform holds them, slow corner first (it sets the units); the
# kit's own SRAM Liberty files last
set sram_lib_dir $env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $sram_lib_dir/RM_IHPSG13_1P_1024x64_c2_bm_bist_slow_1p08V_125C.lib
read_liberty $sram_lib_dir/RM_IHPSG13_1P_64x64_c2_bm_bist_slow_1p08V_125C.lib
read_lef -tech $platform/lef/sg13g2_tech.lef
read_lef -library $platform/lef/sg13g2_stdcell.lef
read_lef -library $platform/lef/RM_IHPSG13_1P_1024x64_c2_bm_bist.lef
read_lef -library $platform/lef/RM_IHPSG13_1P_64x64_c2_bm_bist.lef

# Scan flops come from the swap in layout, clock gates and latches only from the wrappers and
# the lockup latches, delay cells only from hold repair.
set_dont_use {
    sg13g2_sdf* sg13g2_lgcp_* sg13g2_dlh* sg13g2_dll* sg13g2_dlygate*
    sg13g2_ebufn_* sg13g2_einvn_* sg13g2_sighold sg13g2_antennanp sg13g2_decap_* sg13g2_fill_*
}

# Registers keep their names and polarity so that the checks pair them with the RTL.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# the window register file stays a module of its own for its area and read-path reports
set_keep_hierarchy -ports pcp_window

read_rtl -top $top {*}$env(SYNTH_FILES)
read_sdc -read_dir /opt/signoff $env(SYNTH_SDC)

synthesize -stages $out/stages

write_netlist $out/$top.v
write_cell_counts -netlist $out/$top.v -top $top $out/cell_counts.txt
report_cell_usage
report_design_area
report_checks -path_count 5

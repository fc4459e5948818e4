# Release 1.1, stage 9: the final database of the change order, from its last routed round,
# with the figures of the stage report.
source flow/setup.tcl
source flow/eco_lib.tcl
set ::clock_tree_built 1
read_db $layout_dir/$::env(ECO_PREVIOUS).odb
read_constraints
set_routing_layers -signal Metal1-Metal5
set block [ord::get_db_block]
set ::to_um [expr {1.0 / [$block getDbUnitsPerMicron]}]
eco_load_start $layout_dir/start_cells.txt
eco_check_start_places
check_placement
check_antennas -report_file $layout_dir/9_final_antenna.rpt
save_stage 9_final
write_verilog $layout_dir/9_final.v

read_extraction 9_final
set_max_transition 100.0 [current_design]
report_check_types -max_slew -max_capacitance -max_fanout -violators > $layout_dir/9_final_limits.rpt
read_constraints
report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay max -scenes slow -group_path_count 10 -sort_by_slack -fields {slew cap fanout} \
    -digits 3 > $layout_dir/9_final_setup.rpt
report_checks -path_delay min -scenes fast -group_path_count 10 -sort_by_slack -fields {slew cap fanout} \
    -digits 3 > $layout_dir/9_final_hold.rpt

# the window's area in the scan-inserted netlist comes from the 1.0 placement, which the change
# leaves as it is
set layout_dir $eco_start_dir
set window_area [window_netlist_area]
set layout_dir $::env(LAYOUT_DIR)
write_stage_report 9_final $window_area

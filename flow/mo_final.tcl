# Release 1.2, stage 11: the final database of the metal-only change. It reads the sign-off
# parasitics of the changed database at each corner (the round's own sign-off timing run) and
# stops if a path through the change's nets, or a net that it joined, misses setup, hold or a
# Liberty limit; hold on those paths would be mended with spare inverter pairs, which no run has
# needed. The database itself is the one that stage 10 routed.
source flow/setup.tcl
source flow/mo_lib.tcl
set ::clock_tree_built 1
read_db $layout_dir/10_change.odb
read_constraints
# the block's routing keeps Metal1 to Metal5, as in release 1.1; stage 10 routed on the
# change's layers alone
set_routing_layers -signal Metal1-Metal5
set block [ord::get_db_block]
foreach corner {slow fast} {
    set files [glob -nocomplain $::env(MO_PARASITICS)/${corner}_*.spef]
    if {[llength $files] != 1} { error "mo: no single sign-off parasitics file at $corner in $::env(MO_PARASITICS)" }
    read_spef -corner $corner [lindex $files 0]
}
# on sign-off's parasitics the limits are Liberty's, as sign-off judges them
set_max_transition 100.0 [current_design]

# the nets that the change drew or joined
set changed {}
set stream [open $layout_dir/change.txt]
foreach line [split [read $stream] \n] {
    if {[regexp {^wire (\S+) } $line - name]} { lappend changed $name }
}
close $stream
if {![llength $changed]} { error "mo: change.txt names no net" }
set nets [lmap name $changed { get_nets -quiet [string map {\\ {}} $name] }]
if {[llength $nets] != [llength $changed]} { error "mo: a changed net is not in the timing graph" }

set report [open $layout_dir/11_final_paths.rpt w]
set misses 0
foreach {delay corner} {max slow min fast min slow max fast} {
    set worst ""
    foreach net $nets {
        foreach path [find_timing_paths -through $net -path_delay $delay -scenes $corner -group_path_count 1] {
            set slack [get_property $path slack]
            if {$worst eq "" || $slack < [lindex $worst 0]} {
                set worst [list $slack [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]] [get_full_name $net]]
            }
        }
    }
    lassign $worst slack from to through
    set kind [expr {$delay eq "max" ? "setup" : "hold"}]
    puts $report [format "%s %s %.3f ns from %s to %s through %s" $kind $corner $slack $from $to $through]
    puts [format "mo: new paths, %s at %s: %.3f ns (%s to %s)" $kind $corner $slack $from $to]
    if {$slack < 0.0} { incr misses }
}
foreach net $nets {
    report_checks -through $net -path_delay min_max -scenes {slow fast} -fields {slew cap fanout} -digits 3 >> $layout_dir/11_final_paths.rpt
}
close $report

# Liberty limits over the whole design, at every corner loaded
report_check_types -max_slew -max_capacitance -max_fanout -violators > $layout_dir/11_final_limits.rpt
set count [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] + [sta::max_fanout_violation_count]}]
puts "mo: $count Liberty limit violations in the design"
if {$count} { incr misses }
if {$misses} { error "mo: $misses misses on the change's paths or limits, see $layout_dir/11_final_paths.rpt" }

check_placement
check_antennas -report_file $layout_dir/11_final_antenna.rpt
save_stage 11_final
write_verilog $layout_dir/11_final.v

# the figures of the stage report on the sign-off parasitics; the window's area in the
# scan-inserted netlist comes from the 1.0 placement, which the change leaves as it is
read_constraints
set layout_dir $::env(MO_PLACE_DIR)
set window_area [window_netlist_area]
set layout_dir $::env(LAYOUT_DIR)
write_stage_report 11_final $window_area
puts "mo: final database written"

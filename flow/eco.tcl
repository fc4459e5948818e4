source flow/setup.tcl
set ::clock_tree_built 1
open_stage 5_route
set block [ord::get_db_block]

proc misses {} {
    dict create \
        setup [expr {[worst_path_slack max slow] < 0.0}] \
        hold [expr {min([worst_path_slack min slow], [worst_path_slack min fast]) < 0.0}] \
        limits [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] \
            + [sta::max_fanout_violation_count]}]
}

# Timing on the routed wires as the route stage extracted them, at both corners. An extraction
# here would drop the router's patches ahead of the saved database.
file delete $layout_dir/6_eco_drc.rpt
read_parasitics 5_route
set found [misses]
puts "eco: on the routed database $found"

# The violations in a router report: the nets that it names, and the cells within MARGIN um
# of each.
proc violations {report_file margin} {
    set block [ord::get_db_block]
    set report [open $report_file]
    set text [read $report]
    close $report
    set nets [lmap {- name} [regexp -all -inline {net:(\S+)} $text] { set name }]
    set to_dbu [$block getDbUnitsPerMicron]
    set cells {}
    foreach {- x0 y0 x1 y1} [regexp -all -inline {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $text] {
        set left [expr {($x0 - $margin) * $to_dbu}]
        set bottom [expr {($y0 - $margin) * $to_dbu}]
        set right [expr {($x1 + $margin) * $to_dbu}]
        set top [expr {($y1 + $margin) * $to_dbu}]
        foreach inst [$block getInsts] {
            set bbox [$inst getBBox]
            if {[$bbox xMax] < $left || [$bbox xMin] > $right || [$bbox yMax] < $bottom || [$bbox yMin] > $top} continue
            if {[[$inst getMaster] isBlock] || [string match sg13g2_fill_* [[$inst getMaster] getName]]} continue
            lappend cells $inst
        }
    }
    dict create nets [lsort -unique $nets] cells [lsort -unique $cells]
}

proc signal_nets {cells} {
    set names {}
    foreach inst $cells {
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] in {POWER GROUND} || [$iterm getNet] eq "NULL"} continue
            lappend names [[$iterm getNet] getName]
        }
    }
    lsort -unique $names
}

# New wires for the named nets, and the router's report of what is left.
proc reroute {names} {
    set block [ord::get_db_block]
    global_route -start_incremental
    foreach name $names {
        set net [$block findNet $name]
        if {$net ne "NULL" && [$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    }
    global_route -end_incremental
    detailed_route -output_drc $::layout_dir/6_eco_drc.rpt -bottom_routing_layer Metal1 -top_routing_layer Metal5 \
        -verbose 1
}

proc violations_left {} {
    expr {[file exists $::layout_dir/6_eco_drc.rpt] && [file size $::layout_dir/6_eco_drc.rpt]}
}

# Nets that the router's last pass left with a violation get new wires, and so do the nets of
# every cell within 3 um of the violation, so that the router finds the pins there free.
set found_violations [violations $layout_dir/5_route_drc.rpt 3.0]
set names [lsort -unique [concat [dict get $found_violations nets] [signal_nets [dict get $found_violations cells]]]]
puts "eco: [llength $names] nets at router violations get new wires"
if {[llength $names]} { reroute $names }

# Where that is not enough, the cells at the violation get a site of room on each side, the
# detailed placer moves them and their neighbours, and the nets of every cell that moved get new
# wires.
if {[violations_left]} {
    set found_violations [violations $layout_dir/6_eco_drc.rpt 0.5]
    set cells [dict get $found_violations cells]
    puts "eco: [llength $cells] cells at router violations get room: [lmap inst $cells { $inst getName }]"
    remove_fillers
    set before [dict create]
    foreach inst [$block getInsts] { dict set before [$inst getName] [$inst getLocation] }
    set_placement_padding -instances $cells -left 1 -right 1
    detailed_placement
    set_placement_padding -instances $cells -left 0 -right 0
    set moved [lmap inst [$block getInsts] {
        expr {[dict exists $before [$inst getName]] && [dict get $before [$inst getName]] ne [$inst getLocation] ? $inst : [continue]}
    }]
    puts "eco: [llength $moved] cells moved"
    reroute [lsort -unique [concat [dict get $found_violations nets] [signal_nets $moved]]]
    filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
    global_connect
    check_placement
}

# A round on the routed design: the fill gives way, repair works on the extracted wires, the
# new and moved cells are legalised, and the router mends the nets that changed.
if {[dict get $found setup] || [dict get $found hold] || [dict get $found limits]} {
    remove_fillers
    global_route -start_incremental
    repair_design
    set sram_read_buffers [buffer_sram_outputs 0]
    repair_timing -setup -setup_margin 0.02
    repair_timing -hold -hold_margin 0.02
    detailed_placement
    release_cells $sram_read_buffers
    global_route -end_incremental
    detailed_route -output_drc $layout_dir/6_eco_drc.rpt -bottom_routing_layer Metal1 -top_routing_layer Metal5 \
        -verbose 1
    filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
    global_connect
    check_placement
}
if {[file exists $layout_dir/6_eco_drc.rpt] && [file size $layout_dir/6_eco_drc.rpt]} {
    error "eco: the router left violations, see $layout_dir/6_eco_drc.rpt"
}
check_antennas -report_file $layout_dir/6_final_antenna.rpt

# the final database, DEF and netlist before the last extraction
save_stage 6_final
write_verilog $layout_dir/6_final.v

read_extraction 6_final
puts "eco: on the final database [misses]"

# Pins left over a slew or capacitance limit of Liberty on the final wires: the driver of each
# such load, a buffer or inverter, grows a size; an SRAM pin over its limit gets a buffer beside
# it, on its read data or ahead of its input; a setup or hold miss left after that gets a repair
# of its own.
# The nets of every cell that changed get new wires, and the database is saved and extracted
# again, up to three times (FLOW_ECO_ROUNDS times in release 2.1).
proc limit_pins {} {
    set pins {}
    report_check_types -max_slew -max_capacitance -violators > $::layout_dir/6_final_limit_pins.rpt
    set file [open $::layout_dir/6_final_limit_pins.rpt]
    set text [read $file]
    close $file
    foreach line [split $text \n] {
        if {[regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+ \(VIOLATED\)} $line - pin]} { lappend pins $pin }
    }
    lsort -unique $pins
}
proc larger_cell {master} {
    if {![regexp {^(sg13g2_(?:buf|inv)_)([0-9]+)$} $master - function size]} { return "" }
    set sizes {1 2 4 8 16}
    set index [lsearch $sizes $size]
    expr {$index >= 0 && $index < [llength $sizes] - 1 ? "$function[lindex $sizes [expr {$index + 1}]]" : ""}
}
# Release 2.1 (with FLOW_ROUTE_SETUP_MARGIN): the drivers on the worst failing setup paths at
# slow whose output slew is over 0.5 ns. A repair of the routed layout had left a reset path's
# buffer at the smallest size with 0.19 pF (1.2 ns of slew), and setup repair then set that end
# apart.
proc setup_path_drivers {} {
    if {![info exists ::env(FLOW_ROUTE_SETUP_MARGIN)] || $::env(FLOW_ROUTE_SETUP_MARGIN) eq ""} { return {} }
    set drivers {}
    foreach end [find_timing_paths -path_delay max -scenes slow -group_path_count 20 -sort_by_slack] {
        if {[get_property $end slack] >= 0.0} continue
        foreach point [get_property $end points] {
            set pin [get_property $point pin]
            if {[get_property $pin is_port]} continue
            set iterm [sta::sta_to_db_pin $pin]
            if {$iterm eq "NULL" || ![$iterm isOutputSignal]} continue
            if {[get_property $pin slew_max] <= 0.5} continue
            set inst [$iterm getInst]
            if {[larger_cell [[$inst getMaster] getName]] ne "" && [lsearch -exact $drivers $inst] < 0} { lappend drivers $inst }
        }
    }
    return $drivers
}
# the misses as the final report counts them: the constraints read again (the ports' budgets
# follow the clock tree), the limits Liberty's
proc eco_misses {} {
    read_constraints
    set_max_transition 100.0 [current_design]
    set found [misses]
    expr {[dict get $found setup] || [dict get $found hold] || [dict get $found limits] || [clock_balance_misses]}
}

# Release 2.1 (FLOW_CLOCK_SKEW, FLOW_CLOCK_SLEW, FLOW_CLOCK_LEAD): the clock's skew, slew and
# SRAM leads at slow, balanced by sizing its cells
source flow/sram_capture.tcl
source flow/clock_balance.tcl
# Release 2.1 (FLOW_ECO_ROUNDS): more rounds, since a round's new wires can leave a limit that
# the round before did not see
set eco_rounds [expr {[info exists ::env(FLOW_ECO_ROUNDS)] && $::env(FLOW_ECO_ROUNDS) ne "" ? $::env(FLOW_ECO_ROUNDS) : 3}]
for {set round 0} {$round < $eco_rounds && [eco_misses]} {incr round} {
    set changed {}
    set before [dict create]
    foreach inst [$block getInsts] { dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]] }
    foreach name [limit_pins] {
        set slash [string last / $name]
        set inst [$block findInst [string map {[ \\[ ] \\]} [string range $name 0 [expr {$slash - 1}]]]]
        if {$inst eq "NULL"} { error "eco: no instance for the pin $name" }
        set iterm [$inst findITerm [string range $name [expr {$slash + 1}] end]]
        if {[[$inst getMaster] isBlock]} {
            set buffer [insert_buffer -net [[$iterm getNet] getName] -buffer_cell sg13g2_buf_4 \
                -buffer_name sram_limit_buffer -net_name sram_limit]
            set buffer [$block findInst [get_full_name $buffer]]
            # in the first row clear of the SRAM's 4 um halo on the pin's side, under the pin
            set core [$block getCoreArea]
            set dbu [$block getDbUnitsPerMicron]
            set site_width [expr {round(0.48 * $dbu)}]
            set row_height [expr {round(3.78 * $dbu)}]
            set body [$inst getBBox]
            set pin [$iterm getBBox]
            set x [expr {[$core xMin] + $site_width * round((([$pin xMin] + [$pin xMax]) / 2 - [$core xMin]) / double($site_width))}]
            if {[$pin yMin] > ([$body yMin] + [$body yMax]) / 2} {
                set y [expr {[$core yMin] + $row_height * int(ceil(([$body yMax] + 4 * $dbu - [$core yMin]) / double($row_height)))}]
            } else {
                set y [expr {[$core yMin] + $row_height * int(floor(([$body yMin] - 4 * $dbu - [$core yMin]) / double($row_height))) - $row_height}]
            }
            $buffer setLocation $x $y
            $buffer setPlacementStatus PLACED
            lappend changed $buffer
            continue
        }
        if {![$iterm isOutputSignal]} {
            foreach other [[$iterm getNet] getITerms] {
                if {[$other isOutputSignal]} { set inst [$other getInst] }
            }
        }
        set larger [larger_cell [[$inst getMaster] getName]]
        if {$larger ne "" && [lsearch -exact $changed $inst] < 0} {
            replace_cell [$inst getName] $larger
            lappend changed $inst
        } elseif {$larger eq "" && [lsearch -exact $changed $inst] < 0 && ![[$inst getMaster] isBlock]} {
            # A logic cell, which has no larger size here, gets a buffer beside it that drives the
            # wire (release 3.0: a NOR2 drove 1,300 um to a repair buffer at its far loads).
            set output ""
            foreach other [$inst getITerms] {
                if {[$other isOutputSignal] && [$other getNet] ne "NULL"} { set output [$other getNet] }
            }
            if {$output eq ""} continue
            set buffer [insert_buffer -net [$output getName] -buffer_cell sg13g2_buf_4 \
                -buffer_name limit_buffer -net_name limit]
            set buffer [$block findInst [get_full_name $buffer]]
            lassign [$inst getLocation] x y
            $buffer setLocation $x $y
            $buffer setPlacementStatus PLACED
            lappend changed $inst $buffer
        }
    }
    foreach inst [setup_path_drivers] {
        if {[lsearch -exact $changed $inst] >= 0} continue
        set master [larger_cell [[$inst getMaster] getName]]
        if {[larger_cell $master] ne ""} { set master [larger_cell $master] }
        puts "eco: [$inst getName] on a failing path grows to $master"
        replace_cell [$inst getName] $master
        lappend changed $inst
    }
    set moved [clock_leaf_moves]
    if {![llength $moved]} { set moved [clock_balance 40] }
    foreach inst $moved {
        if {[lsearch -exact $changed $inst] < 0} { lappend changed $inst }
    }
    remove_fillers
    read_constraints
    if {[dict get [misses] setup]} {
        if {[info exists ::env(FLOW_ROUTE_SETUP_MARGIN)] && $::env(FLOW_ROUTE_SETUP_MARGIN) ne ""} {
            source tools/route_setup_repair.tcl
        } else {
            repair_timing -setup -setup_margin 0.02
        }
    }
    if {[dict get [misses] hold]} { repair_timing -hold -hold_margin 0.02 }
    set_max_transition 100.0 [current_design]
    detailed_placement
    foreach inst [$block getInsts] {
        if {![dict exists $before [$inst getName]]
                || [dict get $before [$inst getName]] ne [list [[$inst getMaster] getName] [$inst getLocation]]} {
            if {[lsearch -exact $changed $inst] < 0} { lappend changed $inst }
        }
    }
    puts "eco: final round $round changes [llength $changed] cells: [lrange [lmap inst $changed { $inst getName }] 0 19]"
    if {![llength $changed]} break
    reroute [signal_nets $changed]
    filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
    global_connect
    check_placement
    if {[violations_left]} { error "eco: the router left violations, see $layout_dir/6_eco_drc.rpt" }
    save_stage 6_final
    write_verilog $layout_dir/6_final.v
    read_extraction 6_final
    set_max_transition 100.0 [current_design]
    puts "eco: on the final database after round $round [misses]"
}
read_constraints

# The layout repairs slew to its own 1 ns limit; the limits that sign-off judges are Liberty's
# and the SDC's, which the final database must meet.
set_max_transition 100.0 [current_design]
set limits [dict get [misses] limits]
report_check_types -max_slew -max_capacitance -max_fanout -violators > $layout_dir/6_final_limits.rpt
read_constraints
if {$limits} {
    error "eco: $limits pins break a slew, capacitance or fanout limit of Liberty or the SDC, see $layout_dir/6_final_limits.rpt"
}
report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay max -scenes slow -group_path_count 10 -sort_by_slack -fields {slew cap fanout} \
    -digits 3 > $layout_dir/6_final_setup.rpt
report_checks -path_delay min -scenes fast -group_path_count 10 -sort_by_slack -fields {slew cap fanout} \
    -digits 3 > $layout_dir/6_final_hold.rpt
write_stage_report 6_final [window_netlist_area]

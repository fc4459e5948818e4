# Release 1.1, stage 8: one round of the change order on the routed database. Round 0 wires
# the nets that stage 7 changed. Each later round reads the sign-off parasitics of the round
# before at each corner (review finding ECO-5), repairs what misses, with the 1.0 cells held,
# and wires the nets that the repair changed. Only those nets get new wires.
source flow/setup.tcl
source flow/eco_lib.tcl
set ::clock_tree_built 1
set round $::env(ECO_ROUND)
set previous $::env(ECO_PREVIOUS)
read_db $layout_dir/$previous.odb
read_constraints
set_routing_layers -signal Metal1-Metal5
set block [ord::get_db_block]
set ::to_um [expr {1.0 / [$block getDbUnitsPerMicron]}]
set ::eco_touched [dict create]
set ::eco_new_cells {}
eco_load_start $layout_dir/start_cells.txt

proc misses {} {
    dict create \
        setup [expr {[worst_path_slack max slow] < 0.0}] \
        hold [expr {min([worst_path_slack min slow], [worst_path_slack min fast]) < 0.0}] \
        limits [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] \
            + [sta::max_fanout_violation_count]}]
}

eco_hold_port_nets
if {$round == 0} {
    set stream [open $layout_dir/touched_nets.txt]
    foreach name [split [string trimright [read $stream]] \n] { dict set ::eco_touched $name 1 }
    close $stream
    remove_fillers
    global_route -start_incremental
} else {
    # the sign-off parasitics of the round before, one file a corner
    foreach corner {slow fast} {
        set files [glob -nocomplain $::env(ECO_PARASITICS)/${corner}_*.spef]
        if {[llength $files] != 1} { error "eco: no single sign-off parasitics file at $corner in $::env(ECO_PARASITICS)" }
        read_spef -corner $corner [lindex $files 0]
    }
    # The flow's own slew limit of 1 ns allows for the gap between its nominal extraction and
    # sign-off's; on sign-off's parasitics the limits are Liberty's, as sign-off judges them.
    set_max_transition 100.0 [current_design]
    set found [misses]
    puts "eco: round $round on the sign-off parasitics of the round before: $found"
    remove_fillers
    global_route -start_incremental
    # Setup is repaired to 0.3 ns: the 1.0 paths have more than that, so only new paths take part.
    # Hold is repaired only where it misses, so that the 1.0 endpoints that meet it narrowly get
    # no padding.
    set setup_low [expr {[worst_path_slack max slow] < 0.3}]
    if {$setup_low || [dict get $found hold] || [dict get $found limits]} {
        # The 1.0 cells are held, so repair adds buffers and resizes only new cells.
        set placed [eco_snapshot]
        set held [lmap inst [$block getInsts] { expr {[eco_is_start $inst] ? $inst : [continue]} }]
        foreach inst $held { $inst setDoNotTouch 1 }
        set nets_before [dict create]
        set masters_before [dict create]
        foreach inst [$block getInsts] {
            dict set nets_before [$inst getName] [eco_inst_nets $inst]
            dict set masters_before [$inst getName] [[$inst getMaster] getName]
        }
        repair_design
        if {$setup_low} { repair_timing -setup -setup_margin 0.3 }
        if {[dict get $found hold]} { repair_timing -hold -hold_margin 0.03 }
        foreach inst $held { $inst setDoNotTouch 0 }
        # every net whose pins changed: those of new cells and of cells whose nets changed
        set resized {}
        foreach inst [$block getInsts] {
            set nets [eco_inst_nets $inst]
            if {![dict exists $nets_before [$inst getName]]} {
                lappend ::eco_new_cells $inst
                foreach {pin name} $nets { dict set ::eco_touched $name 1 }
                continue
            }
            # a resized cell's pins change shape, so all its nets get new wires
            if {[dict get $masters_before [$inst getName]] ne [[$inst getMaster] getName]} {
                lappend resized [$inst getName]
                foreach {pin name} $nets { dict set ::eco_touched $name 1 }
            }
            foreach {pin name} $nets { dict set now $pin $name }
            foreach {pin name} [dict get $nets_before [$inst getName]] {
                if {![dict exists $now $pin] || [dict get $now $pin] ne $name} {
                    dict set ::eco_touched $name 1
                    if {[dict exists $now $pin]} { dict set ::eco_touched [dict get $now $pin] 1 }
                }
            }
            unset now
        }
        puts "eco: repair added [llength $::eco_new_cells] cells and resized [llength $resized]: $resized"
        # the cells placed before this round stay; the new and resized ones are legalised
        foreach name $resized { dict unset placed $name }
        eco_place_new $placed
    }
}

# new wires for the changed nets alone; a port net among them would change the abstract
set touched [eco_touched_nets]
foreach held $::eco_held_ports {
    if {[dict exists $::eco_touched [lindex $held 0]]} { error "eco: the pins of port net [lindex $held 0] changed" }
}
foreach net $touched {
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
global_route -end_incremental
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
eco_check_start_places
set drc_report $layout_dir/8_round_${round}_drc.rpt
detailed_route -output_drc $drc_report -bottom_routing_layer Metal1 -top_routing_layer Metal5 -verbose 1
eco_release_port_nets
if {[file exists $drc_report] && [file size $drc_report]} {
    error "eco: the router left violations, see $drc_report"
}
check_antennas -report_file $layout_dir/8_round_${round}_antenna.rpt
set report [open $layout_dir/8_round_${round}_nets.txt w]
foreach net $touched { puts $report [$net getName] }
close $report
puts "eco: round $round rewired [llength $touched] nets"
save_stage 8_round_$round

# timing on the layout's own extraction, for the log; the next round reads sign-off's
read_extraction 8_round_$round
puts "eco: round $round on the layout's extraction: [misses]"
report_worst_slack -max
report_worst_slack -min

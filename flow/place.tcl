source flow/setup.tcl
source flow/scan.tcl

# release 2.0 settings: tie cells shared after repair, spare groups placed with the cells
set share_ties [expr {[info exists ::env(FLOW_SHARE_TIES)] && $::env(FLOW_SHARE_TIES)}]
set place_spares [expr {[info exists ::env(FLOW_SPARES)] && $::env(FLOW_SPARES)}]
set hold_port_buffers [expr {[info exists ::env(FLOW_HOLD_PORT_BUFFERS)] && $::env(FLOW_HOLD_PORT_BUFFERS)}]
set port_cells_at_pins [expr {[info exists ::env(FLOW_PORT_CELLS_AT_PINS)] && $::env(FLOW_PORT_CELLS_AT_PINS)}]
if {$share_ties} { source flow/ties.tcl }
if {$place_spares} { source flow/eco_spares.tcl }
open_stage 2_pdn

# the window's area in the scan-inserted netlist
set window_netlist_area [area_of [window_cells]]

# Release 3.0 (FLOW_CAPTURE_AT_PINS): the corner-turn SRAMs' read-data nets are kept from the
# timing-driven placement's buffering, which had put inverters between six pins and their capture
# registers (review finding GR-3: each pin drives its capture register alone)
set held_read_nets {}
if {[info exists ::env(FLOW_CAPTURE_AT_PINS)] && $::env(FLOW_CAPTURE_AT_PINS) ne ""} {
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] ne "RM_IHPSG13_1P_1024x64_c2_bm_bist"} continue
        foreach iterm [$inst getITerms] {
            if {![string match A_DOUT* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} continue
            [$iterm getNet] setDoNotTouch 1
            lappend held_read_nets [$iterm getNet]
        }
    }
}

# first placement, then the chains by location
if {$::env(PLACE_TIMING_DRIVEN)} {
    global_placement -timing_driven -density $::env(PLACE_DENSITY)
} else {
    global_placement -density $::env(PLACE_DENSITY)
}
stitch_scan_chains 8 clk
global_connect
write_verilog $layout_dir/3_global_place.v
save_stage 3_global_place

# ports, SRAM read data, fan-out, slew and capacitance, then legal places
estimate_parasitics -placement
buffer_ports

# Release 2.0 keeps each port's buffer, placed at its pin, as the port's only cell: repair may
# otherwise take a buffer into the logic and leave the chip's driver a long wire (s_axis_tvalid
# had 150 fF to a cell 805 um from its pin), which the timing model carries less exactly.
if {$hold_port_buffers} {
    set clock_ports {}
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] { lappend clock_ports [get_full_name $source] }
    }
    set held 0
    foreach bterm [[ord::get_db_block] getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND} || [$bterm getNet] eq "NULL"} continue
        if {[$bterm getName] in $clock_ports} continue
        set net [$bterm getNet]
        # Release 2.1 (FLOW_PORT_CELLS_AT_PINS): a port whose only cell timed placement put beside
        # its loads, where the port buffering passed it by, gets that cell at its pin
        # (s_axis_tdata[27] had a cell 1,009 um from its pin, and its timing model read 84 ps off).
        # The place is the pin's centre taken into the core: the legaliser took scan_in[3] and
        # scan_in[5], set on their pins above the core's top row, 850 um away.
        if {$port_cells_at_pins && [llength [$net getITerms]] == 1} {
            set inst [[lindex [$net getITerms] 0] getInst]
            set box [[lindex [$bterm getBPins] 0] getBBox]
            set core [[ord::get_db_block] getCoreArea]
            set master [$inst getMaster]
            set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - [$master getWidth])}]
            set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - [$master getHeight])}]
            $inst setLocation $x $y
            $inst setPlacementStatus PLACED
        }
        $net setDoNotTouch 1
        foreach iterm [$net getITerms] { [$iterm getInst] setDoNotTouch 1 }
        incr held
    }
    puts "place: $held port nets and their buffers held"
}
foreach net $held_read_nets { $net setDoNotTouch 0 }
set sram_read_buffers [buffer_sram_outputs]
repair_design
if {$share_ties} { share_tie_cells }
detailed_placement
release_cells $sram_read_buffers
optimize_mirroring

# The spare groups need every other cell placed; the fill that their placement adds goes
# again, for the clock tree and repair to come.
# Release 2.1 (FLOW_SPARE_TARGET, um): fill-in group centres reach closer than 150 um, since
# the bank's regions and the channel's blockage move more groups on legalization.
if {$place_spares} {
    if {[info exists ::env(FLOW_SPARE_COUNT)] && $::env(FLOW_SPARE_COUNT) ne ""} {
        # Release 3.0: release 2.1's count of groups on the smaller core, each cell at most
        # FLOW_SPARE_LIMIT um from a group's centre once they are placed (review finding CD-4);
        # at 70% starting utilization a group's cells may stand up to FLOW_SPARE_REACH um from
        # its target
        set ::spare_reach $::env(FLOW_SPARE_REACH)
        place_spare_groups "" 200.0 $::env(FLOW_SPARE_TARGET) $::env(FLOW_SPARE_LIMIT) $::env(FLOW_SPARE_COUNT)
    } elseif {[info exists ::env(FLOW_SPARE_TARGET)] && $::env(FLOW_SPARE_TARGET) ne ""} {
        place_spare_groups "" 200.0 $::env(FLOW_SPARE_TARGET)
    } else {
        place_spare_groups
    }
    remove_fillers
}
if {$share_ties} { report_tie_cells }
check_placement
global_connect
estimate_parasitics -placement
save_stage 3_place

# reports
report_design_area
report_worst_slack -max
report_tns
report_checks -path_delay max -group_path_count 10 -sort_by_slack -fields {slew cap fanout} -digits 3 \
    > $layout_dir/3_place_setup.rpt
write_stage_report 3_place $window_netlist_area

source flow/setup.tcl
open_stage 1_floorplan

# supplies: cells on VDD and VSS, each SRAM's periphery and array supplies on VDD
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Metal1 rails, Metal5 horizontal straps, TopMetal1 vertical straps as the block's supply pins.
# The Metal5 straps run along the middle of a row (rows of 3.78 um), clear of the vias from
# the rails to TopMetal1, which a strap over or beside a rail blocks; at 1.0 um some of those
# vias were still blocked, at 1.2 um none. TopMetal1 comes in VDD and VSS pairs every 50 um,
# one pair centred in the gap between the corner-turn columns, whose short rails have no other
# strap above them. At 100 um the rails that end beside an SRAM were fed from one end only, and
# a drop estimate at the slow corner read 3.2% there against 0.5% at 50 um.
set block [ord::get_db_block]
set to_um [expr {1.0 / [$block getDbUnitsPerMicron]}]
set core [$block getCoreArea]
set middle [expr {([$core xMin] + [$core xMax]) / 2 * $to_um}]
set pair_pitch 50.0
set pair_offset [expr {fmod($middle - [$core xMin] * $to_um - 7.0, $pair_pitch)}]
# Release 3.0 (FLOW_COMPACT): the pairs at the same pitch, one centred on the gap between the
# corner-turn columns, which stand east of the core's middle; on this outline that leaves 37.8 um
# from the core's edges to the outer pairs. The offset above would put a VDD strap over the east
# edge of the core with no VSS strap beside it (review finding CD-5).
if {[info exists ::env(FLOW_COMPACT)] && $::env(FLOW_COMPACT)} {
    set column_edges {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne "RM_IHPSG13_1P_1024x64_c2_bm_bist"} continue
        lappend column_edges [expr {[[$inst getBBox] xMin] * $to_um}] [expr {[[$inst getBBox] xMax] * $to_um}]
    }
    set column_edges [lsort -real -unique $column_edges]
    if {[llength $column_edges] != 4} { error "pdn: expected two corner-turn columns" }
    set gap_middle [expr {([lindex $column_edges 1] + [lindex $column_edges 2]) / 2}]
    set pair_offset [expr {fmod($gap_middle - [$core xMin] * $to_um - 5.0, $pair_pitch)}]
}
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1 -starts_with POWER
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer Metal5 -width 1.2 -spacing 25.26 -pitch 52.92 -offset 8.85
add_pdn_stripe -grid core -layer TopMetal1 -width 4.0 -spacing 6.0 -pitch $pair_pitch -offset $pair_offset
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {Metal5 TopMetal1}

# Each SRAM brings its supplies up on Metal4 pins across its whole height. Metal5 straps at
# a pitch of 15 um cross every pin, so a VDD strap always lands on the 18.9 um VDDARRAY! band
# of the small SRAM, in either orientation.
define_pdn_grid -name sram -macro -cells {RM_IHPSG13_1P_.*} -voltage_domains CORE -halo 2.0 -starts_with POWER
add_pdn_stripe -grid sram -layer Metal5 -width 2.0 -spacing 5.5 -pitch 15.0 -offset 4.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

# a via that could not be made is an error here, not only a line in a report
file delete $layout_dir/2_pdn_failed_vias.txt
pdngen -failed_via_report $layout_dir/2_pdn_failed_vias.txt
if {[file exists $layout_dir/2_pdn_failed_vias.txt]} {
    error "pdn: vias could not be made, see $layout_dir/2_pdn_failed_vias.txt"
}
check_power_grid -net VDD
check_power_grid -net VSS

save_stage 2_pdn

source flow/setup.tcl
source flow/scan.tcl

read_verilog $::env(FLOW_NETLIST)
link_design $design
read_constraints

set block [ord::get_db_block]
set db [ord::get_db]
set to_um [expr {1.0 / [$block getDbUnitsPerMicron]}]

# sizes of the plan (um)
# the core of the outline frozen at RTL freeze, sized then for 53% starting utilization at 1.6 to 1
set core_width 2226.24
set core_height 1391.04
set column_gap 60.0
set channel 190.0
set coefficient_channel 40.0
set strip 260.0
set halo 4.0
set row_height 3.78
set site_width 0.48
set margin_x [expr {$site_width * 21}]
set margin_y [expr {$row_height * 3}]

# the starting utilization of the scan-inserted netlist: every flop counted as its scan twin
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[dict exists $scan_twins [$master getName]]} {
        set master [$db findMaster [dict get $scan_twins [$master getName]]]
    }
    set area [expr {[$master getWidth] * [$master getHeight] * $to_um * $to_um}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
puts [format "floorplan: cells %.0f um2, macros %.0f um2, core %.2f x %.2f um, utilization %.2f%%" \
    $cell_area $macro_area $core_width $core_height \
    [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

set core_left $margin_x
set core_bottom $margin_y
set core_right [expr {$core_left + $core_width}]
set core_top [expr {$core_bottom + $core_height}]
initialize_floorplan -site CoreSite \
    -die_area [list 0 0 [expr {$core_right + $margin_x}] [expr {$core_top + $margin_y}]] \
    -core_area [list $core_left $core_bottom $core_right $core_top]

# Metal1 to Metal5 on the cells' grid, which the kit's track pitch misses
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1
set_routing_layers -signal Metal1-Metal5

swap_scan_flops

# SRAMs by master, in name order: corner-turn SRAM 2h + b is half h, bank b
proc macros_of {master} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master} { lappend found $inst }
    }
    return [lsort -dictionary -command {apply {{a b} {string compare -nocase [$a getName] [$b getName]}}} $found]
}
set corner_turn [macros_of RM_IHPSG13_1P_1024x64_c2_bm_bist]
set coefficient [macros_of RM_IHPSG13_1P_64x64_c2_bm_bist]
if {[llength $corner_turn] != 4 || [llength $coefficient] != 2} {
    error "floorplan: expected four corner-turn and two coefficient SRAMs"
}
set sram_width [expr {[[[lindex $corner_turn 0] getMaster] getWidth] * $to_um}]
set sram_height [expr {[[[lindex $corner_turn 0] getMaster] getHeight] * $to_um}]
set coefficient_height [expr {[[[lindex $coefficient 0] getMaster] getHeight] * $to_um}]

set middle [expr {$core_left + $core_width / 2}]

proc on_grid {value pitch origin} {
    expr {$origin + $pitch * round(($value - $origin) / $pitch)}
}

# corner turn: columns either side of the gap, lower row mirrored (pins up), upper row pins down
set west [on_grid [expr {$middle - $column_gap / 2 - $sram_width}] $site_width $core_left]
set east [on_grid [expr {$middle + $column_gap / 2}] $site_width $core_left]
set lower $core_bottom
set upper [on_grid [expr {$core_bottom + $sram_height + $channel}] $row_height $core_bottom]
set corner_turn_top [expr {$upper + $sram_height}]
foreach inst $corner_turn x [list $west $west $east $east] y [list $lower $upper $lower $upper] \
        orientation {MX R0 MX R0} {
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
}

# coefficient SRAMs: north-west, face to face, east edge at the free strip
set coefficient_x [on_grid [expr {$middle - $strip / 2 - $sram_width}] $site_width $core_left]
set coefficient_upper [on_grid [expr {$core_top - $coefficient_height}] $row_height $core_bottom]
if {$coefficient_upper + $coefficient_height > $core_top} {
    set coefficient_upper [expr {$coefficient_upper - $row_height}]
}
set coefficient_lower [on_grid [expr {$coefficient_upper - $coefficient_channel - $coefficient_height}] \
    $row_height $core_bottom]
place_macro -macro_name [[lindex $coefficient 0] getName] -location [list $coefficient_x $coefficient_upper] \
    -orientation R0 -exact
place_macro -macro_name [[lindex $coefficient 1] getName] -location [list $coefficient_x $coefficient_lower] \
    -orientation MX -exact
if {$coefficient_x < $core_left || $coefficient_lower < $corner_turn_top + $halo} {
    error "floorplan: the coefficient SRAMs do not fit the north-west corner"
}
foreach inst [concat $corner_turn $coefficient] { $inst setPlacementStatus FIRM }

# no rows under the SRAMs and within the halo around them
cut_rows -halo_width_x $halo -halo_width_y $halo

# pins: sample stream west beside the window, spectrum stream east at the channel, register
# port, clocks, resets and scan at the north middle
proc ports_like {patterns} {
    set names {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        foreach pattern $patterns {
            if {[string match $pattern [$bterm getName]]} { lappend names [$bterm getName]; break }
        }
    }
    return $names
}
set window_bottom [expr {$corner_turn_top + $halo}]
set window_top [expr {$coefficient_lower - $halo}]
set pin_regions [list \
    {s_axis_*} left [expr {$window_bottom + 10}] [expr {$window_top - 10}] \
    {m_axis_*} right [expr {$core_bottom + $sram_height + 10}] [expr {$upper - 10}] \
    {clk cfg_clk rst_n cfg_rst_n} top [expr {$middle - 10}] [expr {$middle + 10}] \
    {cfg_req cfg_we cfg_addr* cfg_wdata* cfg_ack cfg_rdata*} top [expr {$middle - $strip / 2 + 5}] [expr {$middle - 10}] \
    {scan_*} top [expr {$middle + 10}] [expr {$middle + $strip / 2 - 5}]]
# the spans of the integration notes; pin centres keep 0.5 um inside them, so that the pins,
# 0.2 um wide, lie wholly within
foreach {patterns edge low high} $pin_regions {
    set_io_pin_constraint -pin_names [ports_like $patterns] -region $edge:[expr {$low + 0.5}]-[expr {$high - 0.5}]
    puts [format "floorplan: pins %s on the %s edge within %.2f to %.2f um" $patterns $edge $low $high]
}
# Release 2.0 (FLOW_PIN_PLACES) takes each pin's place and shape from release 1.2's, within the
# same spans: the placer would otherwise order them by the new netlist's cells.
if {[info exists ::env(FLOW_PIN_PLACES)] && $::env(FLOW_PIN_PLACES) ne ""} {
    source $::env(FLOW_PIN_PLACES)
    foreach bterm [$block getBTerms] {
        foreach bpin [$bterm getBPins] { $bpin setPlacementStatus PLACED }
    }
    puts "floorplan: pins placed from $::env(FLOW_PIN_PLACES)"
} else {
    place_pins -hor_layers Metal3 -ver_layers Metal4 -min_distance 2 -min_distance_in_tracks
}

# soft region for the window register file in the west of the north band; other cells and
# repair buffers may stand in it too
set window_cells {}
set window_area 0.0
foreach inst [$block getInsts] {
    if {![string match u_window/* [$inst getName]]} continue
    lappend window_cells $inst
    set master [$inst getMaster]
    set window_area [expr {$window_area + [$master getWidth] * [$master getHeight] * $to_um * $to_um}]
}
set window_height [expr {$window_top - $window_bottom}]
set window_width [expr {$window_area / $::env(WINDOW_DENSITY) / $window_height}]
set region [odb::dbRegion_create $block window]
odb::dbBox_create $region [expr {int($core_left / $to_um)}] [expr {int($window_bottom / $to_um)}] \
    [expr {int(($core_left + $window_width) / $to_um)}] [expr {int($window_top / $to_um)}]
set group [odb::dbGroup_create $region window]
foreach inst $window_cells { $group addInst $inst }
puts [format "floorplan: window region %.0f x %.0f um for %d cells of %.0f um2" \
    $window_width $window_height [llength $window_cells] $window_area]

save_stage 1_floorplan

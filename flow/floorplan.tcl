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
# Release 3.0 (FLOW_COMPACT): the compact derivative's core of 4,145 sites by 329 rows (1.6 to 1),
# sized for 70% starting utilization of release 2.1's netlist, with release 1.0's margins. The
# channel between the corner-turn rows is sized from the FFT engine's placed area in release 2.1
# (159,319 um2 after layout, 0.58 of a 45-row channel), the rows gained going to the north band.
# The coefficient SRAMs stand one each side of the north-middle strip against the north edge,
# pins south, each over the two lanes whose bits it holds and their bank slices; the window takes
# the west strip beside the upper corner-turn row and the band's west end.
set compact [expr {[info exists ::env(FLOW_COMPACT)] && $::env(FLOW_COMPACT)}]
if {$compact} {
    set core_width [expr {4145 * $site_width}]
    set core_height [expr {329 * $row_height}]
    set channel [expr {$::env(FLOW_CHANNEL_ROWS) * $row_height}]
}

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

# corner turn: columns either side of the gap, lower row mirrored (pins up), upper row pins down.
# Release 3.0: the columns stand FLOW_COLUMN_SHIFT um east of the middle, so that the west strip
# takes the window as one rectangle; the east strip keeps room for the output logic.
set column_shift 0.0
if {$compact} {
    set column_shift $::env(FLOW_COLUMN_SHIFT)
}
set west [on_grid [expr {$middle - $column_gap / 2 - $sram_width + $column_shift}] $site_width $core_left]
set east [on_grid [expr {$middle + $column_gap / 2 + $column_shift}] $site_width $core_left]
set lower $core_bottom
set upper [on_grid [expr {$core_bottom + $sram_height + $channel}] $row_height $core_bottom]
set corner_turn_top [expr {$upper + $sram_height}]
foreach inst $corner_turn x [list $west $west $east $east] y [list $lower $upper $lower $upper] \
        orientation {MX R0 MX R0} {
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
}

# coefficient SRAMs: north-west, face to face, east edge at the free strip
if {$compact} {
    # Release 3.0: one each side of the strip against the north edge, pins south; the first holds
    # the lower lanes' bits, the second the upper lanes'
    set coefficient_y [on_grid [expr {$core_top - $coefficient_height}] $row_height $core_bottom]
    if {$coefficient_y + $coefficient_height > $core_top} {
        set coefficient_y [expr {$coefficient_y - $row_height}]
    }
    set coefficient_west [on_grid [expr {$middle - $strip / 2 - $sram_width}] $site_width $core_left]
    set coefficient_east [on_grid [expr {$middle + $strip / 2}] $site_width $core_left]
    foreach inst $coefficient x [list $coefficient_west $coefficient_east] {
        place_macro -macro_name [$inst getName] -location [list $x $coefficient_y] -orientation R0 -exact
    }
    if {$coefficient_west < $core_left || $coefficient_east + $sram_width > $core_right
            || $coefficient_y < $corner_turn_top + $halo} {
        error "floorplan: the coefficient SRAMs do not fit the north band"
    }
    # names that the window, pins and slices below share with release 2.1's arrangement
    set coefficient_x $coefficient_west
    set coefficient_lower $coefficient_y
    set coefficient_upper $coefficient_y
} else {
    set coefficient_x [on_grid [expr {$middle - $strip / 2 - $sram_width}] $site_width $core_left]
    set coefficient_upper [on_grid [expr {$core_top - $coefficient_height}] $row_height $core_bottom]
    if {$coefficient_upper + $coefficient_height > $core_top} {
        set coefficient_upper [expr {$coefficient_upper - $row_height}]
    }
    set coefficient_lower [on_grid [expr {$coefficient_upper - $coefficient_channel - $coefficient_height}] \
        $row_height $core_bottom]
    place_macro -macro_name [[lindex $coefficient 0] getName] -location [list $coefficient_x $coefficient_upper] \
        -orientation R0 -exact
    # Release 2.1 (FLOW_BANK_DENSITY): the lower SRAM faces its pins south, to the bank and the
    # lanes that it serves, so that only the upper SRAM's pins share the channel between them.
    set coefficient_lower_orientation MX
    if {[info exists ::env(FLOW_BANK_DENSITY)] && $::env(FLOW_BANK_DENSITY) ne ""} {
        set coefficient_lower_orientation R0
    }
    place_macro -macro_name [[lindex $coefficient 1] getName] -location [list $coefficient_x $coefficient_lower] \
        -orientation $coefficient_lower_orientation -exact
    if {$coefficient_x < $core_left || $coefficient_lower < $corner_turn_top + $halo} {
        error "floorplan: the coefficient SRAMs do not fit the north-west corner"
    }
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
# Release 2.1 (FLOW_BANK_DENSITY): the lower coefficient SRAM faces its pins south, and two
# rows below them stay clear of the placement regions, for the cells that drive and load them
set pin_rows 0.0
if {[info exists ::env(FLOW_BANK_DENSITY)] && $::env(FLOW_BANK_DENSITY) ne ""} {
    set pin_rows [expr {$::env(FLOW_PIN_ROWS) * $row_height}]
    set window_top [expr {$window_top - $pin_rows}]
}
# Release 3.0: the window reaches down the west strip to the upper corner-turn row's foot
# Release 3.0: the window stands in the west strip, down to about the upper corner-turn row's foot
if {$compact} {
    set window_bottom $upper
}
# Release 3.0: the north spans centre on the Metal4 track nearest the middle, which falls between
# two tracks on this outline, so that release 2.1's pins keep their places within their spans
set pin_middle $middle
if {$compact} {
    set pin_middle [expr {0.48 * round($middle / 0.48)}]
}
set pin_regions [list \
    {s_axis_*} left [expr {$window_bottom + 10}] [expr {$window_top - 10}] \
    {m_axis_*} right [expr {$core_bottom + $sram_height + 10}] [expr {$upper - 10}] \
    {clk cfg_clk rst_n cfg_rst_n} top [expr {$pin_middle - 10}] [expr {$pin_middle + 10}] \
    {cfg_req cfg_we cfg_addr* cfg_wdata* cfg_ack cfg_rdata*} top [expr {$pin_middle - $strip / 2 + 5}] [expr {$pin_middle - 10}] \
    {scan_*} top [expr {$pin_middle + 10}] [expr {$pin_middle + $strip / 2 - 5}]]
# the spans of the integration notes; pin centres keep 0.5 um inside them, so that the pins,
# 0.2 um wide, lie wholly within
foreach {patterns edge low high} $pin_regions {
    set_io_pin_constraint -pin_names [ports_like $patterns] -region $edge:[expr {$low + 0.5}]-[expr {$high - 0.5}]
    puts [format "floorplan: pins %s on the %s edge within %.2f to %.2f um" $patterns $edge $low $high]
}
# Release 2.0 (FLOW_PIN_PLACES) takes each pin's place and shape from release 1.2's, within the
# same spans: the placer would otherwise order them by the new netlist's cells.
if {$compact} {
    # Release 3.0 keeps release 2.1's pins in their order along each edge, each edge's row of pins
    # moved into its new span: the north row by the shift of the middle, the west row centred in
    # its span, the east row into its span, closed up where the span is shorter. Each pin keeps
    # its layer, shape and distance from its edge, on the layer's track grid, at least its old
    # least distance from its neighbour.
    set die_width [expr {$core_right + $margin_x}]
    set die_height [expr {$core_top + $margin_y}]
    set edge_rows [dict create]
    set source [open $::env(FLOW_PIN_PLACES)]
    foreach line [split [read $source] "\n"] {
        if {[string match "#*" $line] || [string trim $line] eq ""} continue
        if {![regexp {^place_pin -pin_name \{(\S+)\} -layer (\S+) -location \{(\S+) (\S+)\} -pin_size \{(\S+) (\S+)\}$} \
                $line -> name layer x y width height]} {
            error "floorplan: unread pin place: $line"
        }
        dict lappend edge_rows $layer [list $name $x $y $width $height]
    }
    close $source
    set north {}
    set west_row {}
    set east_row {}
    foreach pin [dict get $edge_rows Metal4] { lappend north $pin }
    set east_x 0.0
    foreach pin [dict get $edge_rows Metal3] { set east_x [expr {max($east_x, [lindex $pin 1])}] }
    foreach pin [dict get $edge_rows Metal3] {
        if {[lindex $pin 1] < $east_x / 2} { lappend west_row $pin } else { lappend east_row $pin }
    }
    set spans [dict create]
    foreach {patterns edge low high} $pin_regions { dict set spans [lindex $patterns 0] [list $low $high] }
    proc move_row {row axis low high pitch {shift ""}} {
        set row [lsort -real -index [expr {$axis eq "x" ? 1 : 2}] $row]
        set index [expr {$axis eq "x" ? 1 : 2}]
        set first [lindex $row 0 $index]
        set last [lindex $row end $index]
        set least 1e9
        for {set i 1} {$i < [llength $row]} {incr i} {
            set least [expr {min($least, [lindex $row $i $index] - [lindex $row [expr {$i - 1}] $index])}]
        }
        set scale [expr {min(1.0, ($high - $low - 2 * $pitch) / ($last - $first))}]
        if {$shift eq ""} {
            set shift [expr {($low + $high) / 2 - ($first + $last) / 2 * $scale}]
        }
        set placed {}
        set previous -1e9
        foreach pin $row {
            set value [expr {$pitch * round(($shift + [lindex $pin $index] * $scale) / $pitch)}]
            set value [expr {min(max($value, $pitch * ceil($low / $pitch - 0.001)), $pitch * floor($high / $pitch + 0.001))}]
            if {$value - $previous < $least - 0.001} {
                set value [expr {$pitch * ceil(($previous + $least - 0.001) / $pitch)}]
            }
            if {$value < $low - 0.001 || $value > $high + 0.001} {
                error "floorplan: pin [lindex $pin 0] at $value um falls outside its span $low to $high um"
            }
            lappend placed [lreplace $pin $index $index $value]
            set previous $value
        }
        return $placed
    }
    # north: the row's middle to the spans' middle, on the track grid, each pin in its own span;
    # a pin's outer edge stays on the die's edge
    set north_x [lsort -real [lmap pin $north { lindex $pin 1 }]]
    set shift [expr {0.48 * round(($pin_middle - ([lindex $north_x 0] + [lindex $north_x end]) / 2) / 0.48)}]
    set placed {}
    foreach pin [move_row $north x -1e9 1e9 0.48 $shift] {
        lset pin 2 [expr {$die_height - [lindex $pin 4] / 2}]
        foreach {patterns edge low high} $pin_regions {
            if {$edge ne "top" || [lsearch -exact [ports_like $patterns] [lindex $pin 0]] < 0} continue
            if {[lindex $pin 1] < $low + 0.5 - 0.001 || [lindex $pin 1] > $high - 0.5 + 0.001} {
                error "floorplan: pin [lindex $pin 0] at [lindex $pin 1] um falls outside its span $low to $high um"
            }
        }
        lappend placed $pin
    }
    lassign [dict get $spans s_axis_*] low high
    foreach pin [move_row $west_row y [expr {$low + 0.5}] [expr {$high - 0.5}] 0.42] {
        lset pin 1 [expr {[lindex $pin 3] / 2}]
        lappend placed $pin
    }
    lassign [dict get $spans m_axis_*] low high
    foreach pin [move_row $east_row y [expr {$low + 0.5}] [expr {$high - 0.5}] 0.42] {
        lset pin 1 [expr {$die_width - [lindex $pin 3] / 2}]
        lappend placed $pin
    }
    foreach pin $placed {
        lassign $pin name x y width height
        place_pin -pin_name $name -layer [expr {[lsearch -exact -index 0 $north $name] >= 0 ? "Metal4" : "Metal3"}] \
            -location [list $x $y] -pin_size [list $width $height]
    }
    foreach bterm [$block getBTerms] {
        foreach bpin [$bterm getBPins] { $bpin setPlacementStatus PLACED }
    }
    puts "floorplan: [llength $placed] pins moved from $::env(FLOW_PIN_PLACES) into the spans above"
} elseif {[info exists ::env(FLOW_PIN_PLACES)] && $::env(FLOW_PIN_PLACES) ne ""} {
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
if {$compact} {
    # Release 3.0: one rectangle the west strip's width, down from the rows kept by the west
    # coefficient SRAM's pins, beside the upper corner-turn row and the band's west end
    set region [odb::dbRegion_create $block window]
    set window_width [expr {$west - $halo - $core_left}]
    set window_height [expr {$row_height * ceil($window_area / $::env(WINDOW_DENSITY) / $window_width / $row_height)}]
    set window_bottom [expr {$window_top - $window_height}]
    odb::dbBox_create $region [expr {int($core_left / $to_um)}] [expr {int($window_bottom / $to_um)}] \
        [expr {int(($core_left + $window_width) / $to_um)}] [expr {int($window_top / $to_um)}]
    puts [format "floorplan: window region %.0f x %.0f um at (%.1f, %.1f) for %d cells of %.0f um2" \
        $window_width $window_height $core_left $window_bottom [llength $window_cells] $window_area]
    set group [odb::dbGroup_create $region window]
    foreach inst $window_cells { $group addInst $inst }
} else {
    set region [odb::dbRegion_create $block window]
    set window_height [expr {$window_top - $window_bottom}]
    set window_width [expr {$window_area / $::env(WINDOW_DENSITY) / $window_height}]
    odb::dbBox_create $region [expr {int($core_left / $to_um)}] [expr {int($window_bottom / $to_um)}] \
        [expr {int(($core_left + $window_width) / $to_um)}] [expr {int($window_top / $to_um)}]
    puts [format "floorplan: window region %.0f x %.0f um for %d cells of %.0f um2" \
        $window_width $window_height [llength $window_cells] $window_area]
    set group [odb::dbGroup_create $region window]
    foreach inst $window_cells { $group addInst $inst }
}

# Release 2.1 (FLOW_BANK_DENSITY): soft regions for the coefficient bank under the coefficient
# SRAMs, from the window region's east edge to the SRAMs' east edge, one slice a lane in lane
# order from west to east. A slice holds the lane's bits of every bank word, of the capture
# register beside the SRAMs that fills them and of the bank's word index, and the lane's
# coefficient register, which loads from them; the bank's other control stays free.
if {[info exists ::env(FLOW_BANK_DENSITY)] && $::env(FLOW_BANK_DENSITY) ne ""} {
    # The channel between the coefficient SRAMs is left to the wires of the upper SRAM's pins: a
    # placement blockage over it, but for two rows next to the pins, where the cells that drive
    # and load them stand. Cells placed across the channel (repair and placement buffers, with a
    # soft blockage) drew other logic's wires across its edges, which only the channel's ends
    # and Metal5 over the SRAMs can carry, and detailed routing did not close there.
    set channel_top [expr {$coefficient_upper - $halo - $pin_rows}]
    if {!$compact} {
        set channel_blockage [odb::dbBlockage_create $block [expr {int($coefficient_x / $to_um)}] \
            [expr {int(($coefficient_lower + $coefficient_height) / $to_um)}] \
            [expr {int(($coefficient_x + $sram_width) / $to_um)}] [expr {int($channel_top / $to_um)}]]
        puts [format "floorplan: placement blockage over the coefficient channel, %.1f to %.1f um" \
            [expr {$coefficient_lower + $coefficient_height}] $channel_top]
    }

    set slice_cells [dict create]
    set slice_area [dict create]
    set bank_bits {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[regexp {^gen_lane\\\[(\d+)\\\]\.u_lane\.coefficient_[iq]\\\[} $name -> lane]} {
            dict lappend slice_cells $lane $inst
        } elseif {[regexp {^(u_coef_bank\.bank_word|u_coef_bank\.lane_index|u_coef_bank\.lane_hit|u_coef_mem\.read_word)\\\[(\d+)\\\]} $name -> kind bit]} {
            lappend bank_bits [list $inst $kind $bit]
        }
    }
    set lane_count [llength [dict keys $slice_cells]]
    if {$lane_count == 0 || [llength $bank_bits] == 0} {
        error "floorplan: FLOW_BANK_DENSITY is set, but the netlist has no coefficient bank"
    }
    set index_bits [expr {[llength [lsearch -all -index 1 $bank_bits u_coef_bank.lane_index]] / $lane_count}]
    foreach item $bank_bits {
        lassign $item inst kind bit
        switch $kind {
            u_coef_bank.bank_word { set lane [expr {($bit % ($lane_count * 20)) / 20}] }
            u_coef_bank.lane_index { set lane [expr {$bit / $index_bits}] }
            default { set lane [expr {$bit / ($kind eq "u_coef_mem.read_word" ? 20 : 1)}] }
        }
        dict lappend slice_cells $lane $inst
    }
    # The register port's read of a coefficient joins the middle slices: the half of its read
    # data register next to each, which loads from all four slices.
    set middle_lanes [list [expr {($lane_count - 1) / 2}] [expr {$lane_count / 2}]]
    foreach inst [$block getInsts] {
        if {[regexp {^u_coef_mem\.coef_read_data\\\[(\d+)\\\]} [$inst getName] -> bit]} {
            dict lappend slice_cells [lindex $middle_lanes [expr {$bit < 10 ? 0 : 1}]] $inst
        }
    }
    # The select in front of each coefficient register joins its slice: the logic of the
    # register's input cone, back to registers, SRAMs and ports. Left free, the placer pulls it
    # to the SRAMs' read-data pins in the channel between them, with the bank's nets behind it.
    set taken [dict create]
    foreach lane [dict keys $slice_cells] {
        set front {}
        foreach inst [dict get $slice_cells $lane] {
            if {[string match gen_lane* [$inst getName]] || [string match u_coef_mem.coef_read_data* [$inst getName]]} {
                lappend front $inst
            }
        }
        while {[llength $front] > 0} {
            set next {}
            foreach inst $front {
                set register [[$inst getMaster] isSequential]
                foreach iterm [$inst getITerms] {
                    if {![$iterm isInputSignal]} continue
                    if {$register && [[$iterm getMTerm] getName] ne "D"} continue
                    set net [$iterm getNet]
                    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
                    foreach driver [$net getITerms] {
                        if {![$driver isOutputSignal]} continue
                        set cell [$driver getInst]
                        set cell_master [$cell getMaster]
                        if {[$cell_master isBlock] || [$cell_master isSequential]} continue
                        if {[dict exists $taken [$cell getName]]} continue
                        dict set taken [$cell getName] $lane
                        dict lappend slice_cells $lane $cell
                        lappend next $cell
                    }
                }
            }
            set front $next
        }
    }
    foreach lane [dict keys $slice_cells] {
        puts [format "floorplan: bank slice of lane %d takes %d cells of its coefficient register's select" \
            $lane [llength [lsearch -all [dict values $taken] $lane]]]
        dict set slice_area $lane 0.0
        foreach inst [dict get $slice_cells $lane] {
            set master [$inst getMaster]
            dict set slice_area $lane [expr {[dict get $slice_area $lane] + [$master getWidth] * [$master getHeight] * $to_um * $to_um}]
        }
    }
    set lanes [lsort -integer [dict keys $slice_cells]]
    if {[llength $lanes] == 0} {
        error "floorplan: FLOW_BANK_DENSITY is set, but the netlist has no coefficient bank"
    }
    set bank_top [expr {$coefficient_lower - $halo - $pin_rows}]
    # the slices' spans: release 2.1's one under the stack, from the window to the SRAMs' east
    # edge; release 3.0's one under each SRAM for the lanes whose bits it holds, the west one from
    # the window's band part
    if {$compact} {
        set low_lanes [expr {[llength $lanes] / 2}]
        set spans [list [list [lrange $lanes 0 [expr {$low_lanes - 1}]] [expr {$core_left + $window_width + $halo}] \
                [expr {$coefficient_west + $sram_width}]] \
            [list [lrange $lanes $low_lanes end] $coefficient_east [expr {$coefficient_east + $sram_width}]]]
    } else {
        set spans [list [list $lanes [expr {$core_left + $window_width + $halo}] [expr {$coefficient_x + $sram_width}]]]
    }
    set slice_place [dict create]
    foreach span $spans {
        lassign $span span_lanes bank_west bank_east
        set slice_width [expr {($bank_east - $bank_west) / [llength $span_lanes]}]
        set largest 0.0
        foreach lane $span_lanes { set largest [expr {max($largest, [dict get $slice_area $lane])}] }
        set bank_height [expr {$row_height * ceil($largest / $::env(FLOW_BANK_DENSITY) / $slice_width / $row_height)}]
        foreach lane $span_lanes position [lsearch -all $span_lanes *] {
            dict set slice_place $lane [list [expr {$bank_west + $position * $slice_width}] $slice_width $bank_height]
        }
    }
    foreach lane $lanes {
        lassign [dict get $slice_place $lane] west slice_width bank_height
        set bank_bottom [expr {$bank_top - $bank_height}]
        set region [odb::dbRegion_create $block bank_lane_$lane]
        odb::dbBox_create $region [expr {int($west / $to_um)}] [expr {int($bank_bottom / $to_um)}] \
            [expr {int(($west + $slice_width) / $to_um)}] [expr {int($bank_top / $to_um)}]
        set group [odb::dbGroup_create $region bank_lane_$lane]
        foreach inst [dict get $slice_cells $lane] { $group addInst $inst }
        puts [format "floorplan: bank slice of lane %d, %.0f x %.0f um at (%.1f, %.1f), %d cells of %.0f um2, density %.2f" \
            $lane $slice_width $bank_height $west $bank_bottom [llength [dict get $slice_cells $lane]] \
            [dict get $slice_area $lane] [expr {[dict get $slice_area $lane] / ($slice_width * $bank_height)}]]
    }
}

save_stage 1_floorplan

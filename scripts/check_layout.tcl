set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $platform/lef/RM_IHPSG13_1P_1024x64_c2_bm_bist.lef
read_lef $platform/lef/RM_IHPSG13_1P_64x64_c2_bm_bist.lef
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
# the kit's own SRAM Liberty files
set sram_lib_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
read_liberty $sram_lib_dir/RM_IHPSG13_1P_1024x64_c2_bm_bist_slow_1p08V_125C.lib
read_liberty $sram_lib_dir/RM_IHPSG13_1P_64x64_c2_bm_bist_slow_1p08V_125C.lib
# CHECK_MODE floorplan judges the outline and the starting utilization, func the placed
# design against every target, shift the constraints alone
read_db $::env(CHECK_DATABASE)
foreach sdc $::env(CHECK_SDC) { read_sdc $sdc }

set block [ord::get_db_block]
set to_um [expr {1.0 / [$block getDbUnitsPerMicron]}]
source scripts/spare_cells.tcl
spare_survey $block
set misses 0
set checked 0

proc expect {condition text} {
    incr ::checked
    if {[uplevel 1 [list expr $condition]]} {
        puts "pass: $text"
    } else {
        puts "MISS: $text"
        incr ::misses
    }
}

proc box_um {box} {
    lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { expr {$value * $::to_um} }
}

# constraints: every object that the SDC names exists, every endpoint is constrained
set sdc_text [join [lmap sdc $::env(CHECK_SDC) { read [open $sdc] }] \n]
set query {\[get_(ports|clocks|pins|cells|nets) (\{[^\}]*\}|[^\s\]]+)\]}
foreach {whole kind pattern} [regexp -all -inline $query $sdc_text] {
    foreach name [lindex $pattern 0] {
        expect {[llength [get_$kind -quiet $name]] > 0} "constraint object get_$kind $name exists"
    }
}

# Unused spare cells are left out here and from the scan chains below: their flops sit on no
# chain and take no clock. A used spare is checked as any other cell. The set-up check writes
# each finding on a line, with the pins that it names indented below; a finding that names only
# pins of unused spares is left out.
set setup_clean [sta::with_output_to_variable setup_text {
    check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks
}]
set setup_findings {}
set spare_pins 0
foreach line [split $setup_text \n] {
    set item [string trim $line]
    if {$item eq ""} continue
    if {![string is space [string index $line 0]] || [llength $setup_findings] == 0} {
        lappend setup_findings [list $item {} 0]
    } elseif {[regexp {^(.+)/[^/]+$} $item - owner] && [spare_unused $owner]} {
        lset setup_findings end 2 [expr {[lindex $setup_findings end 2] + 1}]
        incr spare_pins
    } else {
        lset setup_findings end 1 [concat [lindex $setup_findings end 1] [list $item]]
    }
}
set setup_findings [lmap finding $setup_findings {
    lassign $finding text pins spares
    expr {[llength $pins] || $spares == 0 ? "$text [lrange $pins 0 4]" : [continue]}
}]
expect {$setup_clean || ([llength $setup_findings] == 0 && $spare_pins > 0)} \
    [string trim "no unconstrained endpoint, unclocked register, loop or bad generated clock ($::env(CHECK_SDC);\
    $spare_pins pins of unused spares left out) [join $setup_findings {; }]"]

proc finish {} {
    puts "check_layout: $::checked checks, $::misses missed"
    exit [expr {$::misses ? 1 : 0}]
}
if {$::env(CHECK_MODE) eq "shift"} finish

# outline and utilization
lassign [box_um [$block getCoreArea]] core_left core_bottom core_right core_top
set core_width [expr {$core_right - $core_left}]
set core_height [expr {$core_top - $core_bottom}]
set middle [expr {($core_left + $core_right) / 2}]
expect {abs($core_width / $core_height - 1.6) < 0.01} [format "core aspect %.3f is 1.6" [expr {$core_width / $core_height}]]

# the outline fixed at RTL freeze, or release 3.0's compact outline (FLOW_COMPACT)
set compact [expr {[info exists ::env(FLOW_COMPACT)] && $::env(FLOW_COMPACT)}]
lassign {2246.40 1413.72 2226.24 1391.04} frozen_die_width frozen_die_height frozen_core_width frozen_core_height
if {$compact} {
    lassign {2009.76 1266.30 1989.60 1243.62} frozen_die_width frozen_die_height frozen_core_width frozen_core_height
}
lassign [box_um [$block getDieArea]] die_left die_bottom die_right die_top
set die_width [expr {$die_right - $die_left}]
set die_height [expr {$die_top - $die_bottom}]
expect {abs($die_width - $frozen_die_width) < 0.005 && abs($die_height - $frozen_die_height) < 0.005} \
    [format "die measured %.2f x %.2f um, frozen %.2f x %.2f um" $die_width $die_height $frozen_die_width $frozen_die_height]
expect {abs($core_width - $frozen_core_width) < 0.005 && abs($core_height - $frozen_core_height) < 0.005} \
    [format "core measured %.2f x %.2f um, frozen %.2f x %.2f um" $core_width $core_height $frozen_core_width \
        $frozen_core_height]

# utilization as the project defines it: cells and SRAMs over the core, fill and decap cells
# (which the final layout adds in every free site) not counted
set cell_area 0.0
set macro_area 0.0
set fill_area 0.0
set fill_count 0
set macros {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] * $to_um * $to_um}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        lappend macros $inst
    } elseif {[regexp {^sg13g2_(fill|decap)_} [$master getName]]} {
        set fill_area [expr {$fill_area + $area}]
        incr fill_count
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
set utilization [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]
set fill_note [format "%d fill and decap cells of %.0f um2 not counted" $fill_count $fill_area]
puts [format "utilization %.1f%%: cells %.0f um2, macros %.0f um2, core %.0f x %.0f um, %s" \
    $utilization $cell_area $macro_area $core_width $core_height $fill_note]
# The outline was sized at release 1.0's RTL freeze for 53%; release 2.0 keeps that outline with
# a larger netlist and states its own starting figure (CHECK_START_UTILIZATION, 53.8%).
if {$::env(CHECK_MODE) eq "floorplan"} {
    set planned [expr {[info exists ::env(CHECK_START_UTILIZATION)] && $::env(CHECK_START_UTILIZATION) ne "" ? \
        $::env(CHECK_START_UTILIZATION) : 53.0}]
    expect {abs($utilization - $planned) <= 0.5} [format "starting utilization %.1f%% is %s%%" $utilization $planned]
    finish
}
# release 3.0 starts at 70%
lassign [expr {$compact ? {70.0 80.0} : {50.0 65.0}}] least most
expect {$utilization >= $least && $utilization <= $most} \
    [format "utilization %.1f%% within %.0f to %.0f%% (%s)" $utilization $least $most $fill_note]

# macros: six SRAMs inside the core, fixed, apart, in the planned rows and orientations
proc sorted_macros {master} {
    set found [lmap inst $::macros { expr {[[$inst getMaster] getName] eq $master ? $inst : [continue]} }]
    lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found
}
set corner_turn [sorted_macros RM_IHPSG13_1P_1024x64_c2_bm_bist]
set coefficient [sorted_macros RM_IHPSG13_1P_64x64_c2_bm_bist]
expect {[llength $corner_turn] == 4 && [llength $coefficient] == 2} "four corner-turn and two coefficient SRAMs"
foreach inst $macros {
    lassign [box_um [$inst getBBox]] left bottom right top
    set name [$inst getName]
    expect {$left >= $core_left && $right <= $core_right && $bottom >= $core_bottom && $top <= $core_top} \
        "$name lies inside the core"
    expect {[$inst getPlacementStatus] in {FIRM LOCKED COVER}} "$name is fixed"
    lassign [$inst getLocation] x y
    expect {$x % 5 == 0 && $y % 5 == 0} "$name is on the manufacturing grid"
    foreach other $macros {
        if {$other eq $inst} continue
        lassign [box_um [$other getBBox]] other_left other_bottom other_right other_top
        expect {$right <= $other_left || $left >= $other_right || $top <= $other_bottom || $bottom >= $other_top} \
            "$name does not overlap [$other getName]"
    }
}
lassign $corner_turn half0_lower half0_upper half1_lower half1_upper
foreach inst [list $half0_lower $half1_lower] {
    expect {[$inst getOrient] eq "MX"} "[$inst getName] in the lower row is mirrored, pins up"
    lassign [box_um [$inst getBBox]] left bottom right top
    expect {abs($bottom - $core_bottom) < 1.0} "[$inst getName] stands on the south edge"
}
foreach inst [list $half0_upper $half1_upper] {
    expect {[$inst getOrient] eq "R0"} "[$inst getName] in the upper row faces down"
}
lassign [box_um [$half0_lower getBBox]] west_left - west_right lower_top
lassign [box_um [$half1_lower getBBox]] east_left
lassign [box_um [$half0_upper getBBox]] - upper_bottom - upper_top
lassign [box_um [$half1_upper getBBox]] upper_east_left
expect {abs($west_left - [lindex [box_um [$half0_upper getBBox]] 0]) < 1.0 && abs($east_left - $upper_east_left) < 1.0} \
    "each half forms one column"
set gap [expr {$east_left - $west_right}]
expect {$gap >= 50.0 && $gap <= 70.0} [format "gap between the columns %.1f um, about 60" $gap]
# release 3.0's columns stand FLOW_COLUMN_SHIFT um east of the middle
set column_shift [expr {$compact ? $::env(FLOW_COLUMN_SHIFT) : 0.0}]
expect {abs(($west_right + $east_left) / 2 - $middle - $column_shift) < 5.0} \
    [format "the corner-turn block is centred %.0f um east of the middle" $column_shift]
set channel [expr {$upper_bottom - $lower_top}]
expect {$channel >= 180.0 && $channel <= 200.0} [format "channel between the rows %.1f um, 180 to 200" $channel]
lassign $coefficient coefficient_upper coefficient_lower
lassign [box_um [$coefficient_upper getBBox]] c_upper_left c_upper_bottom c_upper_right c_upper_top
lassign [box_um [$coefficient_lower getBBox]] c_lower_left c_lower_bottom c_lower_right c_lower_top
if {$compact} {
    # release 3.0: the first west and the second east of the north-middle strip, both against
    # the north edge, pins down to their lanes
    foreach inst $coefficient top [list $c_upper_top $c_lower_top] {
        expect {[$inst getOrient] eq "R0" && $core_top - $top < 4.0} "[$inst getName] against the north edge, pins down"
    }
    expect {$c_upper_right < $middle - 125.0 && $c_lower_left > $middle + 125.0 && $c_upper_bottom > $upper_top} \
        "coefficient SRAMs either side of the north-middle strip"
} else {
    expect {[$coefficient_upper getOrient] eq "R0" && $core_top - $c_upper_top < 4.0} \
        "[$coefficient_upper getName] against the north edge, pins down"
    # release 2.1 (FLOW_BANK_DENSITY) turns the lower one to face its pins south, to the bank
    if {[info exists ::env(FLOW_BANK_DENSITY)] && $::env(FLOW_BANK_DENSITY) ne ""} {
        expect {[$coefficient_lower getOrient] eq "R0" && $c_lower_top < $c_upper_bottom} \
            "[$coefficient_lower getName] below it, pins down to the bank"
    } else {
        expect {[$coefficient_lower getOrient] eq "MX" && $c_lower_top < $c_upper_bottom} \
            "[$coefficient_lower getName] below it, mirrored, pins up"
    }
    expect {$c_upper_right < $middle && $c_lower_bottom > $upper_top} "coefficient SRAMs in the north-west band"
}

# keep-outs: the strip at the north middle down to the gap, the gap, and the halos
set strip_left [expr {$middle - 125.0}]
set strip_right [expr {$middle + 125.0}]
foreach inst $macros {
    lassign [box_um [$inst getBBox]] left bottom right top
    expect {$right <= $strip_left || $left >= $strip_right || $top <= $upper_top} \
        "[$inst getName] stays out of the north-middle strip"
    expect {$right <= $west_right || $left >= $east_left} "[$inst getName] stays out of the gap"
}
set inside_halo 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    lassign [box_um [$inst getBBox]] left bottom right top
    foreach macro $macros {
        lassign [box_um [$macro getBBox]] m_left m_bottom m_right m_top
        if {$right > $m_left - 2.0 && $left < $m_right + 2.0 && $top > $m_bottom - 2.0 && $bottom < $m_top + 2.0} {
            incr inside_halo
        }
    }
}
expect {$inside_halo == 0} "no cell within 2 um of an SRAM ($inside_halo found)"
expect {[$block findRegion window] ne "NULL"} "the window has its placement region"
if {[$block findRegion window] ne "NULL"} {
    expect {[[$block findRegion window] getRegionType] ne "EXCLUSIVE"} "the window's region is not exclusive"
}

# pins on their edges
proc pin_box {name} {
    set bterm [[ord::get_db_block] findBTerm $name]
    box_um [$bterm getBBox]
}
set lower_channel $lower_top
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} continue
    lassign [box_um [$bterm getBBox]] left bottom right top
    lassign [box_um [$block getDieArea]] die_left die_bottom die_right die_top
    if {[string match s_axis_* $name]} {
        if {$compact} {
            # release 3.0: beside the window, which stands in the west strip and the band's west end
            set window_bottom [tcl::mathfunc::min {*}[lmap box [[$block findRegion window] getBoundaries] { expr {[$box yMin] * $to_um} }]]
            expect {$left <= $die_left + 0.5 && $bottom > $window_bottom - 30.0} "$name on the west edge beside the window"
        } else {
            expect {$left <= $die_left + 0.5 && $bottom > $upper_top} "$name on the west edge beside the north band"
        }
    } elseif {[string match m_axis_* $name]} {
        expect {$right >= $die_right - 0.5 && $bottom > $lower_channel && $top < $upper_bottom} \
            "$name on the east edge at the channel"
    } else {
        expect {$top >= $die_top - 0.5 && $left > $strip_left && $right < $strip_right} \
            "$name at the middle of the north edge"
    }
    foreach pin [$bterm getBPins] {
        foreach shape [$pin getBoxes] {
            set layer [[$shape getTechLayer] getName]
            expect {$layer in {Metal2 Metal3 Metal4 Metal5}} "$name is on $layer, a signal layer"
        }
    }
}

# routing layers: signals on Metal1 to Metal5, supplies up to TopMetal1
set top_layer [[[ord::get_db] getTech] findRoutingLayer [$block getMaxRoutingLayer]]
expect {$top_layer ne "NULL" && [$top_layer getName] eq "Metal5"} "signal routing stops at Metal5"
set topmetal2 0
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach shape [$swire getWires] {
            if {[$shape getTechLayer] ne "NULL" && [[$shape getTechLayer] getName] eq "TopMetal2"} { incr topmetal2 }
        }
    }
}
expect {$topmetal2 == 0} "no supply shape on TopMetal2"
foreach net {VDD VSS} {
    set bterm [$block findBTerm $net]
    set layers {}
    if {$bterm ne "NULL"} {
        foreach pin [$bterm getBPins] { foreach shape [$pin getBoxes] { lappend layers [[$shape getTechLayer] getName] } }
    }
    expect {[llength $layers] > 0 && [lsort -unique $layers] eq "TopMetal1"} "$net pins on TopMetal1"
}

# supplies: every cell and SRAM supply pin on its net
set floating 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] ni {POWER GROUND}} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getName] ni {VDD VSS}} { incr floating }
    }
}
expect {$floating == 0} "every supply pin is on VDD or VSS ($floating are not)"

# spare cells: every input on a net, no unused spare driving a load
set spare_count [expr {[dict size $spare_used] + [dict size $spare_unused]}]
expect {[llength $spare_open] == 0 && [llength $spare_loaded] == 0} [string cat \
    "every spare input is on a net and no unused spare drives a load ([dict size $spare_used] of $spare_count spares in use" \
    [expr {[dict size $spare_used] ? ": [join [lrange [dict keys $spare_used] 0 7] {, }]" : ""}] ")" \
    [expr {[llength $spare_open] ? " inputs on no net: [join [lrange $spare_open 0 3] {, }]" : ""}] \
    [expr {[llength $spare_loaded] ? " unused spares with a load: [join [lrange $spare_loaded 0 3] {, }]" : ""}]]

# scan: every flop a scan flop, eight chains from scan_in to scan_out through each scan flop
# once, balanced within 10%, a lockup latch at each change of clock, no chain ending on a
# synchronizer's first stage
proc clock_root {iterm} {
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] { return [$bterm getName] }
        set driver ""
        foreach candidate [$net getITerms] { if {[$candidate isOutputSignal]} { set driver $candidate } }
        if {$driver eq ""} break
        set inst [$driver getInst]
        set input [$inst findITerm CLK]
        if {$input eq "NULL"} { set input [$inst findITerm A] }
        if {$input eq "NULL"} break
        set net [$input getNet]
    }
    return ""
}

# Repair puts buffers, inverter pairs and hold delay cells on chain nets; a chain passes them
# unchanged, or inverted behind an odd number of inverters, which the shift simulation takes
# from the chain's polarity.
proc is_repeater {inst} {
    regexp {^sg13g2_(buf|inv|dlygate)} [[$inst getMaster] getName]
}
proc repeater_pin {inst output} {
    foreach iterm [$inst getITerms] {
        if {$output ? [$iterm isOutputSignal] : [$iterm isInputSignal]} { return $iterm }
    }
    return NULL
}

# Every scan flop, lockup latch or chain output port that a net reaches, directly or behind
# repeaters, each with the inverters passed. A chain net reaches exactly one.
proc chain_successors {net output inverters} {
    set found {}
    foreach bterm [$net getBTerms] {
        if {[$bterm getName] eq $output} { lappend found [list port $inverters] }
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set pin [[$iterm getMTerm] getName]
        set inst [$iterm getInst]
        if {$pin eq "SCD" || ($pin eq "D" && [string match sg13g2_dllrq* [[$inst getMaster] getName]])} {
            lappend found [list $inst $inverters]
        } elseif {[is_repeater $inst]} {
            set out [repeater_pin $inst 1]
            if {$out eq "NULL" || [$out getNet] eq "NULL"} continue
            set passed [expr {$inverters + [string match sg13g2_inv* [[$inst getMaster] getName]]}]
            lappend found {*}[chain_successors [$out getNet] $output $passed]
        }
    }
    return $found
}

# the cell that drives a net, behind repeaters
proc source_cell {net} {
    while {$net ne "NULL"} {
        set driver ""
        foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } }
        if {$driver eq "" || ![is_repeater $driver]} { return $driver }
        set input [repeater_pin $driver 0]
        set net [expr {$input eq "NULL" ? "NULL" : [$input getNet]}]
    }
    return ""
}

set flops {}
set plain 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_sdf* $master] && ![spare_unused [$inst getName]]} { lappend flops $inst }
    if {[string match sg13g2_df* $master]} { incr plain }
}
expect {$plain == 0} "every flop is a scan flop ($plain are not)"
set found [dict create]
set lengths {}
for {set chain 0} {$chain < 8} {incr chain} {
    set input [$block findBTerm "scan_in\[$chain\]"]
    set output [$block findBTerm "scan_out\[$chain\]"]
    if {$input eq "NULL" || $output eq "NULL" || [$input getNet] eq "NULL"} {
        expect 0 "chain $chain has its ports"
        continue
    }
    set net [$input getNet]
    set previous [$input getName]
    set length 0
    set inverters 0
    set domain ""
    set last_flop ""
    set latch_seen 0
    set ended 0
    while {$net ne "NULL"} {
        set successors [chain_successors $net [$output getName] 0]
        if {[llength $successors] > 1} {
            set names [lmap item $successors { expr {[lindex $item 0] eq "port" ? "port" : [[lindex $item 0] getName]} }]
            expect 0 "chain $chain goes on from $previous to one element, not [llength $names]: [join [lrange $names 0 3] {, }]"
        }
        if {[llength $successors] != 1} break
        lassign [lindex $successors 0] next passed
        incr inverters $passed
        if {$next eq "port"} { set ended 1; break }
        set name [$next getName]
        if {[dict exists $found $name]} {
            expect 0 "chain $chain passes $name once (again after $previous, first on chain [dict get $found $name])"
            break
        }
        dict set found $name $chain
        set master [[$next getMaster] getName]
        if {[string match sg13g2_sdf* $master]} {
            set next_domain [clock_root [$next findITerm CLK]]
            if {$domain ne "" && $next_domain ne $domain} {
                expect {$latch_seen} "chain $chain passes from $domain to\
                    [expr {$next_domain eq "" ? "no clock" : $next_domain}] through a lockup latch"
            }
            set domain $next_domain
            set latch_seen 0
            incr length
            set last_flop $next
        } else {
            set latch_seen 1
        }
        set previous $name
        set net [[$next findITerm Q] getNet]
    }
    expect {$ended} [string cat "chain $chain reaches scan_out\[$chain\] ($length flops, $inverters inverters" \
        [expr {$ended ? "" : ", stops after $previous"}] ")"]
    if {$ended && $last_flop ne ""} {
        set source [source_cell [[$last_flop findITerm D] getNet]]
        set first_stage 0
        if {$source ne ""} {
            if {[string match sg13g2_tie* [[$source getMaster] getName]]} { set first_stage 1 }
            if {[$source findITerm CLK] ne "NULL" && [clock_root [$source findITerm CLK]] ne $domain} { set first_stage 1 }
        }
        expect {!$first_stage} "chain $chain does not end on a synchronizer's first stage ([$last_flop getName])"
    }
    lappend lengths $length
}
set missing [lmap inst $flops { expr {[dict exists $found [$inst getName]] ? [continue] : [$inst getName]} }]
set chained [expr {[llength $flops] - [llength $missing]}]
expect {[llength $missing] == 0} [string cat \
    "every scan flop is in a chain ($chained of [llength $flops], unused spares left out)" \
    [expr {[llength $missing] ? " missing: [join [lrange $missing 0 3] {, }]" : ""}]]
if {[llength $lengths] == 8} {
    set shortest [tcl::mathfunc::min {*}$lengths]
    set longest [tcl::mathfunc::max {*}$lengths]
    expect {$shortest > 0 && ($longest - $shortest) <= 0.1 * $longest} "chain lengths $lengths within 10%"
}

# an antenna diode that routing puts at the pin is no load
set enable_loads 0
set enable_diodes 0
foreach iterm [[[$block findBTerm scan_en] getNet] getITerms] {
    if {![$iterm isInputSignal]} continue
    if {[string match sg13g2_antenna* [[[$iterm getInst] getMaster] getName]]} {
        incr enable_diodes
    } else {
        incr enable_loads
    }
}
expect {$enable_loads <= 8} "scan_en is buffered ($enable_loads loads on the port's net, $enable_diodes antenna diodes not counted)"

# Release 3.0 (CHECK_SPARE_REACH, um): every standard cell within this distance of a spare
# group's centre, the middle of its placed cells (review finding CD-4)
if {[info exists ::env(CHECK_SPARE_REACH)] && $::env(CHECK_SPARE_REACH) ne ""} {
    set group_cells [dict create]
    foreach inst [$block getInsts] {
        if {[regexp {^(spare_g\d+)_} [$inst getName] - group]} {
            lassign [box_um [$inst getBBox]] left bottom right top
            dict lappend group_cells $group [list [expr {($left + $right) / 2}] [expr {($bottom + $top) / 2}]]
        }
    }
    set centres {}
    dict for {group points} $group_cells {
        set sum_x 0.0
        set sum_y 0.0
        foreach point $points {
            set sum_x [expr {$sum_x + [lindex $point 0]}]
            set sum_y [expr {$sum_y + [lindex $point 1]}]
        }
        lappend centres [list [expr {$sum_x / [llength $points]}] [expr {$sum_y / [llength $points]}]]
    }
    set farthest 0.0
    set farthest_cell ""
    set counted 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [regexp {^sg13g2_(fill|decap)_} [$master getName]] || [string match spare_* [$inst getName]]} continue
        lassign [box_um [$inst getBBox]] left bottom right top
        set x [expr {($left + $right) / 2}]
        set y [expr {($bottom + $top) / 2}]
        set nearest 1e9
        foreach centre $centres {
            set nearest [expr {min($nearest, hypot($x - [lindex $centre 0], $y - [lindex $centre 1]))}]
        }
        if {$nearest > $farthest} {
            set farthest $nearest
            set farthest_cell [$inst getName]
        }
        incr counted
    }
    expect {[llength $centres] > 0 && $farthest <= $::env(CHECK_SPARE_REACH)} [format \
        "every standard cell within %s um of a spare group's centre (%d groups, %d cells, farthest %.1f um: %s)" \
        $::env(CHECK_SPARE_REACH) [llength $centres] $counted $farthest $farthest_cell]
}

# Release 2.0 (CHECK_SRAM_CAPTURE, um): each read-data pin of a corner-turn SRAM drives one
# capture flop alone, within the given distance of the pin (review finding GR-3)
if {[info exists ::env(CHECK_SRAM_CAPTURE)] && $::env(CHECK_SRAM_CAPTURE) ne ""} {
    set reach $::env(CHECK_SRAM_CAPTURE)
    set read_pins 0
    set alone 0
    set farthest 0.0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne "RM_IHPSG13_1P_1024x64_c2_bm_bist"} continue
        foreach iterm [$inst getITerms] {
            if {![string match A_DOUT* [[$iterm getMTerm] getName]]} continue
            incr read_pins
            if {[$iterm getNet] eq "NULL"} continue
            set loads [lmap load [[$iterm getNet] getITerms] {
                expr {[$load isInputSignal] && ![string match sg13g2_antenna* [[[$load getInst] getMaster] getName]] ? $load : [continue]}
            }]
            if {[llength $loads] != 1} continue
            set load [lindex $loads 0]
            if {[[$load getMTerm] getName] ne "D" || [[$load getInst] findITerm CLK] eq "NULL"} continue
            lassign [$iterm getAvgXY] - pin_x pin_y
            lassign [$load getAvgXY] - load_x load_y
            set distance [expr {(abs($load_x - $pin_x) + abs($load_y - $pin_y)) * $to_um}]
            set farthest [expr {max($farthest, $distance)}]
            if {$distance <= $reach} { incr alone }
        }
    }
    expect {$read_pins == 256 && $alone == $read_pins} [format "each of the %d corner-turn read-data pins drives one capture flop alone within %.0f um (%d do; farthest %.1f um)" \
        $read_pins $reach $alone $farthest]
}

finish

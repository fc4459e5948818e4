# One group's cells, as kind, cell and count, in the order that they take their tie cells.
# The mix follows the cells of the release 1.0 layout: AOI22 and OAI21 are its most used gates
# (4,713 and 2,613), then NAND2 and NOR2 (3,781) with inverters, XNOR2 and XOR2 (2,218) and
# AND2 and OR2 (504). The 2:1 mux serves a select or a bypass. The flop is the scan flop that
# the 1.0 registers use (3,999 of 4,110), and the clock gate the one with a test enable that
# all 113 of its clock gates are.
set spare_mix {
    sdfrbpq sg13g2_sdfrbpq_1 1
    slgcp sg13g2_slgcp_1 1
    nand2 sg13g2_nand2_1 2
    nor2 sg13g2_nor2_1 2
    xnor2 sg13g2_xnor2_1 1
    xor2 sg13g2_xor2_1 1
    and2 sg13g2_and2_1 1
    or2 sg13g2_or2_1 1
    a22oi sg13g2_a22oi_1 1
    o21ai sg13g2_o21ai_1 1
    inv sg13g2_inv_1 2
    mux2 sg13g2_mux2_1 1
}

# Every input is tied low: the clock gate then holds its output low, the flop sits in reset
# (RESET_B low) with no clock (CLK low), and the gates' outputs stay at a constant level. A tie
# cell drives at most the Liberty fanout limit of 8.
set spare_tie_cell sg13g2_tielo
set spare_tie_pin L_LO
set spare_tie_fanout 8

# the floorplan's halo around the SRAMs, in which no row was made
set spare_macro_halo 4.0

# Half the width that a group takes around its centre (um), over five rows, and the free row
# length that it needs there, as a share of its cells' width, with one gap for its widest cell:
# dense spots, such as the rows at an SRAM's pins, would send the placer far away with some of
# a group's cells
set spare_half_width 25.0
set spare_free_share 1.2

# how far the placer may take a spare from its group's centre (um)
set spare_reach 50.0

# Standard-cell rows as a dict from row number to the x spans (um) of its segments, with the
# lowest row's origin, the row height and the site width.
proc spare_rows {} {
    set block [ord::get_db_block]
    set to_um [expr {1.0 / [$block getDbUnitsPerMicron]}]
    set rows [dict create]
    set bottom ""
    foreach row [$block getRows] {
        set y [lindex [$row getOrigin] 1]
        if {$bottom eq "" || $y < $bottom} { set bottom $y }
    }
    set site [[lindex [$block getRows] 0] getSite]
    set height [$site getHeight]
    foreach row [$block getRows] {
        set box [$row getBBox]
        set number [expr {([lindex [$row getOrigin] 1] - $bottom) / $height}]
        dict lappend rows $number [list [expr {[$box xMin] * $to_um}] [expr {[$box xMax] * $to_um}]]
    }
    list $rows [expr {$bottom * $to_um}] [expr {$height * $to_um}] [expr {[$site getWidth] * $to_um}]
}

# The existing cells' spans (um) in 10 um bins of each row, as a dict from row number and bin.
proc spare_occupancy {} {
    set block [ord::get_db_block]
    set to_um [expr {1.0 / [$block getDbUnitsPerMicron]}]
    lassign $::spare_row_table - bottom height
    set bins [dict create]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        set left [expr {[$box xMin] * $to_um}]
        set right [expr {[$box xMax] * $to_um}]
        set number [expr {int(floor(([$box yMin] * $to_um - $bottom) / $height + 0.5))}]
        for {set bin [expr {int(floor($left / 10.0))}]} {$bin * 10.0 < $right} {incr bin} {
            dict lappend bins $number,$bin [list $left $right]
        }
    }
    return $bins
}

# The free row length (um) within the group's width around X in the five rows around row OWN,
# and the widest single gap there.
proc spare_room {x own} {
    set low [expr {$x - $::spare_half_width}]
    set high [expr {$x + $::spare_half_width}]
    set free 0.0
    set widest 0.0
    for {set number [expr {$own - 2}]} {$number <= $own + 2} {incr number} {
        set spans {}
        for {set bin [expr {int(floor($low / 10.0))}]} {$bin * 10.0 < $high} {incr bin} {
            if {[dict exists $::spare_bins $number,$bin]} { lappend spans {*}[dict get $::spare_bins $number,$bin] }
        }
        set edge $low
        foreach span [lsort -unique -real -index 0 $spans] {
            lassign $span left right
            if {$right <= $edge} continue
            if {$left > $edge} {
                set gap [expr {min($left, $high) - $edge}]
                set free [expr {$free + $gap}]
                set widest [expr {max($widest, $gap)}]
            }
            set edge $right
            if {$edge >= $high} break
        }
        if {$edge < $high} {
            set free [expr {$free + $high - $edge}]
            set widest [expr {max($widest, $high - $edge)}]
        }
    }
    list $free $widest
}

# A group centre is valid where the rows from two below its own to two above it run over the
# group's width with room for its cells, and where that extent stays clear of every SRAM and
# its halo.
proc spare_valid {x y} {
    lassign $::spare_row_table rows bottom height
    set own [expr {int(floor(($y - $bottom) / $height))}]
    for {set number [expr {$own - 2}]} {$number <= $own + 2} {incr number} {
        if {![dict exists $rows $number]} { return 0 }
        set covered 0
        foreach span [dict get $rows $number] {
            lassign $span left right
            if {$left <= $x - $::spare_half_width && $right >= $x + $::spare_half_width} { set covered 1; break }
        }
        if {!$covered} { return 0 }
    }
    lassign [spare_room $x $own] free widest
    if {$free < $::spare_free_share * $::spare_group_width || $widest < $::spare_widest_cell} { return 0 }
    set low [expr {$bottom + ($own - 2) * $height}]
    set high [expr {$bottom + ($own + 3) * $height}]
    foreach box $::spare_macro_boxes {
        lassign $box left bottom_edge right top
        if {$x + $::spare_half_width > $left - $::spare_macro_halo && $x - $::spare_half_width < $right + $::spare_macro_halo
                && $high > $bottom_edge - $::spare_macro_halo && $low < $top + $::spare_macro_halo} {
            return 0
        }
    }
    return 1
}

# The valid centre nearest to a point, searched on square rings of 2 um steps out to RADIUS; an
# empty list where there is none.
proc spare_nearest_valid {x y radius} {
    set step 2.0
    for {set ring 0} {$ring * $step <= $radius} {incr ring} {
        set best ""
        set best_distance 0.0
        for {set i -$ring} {$i <= $ring} {incr i} {
            for {set j -$ring} {$j <= $ring} {incr j} {
                if {abs($i) != $ring && abs($j) != $ring} continue
                set px [expr {$x + $i * $step}]
                set py [expr {$y + $j * $step}]
                set distance [expr {hypot($px - $x, $py - $y)}]
                if {$distance > $radius || ($best ne "" && $distance >= $best_distance)} continue
                if {[spare_valid $px $py]} {
                    set best [list $px $py]
                    set best_distance $distance
                }
            }
        }
        if {$best ne ""} { return $best }
    }
    return ""
}

# the distance from each cell to its nearest centre, updated for one more centre
proc spare_update_distances {distances cells x y} {
    set updated {}
    foreach distance $distances cell $cells {
        lassign $cell cx cy
        set to_new [expr {hypot($cx - $x, $cy - $y)}]
        lappend updated [expr {$to_new < $distance ? $to_new : $distance}]
    }
    return $updated
}

# Group centres: a regular grid at about PITCH over the core, each point moved to the nearest
# valid place within half a pitch or dropped, and then a centre added where cells are still
# further than TARGET from every centre, at the middle of those cells.
proc spare_centres {cells pitch target {group_count ""}} {
    set block [ord::get_db_block]
    set to_um [expr {1.0 / [$block getDbUnitsPerMicron]}]
    set core [$block getCoreArea]
    set left [expr {[$core xMin] * $to_um}]
    set bottom [expr {[$core yMin] * $to_um}]
    set width [expr {[$core dx] * $to_um}]
    set height [expr {[$core dy] * $to_um}]
    set columns [expr {max(1, round($width / $pitch))}]
    set rows [expr {max(1, round($height / $pitch))}]
    set step_x [expr {$width / $columns}]
    set step_y [expr {$height / $rows}]
    set centres {}
    for {set j 0} {$j < $rows} {incr j} {
        for {set i 0} {$i < $columns} {incr i} {
            set x [expr {$left + ($i + 0.5) * $step_x}]
            set y [expr {$bottom + ($j + 0.5) * $step_y}]
            set found [spare_nearest_valid $x $y [expr {min($step_x, $step_y) / 2}]]
            if {$found eq ""} continue
            set near 0
            foreach centre $centres {
                if {hypot([lindex $centre 0] - [lindex $found 0], [lindex $centre 1] - [lindex $found 1]) < $pitch / 2} {
                    set near 1
                }
            }
            if {!$near} { lappend centres $found }
        }
    }

    set distances [lrepeat [llength $cells] 1e9]
    foreach centre $centres { set distances [spare_update_distances $distances $cells {*}$centre] }
    for {set added 0} {$added < 100} {incr added} {
        set worst 0
        set index 0
        foreach distance $distances {
            if {$distance > [lindex $distances $worst]} { set worst $index }
            incr index
        }
        if {[lindex $distances $worst] <= $target} break
        lassign [lindex $cells $worst] worst_x worst_y
        set sum_x 0.0
        set sum_y 0.0
        set count 0
        foreach distance $distances cell $cells {
            lassign $cell cx cy
            if {$distance > $target && hypot($cx - $worst_x, $cy - $worst_y) <= $target} {
                set sum_x [expr {$sum_x + $cx}]
                set sum_y [expr {$sum_y + $cy}]
                incr count
            }
        }
        set found [spare_nearest_valid [expr {$sum_x / $count}] [expr {$sum_y / $count}] $target]
        if {$found eq ""} { set found [spare_nearest_valid $worst_x $worst_y $target] }
        if {$found eq ""} { error "spares: no valid group centre within $target um of the cell at $worst_x $worst_y" }
        lappend centres $found
        set distances [spare_update_distances $distances $cells {*}$found]
    }

    # A centre that no cell needs goes again: every cell within TARGET of it has another centre
    # within TARGET. The grid's points in rows without logic go so, those nearest the fewest
    # cells first.
    set near_cells {}
    foreach centre $centres {
        lassign $centre x y
        set near {}
        foreach cell $cells {
            lassign $cell cx cy
            if {hypot($cx - $x, $cy - $y) <= $target} { lappend near $cell }
        }
        lappend near_cells [list $centre $near]
    }
    set kept [lmap item $near_cells { lindex $item 0 }]
    foreach item [lsort -command {apply {{a b} { expr {[llength [lindex $a 1]] - [llength [lindex $b 1]]} }}} $near_cells] {
        lassign $item centre near
        set others [lsearch -all -inline -not -exact $kept $centre]
        set needed 0
        foreach cell $near {
            lassign $cell cx cy
            set covered 0
            foreach other $others {
                if {hypot($cx - [lindex $other 0], $cy - [lindex $other 1]) <= $target} { set covered 1; break }
            }
            if {!$covered} { set needed 1; break }
        }
        if {!$needed} { set kept $others }
    }
    set centres $kept
    set distances [lrepeat [llength $cells] 1e9]
    foreach centre $centres { set distances [spare_update_distances $distances $cells {*}$centre] }

    # A given count of groups: while there are fewer, one more at the valid place nearest the cell
    # farthest from every centre
    if {$group_count ne ""} {
        if {[llength $centres] > $group_count} {
            error "spares: [llength $centres] group centres are needed within $target um, over the count of $group_count"
        }
        while {[llength $centres] < $group_count} {
            set worst 0
            set index 0
            foreach distance $distances {
                if {$distance > [lindex $distances $worst]} { set worst $index }
                incr index
            }
            lassign [lindex $cells $worst] worst_x worst_y
            set found [spare_nearest_valid $worst_x $worst_y $target]
            if {$found eq ""} { error "spares: no valid group centre within $target um of the cell at $worst_x $worst_y" }
            lappend centres $found
            set distances [spare_update_distances $distances $cells {*}$found]
        }
    }

    # south to north, then west to east, rounded to the site grid and a row origin
    set sorted [lsort -real -index 0 $centres]
    set sorted [lsort -real -index 1 [lmap centre $sorted {
        lassign $centre x y
        lassign $::spare_row_table - row_bottom row_height site_width
        list [expr {$left + $site_width * round(($x - $left) / $site_width)}] \
            [expr {$row_bottom + $row_height * floor(($y - $row_bottom) / $row_height)}]
    }]]
    list $sorted [tcl::mathfunc::max {*}$distances]
}

# The largest distance from any of CELLS to the nearest of CENTRES (um).
proc spare_largest_distance {cells centres} {
    set distances [lrepeat [llength $cells] 1e9]
    foreach centre $centres { set distances [spare_update_distances $distances $cells {*}$centre] }
    tcl::mathfunc::max {*}$distances
}

proc spare_inst_centre {inst to_um} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2.0 * $to_um}] [expr {([$box yMin] + [$box yMax]) / 2.0 * $to_um}]
}

# Adds the spare groups and writes their listing to LISTING ($::layout_dir/spares.txt by default).
# The block is open, every cell in it placed; fillers are removed and put back. PITCH is the grid of group
# centres (um), TARGET the distance that fill-in centres reach, LIMIT the largest distance that
# passes. Returns the spare instances.
proc place_spare_groups {{listing ""} {pitch 200.0} {target 150.0} {limit 160.0} {group_count ""}} {
    if {$listing eq ""} { set listing $::layout_dir/spares.txt }
    set block [ord::get_db_block]
    set db [ord::get_db]
    set dbu [$block getDbUnitsPerMicron]
    set to_um [expr {1.0 / $dbu}]
    foreach inst [$block getInsts] {
        if {[string match spare_* [$inst getName]]} { error "spares: the database already holds [$inst getName]" }
    }
    foreach {kind cell count} $::spare_mix {
        if {[$db findMaster $cell] eq "NULL"} { error "spares: no cell $cell" }
    }
    set tie_master [$db findMaster $::spare_tie_cell]

    # the existing cells, without the fill, with their places and placement status
    remove_fillers
    set existing [$block getInsts]
    foreach inst $existing {
        if {![$inst isPlaced]} { error "spares: [$inst getName] is not placed; place every other cell first" }
    }
    set before [dict create]
    set cells {}
    set ::spare_macro_boxes {}
    foreach inst $existing {
        dict set before [$inst getName] [list [$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
        if {[[$inst getMaster] isBlock]} {
            set box [$inst getBBox]
            lappend ::spare_macro_boxes [list [expr {[$box xMin] * $to_um}] [expr {[$box yMin] * $to_um}] \
                [expr {[$box xMax] * $to_um}] [expr {[$box yMax] * $to_um}]]
        } else {
            lappend cells [spare_inst_centre $inst $to_um]
        }
    }
    # a hard placement blockage keeps groups out as an SRAM does
    foreach blockage [$block getBlockages] {
        if {[$blockage isSoft]} continue
        set box [$blockage getBBox]
        lappend ::spare_macro_boxes [list [expr {[$box xMin] * $to_um}] [expr {[$box yMin] * $to_um}] \
            [expr {[$box xMax] * $to_um}] [expr {[$box yMax] * $to_um}]]
    }
    set ::spare_row_table [spare_rows]
    set ::spare_bins [spare_occupancy]
    set width 0
    set inputs 0
    foreach {kind cell count} $::spare_mix {
        set master [$db findMaster $cell]
        incr width [expr {$count * [$master getWidth]}]
        foreach mterm [$master getMTerms] {
            if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] ni {POWER GROUND}} { incr inputs $count }
        }
    }
    set ties [expr {($inputs + $::spare_tie_fanout - 1) / $::spare_tie_fanout}]
    set ::spare_group_width [expr {($width + $ties * [$tie_master getWidth]) * $to_um}]
    set ::spare_widest_cell [tcl::mathfunc::max {*}[lmap {kind cell count} $::spare_mix {
        expr {[[$db findMaster $cell] getWidth] * $to_um}
    }]]

    # the plan, measured from the centres before any cell is made
    lassign [spare_centres $cells $pitch $target $group_count] centres planned
    puts [format "spares: %d group centres at a pitch of %.0f um, planned largest distance %.1f um" \
        [llength $centres] $pitch $planned]
    if {$planned > $limit} { error [format "spares: planned largest distance %.1f um is over %.0f um" $planned $limit] }

    # Each group's cells with its tie cells, at most the fanout limit of inputs on each. Every
    # instance and net takes the prefix spare_, which the layout check and the clock report
    # leave out.
    set digits [string length [expr {[llength $centres] - 1}]]
    set digits [expr {max(2, $digits)}]
    set spares {}
    set groups {}
    set group_number 0
    foreach centre $centres {
        set group [format "spare_g%0*d" $digits $group_number]
        set members {}
        set tie_net ""
        set tie_count 0
        set tie_loads $::spare_tie_fanout
        foreach {kind cell count} $::spare_mix {
            set master [$db findMaster $cell]
            for {set copy 0} {$copy < $count} {incr copy} {
                set inst [odb::dbInst_create $block $master ${group}_${kind}_$copy]
                foreach mterm [$master getMTerms] {
                    if {[$mterm getIoType] ne "INPUT" || [$mterm getSigType] in {POWER GROUND}} continue
                    if {$tie_loads == $::spare_tie_fanout} {
                        set tie_net [odb::dbNet_create $block ${group}_tie$tie_count]
                        set tie [odb::dbInst_create $block $tie_master ${group}_tielo_$tie_count]
                        [$tie findITerm $::spare_tie_pin] connect $tie_net
                        lappend members $tie
                        incr tie_count
                        set tie_loads 0
                    }
                    [$inst findITerm [$mterm getName]] connect $tie_net
                    incr tie_loads
                }
                lappend members $inst
            }
        }
        lappend groups [list $group $centre $members]
        set spares [concat $spares $members]
        incr group_number
    }

    # A group whose centre lies in a placement region joins that region's groups, as every cell
    # placed there does, or the placer keeps it out.
    foreach item $groups {
        lassign $item group centre members
        lassign $centre x y
        foreach region [$block getRegions] {
            foreach box [$region getBoundaries] {
                if {$x * $dbu >= [$box xMin] && $x * $dbu < [$box xMax] && $y * $dbu >= [$box yMin] && $y * $dbu < [$box yMax]} {
                    foreach region_group [$region getGroups] {
                        foreach inst $members { $region_group addInst $inst }
                    }
                }
            }
        }
    }

    # Targets: the group's cells in turn over five rows around its centre, a tie cell next to
    # its loads; the placer then takes each to the nearest free sites.
    set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
    set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
    foreach item $groups {
        lassign $item group centre members
        lassign $centre x y
        set ends [lrepeat 5 [expr {round($x * $dbu) - round($::spare_half_width * $dbu / 2)}]]
        set number 0
        foreach inst $members {
            set row [expr {$number % 5}]
            set row_x [lindex $ends $row]
            $inst setLocation [expr {$site_width * ($row_x / $site_width)}] \
                [expr {round($y * $dbu) + ($row - 2) * $row_height}]
            $inst setPlacementStatus PLACED
            lset ends $row [expr {$row_x + [[$inst getMaster] getWidth]}]
            incr number
        }
    }

    # only the spares move: every existing cell locked around the placement, then given back
    # its own status
    foreach inst $existing { $inst setPlacementStatus LOCKED }
    detailed_placement
    foreach inst $existing { $inst setPlacementStatus [lindex [dict get $before [$inst getName]] 2] }
    set moved {}
    foreach inst $existing {
        lassign [dict get $before [$inst getName]] location orient
        if {[$inst getLocation] ne $location || [$inst getOrient] ne $orient} { lappend moved [$inst getName] }
    }
    if {[llength $moved]} { error "spares: [llength $moved] existing cells moved: [lrange $moved 0 9]" }
    puts "spares: [llength $existing] existing cells and SRAMs unmoved"

    # no spare over an SRAM or its halo
    foreach inst $spares {
        set box [$inst getBBox]
        lassign [list [expr {[$box xMin] * $to_um}] [expr {[$box yMin] * $to_um}] \
            [expr {[$box xMax] * $to_um}] [expr {[$box yMax] * $to_um}]] left bottom right top
        foreach macro $::spare_macro_boxes {
            lassign $macro m_left m_bottom m_right m_top
            if {$right > $m_left - $::spare_macro_halo && $left < $m_right + $::spare_macro_halo
                    && $top > $m_bottom - $::spare_macro_halo && $bottom < $m_top + $::spare_macro_halo} {
                error "spares: [$inst getName] lies within $::spare_macro_halo um of an SRAM"
            }
        }
    }

    filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
    global_connect
    check_placement

    # kept as they are by later repair and placement, once wired
    set_dont_touch [get_cells spare_*]
    set_dont_touch [get_nets spare_*]

    # the listing: each group's centre (the middle of its placed cells) and its cells
    set placed_centres {}
    set kinds [dict create]
    set tie_cells 0
    set displacement 0.0
    set farthest ""
    set file [open $listing w]
    puts $file "# spare cell groups: group, centre (um), cells as name cell x y (um, lower left)"
    foreach item $groups {
        lassign $item group target members
        set sum_x 0.0
        set sum_y 0.0
        set entries {}
        foreach inst $members {
            lassign [spare_inst_centre $inst $to_um] cx cy
            set sum_x [expr {$sum_x + $cx}]
            set sum_y [expr {$sum_y + $cy}]
            set moved [expr {hypot($cx - [lindex $target 0], $cy - [lindex $target 1])}]
            if {$moved > $displacement} {
                set displacement $moved
                set farthest [$inst getName]
            }
            lassign [$inst getLocation] lx ly
            set cell [[$inst getMaster] getName]
            lappend entries [format "%s %s %.2f %.2f" [$inst getName] $cell [expr {$lx * $to_um}] [expr {$ly * $to_um}]]
            dict incr kinds $cell
            if {$cell eq $::spare_tie_cell} { incr tie_cells }
        }
        set centre [list [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}]]
        lappend placed_centres $centre
        puts $file [format "%s %.2f %.2f: %s" $group {*}$centre [join $entries ", "]]
    }
    set largest [spare_largest_distance $cells $placed_centres]
    puts $file "# cells by kind"
    dict for {cell count} $kinds { puts $file "$cell $count" }
    set summary [format "spares: %d groups, %d cells, %d tie cells, largest distance %.1f um" \
        [llength $groups] [llength $spares] $tie_cells $largest]
    puts $file "# $summary"
    close $file
    puts [format "spares: cells at most %.1f um from their group's target" $displacement]
    puts $summary
    if {$displacement > $::spare_reach} {
        error [format "spares: the placer took a spare %.1f um from its group's target, over %.0f um (%s)" $displacement \
            $::spare_reach $farthest]
    }
    if {$largest > $limit} { error [format "spares: largest distance %.1f um is over %.0f um" $largest $limit] }
    return $spares
}

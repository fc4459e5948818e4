# Checks of the routed trial by query of the database: open nets, and the TopVia2 arrays at the
# crossings of the chip's TopMetal2 straps with the blocks' TopMetal1 straps.

proc trial_box {rect} {
    return [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
}

proc trial_moved {box dx dy} {
    lassign $box x0 y0 x1 y1
    return [list [expr {$x0 + $dx}] [expr {$y0 + $dy}] [expr {$x1 + $dx}] [expr {$y1 + $dy}]]
}

proc trial_placed {inst box} {
    set rect [odb::new_Rect {*}$box]
    [$inst getTransform] apply $rect
    return [trial_box $rect]
}

# boxes that share at least a point
proc trial_touch {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    expr {$ax0 <= $bx1 && $bx0 <= $ax1 && $ay0 <= $by1 && $by0 <= $ay1}
}

# boxes that share an area
proc trial_overlap {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}
}

proc trial_inside {inner outer} {
    lassign $inner ax0 ay0 ax1 ay1
    lassign $outer bx0 by0 bx1 by1
    expr {$ax0 >= $bx0 && $ay0 >= $by0 && $ax1 <= $bx1 && $ay1 <= $by1}
}

proc trial_intersection {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    return [list [expr {max($ax0, $bx0)}] [expr {max($ay0, $by0)}] [expr {min($ax1, $bx1)}] \
        [expr {min($ay1, $by1)}]]
}

proc trial_grown {box grow} {
    lassign $box x0 y0 x1 y1
    return [list [expr {$x0 - $grow}] [expr {$y0 - $grow}] [expr {$x1 + $grow}] [expr {$y1 + $grow}]]
}

# layer and box of each metal of a via placed at x y
proc trial_via_metals {via x y} {
    set cut [[$via getBottomLayer] getName]
    set shapes {}
    foreach box [$via getBoxes] {
        set layer [[$box getTechLayer] getName]
        if {[[$box getTechLayer] getType] ne "ROUTING"} continue
        lappend shapes $layer [trial_moved [trial_box $box] $x $y]
    }
    return $shapes
}

# layer and box of each pin shape of an instance terminal
proc trial_iterm_shapes {iterm} {
    set inst [$iterm getInst]
    set shapes {}
    foreach mpin [[$iterm getMTerm] getMPins] {
        foreach box [$mpin getGeometry] {
            lappend shapes [[$box getTechLayer] getName] [trial_placed $inst [trial_box $box]]
        }
    }
    return $shapes
}

proc trial_find {parents node} {
    upvar $parents parent
    while {$parent($node) != $node} {
        set parent($node) $parent($parent($node))
        set node $parent($node)
    }
    return $node
}

# Each signal net's wire, die pin and block pin as shapes, joined where two shapes of one layer
# touch and through each via; a net is open unless all its pins end in one group. Returns the
# open nets, the wire length and the via count.
proc trial_open_nets {block} {
    set open {}
    set length 0
    set vias 0
    foreach net [$block getNets] {
        if {[$net getSigType] ne "SIGNAL"} continue
        # nodes: a list of {layer box} pairs each; pins first
        set nodes {}
        set pins 0
        foreach bterm [$net getBTerms] {
            foreach bpin [$bterm getBPins] {
                set shapes {}
                foreach box [$bpin getBoxes] {
                    lappend shapes [[$box getTechLayer] getName] [trial_box $box]
                }
                lappend nodes $shapes
                incr pins
            }
        }
        foreach iterm [$net getITerms] {
            lappend nodes [trial_iterm_shapes $iterm]
            incr pins
        }
        set wire [$net getWire]
        if {$wire eq "NULL"} {
            lappend open [$net getName]
            continue
        }
        incr length [$wire getLength]
        set iterator [odb::dbWireShapeItr]
        set shape [odb::dbShape]
        $iterator begin $wire
        while {[$iterator next $shape]} {
            if {[$shape isVia]} {
                incr vias
                set via [$shape getTechVia]
                if {$via eq "NULL"} { set via [$shape getVia] }
                lassign [$shape getViaXY] x y
                lappend nodes [trial_via_metals $via $x $y]
            } else {
                lappend nodes [list [[$shape getTechLayer] getName] [trial_box [$shape getBox]]]
            }
        }
        array unset parent
        for {set i 0} {$i < [llength $nodes]} {incr i} { set parent($i) $i }
        for {set i 0} {$i < [llength $nodes]} {incr i} {
            for {set j [expr {$i + 1}]} {$j < [llength $nodes]} {incr j} {
                set joined 0
                foreach {layer_a box_a} [lindex $nodes $i] {
                    foreach {layer_b box_b} [lindex $nodes $j] {
                        if {$layer_a eq $layer_b && [trial_touch $box_a $box_b]} { set joined 1; break }
                    }
                    if {$joined} break
                }
                if {$joined} {
                    set parent([trial_find parent $i]) [trial_find parent $j]
                }
            }
        }
        set root [trial_find parent 0]
        for {set i 1} {$i < $pins} {incr i} {
            if {[trial_find parent $i] != $root} {
                lappend open [$net getName]
                break
            }
        }
    }
    return [list $open $length $vias]
}

# Die pins that are not placed or not on the die's edge.
proc trial_unplaced_pins {block} {
    lassign [trial_box [$block getDieArea]] dx0 dy0 dx1 dy1
    set faults {}
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] ne "SIGNAL"} continue
        set bpins [$bterm getBPins]
        if {[llength $bpins] == 0} { lappend faults [$bterm getName]; continue }
        foreach bpin $bpins {
            lassign [trial_box [$bpin getBBox]] x0 y0 x1 y1
            if {[$bpin getPlacementStatus] eq "NONE" || ($x0 != $dx0 && $y0 != $dy0 && $x1 != $dx1 && $y1 != $dy1)} {
                lappend faults [$bterm getName]
            }
        }
    }
    return $faults
}

# The TopVia2 count. For each instance, supply net, block strap (the net's TopMetal1 pin shapes)
# and chip strap (the net's TopMetal2 stripes) that cross, the TopVia2 arrays whose cuts lie in the
# crossing. A crossing has a valid feed when it holds at least one array, and each array there has
# its TopMetal1 metal within the block's strap, at least the clearance (TopMetal1's spacing) from
# every TopMetal1 obstruction of the abstract, and no obstruction of the abstract on TopVia2 or
# TopMetal2 under it. Writes one line per crossing to the file and returns, for each instance and
# net, the crossings found, those with a valid feed, the arrays and the cuts.
proc trial_feed_count {block instances nets clearance file} {
    set out [open $file w]
    puts $out "instance\tnet\tstrap_x_um\tchip_strap_y_um\tarrays\tcuts\tvalid\tfault"
    set dbu [[$block getTech] getDbUnitsPerMicron]
    set result {}
    foreach net_name $nets {
        set net [$block findNet $net_name]
        if {$net eq "NULL"} { error "trial: no net $net_name" }
        set stripes {}
        set arrays {}
        foreach swire [$net getSWires] {
            foreach sbox [$swire getWires] {
                if {[$sbox isVia]} {
                    set via [$sbox getBlockVia]
                    if {$via eq "NULL"} { set via [$sbox getTechVia] }
                    lassign [$sbox getViaXY] x y
                    set cuts {}
                    set metal {}
                    set has_topvia2 0
                    foreach box [$via getBoxes] {
                        set layer [[$box getTechLayer] getName]
                        set placed [trial_moved [trial_box $box] $x $y]
                        if {$layer eq "TopVia2"} { lappend cuts $placed; set has_topvia2 1 }
                        if {$layer eq "TopMetal1"} { set metal $placed }
                        if {$layer eq "TopMetal2"} { set top $placed }
                    }
                    if {$has_topvia2} { lappend arrays [list $cuts $metal $top] }
                } elseif {[[$sbox getTechLayer] getName] eq "TopMetal2"} {
                    lappend stripes [trial_box $sbox]
                }
            }
        }
        foreach name $instances {
            set inst [$block findInst $name]
            set master [$inst getMaster]
            set obstructions {}
            foreach box [$master getObstructions] {
                lappend obstructions [[$box getTechLayer] getName] [trial_placed $inst [trial_box $box]]
            }
            set straps {}
            foreach {layer box} [trial_iterm_shapes [$inst findITerm $net_name]] {
                if {$layer eq "TopMetal1"} { lappend straps $box }
            }
            set found 0
            set valid 0
            set array_count 0
            set cut_count 0
            foreach strap $straps {
                foreach stripe $stripes {
                    if {![trial_overlap $strap $stripe]} continue
                    incr found
                    set crossing [trial_intersection $strap $stripe]
                    set here 0
                    set cuts_here 0
                    set faults {}
                    foreach array $arrays {
                        lassign $array cuts metal top
                        set in 1
                        foreach cut $cuts {
                            if {![trial_inside $cut $crossing]} { set in 0; break }
                        }
                        if {!$in} continue
                        incr here
                        incr cuts_here [llength $cuts]
                        if {![trial_inside $metal $strap]} { lappend faults "TopMetal1 beyond the strap" }
                        set reach [trial_grown $metal $clearance]
                        foreach {layer box} $obstructions {
                            if {$layer eq "TopMetal1" && [trial_overlap $reach $box]} {
                                lappend faults "TopMetal1 obstruction within [expr {double($clearance) / $dbu}] um"
                                break
                            }
                        }
                        foreach {layer box} $obstructions {
                            if {($layer eq "TopVia2" && [trial_overlap $metal $box]) || \
                                    ($layer eq "TopMetal2" && [trial_overlap $top $box])} {
                                lappend faults "$layer obstruction"
                                break
                            }
                        }
                    }
                    if {$here == 0} { lappend faults "no TopVia2" }
                    set ok [expr {[llength $faults] == 0}]
                    if {$ok} { incr valid }
                    incr array_count $here
                    incr cut_count $cuts_here
                    lassign $crossing x0 y0 x1 y1
                    puts $out [format "%s\t%s\t%.3f\t%.3f\t%d\t%d\t%d\t%s" $name $net_name \
                        [expr {($x0 + $x1) / 2.0 / $dbu}] [expr {($y0 + $y1) / 2.0 / $dbu}] $here \
                        $cuts_here $ok [join [lsort -unique $faults] "; "]]
                }
            }
            dict set result $name $net_name [list $found $valid $array_count $cut_count]
        }
    }
    close $out
    return $result
}

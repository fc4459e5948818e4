# Procedures of the release 1.2 metal-only change on the final 1.1 database. No cell is added,
# removed, moved or resized: the change rewires spare cells, keeps every existing wire, cuts only
# the segments that reach a pin which leaves its net, and routes new branches on the layers that
# the change may use.

set mo_dir $::env(MO_DIR)

proc mo_find_inst {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} { error "mo: no cell $name in the database" }
    return $inst
}

proc mo_find_net {name} {
    set net [[ord::get_db_block] findNet $name]
    if {$net eq "NULL"} { error "mo: no net $name in the database" }
    return $net
}

proc mo_center {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc mo_distance {a b} {
    expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

proc mo_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return ""
}

proc mo_loads {net} {
    lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }
}

proc mo_pin_name {iterm} {
    return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# A spare is in use once one of its input pins has left its tie net: the own checks' rule
# (scripts/spare_cells.tcl).
source scripts/spare_cells.tcl

proc mo_spare_in_use {inst} {
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal]} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || ![spare_tied $net]} { return 1 }
    }
    return 0
}

# names as the database holds them: brackets of a flattened name are escaped
proc mo_db_name {name} {
    string map {[ \\[ ] \\]} $name
}

# every cell with its cell type, place and orientation, for the check that none changed
proc mo_cells {} {
    set cells [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    }
    return $cells
}

proc mo_check_cells {start} {
    set now [mo_cells]
    set added [lmap name [dict keys $now] { expr {[dict exists $start $name] ? [continue] : $name} }]
    set removed [lmap name [dict keys $start] { expr {[dict exists $now $name] ? [continue] : $name} }]
    set changed [lmap name [dict keys $start] {
        expr {[dict exists $now $name] && [dict get $now $name] ne [dict get $start $name] ? $name : [continue]}
    }]
    if {[llength $added] || [llength $removed] || [llength $changed]} {
        error "mo: cells added [lrange $added 0 4], removed [lrange $removed 0 4], moved or resized [lrange $changed 0 4]"
    }
    puts "mo: [dict size $now] cells, none added, removed, moved or resized"
}

# The ungated leaves of a clock port's tree: nets below the port, through buffers and inverters
# only, that drive a flop.
proc mo_clock_leaves {port} {
    set bterm [[ord::get_db_block] findBTerm $port]
    if {$bterm eq "NULL"} { error "mo: no port $port" }
    set leaves {}
    set nets [list [$bterm getNet]]
    for {set index 0} {$index < [llength $nets]} {incr index} {
        set current [lindex $nets $index]
        foreach iterm [mo_loads $current] {
            set master [[[$iterm getInst] getMaster] getName]
            if {[regexp {^sg13g2_(buf|inv)_} $master]} {
                foreach output [[$iterm getInst] getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend nets [$output getNet] }
                }
            } elseif {[regexp {^sg13g2_s?df} $master] && $current ni $leaves} {
                lappend leaves $current
            }
        }
    }
    if {![llength $leaves]} { error "mo: no ungated leaf below $port" }
    return $leaves
}

# The nets of a buffer tree that carry the same value as a given net: up through buffers and
# inverters to the tree's top, then down again, keeping the nets of the same polarity.
proc mo_repeater {inst} {
    set master [[$inst getMaster] getName]
    if {[regexp {^sg13g2_(buf|dlygate)} $master]} { return 0 }
    if {[regexp {^sg13g2_inv_} $master]} { return 1 }
    return -1
}

proc mo_buffer_tree {net} {
    set parity 0
    set top $net
    while 1 {
        set driver [mo_driver $top]
        if {$driver eq ""} break
        set flip [mo_repeater [$driver getInst]]
        if {$flip < 0} break
        set parity [expr {$parity ^ $flip}]
        set top [[[$driver getInst] findITerm A] getNet]
    }
    set items [list [list $top 0]]
    set nets {}
    for {set index 0} {$index < [llength $items]} {incr index} {
        lassign [lindex $items $index] current current_parity
        if {$current_parity == $parity} { lappend nets $current }
        foreach iterm [mo_loads $current] {
            set inst [$iterm getInst]
            set flip [mo_repeater $inst]
            if {$flip < 0} continue
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend items [list [$output getNet] [expr {$current_parity ^ $flip}]]
                }
            }
        }
    }
    return $nets
}

# the hand-off listing of the scan chains: lockup lines, then each chain's flops in order
proc mo_read_chains {file} {
    set chains [dict create]
    set stream [open $file]
    foreach line [split [read $stream] \n] {
        if {[regexp {^chain (\d+) (\S+)$} $line - chain name]} { dict lappend chains $chain $name }
    }
    close $stream
    return $chains
}

proc mo_write_chains {start chains file} {
    set report [open $file w]
    set stream [open $start]
    foreach line [split [string trimright [read $stream]] \n] {
        if {[regexp {^lockup } $line]} { puts $report $line }
    }
    close $stream
    dict for {chain names} $chains {
        foreach name $names { puts $report "chain $chain $name" }
    }
    close $report
}

# ---- wires as lists of paths -----------------------------------------------------------------
# A path is {layer type rule ops}: ops are {point x y}, {point_ext x y ext}, {tech_via NAME},
# {via NAME}, {rect dx1 dy1 dx2 dy2} and {iterm ID}. The router writes each segment and via as a
# path of its own; a wire with junctions, shorts or virtual wires is refused.
proc mo_wire_paths {wire} {
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set paths {}
    set current ""
    while 1 {
        set op [$decoder next]
        if {$op == $odb::dbWireDecoder_END_DECODE} break
        if {$op == $odb::dbWireDecoder_PATH} {
            if {$current ne ""} { lappend paths $current }
            set current [list [[$decoder getLayer] getName] [$decoder getWireType] "" {}]
        } elseif {$op == $odb::dbWireDecoder_RULE} {
            lset current 2 [[$decoder getRule] getName]
        } elseif {$op == $odb::dbWireDecoder_POINT} {
            lset current 3 [concat [lindex $current 3] [list [concat point [$decoder getPoint]]]]
        } elseif {$op == $odb::dbWireDecoder_POINT_EXT} {
            lset current 3 [concat [lindex $current 3] [list [concat point_ext [$decoder getPoint_ext]]]]
        } elseif {$op == $odb::dbWireDecoder_TECH_VIA} {
            lset current 3 [concat [lindex $current 3] [list [list tech_via [[$decoder getTechVia] getName]]]]
        } elseif {$op == $odb::dbWireDecoder_VIA} {
            lset current 3 [concat [lindex $current 3] [list [list via [[$decoder getVia] getName]]]]
        } elseif {$op == $odb::dbWireDecoder_RECT} {
            lset current 3 [concat [lindex $current 3] [list [concat rect [$decoder getRect]]]]
        } elseif {$op == $odb::dbWireDecoder_ITERM} {
            lset current 3 [concat [lindex $current 3] [list [list iterm [[$decoder getITerm] getId]]]]
        } else {
            error "mo: wire of [[$wire getNet] getName] has a junction, short or virtual wire (op $op)"
        }
    }
    if {$current ne ""} { lappend paths $current }
    return $paths
}

proc mo_tech_via {name} {
    set via [[[ord::get_db] getTech] findVia $name]
    if {$via eq "NULL"} { error "mo: no technology via $name" }
    return $via
}

proc mo_block_via {name} {
    set via [[ord::get_db_block] findVia $name]
    if {$via eq "NULL"} { error "mo: no block via $name" }
    return $via
}

# The pieces of a path for connectivity: {layer x1 y1 x2 y2} boxes (a segment's centre line,
# a via's point on both its layers, a patch)
proc mo_path_pieces {path} {
    lassign $path layer type rule ops
    set tech [[ord::get_db] getTech]
    set pieces {}
    set here ""
    foreach op $ops {
        switch -- [lindex $op 0] {
            point - point_ext {
                set point [lrange $op 1 2]
                if {$here ne ""} {
                    lappend pieces [list $layer {*}[mo_box $here $point]]
                } else {
                    lappend pieces [list $layer {*}$point {*}$point]
                }
                set here $point
            }
            tech_via - via {
                set via [expr {[lindex $op 0] eq "tech_via" ? [mo_tech_via [lindex $op 1]] : [mo_block_via [lindex $op 1]]}]
                set bottom [[$via getBottomLayer] getName]
                set top [[$via getTopLayer] getName]
                lappend pieces [list $bottom {*}$here {*}$here] [list $top {*}$here {*}$here]
                set layer [expr {$layer eq $bottom ? $top : $bottom}]
            }
            rect {
                lassign $op - dx1 dy1 dx2 dy2
                lassign $here x y
                lappend pieces [list $layer [expr {$x + $dx1}] [expr {$y + $dy1}] [expr {$x + $dx2}] [expr {$y + $dy2}]]
            }
        }
    }
    return $pieces
}

proc mo_box {a b} {
    list [expr {min([lindex $a 0], [lindex $b 0])}] [expr {min([lindex $a 1], [lindex $b 1])}] \
        [expr {max([lindex $a 0], [lindex $b 0])}] [expr {max([lindex $a 1], [lindex $b 1])}]
}

proc mo_overlap {a b} {
    expr {[lindex $a 0] <= [lindex $b 2] && [lindex $b 0] <= [lindex $a 2] \
        && [lindex $a 1] <= [lindex $b 3] && [lindex $b 1] <= [lindex $a 3]}
}

# the layers of a path, wires and cuts, as the masks that it takes
proc mo_path_layers {path} {
    lassign $path layer type rule ops
    set layers [list $layer]
    foreach op $ops {
        if {[lindex $op 0] in {tech_via via}} {
            set via [expr {[lindex $op 0] eq "tech_via" ? [mo_tech_via [lindex $op 1]] : [mo_block_via [lindex $op 1]]}]
            foreach box [$via getBoxes] { lappend layers [[$box getTechLayer] getName] }
        }
    }
    lsort -unique $layers
}

# the pin shapes of a cell's pin, as {layer x1 y1 x2 y2}
proc mo_pin_boxes {iterm} {
    set boxes {}
    set transform [[$iterm getInst] getTransform]
    foreach mpin [[$iterm getMTerm] getMPins] {
        foreach box [$mpin getGeometry] {
            if {[$box getTechLayer] eq "NULL"} continue
            set rect [odb::Rect]
            $rect init [$box xMin] [$box yMin] [$box xMax] [$box yMax]
            $transform apply $rect
            lappend boxes [list [[$box getTechLayer] getName] [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
        }
    }
    if {![llength $boxes]} { error "mo: no pin shape for [mo_pin_name $iterm]" }
    return $boxes
}

proc mo_touches {pieces boxes} {
    foreach piece $pieces {
        foreach box $boxes {
            if {[lindex $piece 0] eq [lindex $box 0] && [mo_overlap [lrange $piece 1 4] [lrange $box 1 4]]} { return 1 }
        }
    }
    return 0
}

proc mo_encode {net paths} {
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    if {![llength $paths]} return
    set tech [[ord::get_db] getTech]
    set block [ord::get_db_block]
    set wire [odb::dbWire_create $net]
    set encoder [odb::dbWireEncoder]
    $encoder begin $wire
    foreach path $paths {
        lassign $path layer type rule ops
        set layer_object [$tech findLayer $layer]
        if {$rule ne ""} {
            $encoder newPath $layer_object $type [$block findNonDefaultRule $rule]
        } else {
            $encoder newPath $layer_object $type
        }
        foreach op $ops {
            switch -- [lindex $op 0] {
                point { $encoder addPoint [lindex $op 1] [lindex $op 2] }
                point_ext { $encoder addPoint [lindex $op 1] [lindex $op 2] [lindex $op 3] }
                tech_via { $encoder addTechVia [mo_tech_via [lindex $op 1]] }
                via { $encoder addVia [mo_block_via [lindex $op 1]] }
                rect { $encoder addRect {*}[lrange $op 1 4] }
                iterm { $encoder addITerm [odb::dbITerm_getITerm $block [lindex $op 1]] }
            }
        }
    }
    $encoder end
}

# Cut the segments of a net that reach the pins which leave it: the paths that land on the pins,
# then every path near them that no longer joins the other pins (a path whose removal keeps
# every other pin of the net joined to the rest). With the driver alone left, the whole wire goes
# (a tie stub). A cut that would part the other pins stops the stage. Gives the paths removed.
proc mo_joined {count neighbours pin_paths removed} {
    # every pin reached from the first pin's paths, over the paths kept
    set pins [dict keys $pin_paths]
    set start {}
    foreach index [dict get $pin_paths [lindex $pins 0]] {
        if {![dict exists $removed $index]} { lappend start $index }
    }
    set seen [dict create]
    set queue $start
    while {[llength $queue]} {
        set index [lindex $queue 0]
        set queue [lrange $queue 1 end]
        if {[dict exists $seen $index] || [dict exists $removed $index]} continue
        dict set seen $index 1
        lappend queue {*}[dict get $neighbours $index]
    }
    foreach pin $pins {
        set reached 0
        foreach index [dict get $pin_paths $pin] {
            if {[dict exists $seen $index]} { set reached 1; break }
        }
        if {!$reached} { return 0 }
    }
    return 1
}

# A segment stays if taking it away leaves a kept via with no wire on that layer (a stacked via
# alone on a layer is under the minimum area).
proc mo_is_via_path {path} {
    expr {[lsearch -index 0 [lindex $path 3] tech_via] >= 0 || [lsearch -index 0 [lindex $path 3] via] >= 0}
}

proc mo_leaves_bare_via {index paths pieces neighbours removed} {
    if {[mo_is_via_path [lindex $paths $index]]} { return 0 }
    set layer [lindex $paths $index 0]
    foreach via [dict get $neighbours $index] {
        if {[dict exists $removed $via] || ![mo_is_via_path [lindex $paths $via]]} continue
        set wired 0
        foreach other [dict get $neighbours $via] {
            if {[dict exists $removed $other] || [mo_is_via_path [lindex $paths $other]]} continue
            if {[lindex $paths $other 0] eq $layer} { set wired 1 }
        }
        if {!$wired} { return 1 }
    }
    return 0
}

proc mo_cut_pins {net leaving} {
    set wire [$net getWire]
    if {$wire eq "NULL"} { error "mo: net [$net getName] has no wire to cut" }
    set paths [mo_wire_paths $wire]
    set count [llength $paths]
    set pieces [lmap path $paths { mo_path_pieces $path }]
    set remaining [lmap iterm [$net getITerms] { expr {$iterm in $leaving ? [continue] : $iterm} }]
    set names [join [lmap iterm $leaving { mo_pin_name $iterm }] {, }]
    if {[llength [$net getBTerms]]} { error "mo: net [$net getName] is a port net" }
    set removed [dict create]
    set patches [dict create]
    if {[llength $remaining] == 1} {
        for {set index 0} {$index < $count} {incr index} { dict set removed $index 1 }
    } else {
        set neighbours [dict create]
        for {set a 0} {$a < $count} {incr a} { dict set neighbours $a {} }
        for {set a 0} {$a < $count} {incr a} {
            for {set b [expr {$a + 1}]} {$b < $count} {incr b} {
                if {[mo_touches [lindex $pieces $a] [lindex $pieces $b]]} {
                    dict lappend neighbours $a $b
                    dict lappend neighbours $b $a
                }
            }
        }
        set pin_paths [dict create]
        set on_pin [dict create]
        foreach iterm $remaining {
            set boxes [mo_pin_boxes $iterm]
            set touching {}
            for {set index 0} {$index < $count} {incr index} {
                if {[mo_touches [lindex $pieces $index] $boxes]} {
                    lappend touching $index
                    dict set on_pin $index 1
                }
            }
            if {![llength $touching]} { error "mo: no wire of [$net getName] reaches [mo_pin_name $iterm]" }
            dict set pin_paths [mo_pin_name $iterm] $touching
        }
        foreach iterm $leaving {
            set leaving_boxes [mo_pin_boxes $iterm]
            set found 0
            for {set index 0} {$index < $count} {incr index} {
                if {[mo_touches [lindex $pieces $index] $leaving_boxes]} {
                    dict set removed $index 1
                    set found 1
                }
            }
            if {!$found} { error "mo: no wire of [$net getName] reaches [mo_pin_name $iterm]" }
        }
        if {![mo_joined $count $neighbours $pin_paths $removed]} {
            error "mo: cutting $names from [$net getName] would part its other pins"
        }
        # the paths near the cut that touch no other pin, then each one that the other pins do
        # not need
        set region [dict create]
        set queue [dict keys $removed]
        while {[llength $queue]} {
            set index [lindex $queue 0]
            set queue [lrange $queue 1 end]
            foreach other [dict get $neighbours $index] {
                if {[dict exists $region $other] || [dict exists $removed $other]} continue
                dict set region $other 1
                # a path on another pin may go (a via left hanging), but the search stops there
                if {![dict exists $on_pin $other]} { lappend queue $other }
            }
        }
        # A patch (a point and a rectangle that the router adds for the minimum area) goes only
        # with the paths that it sits on.
        set patches [dict create]
        for {set index 0} {$index < $count} {incr index} {
            set ops [lindex $paths $index 3]
            if {[llength $ops] == 2 && [lindex $ops 0 0] eq "point" && [lindex $ops 1 0] eq "rect"} { dict set patches $index 1 }
        }
        set changed 1
        while {$changed} {
            set changed 0
            foreach index [lsort -integer [dict keys $region]] {
                if {[dict exists $removed $index] || [dict exists $patches $index]} continue
                dict set removed $index 1
                if {[mo_joined $count $neighbours $pin_paths $removed] && ![mo_leaves_bare_via $index $paths $pieces $neighbours $removed]} {
                    set changed 1
                } else {
                    dict unset removed $index
                }
            }
        }
    }
    foreach index [dict keys $patches] {
        if {[dict exists $removed $index]} continue
        set live [lmap other [dict get $neighbours $index] { expr {[dict exists $removed $other] ? [continue] : $other} }]
        if {![llength $live]} { dict set removed $index 1 }
    }
    set kept {}
    set cut {}
    for {set index 0} {$index < $count} {incr index} {
        if {[dict exists $removed $index]} { lappend cut [lindex $paths $index] } else { lappend kept [lindex $paths $index] }
    }
    mo_encode $net $kept
    return $cut
}

# ---- holding the existing wires -------------------------------------------------------------
# Around routing, every existing wire but those of the given nets is set aside and its shapes
# stand as its net's special wiring, which the router keeps clear of and does not rip up;
# afterwards the special wiring goes and each wire goes back unchanged.
proc mo_via_origin {shape via} {
    set box [$shape getBox]
    set boxes [$via getBoxes]
    set left [tcl::mathfunc::min {*}[lmap b $boxes { $b xMin }]]
    set bottom [tcl::mathfunc::min {*}[lmap b $boxes { $b yMin }]]
    list [expr {[$box xMin] - $left}] [expr {[$box yMin] - $bottom}]
}

# Shapes that overlap a pin where a branch starts (keep_clear: net -> pin boxes) are left out of
# that net's special wiring, so that the router can reach the pin; of a via onto such a pin only
# its upper metal stays in view.
proc mo_hold_wires {keep_clear} {
    set block [ord::get_db_block]
    set ::mo_held {}
    set itr [odb::dbWireShapeItr]
    set shape [odb::dbShape]
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} continue
        set wire [$net getWire]
        set clear [expr {[dict exists $keep_clear [$net getName]] ? [dict get $keep_clear [$net getName]] : {}}]
        set special [odb::dbSWire_create $net ROUTED]
        $itr begin $wire
        while {[$itr next $shape]} {
            if {[$shape isVia]} {
                set via [$shape getTechVia]
                if {$via eq "NULL"} { set via [$shape getVia] }
                lassign [mo_via_origin $shape $via] x y
                if {[llength $clear]} {
                    set box [$shape getBox]
                    set area [list [[$via getBottomLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                    if {[mo_touches [list $area] $clear]} {
                        set top [$via getTopLayer]
                        foreach part [$via getBoxes] {
                            if {[$part getTechLayer] ne $top} continue
                            odb::dbSBox_create $special $top [expr {$x + [$part xMin]}] [expr {$y + [$part yMin]}] \
                                [expr {$x + [$part xMax]}] [expr {$y + [$part yMax]}] NONE
                        }
                        continue
                    }
                }
                odb::dbSBox_create $special $via $x $y NONE
            } else {
                set box [$shape getBox]
                set layer [$shape getTechLayer]
                if {[llength $clear]} {
                    set area [list [$layer getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                    if {[mo_touches [list $area] $clear]} continue
                }
                odb::dbSBox_create $special $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax] NONE
            }
        }
        $wire detach
        $net setSpecial
        $net setDoNotTouch 1
        lappend ::mo_held [list [$net getName] $wire $special]
    }
    puts "mo: [llength $::mo_held] nets held with their wires"
}

proc mo_release_wires {} {
    set block [ord::get_db_block]
    foreach held $::mo_held {
        lassign $held name wire special
        set net [$block findNet $name]
        if {[$net getWire] ne "NULL"} { error "mo: net $name was wired while held" }
        odb::dbSWire_destroy $special
        $net clearSpecial
        $net setDoNotTouch 0
        $wire attach $net
    }
    set ::mo_held {}
}

# Procedures of the release 1.1 change order on the final 1.0 database. The 1.0 cells keep
# their places: each detailed placement runs with them locked, and only new cells move.

set eco_dir $::env(ECO_DIR)
set eco_start_dir $::env(ECO_START_DIR)

# names as the database holds them: brackets of a flattened name are escaped
proc eco_db_name {name} {
    string map {[ \\[ ] \\]} $name
}

proc eco_find_inst {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} { error "eco: no cell $name in the database" }
    return $inst
}

proc eco_center {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc eco_iterm_center {iterm} {
    eco_center [$iterm getInst]
}

proc eco_distance {a b} {
    expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

proc eco_loads {net} {
    lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }
}

proc eco_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return ""
}

# The instances of the start database with their places and states, which the change order
# checks after every placement step.
proc eco_record_start {} {
    set ::eco_start [eco_snapshot]
}

# the start cells as a file, for the later stages of the change order
proc eco_save_start {file} {
    set stream [open $file w]
    dict for {name record} $::eco_start { puts $stream [list $name {*}$record] }
    close $stream
}

proc eco_load_start {file} {
    set ::eco_start [dict create]
    set stream [open $file]
    foreach line [split [string trimright [read $stream]] \n] {
        dict set ::eco_start [lindex $line 0] [lrange $line 1 end]
    }
    close $stream
}

proc eco_is_start {inst} {
    dict exists $::eco_start [$inst getName]
}

# Detailed placement of the new cells alone: every cell of the given record (by default the
# start cells) is locked around it and gets its own state back after it. A start cell that moved
# stops the stage.
proc eco_snapshot {} {
    set record [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match sg13g2_fill_* [[$inst getMaster] getName]]} continue
        dict set record [$inst getName] [list [$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
    }
    return $record
}

proc eco_place_new {{fixed ""}} {
    if {$fixed eq ""} { set fixed $::eco_start }
    set block [ord::get_db_block]
    remove_fillers
    # repair may shift a cell that it works next to; a fixed cell goes back to its place
    set returned {}
    foreach inst [$block getInsts] {
        if {![dict exists $fixed [$inst getName]]} continue
        lassign [dict get $fixed [$inst getName]] location orient
        if {[$inst getLocation] ne $location || [$inst getOrient] ne $orient} {
            $inst setOrient $orient
            $inst setLocation {*}$location
            lappend returned [$inst getName]
        }
        $inst setPlacementStatus LOCKED
    }
    if {[llength $returned]} { puts "eco: [llength $returned] placed cells that repair had shifted go back to their places: $returned" }
    detailed_placement
    foreach inst [$block getInsts] {
        if {[dict exists $fixed [$inst getName]]} { $inst setPlacementStatus [lindex [dict get $fixed [$inst getName]] 2] }
    }
    eco_check_start_places
}

proc eco_check_start_places {} {
    set block [ord::get_db_block]
    set moved {}
    dict for {name record} $::eco_start {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} continue
        if {[$inst getLocation] ne [lindex $record 0] || [$inst getOrient] ne [lindex $record 1]} { lappend moved $name }
    }
    if {[llength $moved]} { error "eco: [llength $moved] cells of release 1.0 moved: [lrange $moved 0 9]" }
}

# The nets whose pins the change order touched, which incremental routing rewires
proc eco_touch {net} {
    dict set ::eco_touched [$net getName] 1
}

proc eco_touched_nets {} {
    set block [ord::get_db_block]
    lmap name [dict keys $::eco_touched] {
        set net [$block findNet $name]
        expr {$net eq "NULL" ? [continue] : $net}
    }
}

proc eco_connect {iterm net} {
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        eco_touch $old
        $iterm disconnect
    }
    $iterm connect $net
    eco_touch $net
}

# New cells of the change order, given a place and PLACED, for the legaliser to settle
proc eco_new_inst {master name location} {
    set block [ord::get_db_block]
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] [eco_db_name $name]]
    if {$inst eq "NULL"} { error "eco: could not create $name of $master" }
    $inst setLocation {*}$location
    $inst setPlacementStatus PLACED
    lappend ::eco_new_cells $inst
    return $inst
}

proc eco_new_net {name} {
    set block [ord::get_db_block]
    set net [$block findNet $name]
    if {$net eq "NULL"} { set net [odb::dbNet_create $block $name] }
    return $net
}

# The nets of a buffer tree that carry the same value as a given net: up through buffers and
# inverters to the tree's top, then down again, keeping the nets of the same polarity.
proc eco_repeater {inst} {
    set master [[$inst getMaster] getName]
    if {[regexp {^sg13g2_(buf|dlygate)} $master]} { return 0 }
    if {[regexp {^sg13g2_inv_} $master]} { return 1 }
    return -1
}

proc eco_buffer_tree {net} {
    set parity 0
    set top $net
    while 1 {
        set driver [eco_driver $top]
        if {$driver eq ""} break
        set flip [eco_repeater [$driver getInst]]
        if {$flip < 0} break
        set parity [expr {$parity ^ $flip}]
        set top [[[$driver getInst] findITerm A] getNet]
    }
    set items [list [list $top 0]]
    set nets {}
    for {set index 0} {$index < [llength $items]} {incr index} {
        lassign [lindex $items $index] current current_parity
        if {$current_parity == $parity} { lappend nets $current }
        foreach iterm [eco_loads $current] {
            set inst [$iterm getInst]
            set flip [eco_repeater $inst]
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

# Of the nets of a buffer tree, the one whose driver lies nearest a place and that has room for
# one more load under the fanout limit of eight
proc eco_nearest_tree_net {net location} {
    set best ""
    set best_distance 0
    foreach candidate [eco_buffer_tree $net] {
        if {[llength [eco_loads $candidate]] >= 8} continue
        set driver [eco_driver $candidate]
        if {$driver eq ""} continue
        set distance [eco_distance [eco_iterm_center $driver] $location]
        if {$best eq "" || $distance < $best_distance} {
            set best $candidate
            set best_distance $distance
        }
    }
    if {$best eq ""} { error "eco: no net of the tree of [$net getName] has room for another load" }
    return $best
}

# The database net of a source of the synthesised netlist: a pin of a named cell, a port, or a
# net of the copied cone
proc eco_source_net {source} {
    set block [ord::get_db_block]
    switch -- [lindex $source 0] {
        pin {
            set iterm [[eco_find_inst [lindex $source 1]] findITerm [lindex $source 2]]
            set net [$iterm getNet]
            if {$net eq "NULL"} { error "eco: [lindex $source 1]/[lindex $source 2] drives no net" }
            return $net
        }
        port {
            set bterm [$block findBTerm [lindex $source 1]]
            if {$bterm eq "NULL"} { error "eco: no port [lindex $source 1]" }
            return [$bterm getNet]
        }
        cone {
            return [eco_new_net "eco[eco_db_name [lindex $source 1]]"]
        }
    }
    error "eco: a source of unknown kind: $source"
}

# The placed area and the free sites near a place, for reports
proc eco_cells_report {file} {
    set report [open $file w]
    foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $::eco_new_cells] {
        lassign [$inst getLocation] x y
        puts $report [format "%-60s %-18s %9.2f %9.2f" [$inst getName] [[$inst getMaster] getName] \
            [expr {$x * $::to_um}] [expr {$y * $::to_um}]]
    }
    close $report
}

# the signal nets of a cell's pins, as pin and net pairs
proc eco_inst_nets {inst} {
    set nets {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND} || [$iterm getNet] eq "NULL"} continue
        lappend nets [[$iterm getMTerm] getName] [[$iterm getNet] getName]
    }
    return $nets
}

# The wires of the block's port nets are part of the abstract that chip integration holds (their
# antenna figures), so no round may move them. Around routing, each port net's wire is set
# aside and its shapes stand as the net's special wiring, which the routers keep clear of and
# do not rip up; afterwards the special wiring goes and the wire goes back unchanged.
proc eco_via_origin {shape via} {
    set box [$shape getBox]
    set boxes [$via getBoxes]
    set left [tcl::mathfunc::min {*}[lmap b $boxes { $b xMin }]]
    set bottom [tcl::mathfunc::min {*}[lmap b $boxes { $b yMin }]]
    list [expr {[$box xMin] - $left}] [expr {[$box yMin] - $bottom}]
}

proc eco_hold_port_nets {} {
    set block [ord::get_db_block]
    set ::eco_held_ports {}
    foreach bterm [$block getBTerms] {
        set net [$bterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} continue
        set wire [$net getWire]
        set special [odb::dbSWire_create $net ROUTED]
        set itr [odb::dbWireShapeItr]
        set shape [odb::dbShape]
        $itr begin $wire
        while {[$itr next $shape]} {
            if {[$shape isVia]} {
                set via [$shape getTechVia]
                if {$via eq "NULL"} { set via [$shape getVia] }
                lassign [eco_via_origin $shape $via] x y
                odb::dbSBox_create $special $via $x $y NONE
            } else {
                set box [$shape getBox]
                odb::dbSBox_create $special [$shape getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] NONE
            }
        }
        $wire detach
        $net setSpecial
        $net setDoNotTouch 1
        lappend ::eco_held_ports [list [$net getName] $wire $special]
    }
    puts "eco: [llength $::eco_held_ports] port nets held with their wires"
}

proc eco_release_port_nets {} {
    set block [ord::get_db_block]
    foreach held $::eco_held_ports {
        lassign $held name wire special
        set net [$block findNet $name]
        if {[$net getWire] ne "NULL"} { error "eco: port net $name was wired while held" }
        odb::dbSWire_destroy $special
        $net clearSpecial
        $net setDoNotTouch 0
        $wire attach $net
    }
    set ::eco_held_ports {}
}

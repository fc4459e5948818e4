# Release 1.2, stage 10: the metal-only change on the final 1.1 database. Spare cells of the
# nearest groups take the roles of eco/1_2/change.tcl; the pins that leave a net lose the wire
# segments that reach them; every existing net keeps its wires, and each new connection to an
# existing net is a branch from that net's driver. The router draws the branches and the new
# nets on the change's layers, with every other wire held.
source flow/setup.tcl
source flow/scan.tcl
source flow/mo_lib.tcl
source eco/1_2/change.tcl
set ::clock_tree_built 1
read_db $::env(MO_START)
read_constraints
set block [ord::get_db_block]
set ::to_um [expr {1.0 / [$block getDbUnitsPerMicron]}]
set change_layers $::env(MO_LAYERS)
set start_cells [mo_cells]

# the groups and their spare cells
set groups [dict create]
foreach inst [$block getInsts] {
    if {[regexp {^(spare_g\d+)_} [$inst getName] - group]} { dict lappend groups $group $inst }
}
puts "mo: [dict size $groups] spare groups"

proc group_centre {members} {
    set x 0
    set y 0
    foreach inst $members {
        lassign [mo_center $inst] cx cy
        set x [expr {$x + $cx}]
        set y [expr {$y + $cy}]
    }
    list [expr {$x / [llength $members]}] [expr {$y / [llength $members]}]
}

# Each role takes an unused spare of its kind from the group nearest its anchor: the centre of the
# anchor cells, or the group of another role.
set roles [dict create]
set used [dict create]
foreach {role kind anchor inputs output} $mo_roles {
    if {[lindex $anchor 0] eq "cells"} {
        set cells {}
        foreach inst [$block getInsts] {
            if {[regexp [lindex $anchor 1] [string map {\\ {}} [$inst getName]]]} { lappend cells $inst }
        }
        if {![llength $cells]} { error "mo: no cell matches the anchor [lindex $anchor 1] of $role" }
        set place [group_centre $cells]
    } else {
        set place [group_centre [dict get $groups [dict get $roles [lindex $anchor 1] group]]]
    }
    set order [lsort -real -index 1 [lmap group [dict keys $groups] {
        list $group [mo_distance [group_centre [dict get $groups $group]] $place]
    }]]
    set chosen ""
    foreach item $order {
        set group [lindex $item 0]
        foreach inst [dict get $groups $group] {
            if {[[$inst getMaster] getName] ne "sg13g2_$kind" || [dict exists $used [$inst getName]]} continue
            if {[mo_spare_in_use $inst]} continue
            set chosen $inst
            break
        }
        if {$chosen ne ""} break
    }
    if {$chosen eq ""} { error "mo: no unused spare sg13g2_$kind for $role" }
    dict set used [$chosen getName] $role
    dict set roles $role [dict create inst $chosen group $group inputs $inputs output $output]
    puts [format "mo: %-14s %-24s group %s, %.1f um from its anchor" $role [$chosen getName] $group \
        [expr {[lindex $item 1] * $::to_um}]]
}

# The nets that a signal may come from: listed nets, an ungated clock leaf, a buffer tree's nets
proc signal_nets {signal} {
    set rule [dict get $::mo_signals $signal]
    switch -- [lindex $rule 0] {
        nets { return [lmap name [lrange $rule 1 end] { mo_find_net [mo_db_name $name] }] }
        clock_leaf { return [mo_clock_leaves [lindex $rule 1]] }
        tree {
            set iterm [[mo_find_inst [mo_db_name [lindex $rule 1]]] findITerm [lindex $rule 2]]
            return [mo_buffer_tree [$iterm getNet]]
        }
    }
    error "mo: signal $signal has no rule for its nets"
}

# Of the nets, the one whose driver lies nearest the pin, with at most six loads now (so seven
# after, one under the fanout limit of eight) and not a port net
proc nearest_net {nets iterm} {
    set place [mo_center [$iterm getInst]]
    set best ""
    foreach net $nets {
        if {[llength [$net getBTerms]] || [llength [mo_loads $net]] > 6} continue
        set driver [mo_driver $net]
        if {$driver eq ""} continue
        set distance [mo_distance [mo_center [$driver getInst]] $place]
        if {$best eq "" || $distance < $best_distance} {
            set best $net
            set best_distance $distance
        }
    }
    if {$best eq ""} { error "mo: none of [llength $nets] nets has room for [mo_pin_name $iterm]" }
    return $best
}

# the scan chain: the flop joins the chain nearest it, between two clk flops that are joined
# directly, with no lockup latch between them
set chains [mo_read_chains $::env(MO_START_DIR)/scan_chains.txt]
# The place in the chain: the hops between two clk flops by distance from the flop, the nearest
# first; MO_CHAIN_RANK takes a later one where the router could not draw the branch of the
# nearest (the make rule tries them in turn).
set ::chain_rank [expr {[info exists ::env(MO_CHAIN_RANK)] ? $::env(MO_CHAIN_RANK) : 0}]
set ::chain_net ""

set changes {}
set joins [dict create]
set leaving {}
set new_nets [dict create]

# every role's output net
dict for {role record} $roles {
    set inst [dict get $record inst]
    lassign [dict get $record output] pin loads
    set net [odb::dbNet_create $block "mo_$role"]
    dict set new_nets mo_$role [list [$inst findITerm $pin]]
    if {[llength $loads]} {
        set load [[mo_find_inst [mo_db_name [lindex $loads 0]]] findITerm [lindex $loads 1]]
        lappend leaving [list $load [$load getNet]]
        dict lappend new_nets mo_$role $load
    }
}

# every role's inputs
dict for {role record} $roles {
    set inst [dict get $record inst]
    foreach {pin source} [dict get $record inputs] {
        set iterm [$inst findITerm $pin]
        lappend leaving [list $iterm [$iterm getNet]]
        if {[dict exists $roles $source]} {
            dict lappend new_nets mo_$source $iterm
        } elseif {$source eq "chain"} {
            set hops {}
            set place [mo_center $inst]
            dict for {chain names} $chains {
                for {set index 1} {$index < [llength $names]} {incr index} {
                    set before [mo_find_inst [lindex $names [expr {$index - 1}]]]
                    set next [mo_find_inst [lindex $names $index]]
                    if {[scan_clock_root [$next findITerm CLK]] ne "clk" || [scan_clock_root [$before findITerm CLK]] ne "clk"} continue
                    if {[[$next findITerm SCD] getNet] ne [[$before findITerm Q] getNet]} continue
                    set distance [expr {[mo_distance [mo_center $before] $place] + [mo_distance [mo_center $next] $place]}]
                    lappend hops [list $chain $index $before $next $distance]
                }
            }
            set hops [lsort -integer -index 4 $hops]
            if {$::chain_rank >= [llength $hops]} { error "mo: no place in a chain for [$inst getName]" }
            lassign [lindex $hops $::chain_rank] chain index before next
            set ::chain_net [[$before findITerm Q] getNet]
            set previous [[$before findITerm Q] getNet]
            dict lappend joins [$previous getName] $iterm
            set next_scd [$next findITerm SCD]
            lappend leaving [list $next_scd $previous]
            dict lappend new_nets mo_$role $next_scd
            set names [dict get $chains $chain]
            dict set chains $chain [linsert $names $index [$inst getName]]
            puts "mo: [$inst getName] joins chain $chain between [$before getName] and [$next getName]"
        } else {
            set net [nearest_net [signal_nets $source] $iterm]
            dict lappend joins [$net getName] $iterm
        }
    }
}

# the chains stay within 10% of each other
set lengths [lmap {chain names} $chains { llength $names }]
set shortest [tcl::mathfunc::min {*}$lengths]
set longest [tcl::mathfunc::max {*}$lengths]
puts "mo: chain lengths $lengths"
if {$longest > 1.1 * $shortest} { error "mo: chains of $shortest to $longest flops differ by more than 10%" }

# Pins that leave a net lose the wire segments that reach them, all pins of a net at once.
set cut_record {}
set leaving_by_net [dict create]
foreach item $leaving {
    lassign $item iterm net
    dict lappend leaving_by_net [$net getName] $iterm
}
dict for {name iterms} $leaving_by_net {
    set net [mo_find_net $name]
    $net setDoNotTouch 0
    foreach iterm $iterms { [$iterm getInst] setDoNotTouch 0 }
    set removed [mo_cut_pins $net $iterms]
    set layers [lsort -unique [concat {*}[lmap path $removed { mo_path_layers $path }]]]
    lappend cut_record [list $name [join [lmap iterm $iterms { mo_pin_name $iterm }] ,] [llength $removed] $layers]
    foreach layer $layers {
        if {$layer ni $change_layers} { error "mo: cutting pins from $name changes $layer" }
    }
    foreach iterm $iterms {
        $iterm disconnect
        lappend changes [list [mo_pin_name $iterm] $name ""]
    }
}

# new nets: their driver and loads
dict for {name pins} $new_nets {
    set net [mo_find_net $name]
    foreach iterm $pins {
        if {[$iterm getNet] ne "NULL"} { error "mo: [mo_pin_name $iterm] is still on [[$iterm getNet] getName]" }
        $iterm connect $net
        lappend changes [list [mo_pin_name $iterm] "" $name]
    }
}

# Branches: each existing net that gains pins keeps its wire. While routing, the new pins and one
# pin of the net where the branch starts (the tap: its driver first, then its loads by distance)
# form a net of their own; every wire is held, and at the tap the shapes on the pin are left out
# so that the router can reach it. A tap where the router leaves a violation gives way to the
# next one, for at most three attempts. Afterwards the branch's wire joins the net's.
set branches [dict create]
dict for {name pins} $joins {
    set net [mo_find_net $name]
    set loads [expr {[llength [mo_loads $net]] + [llength $pins]}]
    if {$loads > 7} { error "mo: $name would have $loads loads" }
    $net setDoNotTouch 0
    set place [mo_center [[lindex $pins 0] getInst]]
    set driver [mo_driver $net]
    if {$driver eq ""} { error "mo: $name has no driver" }
    set others [lsort -integer -index 1 [lmap iterm [mo_loads $net] { list $iterm [mo_distance [mo_center [$iterm getInst]] $place] }]]
    set taps [concat [list $driver] [lmap item $others { lindex $item 0 }]]
    set branch [odb::dbNet_create $block "mo_branch_[dict size $branches]"]
    $branch setSigType [$net getSigType]
    foreach iterm $pins {
        if {[$iterm getNet] ne "NULL"} { error "mo: [mo_pin_name $iterm] is still on [[$iterm getNet] getName]" }
        $iterm connect $branch
        lappend changes [list [mo_pin_name $iterm] "" $name]
    }
    dict set branches $name [dict create branch $branch pins $pins taps $taps tap 0]
    puts "mo: $name gains [llength $pins] pins ($loads loads)"
}

set bottom [lindex $change_layers 0]
set top [lindex [lsearch -all -inline -glob $change_layers Metal*] end]
set_routing_layers -signal $bottom-$top
set drc_report $layout_dir/10_change_drc.rpt

proc read_violations {file} {
    if {![file exists $file] || ![file size $file]} { return {} }
    set stream [open $file]
    set text [read $stream]
    close $stream
    set found {}
    foreach item [regexp -all -inline {violation type: [^\n]*\n\s*srcs:[^\n]*\n\s*bbox = [^\n]*} $text] {
        regexp {violation type: ([^\n]*)} $item - kind
        regexp {srcs:([^\n]*)} $item - sources
        regexp {bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\) on Layer (\S+)} $item - x1 y1 x2 y2 layer
        set nets [lmap source $sources { expr {[string match net:* $source] ? [string range $source 4 end] : [continue]} }]
        lappend found [list $kind $nets [llength $sources] $layer [lmap value [list $x1 $y1 $x2 $y2] { expr {round($value / $::to_um)} }]]
    }
    return $found
}

set new_net_names [dict keys $new_nets]
for {set attempt 1} {1} {incr attempt} {
    # each branch with its tap pin
    set keep_clear [dict create]
    dict for {name record} $branches {
        set tap [lindex [dict get $record taps] [dict get $record tap]]
        $tap disconnect
        $tap connect [dict get $record branch]
        dict set keep_clear $name [mo_pin_boxes $tap]
        puts "mo: attempt $attempt: the branch of $name starts at [mo_pin_name $tap]"
    }
    mo_hold_wires $keep_clear
    global_route -verbose
    detailed_route -output_drc $drc_report -bottom_routing_layer $bottom -top_routing_layer $top -verbose 1
    mo_release_wires
    # A violation that names no net of the change lies between held wires alone, which the router
    # neither drew nor moved: it is the router's view of a held wire with the shapes on a tap pin
    # left out, and that wire comes back whole. The sign-off decks judge the result.
    set real {}
    set artifacts 0
    set failed [dict create]
    foreach violation [read_violations $drc_report] {
        lassign $violation kind nets sources layer box
        set ours [lmap name $nets { expr {[string match mo_* $name] ? $name : [continue]} }]
        if {![llength $ours]} {
            incr artifacts
            puts "mo: marker between held wires: $violation"
            continue
        }
        lappend real $violation
        foreach name $ours {
            dict for {joined record} $branches {
                if {[[dict get $record branch] getName] eq $name} { dict set failed $joined 1 }
            }
        }
    }
    puts "mo: attempt $attempt: [llength $real] violations, $artifacts markers of held wires at taps"
    if {![llength $real]} break
    foreach violation $real { puts "mo: violation $violation" }
    if {$attempt == 3 || ![dict size $failed]} {
        if {[dict exists $failed [$::chain_net getName]]} {
            puts "mo: the branch to the scan chain could not be drawn at chain rank $::chain_rank"
            exit 3
        }
        error "mo: the router left [llength $real] violations, see $drc_report"
    }
    # the failed branches take their next tap; every new wire goes before the next attempt
    dict for {name record} $branches {
        set branch [dict get $record branch]
        if {[$branch getWire] ne "NULL"} { odb::dbWire_destroy [$branch getWire] }
        set tap [lindex [dict get $record taps] [dict get $record tap]]
        $tap disconnect
        $tap connect [mo_find_net $name]
        if {[dict exists $failed $name]} {
            set next [expr {[dict get $record tap] + 1}]
            if {$next >= [llength [dict get $record taps]]} { error "mo: no tap left for $name" }
            dict set branches $name tap $next
        }
    }
    foreach name $new_net_names {
        set net [mo_find_net $name]
        if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    }
}

# each branch joins its net
set branch_record {}
dict for {name record} $branches {
    set branch [dict get $record branch]
    set tap [lindex [dict get $record taps] [dict get $record tap]]
    set net [mo_find_net $name]
    set wire [$branch getWire]
    if {$wire eq "NULL"} { error "mo: the branch of $name has no wire" }
    set paths [mo_wire_paths $wire]
    lappend branch_record [list $name [llength $paths] [lsort -unique [concat {*}[lmap path $paths { mo_path_layers $path }]]] [mo_pin_name $tap]]
    if {[$net getWire] eq "NULL"} {
        odb::dbWire_create $net
    }
    [$net getWire] append $wire
    odb::dbWire_destroy $wire
    foreach iterm [concat [list $tap] [dict get $record pins]] {
        $iterm disconnect
        $iterm connect $net
    }
    odb::dbNet_destroy $branch
}
foreach name $new_net_names {
    set net [mo_find_net $name]
    if {[$net getWire] eq "NULL"} { error "mo: new net $name has no wire" }
    set paths [mo_wire_paths [$net getWire]]
    lappend branch_record [list $name [llength $paths] [lsort -unique [concat {*}[lmap path $paths { mo_path_layers $path }]]] -]
}
foreach item $branch_record {
    foreach layer [lindex $item 2] {
        if {$layer ni $change_layers} { error "mo: the wires of [lindex $item 0] take $layer" }
    }
}

# no cell added, removed, moved or resized
mo_check_cells $start_cells
global_connect

# Records: the spares used, every pin that changed net, the cuts and the new wires by net, the
# scan chains for the hand-off
set stream [open $layout_dir/used_spares.txt w]
puts $stream "# spare cells used by release 1.2: name cell group role"
dict for {role record} $roles {
    set inst [dict get $record inst]
    puts $stream "[$inst getName] [[$inst getMaster] getName] [dict get $record group] $role"
}
close $stream
set stream [open $layout_dir/change.txt w]
puts $stream "# pins that changed net: pin, 1.1 net (- none), 1.2 net (- none)"
foreach item $changes {
    lassign $item pin from to
    puts $stream "pin $pin [expr {$from eq {} ? {-} : $from}] [expr {$to eq {} ? {-} : $to}]"
}
foreach item $cut_record {
    lassign $item net pins count layers
    puts $stream "cut $net $pins $count [join $layers ,]"
}
foreach item $branch_record {
    lassign $item net count layers tap
    puts $stream "wire $net $count [join $layers ,] $tap"
}
close $stream
mo_write_chains $::env(MO_START_DIR)/scan_chains.txt $chains $layout_dir/scan_chains.txt

check_antennas -report_file $layout_dir/10_change_antenna.rpt
save_stage 10_change
write_verilog $layout_dir/10_change.v
puts "mo: [llength $changes] pin changes, [llength $cut_record] cuts, [llength $branch_record] nets with new wires"

# Release 1.1, stage 7: the netlist change on the final 1.0 database. The fan-in cones that
# flow/eco_cones.py found in the 1.1 netlist are copied in, with the new registers and clock
# gate, their clock, reset, test-enable and scan connections, and the 1.0 gates that no longer
# drive anything are removed. New cells go into free sites next to the logic they join; no
# 1.0 cell moves. The spare cell groups follow (flow/eco_spares.tcl).
source flow/setup.tcl
source flow/scan.tcl
source flow/eco_lib.tcl
source flow/eco_spares.tcl
set ::clock_tree_built 1
read_db $eco_start_dir/6_final.odb
read_constraints
set_routing_layers -signal Metal1-Metal5
set block [ord::get_db_block]
set db [ord::get_db]
set ::to_um [expr {1.0 / [$block getDbUnitsPerMicron]}]
set ::eco_touched [dict create]
set ::eco_new_cells {}
set ::eco_ties 0
eco_record_start
source $eco_dir/cones.tcl
set core [$block getCoreArea]
set centre [list [expr {([$core xMin] + [$core xMax]) / 2}] [expr {([$core yMin] + [$core yMax]) / 2}]]

# The new registers and clock gate, with their data inputs. Each register's output net takes
# the register's name, as synthesis names it.
set new_registers {}
foreach register $eco_registers {
    lassign $register name master pins
    set inst [eco_new_inst $master $name $centre]
    set output [expr {[$inst findITerm Q] ne "NULL" ? "Q" : "GCLK"}]
    set net_name [regsub {\.u_cell$} [regsub {\$_DFF.*$} $name {}] {.gated_clk}]
    [$inst findITerm $output] connect [eco_new_net [eco_db_name $net_name]]
    eco_touch [[$inst findITerm $output] getNet]
    dict set new_registers $name [list $inst $pins]
}
# The copied gates, each at the core's centre until the placement below.
foreach gate $eco_gates {
    lassign $gate name master pins
    set inst [eco_new_inst $master "eco$name" $centre]
    foreach {pin source} $pins { eco_connect [$inst findITerm $pin] [eco_source_net $source] }
}

dict for {name record} $new_registers {
    lassign $record inst pins
    foreach {pin source} $pins {
        if {$pin ni {D GATE}} continue
        eco_connect [$inst findITerm $pin] [eco_source_net $source]
    }
}

# The changed 1.0 registers take their new cones; the old cone is swept below.
set old_nets {}
foreach endpoint $eco_endpoints {
    lassign $endpoint name pin source
    set iterm [[eco_find_inst $name] findITerm $pin]
    lappend old_nets [[$iterm getNet] getName]
    eco_connect $iterm [eco_source_net $source]
}

# The 1.0 gates and buffers that now drive nothing, back from the old cones' nets. Registers,
# clock gates, SRAMs and ports stay.
set removed {}
set queue $old_nets
while {[llength $queue]} {
    set net [$block findNet [lindex $queue 0]]
    set queue [lrange $queue 1 end]
    if {$net eq "NULL"} continue
    if {[llength [eco_loads $net]] || [llength [$net getBTerms]]} continue
    set driver [eco_driver $net]
    if {$driver eq ""} {
        if {![llength [$net getITerms]]} { odb::dbNet_destroy $net }
        continue
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^sg13g2_(s?df|dl|s?lgcp)} $master] || [[$inst getMaster] isBlock]} continue
    set live 0
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [llength [eco_loads [$iterm getNet]]]} { set live 1 }
    }
    if {$live} continue
    set inputs {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND} || [$iterm getNet] eq "NULL"} continue
        if {[$iterm isInputSignal]} { lappend inputs [[$iterm getNet] getName] }
        eco_touch [$iterm getNet]
    }
    lappend removed "[$inst getName] $master"
    odb::dbInst_destroy $inst
    if {![llength [$net getITerms]] && ![llength [$net getBTerms]]} { odb::dbNet_destroy $net }
    lappend queue {*}$inputs
}
set report [open $eco_dir/removed_cells.txt w]
foreach line [lsort $removed] { puts $report $line }
close $report
puts "eco: [llength $eco_gates] gates copied, [dict size $new_registers] registers and clock gates new,\
    [llength $eco_endpoints] 1.0 register inputs reconnected, [llength $removed] 1.0 cells removed"

# Places: a register clocked by a 1.0 clock gate sits at the leaf of that gate's tree that lies
# nearest its data and has a free pin; the others settle at the mean place of the cells they
# share a net with (nets of up to 24 pins), the 1.0 cells holding still.
proc eco_neighbours {inst} {
    set found {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND} || [$iterm getNet] eq "NULL"} continue
        set net [$iterm getNet]
        if {[llength [$net getITerms]] > 24} continue
        foreach other [$net getITerms] {
            if {[$other getInst] ne $inst} { lappend found [$other getInst] }
        }
    }
    return $found
}

proc eco_mean_place {insts places} {
    set x 0
    set y 0
    foreach inst $insts {
        lassign [expr {[dict exists $places $inst] ? [dict get $places $inst] : [eco_center $inst]}] px py
        set x [expr {$x + $px}]
        set y [expr {$y + $py}]
    }
    list [expr {$x / [llength $insts]}] [expr {$y / [llength $insts]}]
}

# the leaf nets of a clock gate's tree: nets below it that drive a register
proc eco_clock_leaves {net} {
    set leaves {}
    set nets [list $net]
    for {set index 0} {$index < [llength $nets]} {incr index} {
        set current [lindex $nets $index]
        foreach iterm [eco_loads $current] {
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
    return $leaves
}

proc eco_nearest_leaf {leaves location} {
    set best ""
    foreach leaf $leaves {
        if {[llength [eco_loads $leaf]] >= 8} continue
        set distance [eco_distance [eco_iterm_center [eco_driver $leaf]] $location]
        if {$best eq "" || $distance < $best_distance} {
            set best $leaf
            set best_distance $distance
        }
    }
    if {$best eq ""} { error "eco: no leaf with a free pin" }
    return $best
}

proc eco_settle {places_name anchored neighbours rounds} {
    upvar $places_name places
    for {set round 0} {$round < $rounds} {incr round} {
        set next [dict create]
        foreach inst $::eco_new_cells {
            if {[dict exists $anchored $inst] || ![llength [dict get $neighbours $inst]]} {
                dict set next $inst [dict get $places $inst]
            } else {
                dict set next $inst [eco_mean_place [dict get $neighbours $inst] $places]
            }
        }
        set places $next
    }
}

set places [dict create]
set anchored [dict create]
set neighbours [dict create]
foreach inst $::eco_new_cells {
    dict set neighbours $inst [eco_neighbours $inst]
    dict set places $inst $centre
}
eco_settle places $anchored $neighbours 60
dict for {name record} $new_registers {
    lassign $record inst pins
    set clock [dict get $pins CLK]
    if {[lindex $clock 0] ne "pin" || [dict exists $new_registers [lindex $clock 1]]} continue
    set leaf [eco_nearest_leaf [eco_clock_leaves [eco_source_net $clock]] [dict get $places $inst]]
    eco_connect [$inst findITerm CLK] $leaf
    dict set places $inst [eco_iterm_center [eco_driver $leaf]]
    dict set anchored $inst 1
    puts "eco: $name joins clock leaf [$leaf getName]"
}
eco_settle places $anchored $neighbours 60

# Clock of the new counter (review finding ECO-1): its gate takes the clock at the level that
# feeds the 1.0 counter gates, from a driver with a free pin, and drives a copy of the subtree
# behind one of those gates, whose leaves go to the new registers grouped by place.
proc eco_clock_level_net {like_gate location} {
    set net [[[eco_find_inst $like_gate] findITerm CLK] getNet]
    set driver [eco_driver $net]
    set candidates [list $net]
    if {$driver ne ""} {
        foreach input [[$driver getInst] getITerms] {
            if {![$input isInputSignal] || [$input getNet] eq "NULL"} continue
            foreach sibling [eco_loads [$input getNet]] {
                foreach output [[$sibling getInst] getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL" && [$output getNet] ni $candidates} {
                        lappend candidates [$output getNet]
                    }
                }
            }
        }
    }
    set best ""
    foreach candidate $candidates {
        if {[llength [eco_loads $candidate]] >= 8} continue
        set distance [eco_distance [eco_iterm_center [eco_driver $candidate]] $location]
        if {$best eq "" || $distance < $best_distance} {
            set best $candidate
            set best_distance $distance
        }
    }
    if {$best eq ""} { error "eco: no driver at the level of $like_gate has a free pin" }
    return $best
}

# Split places into groups of the given sizes, cutting across the longer side each time.
proc eco_split {items places sizes} {
    if {[llength $sizes] == 1} { return [list $items] }
    set xs [lmap item $items { lindex [dict get $places $item] 0 }]
    set ys [lmap item $items { lindex [dict get $places $item] 1 }]
    set wide [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set axis [expr {$wide ? 0 : 1}]
    set sorted [lsort -command [list apply {{places axis a b} {
        expr {[lindex [dict get $places $a] $axis] - [lindex [dict get $places $b] $axis]}
    }} $places $axis] $items]
    set half [expr {[llength $sizes] / 2}]
    set first_sizes [lrange $sizes 0 [expr {$half - 1}]]
    set first_count [tcl::mathop::+ {*}$first_sizes]
    concat [eco_split [lrange $sorted 0 [expr {$first_count - 1}]] $places $first_sizes] \
        [eco_split [lrange $sorted $first_count end] $places [lrange $sizes $half end]]
}

proc eco_copy_clock_subtree {like_gate new_gate sinks places_name prefix} {
    upvar $places_name places
    set original [[[eco_find_inst $like_gate] findITerm GCLK] getNet]
    set top [[$new_gate findITerm GCLK] getNet]
    # the original subtree as a list of levels: buffer, its input net's copy, its sink count
    set copies [dict create $original $top]
    set queue [list $original]
    set leaves {}
    set index 0
    while {[llength $queue]} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        set sinks_here 0
        foreach iterm [eco_loads $net] {
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[regexp {^sg13g2_(buf|inv)_} $master]} {
                set copy [eco_new_inst $master "${prefix}_clkbuf_[incr index]" [dict get $places $new_gate]]
                [$copy findITerm A] connect [dict get $copies $net]
                set output [[$inst findITerm [expr {[$inst findITerm X] ne "NULL" ? "X" : "Y"}]] getNet]
                set copy_net [eco_new_net "${prefix}_clknet_$index"]
                [$copy findITerm [expr {[$copy findITerm X] ne "NULL" ? "X" : "Y"}]] connect $copy_net
                eco_touch $copy_net
                dict set copies $output $copy_net
                lappend queue $output
            } else {
                incr sinks_here
            }
        }
        if {$sinks_here} { lappend leaves [list [dict get $copies $net] $sinks_here] }
    }
    set total [tcl::mathop::+ {*}[lmap leaf $leaves { lindex $leaf 1 }]]
    if {$total != [llength $sinks]} {
        error "eco: the subtree behind $like_gate has $total sinks, the new gate [llength $sinks]"
    }
    set groups [eco_split $sinks $places [lmap leaf $leaves { lindex $leaf 1 }]]
    foreach leaf $leaves group $groups {
        set net [lindex $leaf 0]
        foreach sink $group { eco_connect [$sink findITerm CLK] $net }
        dict set places [[eco_driver $net] getInst] [eco_mean_place $group $places]
    }
    # buffers above the leaves halfway between the gate and their loads
    foreach inst [lreverse $::eco_new_cells] {
        if {![string match "${prefix}_clkbuf_*" [$inst getName]]} continue
        set output [lindex [lmap iterm [$inst getITerms] { expr {[$iterm isOutputSignal] ? $iterm : [continue]} }] 0]
        set loads [lmap iterm [eco_loads [$output getNet]] { $iterm getInst }]
        if {[lsearch -exact [lmap l $loads { regexp {^sg13g2_s?df} [[$l getMaster] getName] }] 1] >= 0} continue
        dict set places $inst [eco_mean_place [concat $loads $loads $new_gate] $places]
    }
    return [llength $leaves]
}

dict for {name record} $new_registers {
    lassign $record inst pins
    if {[$inst findITerm GCLK] eq "NULL"} continue
    set like [lindex [dict get $pins CLK] 1]
    set sinks {}
    dict for {other other_record} $new_registers {
        set clock [dict get [lindex $other_record 1] CLK]
        if {[lindex $clock 0] eq "pin" && [lindex $clock 1] eq $name} { lappend sinks [lindex $other_record 0] }
    }
    # the gate stands by the driver it joins
    set level [eco_clock_level_net $like [dict get $places $inst]]
    eco_connect [$inst findITerm CLK] $level
    dict set places $inst [eco_iterm_center [eco_driver $level]]
    set leaf_count [eco_copy_clock_subtree $like $inst $sinks places eco_saturated]
    puts "eco: $name takes its clock from [$level getName] and drives [llength $sinks] registers through\
        a copy of the subtree behind $like ($leaf_count leaves)"
}

# Resets and test enables: the nearest net with a free pin of the tree that the named 1.0 cell's
# pin hangs on; a register without a reset gets a tie cell of its own.
set scan_enable [[$block findBTerm scan_en] getNet]
dict for {name record} $new_registers {
    lassign $record inst pins
    set place [dict get $places $inst]
    foreach {pin source} $pins {
        switch -- [lindex $source 0] {
            like {
                set net [[[eco_find_inst [lindex $source 1]] findITerm [lindex $source 2]] getNet]
                eco_connect [$inst findITerm $pin] [eco_nearest_tree_net $net $place]
            }
            tie {
                set tie [eco_new_inst sg13g2_tie[lindex $source 1] "eco_tie_[incr ::eco_ties]" $place]
                set net [eco_new_net "eco_tie_${::eco_ties}_net"]
                [$tie findITerm [expr {[lindex $source 1] eq "hi" ? "L_HI" : "L_LO"}]] connect $net
                eco_connect [$inst findITerm $pin] $net
                dict set places $tie $place
            }
        }
    }
    if {[$inst findITerm SCE] ne "NULL" && [[$inst findITerm SCE] getNet] eq "NULL"} {
        eco_connect [$inst findITerm SCE] [eco_nearest_tree_net $scan_enable $place]
    }
}
foreach inst $::eco_new_cells {
    $inst setLocation {*}[lmap value [dict get $places $inst] { expr {int($value)} }]
}

# Scan: the new registers join the chain whose clk flop lies nearest them, between that flop
# and the flop before it, in the order of a walk from the one to the other. Both neighbours
# are clk flops, so no new change of clock arises.
proc eco_read_chains {file} {
    set chains [dict create]
    set stream [open $file]
    foreach line [split [read $stream] \n] {
        if {[regexp {^chain (\d+) (\S+)$} $line - chain name]} { dict lappend chains $chain $name }
    }
    close $stream
    return $chains
}

set chains [eco_read_chains $eco_start_dir/scan_chains.txt]
set scan_groups [dict create]
dict for {name record} $new_registers {
    set inst [lindex $record 0]
    if {[$inst findITerm SCD] eq "NULL"} continue
    set clock [dict get [lindex $record 1] CLK]
    dict lappend scan_groups [lindex $clock 1] $inst
}
dict for {group members} $scan_groups {
    set middle [eco_mean_place $members {}]
    set best ""
    dict for {chain names} $chains {
        for {set index 1} {$index < [llength $names]} {incr index} {
            set next [eco_find_inst [lindex $names $index]]
            set before [eco_find_inst [lindex $names [expr {$index - 1}]]]
            if {[scan_clock_root [$next findITerm CLK]] ne "clk" || [scan_clock_root [$before findITerm CLK]] ne "clk"} continue
            if {[[$next findITerm SCD] getNet] ne [[$before findITerm Q] getNet]} continue
            set distance [eco_distance [eco_center $next] $middle]
            if {$best eq "" || $distance < $best_distance} {
                set best [list $chain $index]
                set best_distance $distance
            }
        }
    }
    if {$best eq ""} { error "eco: no place in a chain for the registers behind $group" }
    lassign $best chain index
    set names [dict get $chains $chain]
    set before [eco_find_inst [lindex $names [expr {$index - 1}]]]
    set next [eco_find_inst [lindex $names $index]]
    set order {}
    set here [eco_center $before]
    set left $members
    while {[llength $left]} {
        set nearest [lindex [lsort -integer -index 1 [lmap inst $left { list $inst [eco_distance [eco_center $inst] $here] }]] 0 0]
        lappend order $nearest
        set here [eco_center $nearest]
        set left [lsearch -all -inline -not -exact $left $nearest]
    }
    set previous [[$before findITerm Q] getNet]
    foreach inst $order {
        eco_connect [$inst findITerm SCD] $previous
        set previous [[$inst findITerm Q] getNet]
    }
    eco_connect [$next findITerm SCD] $previous
    dict set chains $chain [concat [lrange $names 0 [expr {$index - 1}]] [lmap inst $order { $inst getName }] \
        [lrange $names $index end]]
    puts "eco: [llength $order] registers join chain $chain between [$before getName] and [$next getName]"
}
set lengths [lmap {chain names} $chains { llength $names }]
set shortest [tcl::mathfunc::min {*}$lengths]
set longest [tcl::mathfunc::max {*}$lengths]
puts "eco: chain lengths $lengths"
if {$longest > 1.1 * $shortest} { error "eco: chains of $shortest to $longest flops differ by more than 10%" }
set report [open $layout_dir/scan_chains.txt w]
set stream [open $eco_start_dir/scan_chains.txt]
foreach line [split [string trimright [read $stream]] \n] {
    if {[regexp {^lockup } $line]} { puts $report $line }
}
close $stream
dict for {chain names} $chains {
    foreach name $names { puts $report "chain $chain $name" }
}
close $report

# Every new cell into a free site, the 1.0 cells locked, and a report of how far the legaliser
# took each from its place.
eco_place_new
set farthest 0.0
foreach inst $::eco_new_cells {
    set distance [expr {[eco_distance [eco_center $inst] [dict get $places $inst]] * $::to_um}]
    if {$distance > $farthest} { set farthest $distance }
}
puts [format "eco: %d new cells placed, the farthest %.1f um from its place" [llength $::eco_new_cells] $farthest]

# Electrical repair on the changed nets alone, with placement estimates (the routed rounds
# repair on sign-off's parasitics). The 1.0 cells and the untouched nets are held, so repair
# only adds buffers.
set touched_names [dict create]
foreach net [eco_touched_nets] { dict set touched_names [$net getName] 1 }
set held [concat \
    [lmap net [$block getNets] { expr {[dict exists $touched_names [$net getName]] ? [continue] : $net} }] \
    [lmap inst [$block getInsts] { expr {[eco_is_start $inst] ? $inst : [continue]} }]]
foreach object $held { $object setDoNotTouch 1 }
estimate_parasitics -placement
set before_repair [llength [$block getInsts]]
repair_design
foreach inst [$block getInsts] {
    if {![eco_is_start $inst] && [lsearch -exact $::eco_new_cells $inst] < 0} {
        lappend ::eco_new_cells $inst
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} { eco_touch [$iterm getNet] }
        }
    }
}
puts "eco: repair_design added [expr {[llength [$block getInsts]] - $before_repair}] cells"
foreach object $held { $object setDoNotTouch 0 }
eco_place_new

# the spare cell groups (review finding ECO-2)
place_spare_groups $layout_dir/spares.txt
foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]]} {
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} { eco_touch [$iterm getNet] }
        }
    }
}
eco_check_start_places

filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement
eco_cells_report $layout_dir/new_cells.txt
set report [open $layout_dir/touched_nets.txt w]
foreach net [eco_touched_nets] { puts $report [$net getName] }
close $report
eco_save_start $layout_dir/start_cells.txt
save_stage 7_netlist
write_verilog $layout_dir/7_netlist.v
puts "eco: [llength [eco_touched_nets]] nets touched"

source flow/setup.tcl
open_stage 3_place
set block [ord::get_db_block]
set db [ord::get_db]
set to_um [expr {1.0 / [$block getDbUnitsPerMicron]}]

proc to_dbu {value} { expr {int(round($value / $::to_um))} }

# the floorplan as placed: corner-turn columns, the gap between them, the channel between the
# rows and the north band above them
set corner_turn [lmap inst [$block getInsts] {
    expr {[[$inst getMaster] getName] eq "RM_IHPSG13_1P_1024x64_c2_bm_bist" ? $inst : [continue]}
}]
set core [$block getCoreArea]
set middle [expr {([$core xMin] + [$core xMax]) / 2 * $to_um}]
set gap_left 0.0
set gap_right 1e9
set channel_bottom 0.0
set channel_top 1e9
set band_bottom 0.0
set columns_left 1e9
foreach inst $corner_turn {
    set columns_left [expr {min($columns_left, [[$inst getBBox] xMin] * $to_um)}]
}
# the columns by their places: release 3.0's stand east of the core's middle
set columns_right 0.0
foreach inst $corner_turn { set columns_right [expr {max($columns_right, [[$inst getBBox] xMax] * $to_um)}] }
set columns_middle [expr {($columns_left + $columns_right) / 2}]
foreach inst $corner_turn {
    set box [$inst getBBox]
    if {[$box xMax] * $to_um < $columns_middle} {
        set gap_left [expr {max($gap_left, [$box xMax] * $to_um)}]
    } else {
        set gap_right [expr {min($gap_right, [$box xMin] * $to_um)}]
    }
    if {[$inst getOrient] eq "MX"} {
        set channel_bottom [expr {max($channel_bottom, [$box yMax] * $to_um)}]
    } else {
        set channel_top [expr {min($channel_top, [$box yMin] * $to_um)}]
    }
    set band_bottom [expr {max($band_bottom, [$box yMax] * $to_um)}]
}
set gap_x [expr {($gap_left + $gap_right) / 2}]
set channel_y [expr {($channel_bottom + $channel_top) / 2}]

# A clock buffer placed by hand, driving a new net of the given name; the legaliser moves it to
# the nearest free site.
proc add_clock_buffer {name master input x y} {
    set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] ${name}_buffer]
    [$inst findITerm A] connect $input
    set output [odb::dbNet_create [ord::get_db_block] $name]
    $output setSigType CLOCK
    [$inst findITerm X] connect $output
    $inst setLocation [to_dbu $x] [to_dbu $y]
    $inst setPlacementStatus PLACED
    return $output
}

# Release 2.1 (CTS_HOLD_CAPTURE): the registers that capture the corner-turn SRAMs' read data
# keep their places at the pins through the stage's legalizations (review finding GR-3: within
# 25 um); the tree's cells placed beside the gates had pushed one 28.9 um away.
set held_captures {}
if {[info exists ::env(CTS_HOLD_CAPTURE)] && $::env(CTS_HOLD_CAPTURE)} {
    source flow/sram_capture.tcl
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne "RM_IHPSG13_1P_1024x64_c2_bm_bist"} continue
        foreach pin [sram_capture_clock_pins $inst] {
            set register [[sta::sta_to_db_pin $pin] getInst]
            if {[$register getPlacementStatus] eq "PLACED"} {
                $register setPlacementStatus FIRM
                lappend held_captures $register
            }
        }
    }
    puts "cts: [llength $held_captures] corner-turn capture registers held in place"
}

# Trunk: from the clk pin down the north-middle strip and the gap to the channel centre, a
# buffer about every 240 um. The north branch leaves at the first buffer below the pin; the
# channel branches leave at the centre, one west and one east.
set clock_port [$block findBTerm clk]
set clock_net [$clock_port getNet]
set sinks [lmap iterm [$clock_net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
lassign [$clock_port getFirstPinLocation] - pin_x pin_y
set pin_x [expr {$pin_x * $to_um}]
set root_y [expr {[$core yMax] * $to_um - 8.0}]
set trunk [add_clock_buffer clock_root sg13g2_buf_16 $clock_net $pin_x $root_y]
set stops 4
set step [expr {($root_y - $channel_y) / $stops}]
for {set stop 1} {$stop <= $stops} {incr stop} {
    set y [expr {$root_y - $stop * $step}]
    set trunk [add_clock_buffer clock_trunk_$stop sg13g2_buf_16 $trunk $gap_x $y]
    if {$stop == 1} {
        set north [add_clock_buffer clock_north sg13g2_buf_16 $trunk [expr {$gap_x - 20.0}] $y]
    }
}
set west [add_clock_buffer clock_west sg13g2_buf_16 $trunk [expr {$gap_x - 10.0}] $channel_y]
set east [add_clock_buffer clock_east sg13g2_buf_16 $trunk [expr {$gap_x + 10.0}] $channel_y]

# Each sink of clk moves to the branch of its place: the north band (lanes, window, coefficient
# SRAMs and registers), else the west or east half of the channel with its two SRAMs. Release 3.0
# (FLOW_COMPACT): the west strip beside the upper corner-turn row, where the window stands, joins
# the north band's branch, the shortest from the root; on the channel's west branch the window
# would be about 2,000 um of clock path from the root (review finding CD-6).
set compact [expr {[info exists ::env(FLOW_COMPACT)] && $::env(FLOW_COMPACT)}]
set counts [dict create [$north getName] 0 [$west getName] 0 [$east getName] 0]
foreach iterm $sinks {
    lassign [$iterm getAvgXY] - x y
    set x [expr {$x * $to_um}]
    set y [expr {$y * $to_um}]
    if {$y > $band_bottom || ($compact && $x < $columns_left && $y > $channel_top)} {
        set branch $north
    } elseif {$x < $gap_x} {
        set branch $west
    } else {
        set branch $east
    }
    $iterm disconnect
    $iterm connect $branch
    dict incr counts [$branch getName]
}
dict for {branch count} $counts { puts "cts: $count sinks on $branch" }
detailed_placement

# Trees behind the clock gates first, then on the branch nets and cfg_clk, so that the builder
# balances the gates against the registers by the delay behind them. The builder leaves nets
# that it is not given unbuffered.
proc gated_nets {nets} {
    set found {}
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        foreach iterm [$net getITerms] {
            set gated [[$iterm getInst] findITerm GCLK]
            if {![$iterm isInputSignal] || $gated eq "NULL" || [$gated getNet] eq "NULL"} continue
            lappend found [$gated getNet]
            lappend nets [$gated getNet]
        }
    }
    return $found
}
set register_clock [[$block findBTerm cfg_clk] getNet]
set branches [list $north $west $east $register_clock]
set gated [gated_nets $branches]
puts "cts: trees behind [llength $gated] clock gates"

# Release 2.1: the builder sizes the tree's cells for this slew aim at the registers
# (CTS_SINK_SLEW, ns) and lets them drive this share of their capacitance limit
# (CTS_LEAF_CAP_SHARE); its own share is so small that it takes the largest cells nearly
# everywhere, and its own aim is the libraries' 84 ps.
set tree_options {}
if {[info exists ::env(CTS_LEAF_CAP_SHARE)] && $::env(CTS_LEAF_CAP_SHARE) ne ""} {
    lappend tree_options -sink_buffer_max_cap_derate $::env(CTS_LEAF_CAP_SHARE)
}
if {[info exists ::env(CTS_SINK_SLEW)] && $::env(CTS_SINK_SLEW) ne ""} {
    lappend tree_options -max_slew $::env(CTS_SINK_SLEW)
}

estimate_parasitics -placement
# Release 2.1 (CTS_BRANCH_OPTIONS_ONLY): the aim and share above go to the branches' run alone,
# the gated trees being sized after the builder (CTS_GATED_SLEW)
set gated_options $tree_options
if {[info exists ::env(CTS_BRANCH_OPTIONS_ONLY)] && $::env(CTS_BRANCH_OPTIONS_ONLY)} { set gated_options {} }
clock_tree_synthesis -clk_nets [lmap net $gated { $net getName }] -sink_clustering_size 8 -max_skew 0.1 {*}$gated_options

# Release 2.1 (CTS_ROOT_BESIDE_GATE): the builder puts a gated tree's first cell amid the tree's
# registers, and the gate, which the placer puts by its enable logic, drove up to 240 um of
# wire to it with the kit's one clock gate size (0.64 ns of slew at slow on the window's gates).
# The first cell moves beside its gate, so that the tree's strongest cell drives that wire.
if {[info exists ::env(CTS_ROOT_BESIDE_GATE)] && $::env(CTS_ROOT_BESIDE_GATE)} {
    set moved 0
    foreach net $gated {
        set loads [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
        set drivers [lmap iterm [$net getITerms] { expr {[$iterm isOutputSignal] ? $iterm : [continue]} }]
        if {[llength $loads] != 1 || [llength $drivers] != 1} continue
        set root [[lindex $loads 0] getInst]
        if {![regexp {^sg13g2_(buf|inv)_[0-9]+$} [[$root getMaster] getName]]} continue
        set gate [[lindex $drivers 0] getInst]
        lassign [$gate getLocation] x y
        $root setLocation $x $y
        $root setPlacementStatus PLACED
        # legalization keeps a cell outside a region's group out of the region: the cell joins
        # its gate's group (the window's or a bank slice)
        if {[$gate getGroup] ne "NULL" && [$root getGroup] ne [$gate getGroup]} {
            [$gate getGroup] addInst $root
        }
        incr moved
    }
    puts "cts: the first cells of $moved gated trees moved beside their gates"
    detailed_placement
}

# Release 2.1 (CTS_GATED_SLEW): the builder takes its largest cells behind the clock gates
# whatever it is given. Each cell there goes down to the smallest of its function that keeps
# the clock slew at the loads that it drives within this aim (ns, slow corner), deepest cells
# first, then once more from the gates down with the smaller cells above in place; a cell whose
# loads miss the aim at every size takes the largest. Smaller cells make a tree slower, and the
# lanes' gates share a leaf after the tree is built, so each tree then gets back to within
# 20 ps of its latency from the gate: the cell on the path to the latest register that lost
# most of its size grows a step at a time. The trees of registers that capture an SRAM's read
# data keep the builder's cells, since they set the SRAM's lead. All this comes before the
# branches' tree, which is built on the gates' new delays.
proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { return [$iterm getNet] }
    }
    return "NULL"
}

proc load_slew {net} {
    set worst 0.0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set worst [expr {max($worst, [get_property [sta::db_to_sta_pin $iterm] slew_max])}]
    }
    return $worst
}

proc is_tree_cell {inst} { regexp {^sg13g2_(buf|inv)_[0-9]+$} [[$inst getMaster] getName] }

# each gate's tree: its cells with their depth, and the clock pins at its end
proc gated_tree {net} {
    set cells {}
    set sinks {}
    set front [list [list $net 0]]
    while {[llength $front]} {
        lassign [lindex $front 0] net depth
        set front [lrange $front 1 end]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {![is_tree_cell $inst]} {
                lappend sinks $iterm
                continue
            }
            lappend cells [list $inst $depth]
            set next [output_net $inst]
            if {$next ne "NULL"} { lappend front [list $next [expr {$depth + 1}]] }
        }
    }
    list $cells $sinks
}

# the smallest size of the cell's function with its loads' slew within the aim, else the largest
proc size_clock_cell {inst aim} {
    regexp {^(sg13g2_(?:buf|inv)_)[0-9]+$} [[$inst getMaster] getName] - function
    set net [output_net $inst]
    if {$net eq "NULL"} { return }
    foreach candidate {1 2 4 8 16} {
        replace_cell [$inst getName] $function$candidate
        if {[load_slew $net] <= $aim} { return }
    }
}

proc cell_size {inst} { regsub {^.*_} [[$inst getMaster] getName] {} }

# latest clock arrival at the tree's registers after the gate's output, and that register
proc tree_latency {gate_pin sinks} {
    set start [get_property $gate_pin arrival_max_rise]
    set latest ""
    set worst -1e9
    foreach iterm $sinks {
        set arrival [get_property [sta::db_to_sta_pin $iterm] arrival_max_rise]
        if {$arrival > $worst} {
            set worst $arrival
            set latest $iterm
        }
    }
    list [expr {$worst - $start}] $latest
}

# the tree cells from a clock pin up to its gate
proc path_cells {iterm} {
    set cells {}
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} { set driver [$candidate getInst] }
        }
        if {$driver eq "" || ![is_tree_cell $driver]} break
        lappend cells $driver
        set net [[$driver findITerm A] getNet]
    }
    return $cells
}

proc size_gated_trees {gated aim} {
    set latency_allowance 0.02
    set_propagated_clock [all_clocks]
    estimate_parasitics -placement
    set capture [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        foreach pin [sram_capture_clock_pins $inst] { dict set capture [[[sta::sta_to_db_pin $pin] getInst] getName] 1 }
    }
    set trees {}
    set tree_cells {}
    set kept 0
    foreach net $gated {
        lassign [gated_tree $net] cells sinks
        if {![llength $cells] || ![llength $sinks]} continue
        # The lanes' trees keep the builder's cells: their gates share a leaf by the
        # accumulators while the operand registers stand by the window and the bank, and the
        # sized trees then spread the lanes' registers by 1.2 ns (with CTS_GATED_LANES only the
        # operand trees keep them). So do the trees of the bank and of the capture register
        # beside the coefficient SRAMs, which reach across the bank's four slices and load only
        # on a fill, and the window's, whose registers load once a sample and whose sized trees
        # read 0.27 ns of slew once routed.
        set gate ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set gate [[$iterm getInst] getName] }
        }
        set kept_gates {^(gen_lane|u_coef_bank\.|u_coef_mem\.u_word_gate|u_window/)}
        if {[info exists ::env(CTS_GATED_LANES)] && $::env(CTS_GATED_LANES)} {
            set kept_gates {^(gen_lane.*u_operand_gate|u_coef_bank\.|u_coef_mem\.u_word_gate|u_window/)}
        }
        if {[regexp $kept_gates $gate]} {
            incr kept
            continue
        }
        set captures 0
        foreach iterm $sinks {
            if {[dict exists $capture [[$iterm getInst] getName]]} { set captures 1 }
        }
        if {$captures} {
            incr kept
            continue
        }
        set gate_pin {}
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set gate_pin [sta::db_to_sta_pin $iterm] }
        }
        set sizes [dict create]
        foreach entry $cells { dict set sizes [[lindex $entry 0] getName] [cell_size [lindex $entry 0]] }
        lappend trees [list $gate_pin $sinks $sizes [lindex [tree_latency $gate_pin $sinks] 0]]
        lappend tree_cells {*}$cells
    }
    set before [dict create]
    foreach entry $tree_cells { dict incr before [[[lindex $entry 0] getMaster] getName] }
    foreach order {decreasing increasing} {
        foreach entry [lsort -integer -index 1 -$order $tree_cells] { size_clock_cell [lindex $entry 0] $aim }
    }
    set grown 0
    foreach tree $trees {
        lassign $tree gate_pin sinks sizes latency
        while 1 {
            lassign [tree_latency $gate_pin $sinks] now latest
            if {$now <= $latency + $latency_allowance} break
            set pick ""
            set least 1.0
            foreach inst [path_cells $latest] {
                set share [expr {double([cell_size $inst]) / [dict get $sizes [$inst getName]]}]
                if {$share < $least} {
                    set least $share
                    set pick $inst
                }
            }
            if {$pick eq ""} break
            regsub {_[0-9]+$} [[$pick getMaster] getName] _[expr {2 * [cell_size $pick]}] bigger
            replace_cell [$pick getName] $bigger
            incr grown
        }
    }
    set after [dict create]
    set missed 0
    foreach entry $tree_cells {
        set inst [lindex $entry 0]
        dict incr after [[$inst getMaster] getName]
        if {[load_slew [output_net $inst]] > $aim} { incr missed }
    }
    puts "cts: [llength $tree_cells] cells behind the gates sized for a slew of $aim ns: [lsort -stride 2 $before] before,\
        [lsort -stride 2 $after] after, $grown steps back for latency; $missed drive loads over the aim;\
        $kept trees of SRAM capture registers, the lanes and the bank left to the builder"
    unset_propagated_clock [all_clocks]
    lmap entry $tree_cells { [lindex $entry 0] getName }
}

set sized {}
if {[info exists ::env(CTS_GATED_SLEW)] && $::env(CTS_GATED_SLEW) ne ""} {
    source flow/sram_capture.tcl
    set sized [size_gated_trees $gated $::env(CTS_GATED_SLEW)]
    detailed_placement
}

# The builder sizes every cell under the branches by their load, those behind the gates too,
# unless they are marked; the marks go once the tree stands.
if {[llength $sized]} { set_dont_touch $sized }
clock_tree_synthesis -clk_nets [lmap net $branches { $net getName }] -sink_clustering_size 8 -max_skew 0.25 {*}$tree_options
if {[llength $sized]} { unset_dont_touch $sized }

# A branch head that the builder left over the fanout limit of 8 drives its loads through
# buffers of equal drive instead, each at the middle of its share of them, so that every load
# keeps one buffer more on its way.
foreach head [list $north $west $east] {
    set loads [lmap iterm [$head getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
    if {[llength $loads] <= 8} continue
    set shares [expr {int(ceil([llength $loads] / 8.0))}]
    set loads [lsort -command {apply {{a b} {expr {[lindex [$a getAvgXY] 1] < [lindex [$b getAvgXY] 1] ? -1 : 1}}}} $loads]
    set size [expr {int(ceil([llength $loads] / double($shares)))}]
    for {set share 0} {$share < $shares} {incr share} {
        set part [lrange $loads [expr {$share * $size}] [expr {($share + 1) * $size - 1}]]
        set x 0.0
        set y 0.0
        foreach iterm $part {
            lassign [$iterm getAvgXY] - load_x load_y
            set x [expr {$x + $load_x * $to_um / [llength $part]}]
            set y [expr {$y + $load_y * $to_um / [llength $part]}]
        }
        set output [add_clock_buffer [$head getName]_share_$share sg13g2_buf_16 $head $x $y]
        foreach iterm $part {
            $iterm disconnect
            $iterm connect $output
        }
    }
    puts "cts: [llength $loads] loads of [$head getName] on $shares buffers"
    detailed_placement
}

# The builder balances each branch alone. A buffer goes ahead of the head of the earliest branch
# while the mean clock arrivals at the branches' registers spread by more than its delay.
proc clock_branch {iterm heads} {
    set net [$iterm getNet]
    while {$net ne "NULL" && [$net getName] ni $heads} {
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} { set driver [$candidate getInst] }
        }
        if {$driver eq ""} { return "" }
        set input [$driver findITerm CLK]
        if {$input eq "NULL"} { set input [$driver findITerm A] }
        set net [$input getNet]
    }
    expr {$net eq "NULL" ? "" : [$net getName]}
}

set heads [list [$north getName] [$west getName] [$east getName]]
set members [dict create]
foreach pin [all_registers -clock_pins -rise_clock clk] {
    set branch [clock_branch [sta::sta_to_db_pin $pin] $heads]
    if {$branch ne ""} { dict lappend members $branch $pin }
}

proc mean_arrival {pins} {
    set sum 0.0
    foreach pin $pins { set sum [expr {$sum + [get_property $pin arrival_max_rise]}] }
    expr {$sum / [llength $pins]}
}

# Release 2.0 (CTS_SHARED_LANE_LEAVES): the clock gates of each lane's operand, product and
# accumulator registers hang on one leaf net, so that the one-cycle accumulate sees no skew from
# the tree above the gates (review finding GR-4): the leaf of one of the three that has room
# for the others within the fanout limit of 8, else a buffer of their own on the accumulator
# gate's leaf, at the gates' mean place.
proc input_loads {net} {
    llength [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
}
if {[info exists ::env(CTS_SHARED_LANE_LEAVES)] && $::env(CTS_SHARED_LANE_LEAVES)} {
    set lane_gates [dict create]
    foreach inst [$block getInsts] {
        if {[regexp {^gen_lane\\?\[([0-9]+)\\?\]\.u_lane\.u_(operand|product|accumulate)_gate\.} [$inst getName] - lane role]} {
            dict set lane_gates $lane $role $inst
        }
    }
    if {[dict size $lane_gates] == 0} { error "cts: no lane clock gates found" }
    dict for {lane gates} $lane_gates {
        if {[dict size $gates] != 3} { error "cts: lane $lane has [dict size $gates] of its three clock gates" }
        set pins [lmap role {accumulate product operand} { [dict get $gates $role] findITerm CLK }]
        set shared ""
        foreach leaf [lsort -unique [lmap iterm $pins { $iterm getNet }]] {
            set joining [llength [lmap iterm $pins { expr {[$iterm getNet] eq $leaf ? [continue] : $iterm} }]]
            if {[input_loads $leaf] + $joining <= 8 && ($shared eq "" || [input_loads $leaf] < [input_loads $shared])} {
                set shared $leaf
            }
        }
        if {$shared eq ""} {
            set x 0.0
            set y 0.0
            foreach iterm $pins {
                lassign [[$iterm getInst] getLocation] inst_x inst_y
                set x [expr {$x + $inst_x * $to_um / 3.0}]
                set y [expr {$y + $inst_y * $to_um / 3.0}]
            }
            set feed [[lindex $pins 0] getNet]
            [lindex $pins 0] disconnect
            set shared [add_clock_buffer lane_${lane}_clock sg13g2_buf_4 $feed $x $y]
        }
        foreach iterm $pins {
            if {[$iterm getNet] eq $shared} continue
            $iterm disconnect
            $iterm connect $shared
        }
        puts "cts: lane $lane's clock gates on [$shared getName] ([input_loads $shared] loads)"
        lappend lane_leaves $shared
    }
    detailed_placement
}

set ::clock_tree_built 1
read_constraints

# Release 2.1 (CTS_GATED_SLEW): a shared lane leaf was sized for the loads that the builder gave
# it; its cell is sized again for the gates that joined it, to the same slew aim.
if {[llength $sized] && [info exists lane_leaves]} {
    estimate_parasitics -placement
    foreach leaf $lane_leaves {
        foreach iterm [$leaf getITerms] {
            if {[$iterm isOutputSignal] && [is_tree_cell [$iterm getInst]]} {
                size_clock_cell [$iterm getInst] $::env(CTS_GATED_SLEW)
                puts [format "cts: %s drives %s at a slew of %.3f ns" [[$iterm getInst] getName] [$leaf getName] [load_slew $leaf]]
            }
        }
    }
    detailed_placement
}

# a buffer ahead of a clock input, at a place in microns
proc delay_clock_pin {iterm name x y} {
    set feed [$iterm getNet]
    $iterm disconnect
    $iterm connect [add_clock_buffer $name sg13g2_buf_4 $feed $x $y]
}

set delay_step 0.15
for {set round 0} {$round < 12} {incr round} {
    estimate_parasitics -placement
    set means [dict map {branch pins} $members { mean_arrival $pins }]
    puts "cts: mean arrival by branch [dict map {branch mean} $means { format %.3f $mean }]"
    set ranked [lsort -real -stride 2 -index 1 $means]
    lassign $ranked branch earliest
    if {[lindex $ranked end] - $earliest < $delay_step} break
    set head [$block findInst ${branch}_buffer]
    lassign [$head getLocation] x y
    delay_clock_pin [$head findITerm A] ${branch}_delay_$round [expr {$x * $to_um}] [expr {$y * $to_um + 3.78}]
}

# The builder clocks the SRAMs about 0.4 ns ahead of the registers. A lead of 0.25 ns still
# shortens the hold into their inputs and gives their read data more time, and keeps the skew
# target with room for routing; buffers ahead of an SRAM clock pin take off the rest.
set sram_lead 0.25
set register_mean [mean_arrival [concat {*}[dict values $members]]]

# Release 2.0 (CTS_SRAM_LEAD): each SRAM's lead counts against the registers that capture its
# read data straight from its pins, where it has them, and takes the stated amount.
source flow/sram_capture.tcl
set grade_lead [expr {[info exists ::env(CTS_SRAM_LEAD)] && $::env(CTS_SRAM_LEAD) ne ""}]
if {$grade_lead} { set sram_lead $::env(CTS_SRAM_LEAD) }

# Release 2.1 (CTS_SRAM_PIN_BUFFER): each coefficient SRAM's clock pin gets a buffer in the first
# row beyond its halo, under the pin: the lower SRAM faces its pins south, where the bank's
# slices keep the tree's cells away, and its clock pin read 0.28 ns of slew.
if {[info exists ::env(CTS_SRAM_PIN_BUFFER)] && $::env(CTS_SRAM_PIN_BUFFER)} {
    set row_um 3.78
    lassign [list [expr {[$core xMin] * $to_um}] [expr {[$core yMin] * $to_um}]] core_x core_y
    foreach iterm $sinks {
        set inst [$iterm getInst]
        if {[[$inst getMaster] getName] ne "RM_IHPSG13_1P_64x64_c2_bm_bist"} continue
        set body [$inst getBBox]
        set pin [$iterm getBBox]
        set x [expr {$core_x + 0.48 * round((([$pin xMin] + [$pin xMax]) / 2 * $to_um - $core_x) / 0.48)}]
        if {[$pin yMin] > ([$body yMin] + [$body yMax]) / 2} {
            set y [expr {$core_y + $row_um * ceil(([$body yMax] * $to_um + 4.0 - $core_y) / $row_um)}]
        } else {
            set y [expr {$core_y + $row_um * floor(([$body yMin] * $to_um - 4.0 - $core_y) / $row_um) - $row_um}]
        }
        delay_clock_pin $iterm [$inst getName]_clock_pin $x $y
        puts [format "cts: %s clock pin buffered at %.2f %.2f" [$inst getName] $x $y]
    }
    detailed_placement
}

foreach iterm $sinks {
    set inst [$iterm getInst]
    if {![[$inst getMaster] isBlock]} continue
    set pin [sta::db_to_sta_pin $iterm]
    set reference_pins {}
    if {$grade_lead} { set reference_pins [sram_capture_clock_pins $inst] }
    for {set round 0} {$round < 4} {incr round} {
        estimate_parasitics -placement
        set reference [expr {[llength $reference_pins] ? [mean_arrival $reference_pins] : $register_mean}]
        set lead [expr {$reference - [get_property $pin arrival_max_rise]}]
        if {$lead - $sram_lead < $delay_step / 2} break
        set driver [lindex [lmap candidate [[$iterm getNet] getITerms] {
            expr {[$candidate isOutputSignal] ? [$candidate getInst] : [continue]}
        }] 0]
        lassign [$driver getLocation] x y
        delay_clock_pin $iterm [$inst getName]_clock_delay_$round [expr {$x * $to_um}] [expr {$y * $to_um}]
    }
    if {[llength $reference_pins]} {
        puts [format "cts: %s clocked %.3f ns ahead of its %d capture registers" [$inst getName] $lead \
            [llength $reference_pins]]
    } else {
        puts [format "cts: %s clocked %.3f ns ahead of the registers' mean" [$inst getName] $lead]
    }
}
detailed_placement

# Setup and hold at both corners, then legal places for the new cells. The SRAM inputs get
# their hold margin from the constraints.
estimate_parasitics -placement
report_clock_latency -clock clk -corner slow
repair_timing -setup -setup_margin 0.05
repair_timing -hold -hold_margin 0.03
detailed_placement
foreach register $held_captures { $register setPlacementStatus PLACED }
check_placement
global_connect
estimate_parasitics -placement
save_stage 4_cts

# reports
report_clock_latency -clock clk -corner slow
report_clock_skew -clock clk -corner slow
report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay max -scenes slow -group_path_count 10 -sort_by_slack -fields {slew cap fanout} \
    -digits 3 > $layout_dir/4_cts_setup.rpt
report_checks -path_delay min -scenes fast -group_path_count 10 -sort_by_slack -fields {slew cap fanout} \
    -digits 3 > $layout_dir/4_cts_hold.rpt
write_stage_report 4_cts [window_netlist_area]

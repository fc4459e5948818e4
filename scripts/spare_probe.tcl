# A bad database for the spare rule of the own checks: one spare of a group on the final
# database wired as a metal fix would wire a used one, but left unfinished, written to
# SPARE_PROBE_OUT. The layout check, the clock report and the chain tracer must each report it.
# Cases (SPARE_PROBE_CASE):
#   unclocked  the spare flop's D moves from its tie net to a functional net; its clock, reset
#              and scan pins stay tied, so it is used, unclocked and on no chain
#   clocked    as unclocked, and its CLK and RESET_B join those of the nearest functional flop:
#              used, clocked, on no chain
#   open       the spare flop's D leaves its tie net for no net
#   loaded     the group's first spare inverter drives the input of its second, which is then
#              used; the first stays unused with a load
proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
    if {$default eq ""} { error "spare_probe: $name is not set" }
    return $default
}

set database [setting SPARE_PROBE_DATABASE ""]
set output [setting SPARE_PROBE_OUT ""]
set case [setting SPARE_PROBE_CASE ""]
set group [setting SPARE_PROBE_GROUP spare_g00]
if {$case ni {unclocked clocked open loaded}} { error "spare_probe: unknown case $case" }
if {![file readable $database]} { error "spare_probe: cannot read $database" }

read_db $database
set block [ord::get_db_block]
source scripts/spare_cells.tcl
spare_survey $block
foreach kind {sdfrbpq_0 inv_0 inv_1} {
    if {![spare_unused ${group}_$kind]} { error "spare_probe: ${group}_$kind is not an unused spare" }
}

proc find_inst {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} { error "spare_probe: no cell $name" }
    return $inst
}

proc net_name {iterm} {
    set net [$iterm getNet]
    expr {$net eq "NULL" ? "no net" : [$net getName]}
}

# Moves a pin to a net, or to no net where the net is NULL. The spare flow marks the spares and
# their tie nets dont_touch; the mark is lifted for the move and set again.
proc move_pin {inst pin net} {
    set iterm [$inst findITerm $pin]
    set from [$iterm getNet]
    set from_name [net_name $iterm]
    $inst setDoNotTouch 0
    if {$from ne "NULL"} {
        set kept [$from isDoNotTouch]
        $from setDoNotTouch 0
        $iterm disconnect
        $from setDoNotTouch $kept
    }
    if {$net ne "NULL"} { $iterm connect $net }
    $inst setDoNotTouch 1
    puts "spare_probe: $::case [$inst getName]/$pin moved from $from_name to [net_name $iterm]"
}

# the functional scan flop nearest to a cell, with D and CLK on nets
proc nearest_flop {inst} {
    lassign [$inst getLocation] x y
    set best ""
    set best_distance 0
    foreach other [[ord::get_db_block] getInsts] {
        if {![string match sg13g2_sdfrbpq* [[$other getMaster] getName]]} continue
        if {[string match spare_* [$other getName]]} continue
        if {[[$other findITerm D] getNet] eq "NULL" || [[$other findITerm CLK] getNet] eq "NULL"} continue
        lassign [$other getLocation] other_x other_y
        set distance [expr {abs($other_x - $x) + abs($other_y - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $other
            set best_distance $distance
        }
    }
    if {$best eq ""} { error "spare_probe: no functional flop" }
    return $best
}

set flop [find_inst ${group}_sdfrbpq_0]
switch -- $case {
    unclocked - clocked {
        set neighbour [nearest_flop $flop]
        puts "spare_probe: $case nearest functional flop [$neighbour getName]"
        move_pin $flop D [[$neighbour findITerm D] getNet]
        if {$case eq "clocked"} {
            move_pin $flop CLK [[$neighbour findITerm CLK] getNet]
            move_pin $flop RESET_B [[$neighbour findITerm RESET_B] getNet]
        }
    }
    open {
        move_pin $flop D NULL
    }
    loaded {
        set driver [find_inst ${group}_inv_0]
        set load [find_inst ${group}_inv_1]
        set net [odb::dbNet_create $block ${group}_probe]
        $driver setDoNotTouch 0
        [$driver findITerm Y] connect $net
        $driver setDoNotTouch 1
        puts "spare_probe: $case [$driver getName]/Y drives [$net getName]"
        move_pin $load A $net
    }
}

# the rule's reading of the changed database
spare_survey $block
puts "spare_probe: $case used spares [join [dict keys $spare_used] {, }]; inputs on no net\
    [expr {[llength $spare_open] ? [join $spare_open {, }] : "none"}]; unused spares with a load\
    [expr {[llength $spare_loaded] ? [join $spare_loaded {, }] : "none"}]"
file mkdir [file dirname $output]
write_db $output
puts "spare_probe: $case written to $output"

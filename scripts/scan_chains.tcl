# Writes the netlist of SCAN_DATABASE to SCAN_NETLIST for the shift simulation, and the chains'
# lengths and polarities to SCAN_LENGTHS as the simulation's plusargs.
foreach name {SCAN_DATABASE SCAN_NETLIST SCAN_LENGTHS} {
    if {![info exists ::env($name)] || $::env($name) eq ""} { error "scan_chains: $name is not set" }
}
if {![file readable $::env(SCAN_DATABASE)]} { error "scan_chains: cannot read $::env(SCAN_DATABASE)" }
set chain_count 8

read_db $::env(SCAN_DATABASE)
set block [ord::get_db_block]
write_verilog $::env(SCAN_NETLIST)
source scripts/spare_cells.tcl
spare_survey $block

# The next scan flop or lockup latch on a chain, or the chain's output port, behind buffers,
# hold delay cells and inverters; returns the element and the number of inverters passed.
proc successor {net output inversions} {
    foreach bterm [$net getBTerms] {
        if {[$bterm getName] eq $output} { return [list port $inversions] }
    }
    foreach iterm [$net getITerms] {
        set pin [[$iterm getMTerm] getName]
        set master [[[$iterm getInst] getMaster] getName]
        if {($pin eq "SCD" && [string match sg13g2_sdf* $master]) || ($pin eq "D" && [string match sg13g2_dll* $master])} {
            return [list [$iterm getInst] $inversions]
        }
    }
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {![$iterm isInputSignal]} continue
        if {[string match sg13g2_buf_* $master] || [string match sg13g2_dlygate* $master]} {
            set next [[$inst findITerm X] getNet]
            set passed $inversions
        } elseif {[string match sg13g2_inv_* $master]} {
            set next [[$inst findITerm Y] getNet]
            set passed [expr {$inversions + 1}]
        } else {
            continue
        }
        if {$next eq "NULL"} continue
        set found [successor $next $output $passed]
        if {$found ne ""} { return $found }
    }
    return ""
}

# every scan flop but the unused spares, which sit on no chain
set flops {}
set spare_flops 0
foreach inst [$block getInsts] {
    if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} continue
    if {[spare_unused [$inst getName]]} {
        incr spare_flops
    } else {
        lappend flops [$inst getName]
    }
}
set flop_count [llength $flops]
set on_chain [dict create]

set plusargs {}
set chained 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set input [$block findBTerm "scan_in\[$chain\]"]
    set output "scan_out\[$chain\]"
    if {$input eq "NULL" || [$input getNet] eq "NULL" || [$block findBTerm $output] eq "NULL"} {
        error "scan_chains: chain $chain has no scan_in or scan_out port"
    }
    set net [$input getNet]
    set length 0
    set latches 0
    set inversions 0
    while 1 {
        set found [successor $net $output $inversions]
        if {$found eq ""} {
            error "scan_chains: chain $chain stops after $length flops at net [$net getName]"
        }
        lassign $found element inversions
        if {$element eq "port"} break
        if {[string match sg13g2_dll* [[$element getMaster] getName]]} {
            incr latches
            set net [[$element findITerm Q] getNet]
        } else {
            incr length
            dict set on_chain [$element getName] $chain
            set q [$element findITerm Q]
            if {$q eq "NULL" || [$q getNet] eq "NULL"} {
                set q [$element findITerm Q_N]
                incr inversions
            }
            set net [$q getNet]
        }
        if {$net eq "NULL" || $length > $flop_count} {
            error "scan_chains: chain $chain has an open output or a loop after $length flops"
        }
    }
    incr chained $length
    lappend plusargs "+length$chain=$length" "+invert$chain=[expr {$inversions % 2}]"
    puts "scan_chains: chain $chain has $length flops, $latches lockup latches, $inversions inverters"
}
puts "scan_chains: $chained of $flop_count scan flops in $chain_count chains ($spare_flops unused spare flops not counted)"

set file [open $::env(SCAN_LENGTHS) w]
puts $file [join $plusargs " "]
close $file

set missing [lmap name $flops { expr {[dict exists $on_chain $name] ? [continue] : $name} }]
if {[llength $missing] > 0} {
    error "scan_chains: [llength $missing] of $flop_count scan flops on no chain: [join [lrange $missing 0 3] {, }]"
}

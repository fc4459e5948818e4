proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
    if {$default eq ""} { error "utilization: $name is not set" }
    return $default
}

# UTIL_STAGE start reads the floorplan, in which the netlist has its scan flops, and keeps the
# window's area and the instance names in UTIL_NOTES; UTIL_STAGE final reads the last layout
# against them.
set stage [setting UTIL_STAGE ""]
set database [setting UTIL_DATABASE ""]
set notes [setting UTIL_NOTES ""]
# release 1.0's outline was sized for 53% at its RTL freeze; release 2.0 states its own figure
# for the same outline (CHECK_START_UTILIZATION)
set target_pct [setting CHECK_START_UTILIZATION 53.0]
set tolerance_pct 0.5
set ratio_limit 1.25
if {$stage ni {start final}} { error "utilization: unknown stage $stage" }
if {![file readable $database]} { error "utilization: cannot read $database" }

# the kit's own SRAM Liberty files, the platform's cell Liberty
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_lib_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
foreach name {sg13g2_stdcell_slow_1p08V_125C RM_IHPSG13_1P_1024x64_c2_bm_bist_slow_1p08V_125C
              RM_IHPSG13_1P_64x64_c2_bm_bist_slow_1p08V_125C} {
    read_liberty [expr {[string match RM_* $name] ? $sram_lib_dir : "$platform/lib"}]/$name.lib
}
read_db $database
set block [ord::get_db_block]
set to_um [expr {1.0 / [$block getDbUnitsPerMicron]}]

set misses 0
proc miss {text} {
    puts "MISS: $text"
    incr ::misses
}
proc finish {} {
    puts "utilization: stage $::stage, $::misses missed"
    exit [expr {$::misses ? 1 : 0}]
}

proc area_of {inst} {
    set master [$inst getMaster]
    expr {[$master getWidth] * [$master getHeight] * $::to_um * $::to_um}
}

# utilization: cells and SRAMs over the core; fill and decap cells are not counted
set cell_area 0.0
set macro_area 0.0
set macro_count 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + [area_of $inst]}]
        incr macro_count
    } elseif {![regexp {^sg13g2_(fill|decap)_} [$master getName]]} {
        set cell_area [expr {$cell_area + [area_of $inst]}]
    }
}
set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] * $to_um * $to_um}]
if {$core_area <= 0 || $cell_area <= 0 || $macro_count != 6} {
    miss "no core, no cells or not six SRAMs in $database"
    finish
}
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
puts [format "utilization: %s %.2f%% (cells %.0f um2, SRAMs %.0f um2, core %.0f um2)" \
    $stage $utilization $cell_area $macro_area $core_area]

if {$stage eq "start"} {
    if {abs($utilization - $target_pct) > $tolerance_pct} {
        miss [format "starting utilization %.2f%% is not %.1f%% (within %.1f)" $utilization $target_pct $tolerance_pct]
    }
    set window_area 0.0
    set names {}
    foreach inst [$block getInsts] {
        lappend names [$inst getName]
        if {[string match u_window/* [$inst getName]]} {
            set window_area [expr {$window_area + [area_of $inst]}]
        }
    }
    if {$window_area <= 0} { miss "no cell of u_window in $database" }
    set file [open $notes w]
    puts $file [format "window_netlist_area_um2 %.3f" $window_area]
    puts $file [join $names \n]
    close $file
    puts [format "window: %.0f um2 in the scan-inserted netlist" $window_area]
    finish
}

# the window's cells as in the scan-inserted netlist, and the names of that netlist
if {![file readable $notes]} { error "utilization: cannot read $notes; run the start stage first" }
set file [open $notes]
set first [gets $file]
if {![regexp {^window_netlist_area_um2 ([0-9.]+)$} $first - window_netlist_area] || $window_netlist_area <= 0} {
    error "utilization: $notes does not begin with the window's area"
}
set netlist_names [dict create]
while {[gets $file name] >= 0} { dict set netlist_names $name 1 }
close $file

# The window's placed area counts its own cells and every buffer, inverter or delay cell added
# in layout whose loads all lie in the window, found again after each addition so that
# chains of such cells count too.
set members [dict create]
foreach inst [$block getInsts] {
    if {[string match u_window/* [$inst getName]]} { dict set members [$inst getName] $inst }
}
set candidates {}
foreach inst [$block getInsts] {
    if {[dict exists $netlist_names [$inst getName]]} continue
    if {[regexp {^sg13g2_(buf|inv|dlygate)} [[$inst getMaster] getName]]} { lappend candidates $inst }
}
set grew 1
while {$grew} {
    set grew 0
    foreach inst $candidates {
        if {[dict exists $members [$inst getName]]} continue
        set loads 0
        set inside 1
        foreach iterm [$inst getITerms] {
            if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
            set net [$iterm getNet]
            if {[llength [$net getBTerms]]} { set inside 0 }
            foreach load [$net getITerms] {
                if {![$load isInputSignal]} continue
                incr loads
                if {![dict exists $members [[$load getInst] getName]]} { set inside 0 }
            }
        }
        if {$loads && $inside} {
            dict set members [$inst getName] $inst
            set grew 1
        }
    }
}
set window_area 0.0
set added 0
dict for {name inst} $members {
    set window_area [expr {$window_area + [area_of $inst]}]
    if {![string match u_window/* $name]} { incr added }
}
set ratio [expr {$window_area / $window_netlist_area}]
puts [format "window: %.0f um2 placed (%d cells added in layout) over %.0f um2 in the netlist, ratio %.3f" \
    $window_area $added $window_netlist_area $ratio]
if {$ratio > $ratio_limit} { miss [format "window area ratio %.3f is over %.2f" $ratio $ratio_limit] }

# Read path of the window at the slow corner: from the registered read addresses in the
# sequencer through the window to the lanes' sample operand registers. UTIL_CLOCKS ideal
# serves a layout without a clock tree.
set clocks [setting UTIL_CLOCKS propagated]
if {$clocks ni {ideal propagated}} { error "utilization: UTIL_CLOCKS is ideal or propagated, not $clocks" }
if {$clocks eq "propagated"} { set ::clock_tree_built 1 }
read_sdc [setting UTIL_SDC constraints/func.sdc]
source $platform/setRC.tcl
if {$clocks eq "propagated"} { set_propagated_clock [all_clocks] }
set spef [expr {[info exists ::env(UTIL_SPEF)] ? $::env(UTIL_SPEF) : ""}]
if {$spef ne ""} {
    read_spef $spef
} else {
    estimate_parasitics -placement
}
set addresses [get_cells -quiet u_mac_seq.gen_read*entry*]
set operands [get_cells -quiet *u_lane.sample_*]
if {[llength $addresses] == 0 || [llength $operands] == 0} {
    miss "read address registers ([llength $addresses]) or lane operand registers ([llength $operands]) not found"
    finish
}
set paths [find_timing_paths -path_delay max -from $addresses -through [get_cells u_window/*] -to $operands]
if {[llength $paths] == 0} {
    miss "no timed path from the read addresses through the window to the lane operands"
    finish
}
set path [lindex $paths 0]
set slack [expr {[$path slack] * 1e9}]
puts [format "window read path: slack %.3f ns at %s, from %d address and to %d operand registers (%s clocks)" \
    $slack [get_full_name [$path pin]] [llength $addresses] [llength $operands] $clocks]
if {$slack < 0} { miss [format "window read path slack %.3f ns is negative" $slack] }

finish

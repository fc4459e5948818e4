proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
    if {$default eq ""} { error "clock_report: $name is not set" }
    return $default
}

# settings: a database after the clock tree, one corner a session so that latencies do not mix,
# the mode's constraints, and extracted parasitics where there are any
set database [setting CLOCK_DATABASE ""]
set corner [setting CLOCK_CORNER ""]
set sdc [setting CLOCK_SDC constraints/func.sdc]
set latency_limit [setting CLOCK_LATENCY_LIMIT 2.7]
set skew_limit [setting CLOCK_SKEW_LIMIT 0.6]
set spef [expr {[info exists ::env(CLOCK_SPEF)] ? $::env(CLOCK_SPEF) : ""}]
set sram_count 6
# Release 2.0: the least and the most lead of an SRAM's clock pin on the registers that capture
# its read data, at the slow corner ("LEAST MOST", ns); at the other corners the lead must lie
# between 0 and the most. And the highest clock slew at a sink, at every corner (ns).
set sram_lead [expr {[info exists ::env(CLOCK_SRAM_LEAD)] ? $::env(CLOCK_SRAM_LEAD) : ""}]
set slew_limit [expr {[info exists ::env(CLOCK_SLEW_LIMIT)] ? $::env(CLOCK_SLEW_LIMIT) : ""}]

set libraries {
    slow {sg13g2_stdcell_slow_1p08V_125C RM_IHPSG13_1P_1024x64_c2_bm_bist_slow_1p08V_125C RM_IHPSG13_1P_64x64_c2_bm_bist_slow_1p08V_125C}
    typ  {sg13g2_stdcell_typ_1p20V_25C RM_IHPSG13_1P_1024x64_c2_bm_bist_typ_1p20V_25C RM_IHPSG13_1P_64x64_c2_bm_bist_typ_1p20V_25C}
    fast {sg13g2_stdcell_fast_1p32V_m40C RM_IHPSG13_1P_1024x64_c2_bm_bist_fast_1p32V_m55C RM_IHPSG13_1P_64x64_c2_bm_bist_fast_1p32V_m55C}
}
if {![dict exists $libraries $corner]} { error "clock_report: unknown corner $corner" }
foreach path [list $database $sdc] {
    if {![file readable $path]} { error "clock_report: cannot read $path" }
}

# views of the corner
# the kit's own SRAM Liberty files, the platform's cell Liberty
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_lib_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
foreach name [dict get $libraries $corner] {
    read_liberty [expr {[string match RM_* $name] ? $sram_lib_dir : "$platform/lib"}]/$name.lib
}
read_db $database

# constraints as after the clock tree
set ::clock_tree_built 1
read_sdc $sdc
source $platform/setRC.tcl
set_propagated_clock [all_clocks]
if {$spef ne ""} {
    read_spef $spef
    set parasitics "extracted ($spef)"
} else {
    estimate_parasitics -placement
    set parasitics "estimated from placement"
}

# Sinks: flop clock pins and SRAM clock pins; clock gates and lockup latches are not sinks.
# Unused spare flops are not counted: they take no clock and sit on no chain. A used spare flop
# counts as any other.
set block [ord::get_db_block]
source scripts/spare_cells.tcl
source flow/sram_capture.tcl
spare_survey $block
set flop_names {}
foreach inst [$block getInsts] {
    if {[regexp {^sg13g2_s?df} [[$inst getMaster] getName]] && ![spare_unused [$inst getName]]} {
        lappend flop_names [$inst getName]
    }
}
set flop_count [llength $flop_names]
set flops {}
set srams {}
set clocked [dict create]
foreach pin [all_registers -clock clk -clock_pins] {
    set master [get_property [get_property $pin instance] ref_name]
    if {[regexp {^sg13g2_s?df} $master]} {
        lappend flops $pin
        dict set clocked [[sta::sta_to_db_inst [get_property $pin instance]] getName] clk
    } elseif {[string match RM_IHPSG13_* $master]} {
        lappend srams $pin
    }
}
set other_flops 0
foreach pin [all_registers -clock cfg_clk -clock_pins] {
    if {[regexp {^sg13g2_s?df} [get_property [get_property $pin instance] ref_name]]} {
        incr other_flops
        dict set clocked [[sta::sta_to_db_inst [get_property $pin instance]] getName] cfg_clk
    }
}
set unclocked [lmap name $flop_names { expr {[dict exists $clocked $name] ? [continue] : $name} }]

set misses 0
proc miss {text} {
    puts "MISS: $text"
    incr ::misses
}

if {[llength $flops] == 0} { miss "no flop is clocked by clk" }
if {[llength $unclocked] > 0} {
    miss "[llength $unclocked] of $flop_count flops are on neither clk nor cfg_clk: [join [lrange $unclocked 0 3] {, }]"
} elseif {[llength $flops] + $other_flops != $flop_count} {
    miss "[expr {[llength $flops] + $other_flops}] flop clock pins on clk and cfg_clk, expected $flop_count"
}
if {[llength $srams] != $sram_count} { miss "[llength $srams] SRAM clock pins on clk, expected $sram_count" }

# Arrival of the rising edge at each sink with the late derate of the SDC, which is the
# insertion delay since clk has no source latency.
proc arrival {pin} {
    set value [get_property $pin arrival_max_rise]
    if {![string is double -strict $value]} {
        miss "no clock arrival at [get_full_name $pin]"
        return ""
    }
    return $value
}
set arrivals {}
foreach pin [concat $flops $srams] {
    set value [arrival $pin]
    if {$value ne ""} { lappend arrivals [list $value [get_full_name $pin]] }
}
if {[llength $arrivals] == 0} {
    puts "clock_report: nothing measured"
    exit 1
}
# Skew here is the spread of these arrivals over all sinks, not only between launching and
# capturing pairs.
set arrivals [lsort -real -index 0 $arrivals]
lassign [lindex $arrivals 0] earliest earliest_pin
lassign [lindex $arrivals end] latest latest_pin
set skew [expr {$latest - $earliest}]

puts "clock_report: corner $corner, parasitics $parasitics, [llength $flops] flops and\
    [llength $srams] SRAM clock pins on clk ($other_flops flops on cfg_clk)"
puts [format "insertion delay: %.3f ns at %s, least %.3f ns at %s" $latest $latest_pin $earliest $earliest_pin]
puts [format "skew: %.3f ns" $skew]
foreach pin $srams {
    puts [format "SRAM clock pin %s: %.3f ns" [get_full_name $pin] [get_property $pin arrival_max_rise]]
}

# The insertion limit holds at the slow corner, the skew limit at every corner.
if {$corner eq "slow"} {
    set over [lmap item $arrivals { expr {[lindex $item 0] > $latency_limit ? $item : [continue]} }]
    foreach item [lrange [lreverse $over] 0 9] {
        miss [format "insertion delay %.3f ns at %s is over %.2f ns" {*}$item $latency_limit]
    }
    if {[llength $over] > 10} { miss "[llength $over] clock pins in all are over $latency_limit ns" }
}
if {$skew > $skew_limit} {
    miss [format "skew %.3f ns is over %.2f ns" $skew $skew_limit]
}

# Corner-turn SRAM clock pins ahead of their capture registers: the registers whose data pin an
# SRAM's read-data pin drives (review finding GR-3). The coefficient SRAMs' figures are given
# beside them and not judged: their read data pass logic or buffers to most of their registers.
if {$sram_lead ne ""} {
    lassign $sram_lead least most
    if {$corner ne "slow"} { set least 0.0 }
    set measured 0
    foreach pin $srams {
        set sram [sta::sta_to_db_inst [get_property $pin instance]]
        set capture [sram_capture_clock_pins $sram]
        if {![llength $capture]} {
            puts "SRAM lead [$sram getName]: no register captures its read data straight from its pins"
            continue
        }
        set sum 0.0
        foreach clock $capture { set sum [expr {$sum + [get_property $clock arrival_max_rise]}] }
        set lead [expr {$sum / [llength $capture] - [get_property $pin arrival_max_rise]}]
        puts [format "SRAM lead %s: %.3f ns ahead of its %d capture registers" [$sram getName] $lead [llength $capture]]
        if {[[$sram getMaster] getName] ne "RM_IHPSG13_1P_1024x64_c2_bm_bist"} continue
        if {$lead < $least || $lead > $most} {
            miss [format "SRAM %s leads its capture registers by %.3f ns, outside %.2f to %.2f ns" \
                [$sram getName] $lead $least $most]
        }
        incr measured
    }
    if {$measured != 4} { miss "$measured corner-turn SRAMs have capture registers at their read-data pins, expected 4" }
}

# the highest slew at a sink's clock pin
if {$slew_limit ne ""} {
    set worst_slew 0.0
    set worst_slew_pin ""
    foreach pin [concat $flops $srams] {
        set slew [get_property $pin slew_max_rise]
        if {![string is double -strict $slew]} { miss "no clock slew at [get_full_name $pin]"; continue }
        if {$slew > $worst_slew} {
            set worst_slew $slew
            set worst_slew_pin [get_full_name $pin]
        }
    }
    puts [format "clock slew: %.3f ns at %s" $worst_slew $worst_slew_pin]
    if {$worst_slew > $slew_limit} { miss [format "clock slew %.3f ns at %s is over %.3f ns" $worst_slew $worst_slew_pin $slew_limit] }
}

puts "clock_report: corner $corner, $misses missed"
exit [expr {$misses ? 1 : 0}]

# Path reports of one mode at one corner, one corner loaded, on the parasitics that the whole
# sign-off run extracted (PATH_REPORT):
#   hold    the worst hold endpoints, each with its class:
#   sram    an SRAM input pin
#   scan    a scan data input (SCD) or a lockup latch
#   port    a path from an input port, or a register that drives an output port
#   other   any other register-to-register path
#   lockup  setup and hold of the scan paths into and out of each lockup latch, with the clock
#           arrival at each side
#   change  setup and hold of the worst path through each net that a metal-only change drew or
#           joined (the nets of PATH_CHANGE, a change listing's "wire" lines)
#   port    the worst path of each timed port, setup at the slow corner and hold at the fast one:
#           the PATH_COUNT worst ports and always the stream ports of stream_ports
# The session reads as the sign-off's timing does, in openroad, on the sign-off run's own
# database (PATH_DATABASE, the run's layout/final.odb) and parasitics.
proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
    if {$default eq ""} { error "path_report: $name is not set" }
    return $default
}

set report [setting PATH_REPORT ""]
set database [setting PATH_DATABASE ""]
set corner [setting PATH_CORNER ""]
set mode [setting PATH_MODE ""]
set spef [setting PATH_SPEF ""]
set count [setting PATH_COUNT 10]
set report_file [setting PATH_OUT ""]
if {$report ni {hold lockup change port}} { error "path_report: unknown report $report" }
# A timer without these inner commands reads names with the parasitics' divider otherwise and
# takes a port budget's reference register at another arrival than the sign-off.
foreach command {sta::set_path_divider sta::set_analysis_type_cmd sta::set_recovery_removal_checks_enabled sta::set_gated_clk_checks_enabled} {
    if {[info commands $command] eq ""} { error "path_report: no $command in this tool; run the script in openroad" }
}

set libraries {
    slow {sg13g2_stdcell_slow_1p08V_125C RM_IHPSG13_1P_1024x64_c2_bm_bist_slow_1p08V_125C RM_IHPSG13_1P_64x64_c2_bm_bist_slow_1p08V_125C}
    typ {sg13g2_stdcell_typ_1p20V_25C RM_IHPSG13_1P_1024x64_c2_bm_bist_typ_1p20V_25C RM_IHPSG13_1P_64x64_c2_bm_bist_typ_1p20V_25C}
    fast {sg13g2_stdcell_fast_1p32V_m40C RM_IHPSG13_1P_1024x64_c2_bm_bist_fast_1p32V_m55C RM_IHPSG13_1P_64x64_c2_bm_bist_fast_1p32V_m55C}
}
if {![dict exists $libraries $corner]} { error "path_report: unknown corner $corner" }
if {$report eq "port" && $corner ni {slow fast}} { error "path_report: port reports setup at slow and hold at fast, not at $corner" }
set sdc [setting PATH_SDC constraints/$mode.sdc]
foreach path [list $database $spef {*}$sdc] {
    if {![file readable $path]} { error "path_report: cannot read $path" }
}

# the kit's own SRAM Liberty files, the platform's cell Liberty
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_lib_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
foreach name [dict get $libraries $corner] {
    read_liberty [expr {[string match RM_* $name] ? $sram_lib_dir : "$platform/lib"}]/$name.lib
}
read_db $database

# names in the parasitics are split at the divider that they declare, as the sign-off reads them
proc read_parasitics {} {
    global spef
    set stream [open $spef]
    set divider ""
    while {[gets $stream line] >= 0} {
        if {[regexp {^\*DIVIDER\s+(\S)} $line - divider]} break
        if {[string match {\*D_NET*} $line]} break
    }
    close $stream
    if {$divider eq ""} { error "path_report: no DIVIDER in $spef" }
    sta::set_path_divider $divider
    read_spef $spef
    sta::set_path_divider /
}

# parasitics before the constraints, whose port budgets count from the mean clock arrival
read_parasitics
set ::clock_tree_built 1
foreach file $sdc { read_sdc $file }
foreach clock [all_clocks] {
    if {![$clock is_virtual]} { set_propagated_clock $clock }
}

# the sign-off's analysis: on-chip variation, recovery, removal and gated clock checks
sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1

# read again after the constraints, as the sign-off does: a net whose delay the constraints'
# arrival query reduced keeps that model otherwise
read_parasitics

proc clock_name {clock} {
    if {$clock in {NULL {}}} { return none }
    get_name $clock
}

proc endpoint_class {path} {
    set end [get_full_name [$path pin]]
    set start [get_full_name [get_property $path startpoint]]
    set end_master [get_property [[$path pin] instance] ref_name]
    if {[string match RM_IHPSG13_* $end_master]} { return sram }
    if {[string match */SCD $end] || [string match sg13g2_dllrq* $end_master]} { return scan }
    if {[get_ports -quiet $start] ne "" || [get_ports -quiet $end] ne ""} { return port }
    return other
}

proc hold_report {} {
    global count mode corner spef report_file
    # one path for each endpoint, worst first
    set paths [find_timing_paths -path_delay min -group_path_count $count -endpoint_path_count 1]
    set paths [lrange [lsort -command {apply {{a b} {expr {[$a slack] < [$b slack] ? -1 : [$a slack] > [$b slack]}}}} $paths] 0 [expr {$count - 1}]]
    if {[llength $paths] == 0} { error "path_report: no hold path found in $mode at $corner" }

    set out [open $report_file w]
    puts $out "# worst hold endpoints, mode $mode, corner $corner, parasitics $spef"
    puts $out "# rank slack_ns class endpoint, startpoint, capture clock arrival, data arrival, hold time (ns)"
    set rank 0
    foreach path $paths {
        incr rank
        set class [endpoint_class $path]
        set end [get_full_name [$path pin]]
        set start [get_full_name [get_property $path startpoint]]
        set slack [expr {[$path slack] * 1e9}]
        set arrival [expr {[$path data_arrival_time] * 1e9}]
        set required [expr {[$path data_required_time] * 1e9}]
        set clock_arrival [expr {[$path target_clk_delay] * 1e9}]
        set hold_time [expr {[$path margin] * 1e9}]
        set line [format "%2d %7.3f %-6s %s from %s clock %.3f data %.3f hold %.3f" \
            $rank $slack $class $end $start $clock_arrival $arrival $hold_time]
        puts $out $line
        puts $line
    }
    close $out

    # the paths themselves, for what limits each
    report_checks -path_delay min -group_path_count $count -endpoint_path_count 1 -fields {slew cap fanout} \
        -digits 3 > [file rootname $report_file].paths
    puts "path_report: $rank endpoints in $mode at $corner"
}

# The worst setup and hold path through each net of the change, and the worst of all.
proc change_report {} {
    global mode corner spef report_file
    set listing [setting PATH_CHANGE ""]
    set stream [open $listing]
    set names {}
    foreach line [split [read $stream] \n] {
        if {[regexp {^wire (\S+) } $line - name]} { lappend names [string map {\\ {}} $name] }
    }
    close $stream
    if {![llength $names]} { error "path_report: $listing names no net" }
    set out [open $report_file w]
    puts $out "# paths through the nets of the change, mode $mode, corner $corner, parasitics $spef"
    puts $out "# net check slack_ns from to"
    set paths_file [file rootname $report_file].paths
    file delete $paths_file
    set worst [dict create setup {} hold {}]
    foreach name $names {
        set net [get_nets -quiet $name]
        if {$net eq ""} { error "path_report: no net $name" }
        foreach delay {max min} {
            set check [expr {$delay eq "max" ? "setup" : "hold"}]
            set paths [find_timing_paths -path_delay $delay -through $net -group_path_count 1 -endpoint_path_count 1]
            if {![llength $paths]} {
                puts $out [format "%-40s %-5s no timed path" $name $check]
                continue
            }
            set path [lindex $paths 0]
            set slack [expr {[$path slack] * 1e9}]
            set line [format "%-40s %-5s %8.3f %s %s" $name $check $slack [get_full_name [get_property $path startpoint]] [get_full_name [$path pin]]]
            puts $out $line
            if {[dict get $worst $check] eq "" || $slack < [lindex [dict get $worst $check] 0]} { dict set worst $check [list $slack $line] }
            report_checks -path_delay $delay -through $net -digits 3 -fields {slew cap fanout} >> $paths_file
        }
    }
    foreach check {setup hold} {
        if {[dict get $worst $check] eq ""} { error "path_report: no $check path through the change in $mode at $corner" }
        set line [format "path_report: change %s %s %s worst %.3f ns" $mode $corner $check [lindex [dict get $worst $check] 0]]
        puts $out $line
        puts $line
    }
    close $out
}

# The clock pin of the instance that a pin belongs to.
proc clock_pin_of {pin} {
    set inst [$pin instance]
    foreach name {CLK GATE_N} {
        set found [get_pins -quiet [get_full_name $inst]/$name]
        if {$found ne ""} { return $found }
    }
    error "path_report: no clock pin on [get_full_name $inst]"
}

proc arrival_text {pin} {
    format "%s rise %.3f fall %.3f" [get_full_name $pin] \
        [get_property $pin arrival_max_rise] [get_property $pin arrival_max_fall]
}

# Both sides of each lockup latch: the last flop of one clock into the latch, and the latch into
# the first flop of the other clock.
proc lockup_report {} {
    global mode corner spef report_file
    set latches [lmap cell [get_cells -quiet scan_lockup_*] {
        expr {[string match sg13g2_dllrq* [get_property $cell ref_name]] ? $cell : [continue]}
    }]
    if {[llength $latches] == 0} { error "path_report: no lockup latch found" }
    set out [open $report_file w]
    puts $out "# lockup latch paths, mode $mode, corner $corner, parasitics $spef"
    set found 0
    set paths_file [file rootname $report_file].paths
    file delete $paths_file
    foreach latch $latches {
        set name [get_full_name $latch]
        foreach {side select} [list into [list -to [get_pins $name/D]] out [list -through [get_pins $name/Q]]] {
            foreach delay {max min} {
                set paths [find_timing_paths -path_delay $delay {*}$select -group_path_count 1 -endpoint_path_count 1]
                if {[llength $paths] != 1} { error "path_report: no $delay path $side $name" }
                set path [lindex $paths 0]
                set start [get_property $path startpoint]
                set end [$path pin]
                set check [expr {$delay eq "max" ? "setup" : "hold"}]
                puts $out [format "%s %s %-5s slack %8.3f from %s (%s) to %s (%s)" $name $side $check \
                    [expr {[$path slack] * 1e9}] [get_full_name $start] \
                    [clock_name [get_property $path startpoint_clock]] [get_full_name $end] \
                    [clock_name [get_property $path endpoint_clock]]]
                puts $out "    launch clock pin [arrival_text [clock_pin_of $start]]"
                puts $out "    capture clock pin [arrival_text [clock_pin_of $end]]"
                report_checks -path_delay $delay {*}$select -format full_clock_expanded -digits 3 >> $paths_file
                incr found
            }
        }
    }
    close $out
    puts "path_report: $found lockup paths in $mode at $corner"
}

# The worst path of each timed port, one line a port, worst first: the PATH_COUNT worst and the
# stream ports, wherever they rank. Clock ports and ports without a path are left out.
set stream_ports {s_axis_tready m_axis_tvalid m_axis_tdata[0]}

proc port_report {} {
    global count mode corner spef report_file stream_ports
    lassign [dict get {slow {max setup} fast {min hold}} $corner] delay check

    set clock_ports {}
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] { lappend clock_ports [get_full_name $source] }
    }
    set found {}
    foreach port [get_ports *] {
        set name [get_full_name $port]
        set direction [get_property $port direction]
        if {$name in $clock_ports || $direction ni {input output}} continue
        set side [expr {$direction eq "input" ? "-from" : "-to"}]
        set paths [find_timing_paths -path_delay $delay $side $port -group_path_count 1 -endpoint_path_count 1]
        if {![llength $paths]} continue
        set path [lindex $paths 0]
        set register [expr {$direction eq "input" ? [$path pin] : [get_property $path startpoint]}]
        set launch [clock_name [get_property $path startpoint_clock]]
        set capture [clock_name [get_property $path endpoint_clock]]
        set clock [expr {$launch eq $capture ? $launch : "$launch to $capture"}]
        lappend found [list [expr {[$path slack] * 1e9}] $name $direction [get_full_name $register] $clock $side]
    }
    if {![llength $found]} { error "path_report: no port path found in $mode at $corner" }
    set found [lsort -real -index 0 $found]

    set out [open $report_file w]
    puts $out "# worst $check path of each port, mode $mode, corner $corner, parasitics $spef"
    puts $out "# rank slack_ns port direction, register at the other end, clock"
    set paths_file [file rootname $report_file].paths
    file delete $paths_file
    set rank 0
    set listed 0
    foreach item $found {
        incr rank
        lassign $item slack name direction register clock side
        if {$rank > $count && $name ni $stream_ports} continue
        set line [format "%3d %7.3f %-18s %-6s %s clock %s" $rank $slack $name $direction $register $clock]
        puts $out $line
        puts $line
        report_checks -path_delay $delay $side [get_ports $name] -format full_clock_expanded \
            -fields {slew cap fanout} -digits 3 >> $paths_file
        incr listed
    }
    close $out
    foreach name $stream_ports {
        if {[lsearch -exact -index 1 $found $name] < 0} { error "path_report: no $check path of the stream port $name" }
    }
    lassign [lindex $found 0] worst name
    puts [format "path_report: port %s %s %s, %d of %d timed ports listed, worst %.3f ns at %s" \
        $mode $corner $check $listed [llength $found] $worst $name]
}

${report}_report

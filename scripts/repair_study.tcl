# A study of the setup and hold repair at global routing of release 2.0, on copies in its own
# folder; it changes no flow and writes nothing outside REPAIR_STUDY_DIR. One step a run:
#   route    the route stage's own script (flow/route.tcl, read at run time) on the copy of the
#            clock-tree database up to its global routing, then its repair; before and after the
#            repair: a database, the global-route estimates as SPEF (also with the capacitance
#            scale at 1.0), hold at fast by endpoint kind, each pin's slack, the cells added
#   routed   the unrepaired database routed in detail by the route stage's own steps and
#            extracted, without the repair, for the slack that the repair was judged against
#   paths    on the unrepaired database and its estimates, after scripts/path_classes.tcl: the
#            worst paths of each class under REPAIR_STUDY_AIM, net by net, at global routing and
#            again at placement estimates, and the layer use of the global routes
#   buffers  on a repaired database, after scripts/path_classes.tcl: each cell that the repair
#            at global routing added, the classes of the paths through it, its loads' kinds and
#            their slack before the repair
#   REPAIR_STUDY_STEP  route, routed, paths or buffers
#   REPAIR_STUDY_DIR   the study's folder, which holds 4_cts.odb (a copy) and 3_place.rpt
#   REPAIR_STUDY_AIM   paths: classes whose worst slack lies under this (ns) get their paths
proc study_setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
    if {$default eq ""} { error "repair_study: $name is not set" }
    return $default
}

set step [study_setting REPAIR_STUDY_STEP ""]
set study_dir [study_setting REPAIR_STUDY_DIR ""]
if {$step ni {route routed paths buffers}} { error "repair_study: unknown step $step" }

proc study_file {name} { file join $::study_dir $name }

proc write_lines {name lines} {
    set file [open [study_file $name] w]
    foreach line $lines { puts $file $line }
    close $file
    puts "repair_study: wrote [study_file $name] ([llength $lines] lines)"
}

proc read_pairs {name} {
    set file [open [study_file $name]]
    set pairs [dict create]
    foreach line [split [read $file] \n] {
        if {$line eq "" || [string index $line 0] eq "#"} continue
        set words [regexp -all -inline {\S+} $line]
        dict set pairs [lindex $words 0] [lrange $words 1 end]
    }
    close $file
    return $pairs
}

# The lines of the route stage's script from the first line that starts with FROM (taken when
# INCLUSIVE) up to the first later line that starts with TO (left out), so that the study runs
# the stage's own steps and cannot drift from them.
proc route_stage_part {from to inclusive} {
    set file [open flow/route.tcl]
    set lines [split [read $file] \n]
    close $file
    set first -1
    set last -1
    for {set index 0} {$index < [llength $lines]} {incr index} {
        set line [lindex $lines $index]
        if {$first < 0 && [string match "${from}*" $line]} {
            set first [expr {$inclusive ? $index : $index + 1}]
        } elseif {$first >= 0 && [string match "${to}*" $line]} {
            set last [expr {$index - 1}]
            break
        }
    }
    if {$first < 0 || $last < $first} { error "repair_study: flow/route.tcl has no part from '$from' to '$to'" }
    join [lrange $lines $first $last] \n
}

proc ns {seconds} { format %.3f [expr {$seconds * 1e9}] }

# the database's name of an instance pin, as the study's files key it
proc pin_key {iterm} { return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" }

# kinds of timing endpoints, as the project's path reports name them
proc endpoint_kind {pin} {
    if {[get_property $pin is_port]} { return port }
    set iterm [sta::sta_to_db_pin $pin]
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock]} { return sram }
    switch -glob -- [[$iterm getMTerm] getName] {
        SCD { return scan }
        SCE { return scan_enable }
        RESET_B - SET_B { return reset }
        GATE { return clock_gate }
        D { return [expr {[string match scan_lockup* [$inst getName]] ? "scan" : "data"}] }
    }
    return other
}

proc start_kind {path} {
    expr {[get_property [$path startpoint] is_port] ? "from_port" : "from_register"}
}

proc count_under {values limit} {
    set count 0
    foreach value $values { if {$value < $limit} { incr count } }
    return $count
}

# hold at fast by endpoint kind and start, as the repair saw it
proc hold_table {name} {
    set rows [dict create]
    foreach path [find_timing_paths -path_delay min -scenes fast -group_path_count 100000 \
            -endpoint_path_count 1 -sort_by_slack -slack_max 0.1] {
        set key "[endpoint_kind [$path endpoint]] [start_kind $path]"
        dict lappend rows $key [expr {[$path slack] * 1e9}]
    }
    set lines [list "# hold at fast, endpoints under 0.1 ns: kind start count_under_0 count_under_0.03 count_under_0.1 worst_ns"]
    dict for {key values} $rows {
        lappend lines [format "%s %d %d %d %.3f" $key [count_under $values 0] [count_under $values 0.03] \
            [llength $values] [tcl::mathfunc::min {*}$values]]
    }
    write_lines $name $lines
}

if {$step eq "route"} {
    set ::env(LAYOUT_DIR) $study_dir
    set cts_names [dict create]

    # the route stage as it stands, up to its report of the unrepaired global routes
    uplevel #0 [route_stage_part "source flow/setup.tcl" "# Repair at global routes" 1]
    set block [ord::get_db_block]
    puts "repair_study: global routes before repair, worst setup [format %.3f [worst_path_slack max slow]] ns"

    # names as at the tree (the diodes came in before global routing)
    foreach inst [$block getInsts] { dict set cts_names [$inst getName] 1 }
    write_lines instances_global_route.txt [lsort [dict keys $cts_names]]
    file copy -force [study_file 5_congestion.rpt] [study_file 5_congestion_unrepaired.rpt]
    write_db [study_file 5_global_route_unrepaired.odb]
    estimate_parasitics -global_routing -spef_file [study_file 5_global_route_unrepaired.spef]

    # The same wires at placement estimates; then both at slow with the capacitance scale taken
    # out: the same networks with every capacitance over the scale, by the file's unit. (Estimates
    # made afresh with the scale at 1.0 build other networks, which would hide the scale's share.)
    estimate_parasitics -placement -spef_file [study_file 5_placement_unrepaired.spef]
    foreach name {5_global_route_unrepaired 5_placement_unrepaired} {
        set file [open [study_file ${name}_slow.spef]]
        set text [read $file]
        close $file
        set unit [format %.6f [expr {1.0 / [dict get $::corner_rc_scales slow]}]]
        if {![regsub -line {^\*C_UNIT 1 PF$} $text "*C_UNIT $unit PF" text]} {
            error "repair_study: no unit of 1 PF in $name"
        }
        set file [open [study_file ${name}_slow_c1.spef] w]
        puts -nonewline $file $text
        close $file
    }
    estimate_parasitics -global_routing

    # each pin's least setup and hold slack over the corners before the repair
    proc pin_slacks {} {
        set lines {}
        foreach inst [[ord::get_db_block] getInsts] {
            foreach iterm [$inst getITerms] {
                if {[$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] in {POWER GROUND}} continue
                set pin [sta::db_to_sta_pin $iterm]
                if {$pin eq "NULL" || $pin eq ""} continue
                lappend lines "[pin_key $iterm] [get_property $pin slack_max] [get_property $pin slack_min]"
            }
        }
        return $lines
    }

    hold_table hold_global_route_unrepaired.txt

    # the worst hold and setup paths before repair
    report_checks -path_delay min -scenes fast -group_path_count 20 -sort_by_slack -fields {slew cap fanout} \
        -digits 3 > [study_file hold_global_route_unrepaired.rpt]
    report_checks -path_delay max -scenes slow -group_path_count 20 -sort_by_slack -fields {slew cap fanout} \
        -digits 3 > [study_file setup_global_route_unrepaired.rpt]
    write_lines pin_slack_global_route_unrepaired.txt [pin_slacks]

    # the route stage's repair, as it stands, up to its fillers
    uplevel #0 [route_stage_part "global_route -start_incremental" "filler_placement" 1]
    file copy -force [study_file 5_congestion.rpt] [study_file 5_congestion_repaired.rpt]
    estimate_parasitics -global_routing -spef_file [study_file 5_global_route_repaired.spef]
    hold_table hold_global_route_repaired.txt

    # the cells that the repair added, by the prefix of their names and their cell
    set added [dict create]
    foreach inst [$block getInsts] {
        if {[dict exists $cts_names [$inst getName]]} continue
        regsub {[0-9]+$} [$inst getName] {} prefix
        dict incr added "$prefix [[$inst getMaster] getName]"
    }
    set lines [list "# cells added by the repair at global routing: name_prefix cell count"]
    dict for {key count} $added { lappend lines "$key $count" }
    write_lines added_global_route.txt [lsort $lines]
}

if {$step eq "routed"} {
    set ::env(LAYOUT_DIR) $study_dir
    uplevel #0 {
        source flow/setup.tcl
        set ::clock_tree_built 1
        open_stage 5_global_route_unrepaired
    }
    uplevel #0 [route_stage_part "filler_placement" "# the database and DEF before any extraction" 1]
    uplevel #0 { read_extraction 5_route_unrepaired }
    puts "repair_study: routed without the repair, worst setup [format %.3f [worst_path_slack max slow]] ns, hold [format %.3f [worst_path_slack min fast]] ns"
    hold_table hold_route_unrepaired.txt
    report_checks -path_delay max -scenes slow -group_path_count 20 -sort_by_slack -fields {slew cap fanout} \
        -digits 3 > [study_file setup_route_unrepaired.rpt]
}

if {$step in {paths buffers}} {
    # the classes, their table and the design with its parasitics come from the class script
    uplevel #0 { source scripts/path_classes.tcl }
    set block [ord::get_db_block]
}

# Half the perimeter of the box round a net's pins, in um, and the SRAMs that the box overlaps
proc net_box {net} {
    if {![info exists ::sram_boxes]} {
        set ::sram_boxes {}
        foreach inst [[ord::get_db_block] getInsts] {
            if {[[$inst getMaster] isBlock]} { lappend ::sram_boxes [$inst getName] [$inst getBBox] }
        }
    }
    set to_um [expr {1.0 / [[ord::get_db_block] getDbUnitsPerMicron]}]
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
        lassign [$iterm getAvgXY] found x y
        if {!$found} { set box [[$iterm getInst] getBBox]; set x [$box xCenter]; set y [$box yCenter] }
        lappend xs $x
        lappend ys $y
    }
    foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        lappend xs [$box xCenter]
        lappend ys [$box yCenter]
    }
    if {![llength $xs]} { return {0.0 {}} }
    set x0 [tcl::mathfunc::min {*}$xs]
    set x1 [tcl::mathfunc::max {*}$xs]
    set y0 [tcl::mathfunc::min {*}$ys]
    set y1 [tcl::mathfunc::max {*}$ys]
    set over {}
    foreach {name box} $::sram_boxes {
        if {$x0 < [$box xMax] && $x1 > [$box xMin] && $y0 < [$box yMax] && $y1 > [$box yMin]} {
            lappend over [lindex [split $name .] 1]
        }
    }
    list [expr {(($x1 - $x0) + ($y1 - $y0)) * $to_um}] $over
}

# global-route length of nets, in um, and by layer
proc route_lengths {nets file} {
    if {![llength $nets]} { return [dict create] }
    report_wire_length -net $nets -global_route -verbose -file $file
    set handle [open $file]
    set lines [split [read $handle] \n]
    close $handle
    set header [lindex $lines 0]
    set lengths [dict create]
    foreach line [lrange $lines 1 end] {
        set words [regexp -all -inline {\S+} $line]
        if {[llength $words] < 5} continue
        set row [dict create]
        foreach name [lrange $header 1 end] value [lrange $words 1 end] { dict set row $name $value }
        dict set lengths [dict get $row net] $row
    }
    return $lengths
}

if {$step eq "paths"} {
    set aim [study_setting REPAIR_STUDY_AIM 0.12]
    set layers {Metal1 Metal2 Metal3 Metal4 Metal5}

    # the worst endpoints of each class under the aim, five a class
    set studied {}
    foreach {class selection} $::classes {
        if {$class eq "all"} continue
        foreach path [find_timing_paths -path_delay max -group_path_count 5 -endpoint_path_count 1 \
                -sort_by_slack -slack_max $aim {*}$selection] {
            set pins [lmap point [get_property $path points] { get_property $point pin }]
            lappend studied [list $class [$path startpoint] [$path endpoint] [expr {[$path slack] * 1e9}] $pins]
        }
    }

    # the nets along each path, driver to load
    set path_nets {}
    set all_nets [dict create]
    foreach entry $studied {
        set nets {}
        foreach pin [lindex $entry 4] {
            if {[get_property $pin direction] ne "output" || [get_property $pin is_port]} continue
            set name [[sta::sta_to_db_net [get_nets -of_objects $pin]] getName]
            lappend nets $name
            dict set all_nets $name 1
        }
        lappend path_nets $nets
    }
    set lengths [route_lengths [dict keys $all_nets] [study_file path_nets_routes.txt]]
    proc net_caps {names} {
        set caps [dict create]
        foreach name $names {
            set net [get_nets $name]
            dict set caps $name [list [get_property $net wire_capacitance] [get_property $net pin_capacitance]]
        }
        return $caps
    }
    set global_caps [net_caps [dict keys $all_nets]]

    # the same paths at placement estimates: slack from the same start to the same end
    estimate_parasitics -placement
    set placed_caps [net_caps [dict keys $all_nets]]
    set lines [list "# class slack_global_ns slack_placed_ns start end" \
        "#   net fanout box_um route_um detour wire_pf_placed wire_pf_global wire_ratio layers_um over_sram"]
    set totals [dict create]
    foreach entry $studied nets $path_nets {
        lassign $entry class start end slack
        set placed [lindex [find_timing_paths -path_delay max -through $start -to $end] 0]
        set placed_slack [expr {$placed eq "" ? "-" : [ns [$placed slack]]}]
        lappend lines [format "%s %.3f %s %s %s" $class $slack $placed_slack [get_full_name $start] [get_full_name $end]]
        set sum_box 0.0
        set sum_route 0.0
        set sum_placed 0.0
        set sum_global 0.0
        foreach name $nets {
            set net [[ord::get_db_block] findNet $name]
            lassign [net_box $net] box over
            set row [expr {[dict exists $lengths $name] ? [dict get $lengths $name] : [dict create]}]
            set route [expr {[dict exists $row total_wl] ? [dict get $row total_wl] : 0.0}]
            set by_layer {}
            foreach layer $layers {
                set key ${layer}_wl
                if {[dict exists $row $key] && [dict get $row $key] > 0} { lappend by_layer $layer:[dict get $row $key] }
            }
            set placed_wire [lindex [dict get $placed_caps $name] 0]
            set global_wire [lindex [dict get $global_caps $name] 0]
            set fanout [expr {[llength [$net getITerms]] + [llength [$net getBTerms]] - 1}]
            lappend lines [format "  %s %d %.1f %.1f %s %.4f %.4f %s %s %s" $name $fanout $box $route \
                [expr {$box > 1.0 ? [format %.2f [expr {$route / $box}]] : "-"}] $placed_wire $global_wire \
                [expr {$placed_wire > 0 ? [format %.2f [expr {$global_wire / $placed_wire}]] : "-"}] \
                [expr {[llength $by_layer] ? [join $by_layer ,] : "-"}] [expr {[llength $over] ? [join $over ,] : "-"}]]
            set sum_box [expr {$sum_box + $box}]
            set sum_route [expr {$sum_route + $route}]
            set sum_placed [expr {$sum_placed + $placed_wire}]
            set sum_global [expr {$sum_global + $global_wire}]
        }
        lappend lines [format "  path box %.1f um, routes %.1f um (%.2f), wire %.4f pF placed, %.4f pF global (%.2f)" \
            $sum_box $sum_route [expr {$sum_box > 0 ? $sum_route / $sum_box : 0}] $sum_placed $sum_global \
            [expr {$sum_placed > 0 ? $sum_global / $sum_placed : 0}]]
        dict lappend totals $class [list $sum_box $sum_route $sum_placed $sum_global]
    }
    lappend lines "# by class: paths box_um route_um detour wire_pf_placed wire_pf_global wire_ratio"
    dict for {class sums} $totals {
        set box 0.0; set route 0.0; set placed 0.0; set global 0.0
        foreach sum $sums {
            lassign $sum a b c d
            set box [expr {$box + $a}]; set route [expr {$route + $b}]
            set placed [expr {$placed + $c}]; set global [expr {$global + $d}]
        }
        lappend lines [format "class %s %d %.1f %.1f %.2f %.4f %.4f %.2f" $class [llength $sums] $box $route \
            [expr {$box > 0 ? $route / $box : 0}] $placed $global [expr {$placed > 0 ? $global / $placed : 0}]]
    }
    write_lines paths_global_route_unrepaired.txt $lines

    # layer use of the global routes: every signal net, and the nets of the studied paths
    set signal_nets [lmap net [$block getNets] {
        expr {[$net getSigType] in {POWER GROUND} ? [continue] : [$net getName]}
    }]
    set every [route_lengths $signal_nets [study_file all_nets_routes.txt]]
    set lines [list "# global-route length by layer (um): nets layer length share"]
    foreach {label names} [list all $signal_nets studied [dict keys $all_nets]] {
        set sums [dict create]
        set total 0.0
        foreach name $names {
            if {![dict exists $every $name]} continue
            foreach layer $layers {
                set value [dict get [dict get $every $name] ${layer}_wl]
                dict set sums $layer [expr {[expr {[dict exists $sums $layer] ? [dict get $sums $layer] : 0.0}] + $value}]
                set total [expr {$total + $value}]
            }
        }
        foreach layer $layers {
            lappend lines [format "%s %s %.0f %.1f%%" $label $layer [dict get $sums $layer] \
                [expr {100.0 * [dict get $sums $layer] / $total}]]
        }
    }
    write_lines layers_global_route_unrepaired.txt $lines
}

if {$step eq "buffers"} {
    set before [read_pairs instances_global_route.txt]
    set pin_slack [read_pairs pin_slack_global_route_unrepaired.txt]

    # the loads that a cell's output reaches through other added cells, and where they end
    proc added_loads {inst before} {
        set found {}
        set queue [list $inst]
        while {[llength $queue]} {
            set current [lindex $queue 0]
            set queue [lrange $queue 1 end]
            foreach iterm [$current getITerms] {
                if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
                foreach bterm [[$iterm getNet] getBTerms] { lappend found [list port [$bterm getName]] }
                foreach load [[$iterm getNet] getITerms] {
                    if {![$load isInputSignal]} continue
                    if {[dict exists $before [[$load getInst] getName]]} {
                        lappend found [list pin $load]
                    } else {
                        lappend queue [$load getInst]
                    }
                }
            }
        }
        return $found
    }

    # the first cell upstream that was there before the repair, and its output pin
    proc original_driver {inst before} {
        set current $inst
        while {![dict exists $before [$current getName]]} {
            set input ""
            foreach iterm [$current getITerms] {
                if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { set input [$iterm getNet]; break }
            }
            if {$input eq ""} { return "" }
            set driver ""
            foreach iterm [$input getITerms] { if {[$iterm isOutputSignal]} { set driver $iterm } }
            if {$driver eq ""} { return "" }
            set current [$driver getInst]
            if {[dict exists $before [$current getName]]} { return $driver }
        }
        return ""
    }

    # classes of the paths through a pin
    proc classes_through {pin} {
        set served {}
        foreach {class selection} $::classes {
            if {$class eq "all"} continue
            # a class chosen -through some cells is tried with the pin on either side of them
            if {[llength [find_timing_paths -path_delay max -through $pin {*}$selection]] ||
                    ("-through" in $selection && [llength [find_timing_paths -path_delay max {*}$selection -through $pin]])} {
                lappend served $class
            }
        }
        expr {[llength $served] ? [join $served ,] : "other"}
    }

    proc band {value} {
        if {$value eq "" || [string match *INF* $value]} { return unconstrained }
        foreach {limit label} {0 under_0 0.03 0_to_0.03 0.12 0.03_to_0.12 0.5 0.12_to_0.5 2.0 0.5_to_2} {
            if {$value < $limit} { return $label }
        }
        return over_2
    }

    set rows {}
    set ::hold_endpoints [dict create]
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $before $name]} continue
        set master [[$inst getMaster] getName]
        if {![regexp {^sg13g2_(buf|dlygate)} $master]} continue
        set kind [expr {[string match hold* [file tail $name]] ? "hold" : "setup"}]
        set output [get_pins -quiet $name/X]
        set served [expr {$kind eq "setup" ? [classes_through $output] : "-"}]
        set driver [original_driver $inst $before]
        set driver_served "-"
        set driver_before "-"
        if {$driver ne "" && $kind eq "setup"} {
            set driver_served [classes_through [sta::db_to_sta_pin $driver]]
            if {[dict exists $pin_slack [pin_key $driver]]} {
                set value [lindex [dict get $pin_slack [pin_key $driver]] 0]
                if {![string match *INF* $value]} { set driver_before [format %.3f $value] }
            }
        }
        set worst [lindex [find_timing_paths -path_delay max -through $output] 0]
        set now [expr {$worst eq "" ? "-" : [ns [$worst slack]]}]
        set setup_before {}
        set hold_before {}
        set kinds {}
        foreach load [added_loads $inst $before] {
            lassign $load type iterm
            if {$type eq "port"} { lappend kinds port; continue }
            set master_of [[[$iterm getInst] getMaster] getName]
            lappend kinds [expr {[regexp {^sg13g2_(sdf|df|dll|dlh|slgcp)} $master_of] || [string match RM_* $master_of] ?
                [endpoint_kind [sta::db_to_sta_pin $iterm]] : "logic"}]
            set key [pin_key $iterm]
            if {[dict exists $pin_slack $key]} {
                lassign [dict get $pin_slack $key] setup hold
                if {![string match *INF* $setup]} { lappend setup_before $setup }
                if {![string match *INF* $hold]} { lappend hold_before $hold }
            }
        }
        set kinds [lsort -unique $kinds]
        set setup_worst [expr {[llength $setup_before] ? [format %.3f [tcl::mathfunc::min {*}$setup_before]] : ""}]
        set hold_worst [expr {[llength $hold_before] ? [format %.3f [tcl::mathfunc::min {*}$hold_before]] : ""}]
        foreach load [added_loads $inst $before] {
            if {$kind eq "hold" && [lindex $load 0] eq "pin"} { dict set ::hold_endpoints [pin_key [lindex $load 1]] 1 }
        }
        lappend rows [list $name $kind $master $served $driver_served $driver_before [join $kinds ,] $now \
            [expr {$setup_worst eq "" ? "-" : $setup_worst}] [expr {$hold_worst eq "" ? "-" : $hold_worst}]]
    }
    set lines [list "# name kind cell classes driver_classes driver_setup_before_ns load_kinds setup_slack_now_ns load_setup_before_ns load_hold_before_ns"]
    foreach row $rows { lappend lines [join $row " "] }
    write_lines buffers_global_route.txt $lines

    # the same, counted
    set counts [dict create]
    foreach row $rows {
        lassign $row name kind master served driver_served driver_before kinds now setup_before hold_before
        dict incr counts "$kind cell $master"
        if {$kind eq "setup"} {
            foreach class [split $served ,] { dict incr counts "$kind class $class" }
            foreach class [split $driver_served ,] { dict incr counts "$kind driver_class $class" }
            dict incr counts "$kind driver_setup_before [band [expr {$driver_before eq "-" ? "" : $driver_before}]]"
        }
        dict incr counts "$kind loads $kinds"
        dict incr counts "$kind setup_before [band [expr {$setup_before eq "-" ? "" : $setup_before}]]"
        if {$kind eq "hold"} { dict incr counts "$kind hold_before [band [expr {$hold_before eq "-" ? "" : $hold_before}]]" }
        dict incr counts "$kind total"
    }
    dict set counts "hold endpoints" [dict size $::hold_endpoints]
    set lines [list "# added buffers by kind: kind what value count"]
    foreach key [lsort [dict keys $counts]] { lappend lines "$key [dict get $counts $key]" }
    write_lines buffers_global_route_counts.txt $lines
}

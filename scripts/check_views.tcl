set design dongying_pcp
set step $::env(CHECK_STEP)
set arg $::env(CHECK_ARG)
set view_dir $::env(VIEW_DIR)
set check_dir $::env(CHECK_DIR)
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set_thread_count $::env(FLOW_THREADS)

# the outline frozen at RTL freeze (um), or release 3.0's (CHECK_DIE, width and height), with the
# title of the notes' section that holds its pin table (CHECK_NOTES_SECTION)
set die_width 2246.40
set die_height 1413.72
if {[info exists ::env(CHECK_DIE)] && $::env(CHECK_DIE) ne ""} {
    lassign $::env(CHECK_DIE) die_width die_height
}
set notes_section "Outline and pins"
if {[info exists ::env(CHECK_NOTES_SECTION)] && $::env(CHECK_NOTES_SECTION) ne ""} {
    set notes_section $::env(CHECK_NOTES_SECTION)
}
set covered_layers {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1}
set supply_layer TopMetal1
set chip_layers {TopVia2 TopMetal2}
# a port's slack from the views against the block's own
set slack_tolerance_ps 20.0
set misses 0

proc miss {text} {
    puts "MISS: $text"
    incr ::misses
}

proc finish {summary} {
    puts "check_views $::step $::arg: [expr {$::misses ? "$::misses misses" : "pass"}]; $summary"
    exit [expr {$::misses ? 1 : 0}]
}

proc read_text {path} {
    set file [open $path]
    set text [read $file]
    close $file
    return $text
}

# the kit's views at one corner, as the flow's session setup names them
proc read_kit {corner {what all}} {
    set suffixes {slow {1p08V_125C 1p08V_125C} fast {1p32V_m40C 1p32V_m55C}}
    lassign [dict get $suffixes $corner] cells sram
    read_lef $::platform/lef/sg13g2_tech.lef
    if {$what eq "tech"} return
    read_liberty $::platform/lib/sg13g2_stdcell_${corner}_$cells.lib
    if {$what eq "cells"} return
    read_lef $::platform/lef/sg13g2_stdcell.lef
    set sram_lib_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
    foreach size {1024x64 64x64} {
        read_lef $::platform/lef/RM_IHPSG13_1P_${size}_c2_bm_bist.lef
        read_liberty $sram_lib_dir/RM_IHPSG13_1P_${size}_c2_bm_bist_${corner}_$sram.lib
    }
}

# the final netlist on the corner's hand-off parasitics
proc read_block {corner} {
    read_kit $corner
    read_verilog $::view_dir/$::design.v
    link_design $::design
    read_spef $::view_dir/${::design}_$corner.spef
}

# {port {edge axis low high layer}} from the pin table of the integration notes' section
# (notes_section), up to the next section: ports in double back quotes, name or name[high:low].
# The first quantifier is lazy, since in Tcl it sets the whole expression's preference.
proc pin_table {path} {
    set text [read_text $path]
    if {![regexp "\n[string map {( \\( ) \\) . \\.} $::notes_section]\n-+?\n(.*?)\n\[^\n\]+\n-+\n" $text - section]} {
        miss "no section $::notes_section in $path"
        return {}
    }
    set table {}
    foreach part [lrange [split [string map {".. list-table::" \x01} $section] \x01] 1 end] {
        set rows {}
        foreach line [split $part \n] {
            if {[regexp {^\s*\* - (.*)$} $line - cell]} {
                lappend rows [list $cell]
            } elseif {[regexp {^\s+- (.*)$} $line - cell] && [llength $rows]} {
                lset rows end [concat [lindex $rows end] [list $cell]]
            } elseif {[regexp {^\s+(\S.*)$} $line - more] && [llength $rows] && ![string match :* $more]} {
                set row [lindex $rows end]
                lset row end "[lindex $row end] $more"
                lset rows end $row
            }
        }
        set header [string tolower [lindex $rows 0]]
        set columns {}
        foreach name {ports edge span layer} {
            dict set columns $name [lsearch -glob $header "$name*"]
        }
        if {-1 in [dict values $columns]} continue
        foreach row [lrange $rows 1 end] {
            lassign [lmap name {ports edge span layer} { lindex $row [dict get $columns $name] }] ports edge span layer
            if {![regexp {(north|south|east|west)} [string tolower $edge] - edge]} {
                miss "pin table: no edge in '$edge'"
                continue
            }
            if {![regexp {([xy])\s+([\d,.]+)\s+to\s+([\d,.]+)} $span - axis low high]} {
                miss "pin table: no span in '$span'"
                continue
            }
            if {($edge in {north south}) != ($axis eq "x")} {
                miss "pin table: span '$span' does not run along the $edge edge"
            }
            foreach {- name} [regexp -all -inline {``([^`]+)``} $ports] {
                if {[regexp {^(.*)\[(\d+):(\d+)\]$} $name - base first last]} {
                    set names {}
                    for {set index [expr {min($first, $last)}]} {$index <= max($first, $last)} {incr index} {
                        lappend names "$base\[$index\]"
                    }
                } else {
                    set names [list $name]
                }
                foreach port $names {
                    if {[dict exists $table $port]} { miss "pin table: $port listed twice" }
                    dict set table $port [list $edge $axis [string map {, ""} $low] [string map {, ""} $high] [string trim $layer]]
                }
            }
        }
    }
    if {![dict size $table]} { miss "pin table: no rows with ports, edge, span and layer in $path" }
    return $table
}

proc area_um2 {rects} {
    set area 0.0
    foreach rect $rects {
        set area [expr {$area + double([$rect xMax] - [$rect xMin]) * ([$rect yMax] - [$rect yMin])}]
    }
    expr {$area / $::dbu / $::dbu}
}

# worst slack from an input or to an output, with its path end
proc port_worst {port direction delay} {
    set worst {}
    set through [expr {$direction eq "input" ? "-from" : "-to"}]
    foreach end [find_timing_paths $through $port -path_delay $delay -sort_by_slack] {
        if {![llength $worst] || [$end slack] < [lindex $worst 0]} {
            set worst [list [$end slack] $end]
        }
    }
    return $worst
}

proc ns {seconds} { format %.3f [expr {$seconds * 1e9}] }

# the worst slack in ns, empty where no path is timed
proc port_slack {port direction delay} {
    set worst [port_worst $port $direction $delay]
    if {![llength $worst]} { return "" }
    ns [lindex $worst 0]
}

# the obstruction rule of the abstract: whole layers (release 2.0 and earlier), or open around
# each pin and strap (release 2.0.1)
proc abstract_rule {} {
    if {![info exists ::env(CHECK_ABSTRACT_RULE)] || $::env(CHECK_ABSTRACT_RULE) eq ""} { return whole }
    return $::env(CHECK_ABSTRACT_RULE)
}

proc rect_text {rect} {
    format "%.3f %.3f %.3f %.3f um" {*}[lmap value $rect { expr {double($value) / $::dbu} }]
}

# {layer {table lengths rows}} of each spacing table and {layer {plain spacing}} of each single
# spacing, in database units, from the text of the technology LEF
proc spacing_rules {path} {
    set bodies {}
    set layer ""
    foreach line [split [read_text $path] \n] {
        regsub {#.*$} $line {} line
        if {$layer eq ""} {
            regexp {^LAYER\s+(\S+)} $line - layer
        } elseif {[regexp {^END\s+(\S+)} $line - ended] && $ended eq $layer} {
            set layer ""
        } else {
            dict append bodies $layer "$line\n"
        }
    }
    set rules {}
    dict for {layer body} $bodies {
        if {[regexp {SPACINGTABLE\s+PARALLELRUNLENGTH\s+([^;]*);} $body - table]} {
            set parts [split [string map {WIDTH \x01} $table] \x01]
            set lengths [lmap value [lindex $parts 0] { expr {round($value * $::dbu)} }]
            set rows [lmap row [lrange $parts 1 end] { lmap value $row { expr {round($value * $::dbu)} } }]
            dict set rules $layer [list table $lengths $rows]
        } elseif {[regexp -line {^\s*SPACING\s+([\d.]+)\s*;} $body - spacing]} {
            dict set rules $layer [list plain [expr {round($spacing * $::dbu)}]]
        }
    }
    return $rules
}

# The spacing of the table's last row whose width is below the shape's and its last column
# whose run length is below the shape's; the first row and column hold from zero.
proc spacing_at {rules layer width length} {
    if {![dict exists $rules $layer]} {
        miss "no spacing of $layer in the technology LEF"
        return 0
    }
    lassign [dict get $rules $layer] kind values rows
    if {$kind eq "plain"} { return $values }
    set column 0
    for {set index 1} {$index < [llength $values]} {incr index} {
        if {$length > [lindex $values $index]} { set column $index }
    }
    set row [lindex $rows 0]
    foreach candidate [lrange $rows 1 end] {
        if {$width > [lindex $candidate 0]} { set row $candidate }
    }
    lindex $row [expr {$column + 1}]
}

# each pin section's text by name and the text before the first pin, of a LEF file
proc pin_sections {path} {
    set head {}
    set sections {}
    set pin ""
    foreach line [split [read_text $path] \n] {
        if {$pin eq ""} {
            if {[regexp {^\s*PIN\s+(\S+)\s*$} $line - pin]} {
                set section [list $line]
            } elseif {![dict size $sections] && ![string match "#*" $line]} {
                lappend head $line
            }
            continue
        }
        lappend section $line
        if {[regexp {^\s*END\s+(\S+)\s*$} $line - ended] && $ended eq $pin} {
            dict set sections $pin $section
            set pin ""
        }
    }
    list $head $sections
}

# the head and the pin sections of two abstracts line for line
proc compare_pin_sections {path base} {
    lassign [pin_sections $path] head sections
    lassign [pin_sections $base] base_head base_sections
    if {$head ne $base_head} { miss "the lines before the first pin differ from $base" }
    if {[dict keys $sections] ne [dict keys $base_sections]} { miss "the pins or their order differ from $base" }
    dict for {name lines} $base_sections {
        if {![dict exists $sections $name]} {
            miss "$name of $base is no pin section of the abstract"
            continue
        }
        set other [dict get $sections $name]
        foreach line $lines other_line $other number [lsearch -all $lines *] {
            if {$line ne $other_line} {
                miss "$name differs from $base at its line [expr {$number + 1}]: '[string trim $other_line]', not '[string trim $line]'"
                break
            }
        }
    }
    dict size $base_sections
}

# Release 2.0.1: each layer covered but for the openings, which are free. A signal pin at the
# outline opens by its layer's spacing at its width along the edge and its run length, and a
# supply strap by the spacing at its width and length, on each side within the outline.
proc check_openings {master width height rules} {
    set outline [odb::newSetFromRect 0 0 $width $height]
    set openings {}
    set sizes {}
    foreach term [$master getMTerms] {
        set supply [expr {[$term getSigType] in {POWER GROUND}}]
        foreach pin [$term getMPins] {
            foreach box [$pin getGeometry] {
                set layer [[$box getTechLayer] getName]
                set rect [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                lassign $rect x0 y0 x1 y1
                if {$supply} {
                    set run [expr {max($x1 - $x0, $y1 - $y0)}]
                    set across [expr {min($x1 - $x0, $y1 - $y0)}]
                } elseif {$x0 == 0 || $x1 == $width} {
                    set run [expr {$x1 - $x0}]
                    set across [expr {$y1 - $y0}]
                } elseif {$y0 == 0 || $y1 == $height} {
                    set run [expr {$y1 - $y0}]
                    set across [expr {$x1 - $x0}]
                } else {
                    miss "[$term getName] on $layer does not reach the outline"
                    continue
                }
                set spacing [spacing_at $rules $layer $across $run]
                set opening [list [expr {max(0, $x0 - $spacing)}] [expr {max(0, $y0 - $spacing)}] \
                    [expr {min($width, $x1 + $spacing)}] [expr {min($height, $y1 + $spacing)}]]
                dict lappend openings $layer [list [$term getName] $opening]
                set kind [expr {$supply ? "straps" : "signal pins"}]
                lassign $opening x0 y0 x1 y1
                set size [format "%.2f x %.2f um" [expr {double($x1 - $x0) / $::dbu}] [expr {double($y1 - $y0) / $::dbu}]]
                dict set sizes $layer $kind [format "%.2f um" [expr {double($spacing) / $::dbu}]] $size 1
            }
        }
    }

    set obstructions {}
    foreach box [$master getObstructions] {
        dict lappend obstructions [[$box getTechLayer] getName] [odb::newSetFromRect [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    set report {}
    foreach layer $::covered_layers {
        set blocked [expr {[dict exists $obstructions $layer] ? [odb::orSets [dict get $obstructions $layer]] : [odb::newSetFromRect 0 0 0 0]}]
        set outside [odb::getRectangles [odb::subtractSet $blocked $outline]]
        if {[llength $outside]} { miss [format "%s is blocked outside the outline over %.2f um2" $layer [area_um2 $outside]] }
        set free [odb::subtractSet $outline $blocked]
        set layer_openings [expr {[dict exists $openings $layer] ? [dict get $openings $layer] : {}}]
        foreach named $layer_openings {
            lassign $named name opening
            set shut [odb::getRectangles [odb::andSet $blocked [odb::newSetFromRect {*}$opening]]]
            if {[llength $shut]} {
                set first [lindex $shut 0]
                miss [format "%s: its opening on %s (%s) is blocked over %.4f um2, at %s" $name $layer [rect_text $opening] \
                    [area_um2 $shut] [rect_text [list [$first xMin] [$first yMin] [$first xMax] [$first yMax]]]]
            }
            set free [odb::subtractSet $free [odb::newSetFromRect {*}$opening]]
        }
        set open [odb::getRectangles $free]
        if {[llength $open]} {
            set first [lindex $open 0]
            miss [format "%s is open outside the openings over %.4f um2, at %s among others" $layer [area_um2 $open] \
                [rect_text [list [$first xMin] [$first yMin] [$first xMax] [$first yMax]]]]
        }
        set text "$layer [llength $layer_openings] openings"
        if {[dict exists $sizes $layer]} {
            dict for {kind spacings} [dict get $sizes $layer] {
                dict for {spacing shapes} $spacings {
                    append text " around $kind at $spacing ([join [dict keys $shapes] {, }])"
                }
            }
        }
        lappend report $text
    }
    return $report
}

switch $step {
    abstract {
        # the abstract against the frozen outline and the notes' pin table
        read_kit slow tech
        read_lef $view_dir/$design.lef
        set master [[ord::get_db] findMaster $design]
        if {$master eq "NULL"} {
            miss "no macro $design in $view_dir/$design.lef"
            finish "abstract unread"
        }
        set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
        set width [expr {round($die_width * $dbu)}]
        set height [expr {round($die_height * $dbu)}]
        if {[$master getWidth] != $width || [$master getHeight] != $height} {
            miss [format "size %.2f x %.2f um, not the frozen die %.2f x %.2f um" \
                [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}] $die_width $die_height]
        }

        set table [pin_table $::env(CHECK_NOTES)]
        set shapes {}
        set signal_count 0
        set supply_count 0
        foreach term [$master getMTerms] {
            set name [$term getName]
            set boxes {}
            foreach pin [$term getMPins] { lappend boxes {*}[$pin getGeometry] }
            if {![llength $boxes]} { miss "$name has no shape" }
            foreach box $boxes { dict lappend shapes [[$box getTechLayer] getName] $box }
            if {[$term getSigType] in {POWER GROUND}} {
                incr supply_count
                foreach box $boxes {
                    set layer [[$box getTechLayer] getName]
                    if {$layer ne $supply_layer} { miss "supply pin $name has a shape on $layer" }
                }
                continue
            }
            incr signal_count
            if {![dict exists $table $name]} {
                miss "$name is in no row of the pin table"
                continue
            }
            lassign [dict get $table $name] edge axis low high layer
            dict unset table $name
            foreach box $boxes {
                set on_edge [dict get [dict create \
                    west [expr {[$box xMin] == 0}] east [expr {[$box xMax] == $width}] \
                    south [expr {[$box yMin] == 0}] north [expr {[$box yMax] == $height}]] $edge]
                set from [expr {double($axis eq "x" ? [$box xMin] : [$box yMin]) / $dbu}]
                set to [expr {double($axis eq "x" ? [$box xMax] : [$box yMax]) / $dbu}]
                set where [format "%s %.2f to %.2f um on %s" $axis $from $to [[$box getTechLayer] getName]]
                if {!$on_edge} { miss "$name is off the $edge edge ($where)" }
                if {$from < $low || $to > $high} { miss "$name lies outside its span $axis $low to $high ($where)" }
                if {[[$box getTechLayer] getName] ne $layer} { miss "$name is on [[$box getTechLayer] getName], not $layer" }
            }
        }
        foreach name [dict keys $table] { miss "$name of the pin table is no pin of the abstract" }

        # the block's layers covered, the chip's free
        set rule [abstract_rule]
        set covering ""
        if {$rule eq "whole"} {
            foreach box [$master getObstructions] { dict lappend shapes [[$box getTechLayer] getName] $box }
            foreach layer $covered_layers {
                set open [odb::newSetFromRect 0 0 $width $height]
                if {[dict exists $shapes $layer]} {
                    foreach box [dict get $shapes $layer] {
                        set open [odb::subtractSet $open [odb::newSetFromRect [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]
                    }
                }
                set rects [odb::getRectangles $open]
                if {[llength $rects]} {
                    set first [lindex $rects 0]
                    miss [format "%s is open over %.2f um2, at %.2f %.2f to %.2f %.2f um among others" $layer [area_um2 $rects] \
                        {*}[lmap value [list [$first xMin] [$first yMin] [$first xMax] [$first yMax]] { expr {double($value) / $dbu} }]]
                }
            }
        } elseif {$rule eq "open"} {
            set base [expr {[info exists ::env(CHECK_ABSTRACT_BASE)] ? $::env(CHECK_ABSTRACT_BASE) : ""}]
            if {![file readable $base]} {
                miss "no release abstract to compare the pin sections with ($base)"
                finish "abstract of the open rule without its base"
            }
            set sections [compare_pin_sections $view_dir/$design.lef $base]
            set openings [check_openings $master $width $height [spacing_rules $::platform/lef/sg13g2_tech.lef]]
            puts "check_views abstract $arg: [join $openings {; }]"
            set covering " (open rule: $sections pin sections against $base, each opening against the spacing table)"
            foreach box [$master getObstructions] { dict lappend shapes [[$box getTechLayer] getName] $box }
        } else {
            miss "unknown abstract rule $rule"
        }
        foreach layer $chip_layers {
            if {[dict exists $shapes $layer]} { miss "[llength [dict get $shapes $layer]] shapes on $layer, which is the chip's" }
        }
        finish [format "die %.2f x %.2f um, %d signal pins against the pin table, %d supply pins on %s, %s covered%s, nothing on %s" \
            [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}] \
            $signal_count $supply_count $supply_layer [join $covered_layers ", "] $covering [join $chip_layers " or "]]
    }

    constraints {
        # the handed constraints of a mode on the final netlist
        set sdc $view_dir/${design}_$arg.sdc
        set text [read_text $sdc]
        foreach line [split $text \n] {
            if {[regexp {^\s*#} $line]} continue
            if {[regexp {(^|[\s\[;])source\s} $line]} { miss "$arg constraints source a file: $line" }
            if {[regexp {(^|\s)/(opt|work|var|tmp|home|root)/} $line]} { miss "$arg constraints name a path of this machine: $line" }
            if {[regexp {^set_driving_cell .*-library} $line]} { miss "$arg constraints name a library with the driving cell: $line" }
        }
        read_kit slow
        read_verilog $view_dir/$design.v
        link_design $design
        if {[catch {read_sdc $sdc} error]} { miss "$arg constraints do not read: $error" }
        set clock_ports [lmap clock [all_clocks] { get_full_name [get_property $clock sources] }]
        set budgeted {}
        foreach {- kind ports} [regexp -all -inline -line {^set_(input|output)_delay .*\[get_ports \{([^\}]*)\}\]$} $text] {
            foreach port $ports { dict set budgeted $port 1 }
        }
        set open {}
        foreach port [get_ports *] {
            set name [get_full_name $port]
            if {$name ni $clock_ports && ![dict exists $budgeted $name]} { lappend open $name }
        }
        if {[llength $open]} { miss "$arg constraints give no budget to [join $open {, }]" }
        finish "[llength [all_clocks]] clocks, [dict size $budgeted] ports budgeted"
    }

    flat {
        # the block at one corner as sign-off times it
        set corner $arg
        read_block $corner
        set ::clock_tree_built 1
        read_sdc $::env(CHECK_SDC)
        foreach clock [all_clocks] {
            if {![$clock is_virtual]} { set_propagated_clock $clock }
        }

        # Port budgets count from the register nearest the mean insertion delay, at its late
        # arrival on setup paths and its early one on hold paths.
        set clocks {}
        set report {}
        foreach clock [all_clocks] {
            set name [get_name $clock]
            set pin [lindex [at_mean_arrival $name] end]
            set early [get_property $pin arrival_min_rise]
            set late [get_property $pin arrival_max_rise]
            dict set clocks $name [list [get_full_name [get_property $clock sources]] [mean_clock_arrival $name] $early $late]
            lappend report [format "%s mean insertion %.3f ns (reference %.3f to %.3f ns)" $name [mean_clock_arrival $name] $early $late]
        }

        # per port: setup and hold slack, whether set_max_delay bounds it, capacitance without
        # the board's load
        set ports {}
        foreach port [get_ports *] {
            set name [get_full_name $port]
            set direction [get_property $port direction]
            set slacks [list [port_slack $port $direction max] [port_slack $port $direction min]]
            set worst [port_worst $port $direction max]
            set bounded [expr {[llength $worst] && [[lindex $worst 1] is_path_delay]}]
            set net [get_nets -quiet $name]
            if {![llength $net]} {
                miss "no net of the port $name"
                continue
            }
            with_output_to_variable net_report [list report_net -digits 6 [get_full_name $net]]
            if {![regexp {Total capacitance: (?:\S+-)?(\S+)} $net_report - capacitance]} {
                miss "no capacitance of the port $name"
                continue
            }
            foreach {- load} [regexp -all -inline {output port pin (\S+)} $net_report] {
                set capacitance [expr {$capacitance - $load}]
            }
            dict set ports $name [list $direction {*}$slacks $bounded $capacitance]
        }
        set file [open $check_dir/flat_$corner.tcl w]
        puts $file [list clocks $clocks ports $ports]
        close $file
        finish [join $report ", "]
    }

    model {
        # the timing model of one corner in a fresh session, against the block at that corner
        set corner $arg
        set results $check_dir/flat_$corner.tcl
        if {![file readable $results]} {
            miss "no flat timing at $corner ($results)"
            finish "nothing to compare"
        }
        set flat [read_text $results]
        set clocks [dict get $flat clocks]
        set flat_ports [dict get $flat ports]
        set clock_ports [lmap {clock values} $clocks { lindex $values 0 }]

        read_kit $corner cells
        read_lef $view_dir/$design.lef
        set library ${design}_$corner
        read_liberty $view_dir/$library.lib
        set cell [get_lib_cells -quiet $library/$design]
        if {![llength $cell]} {
            miss "no cell $design in library $library"
            finish "model unread"
        }

        # pins, directions and capacitances (0.5 fF or 2%)
        set master [[ord::get_db] findMaster $design]
        set terms {}
        foreach term [$master getMTerms] {
            if {[$term getSigType] ni {POWER GROUND}} { dict set terms [$term getName] [string tolower [$term getIoType]] }
        }
        set lib_pins {}
        foreach pin [get_lib_pins $library/$design/*] {
            dict set lib_pins [get_property $pin name] [list [get_property $pin direction] [get_property $pin capacitance]]
        }
        set worst_cap {0 ""}
        dict for {name term_direction} $terms {
            if {![dict exists $lib_pins $name]} {
                miss "$name of the abstract is no pin of the $corner model"
                continue
            }
            lassign [dict get $lib_pins $name] direction capacitance
            if {$direction ne $term_direction} { miss "$name is $direction in the $corner model and $term_direction in the abstract" }
            if {![dict exists $flat_ports $name]} {
                miss "$name is no port of the final netlist"
                continue
            }
            lassign [dict get $flat_ports $name] net_direction - - - net_capacitance
            if {$direction ne $net_direction} { miss "$name is $direction in the $corner model and $net_direction in the netlist" }
            set gap [expr {abs($capacitance - $net_capacitance)}]
            if {$gap > max(0.0005, 0.02 * $net_capacitance)} {
                miss [format "%s has %.4f pF in the %s model, the block %.4f pF" $name $capacitance $corner $net_capacitance]
            }
            if {$gap > [lindex $worst_cap 0]} { set worst_cap [list $gap $name] }
        }
        dict for {name values} $lib_pins {
            set bus [expr {[llength [lsearch -all -glob [dict keys $lib_pins] "$name\\\[*"]] > 0}]
            if {!$bus && ![dict exists $terms $name]} { miss "$name of the $corner model is no pin of the abstract" }
        }
        dict for {name values} $flat_ports {
            if {![dict exists $terms $name]} { miss "$name of the netlist is no pin of the abstract" }
        }

        # one instance in a top with the same port names
        set buses {}
        dict for {name direction} $terms {
            if {[regexp {^(.*)\[(\d+)\]$} $name - base index]} {
                set range [expr {[dict exists $buses $base] ? [lindex [dict get $buses $base] 1] : [list $index $index]}]
                dict set buses $base [list $direction [list [expr {max([lindex $range 0], $index)}] [expr {min([lindex $range 1], $index)}]]]
            } else {
                dict set buses $name [list $direction {}]
            }
        }
        set verilog $check_dir/top_$corner.v
        set file [open $verilog w]
        puts $file "module view_top ([join [dict keys $buses] {, }]);"
        dict for {name values} $buses {
            lassign $values direction range
            puts $file "  $direction [expr {[llength $range] ? "\[[join $range :]\] " : ""}]$name;"
        }
        puts $file "  $design u_block ([join [lmap name [dict keys $buses] { string cat .$name ($name) }] {, }]);"
        puts $file "endmodule"
        close $file
        read_verilog $verilog
        link_design view_top

        # arcs against a clock exactly where the block times the port
        set untimed {}
        foreach {name values} $flat_ports {
            if {$name in $clock_ports || ![dict exists $terms $name]} continue
            lassign $values - setup hold
            set arcs {}
            foreach clock_port $clock_ports {
                foreach edge [get_timing_edges -from [get_pins u_block/$clock_port] -to [get_pins u_block/$name]] {
                    lappend arcs [lindex [get_property $edge full_name] end]
                }
            }
            set timed [expr {$setup ne "" || $hold ne ""}]
            if {$timed && ![llength $arcs]} { miss "$name has no arc against [join $clock_ports { or }] in the $corner model" }
            if {!$timed && [llength $arcs]} { miss "$name has arcs in the $corner model that the block does not time" }
            if {!$timed} { lappend untimed $name }
        }
        puts "check_views model $corner: no arc, as the block times no path there (unread or held by case analysis): [join $untimed {, }]"

        # The chip's registers at the ports are clocked at the block's mean insertion delay, at
        # sign-off's reference register: late on setup paths, early on hold paths. One virtual
        # clock launches the inputs; the other captures the outputs, where setup takes the
        # early latency and hold the late one, so its two latencies are swapped.
        set text [read_text $view_dir/${design}_func.sdc]
        regsub -all {\\\n\s*} $text { } text
        foreach {- name period waveform} [regexp -all -inline -line {^create_clock -name (\S+) -period (\S+)( -waveform \{[^\}]*\})?} $text] {
            if {![dict exists $clocks $name]} {
                miss "clock $name of the handed constraints is not timed in the block"
                continue
            }
            lassign [dict get $clocks $name] - mean early late
            create_clock -name ${name}_in -period $period {*}[string trim $waveform]
            create_clock -name ${name}_out -period $period {*}[string trim $waveform]
            set_clock_latency -min $early [get_clocks ${name}_in]
            set_clock_latency -max $late [get_clocks ${name}_in]
            set_clock_latency -min $late [get_clocks ${name}_out]
            set_clock_latency -max $early [get_clocks ${name}_out]
        }
        set top_sdc {}
        foreach line [split $text \n] {
            if {[regexp {^\s*(#|$)} $line] || [string match current_design* $line]} continue
            if {[regexp {^set_(input|output)_delay } $line - kind]} {
                regsub { -reference_pin \[get_pins \{[^\}]*\}\]} $line {} line
                regsub {(-clock \[get_clocks \{)([^\}]+)\}} $line "\\1\\2_[expr {$kind eq "input" ? "in" : "out"}]\}" line
            } elseif {[regexp {^(set_clock_uncertainty .*) (\S+)$} $line - head clock]} {
                lappend top_sdc $line
                set line "$head \[get_clocks \{${clock}_in ${clock}_out\}\]"
            } elseif {[regexp {^set_(max_delay|min_delay|false_path|multicycle_path) } $line]} {
                regsub -all {\[get_clocks \{(\S+)\}\]} $line {[get_clocks {\1 \1_in \1_out}]} line
            }
            lappend top_sdc $line
        }
        set file [open $check_dir/top_$corner.sdc w]
        puts $file [join $top_sdc \n]
        close $file
        if {[catch {read_sdc $check_dir/top_$corner.sdc} error]} { miss "the handed functional constraints do not read at the top: $error" }

        # port slacks against the block's
        set worst_gap {0 ""}
        set compared 0
        set bounded_ports {}
        set worst {}
        set arrivals {}
        foreach {name values} $flat_ports {
            if {$name in $clock_ports || ![dict exists $terms $name]} continue
            lassign $values direction flat_setup flat_hold bounded
            set port [get_ports $name]
            set view_slacks [list [port_slack $port $direction max] [port_slack $port $direction min]]
            set found [port_worst $port $direction max]
            if {$direction eq "output" && [llength $found]} {
                dict set arrivals $name [ns [[lindex $found 1] data_arrival_time]]
            }
            lassign $view_slacks view_setup view_hold
            if {$bounded} {
                lappend bounded_ports "$name $flat_setup/$view_setup ns"
                continue
            }
            if {"$flat_setup$flat_hold$view_setup$view_hold" ne ""} { incr compared }
            foreach check {setup hold} flat_slack [list $flat_setup $flat_hold] view_slack $view_slacks {
                if {$flat_slack eq "" && $view_slack eq ""} continue
                if {$flat_slack eq "" || $view_slack eq ""} {
                    miss "$name $check: block [expr {$flat_slack eq "" ? "untimed" : "$flat_slack ns"}], views [expr {$view_slack eq "" ? "untimed" : "$view_slack ns"}]"
                    continue
                }
                set gap [expr {1000.0 * ($view_slack - $flat_slack)}]
                if {abs($gap) > $slack_tolerance_ps} {
                    miss [format "%s %s slack %.3f ns from the views, %.3f ns in the block (%+.0f ps)" $name $check $view_slack $flat_slack $gap]
                }
                if {abs($gap) > abs([lindex $worst_gap 0])} { set worst_gap [list $gap "$name $check"] }
                set key "$direction $check"
                if {![dict exists $worst $key] || $flat_slack < [lindex [dict get $worst $key] 0]} {
                    dict set worst $key [list $flat_slack $view_slack $name]
                }
            }
        }
        set file [open $check_dir/model_$corner.tcl w]
        puts $file [list arrivals $arrivals]
        close $file

        puts [format "check_views model %s: worst difference %+.1f ps (%s) over %d timed ports, allowed %.0f ps; capacitance within %.2f fF (%s)" \
            $corner [lindex $worst_gap 0] [lindex $worst_gap 1] $compared $slack_tolerance_ps \
            [expr {1000.0 * [lindex $worst_cap 0]}] [lindex $worst_cap 1]]
        foreach key {{input setup} {input hold} {output setup} {output hold}} {
            if {![dict exists $worst $key]} continue
            lassign [dict get $worst $key] flat_slack view_slack name
            puts "check_views model $corner: worst $key slack $flat_slack ns in the block, $view_slack ns from the views ($name)"
        }
        if {[llength $bounded_ports]} {
            puts "check_views model $corner: not compared, bounded by set_max_delay in the block, which no Liberty arc carries (block/views setup): [join $bounded_ports {, }]"
        }

        # the fast clock to output, below the slow model's at every output
        if {$corner eq "fast"} {
            set slow_results $check_dir/model_slow.tcl
            if {![file readable $slow_results]} {
                miss "no slow model results to compare the fast clock to output with ($slow_results)"
            } else {
                set slow_arrivals [dict get [read_text $slow_results] arrivals]
                set ratio 0.0
                dict for {name arrival} $arrivals {
                    if {![dict exists $slow_arrivals $name]} continue
                    set slow [dict get $slow_arrivals $name]
                    if {$arrival >= $slow} { miss "$name clock to output $arrival ns in the fast model, $slow ns in the slow one" }
                    set ratio [expr {max($ratio, $arrival / $slow)}]
                }
                puts [format "check_views model fast: clock to output %.3f to %.3f ns, at most %.2f of the slow model's" \
                    [tcl::mathfunc::min {*}[dict values $arrivals]] [tcl::mathfunc::max {*}[dict values $arrivals]] $ratio]
            }
        }
        finish "[dict size $terms] pins with direction and capacitance, arcs where the block times the port"
    }

    default {
        miss "unknown step $step"
        finish ""
    }
}

# the kit's views as the flow scripts' platform holds them, which sign-off reads too
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set layout_dir $::env(LAYOUT_DIR)
set design dongying_pcp
set_thread_count $::env(FLOW_THREADS)

read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $platform/lef/RM_IHPSG13_1P_1024x64_c2_bm_bist.lef
read_lef $platform/lef/RM_IHPSG13_1P_64x64_c2_bm_bist.lef

# slow and fast corners, or the one that a session for a timing view names; the SRAM views are
# the kit's own Liberty files
set sram_lib_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
set corners [expr {[info exists ::env(FLOW_CORNERS)] ? $::env(FLOW_CORNERS) : {slow fast}}]
set corner_suffixes {
    slow {1p08V_125C 1p08V_125C}
    fast {1p32V_m40C 1p32V_m55C}
}
define_corners {*}$corners
foreach corner $corners {
    lassign [dict get $corner_suffixes $corner] cells sram
    read_liberty -corner $corner $platform/lib/sg13g2_stdcell_${corner}_$cells.lib
    read_liberty -corner $corner $sram_lib_dir/RM_IHPSG13_1P_1024x64_c2_bm_bist_${corner}_$sram.lib
    read_liberty -corner $corner $sram_lib_dir/RM_IHPSG13_1P_64x64_c2_bm_bist_${corner}_$sram.lib
}

# cells that repair and placement may not add: gates without a test enable, plain latches,
# three-state drivers, and cells that are not logic
set_dont_use {
    sg13g2_lgcp_* sg13g2_dlh* sg13g2_dll* sg13g2_ebufn_* sg13g2_einvn_*
    sg13g2_sighold sg13g2_antennanp sg13g2_decap_* sg13g2_fill_*
}

# The functional constraints with the test pins left free, so that layout repairs the shift
# paths and buffers scan_en as well; sign-off holds them by case analysis in each mode.
proc read_constraints {} {
    read_sdc $::env(FLOW_SDC)
    unset_case_analysis [get_ports scan_en]
    unset_case_analysis [get_ports scan_mode]

    # scan_en is held at 0 in func and is timed by sign-off only in shift, at 40 ns; three
    # core periods (29.1 ns) keep the repair of its tree tighter than that mode
    set_multicycle_path -setup 3 -from [get_ports scan_en]
    set_multicycle_path -hold 2 -from [get_ports scan_en]

    # Release 2.1 (FLOW_SCAN_RESET_BOUND, ns): the core reset's way through the scan bypass of
    # its synchronizer exists only in scan mode, whose constraints bound rst_n at 20 ns; the
    # functional bound of one core period stands for its way to the synchronizer. With the
    # case analysis off, repair had worked that scan-mode way to the core period.
    if {[info exists ::env(FLOW_SCAN_RESET_BOUND)] && $::env(FLOW_SCAN_RESET_BOUND) ne ""} {
        set_max_delay -ignore_clock_latency $::env(FLOW_SCAN_RESET_BOUND) -from [get_ports rst_n] \
            -through [get_pins u_core_reset_sync.u_bypass/A1]
    }

    # Slew is repaired to 1 ns, about a tenth of the core period and well under the cells'
    # Liberty limits: a slower edge makes a net's delay follow its wire capacitance closely, and
    # the sign-off's slow corner reads 12% more capacitance than the layout's extraction
    set_max_transition 1.0 [current_design]

    # SRAM inputs get 0.1 ns of hold in hand, for the spread of their hold times over the corners
    set_clock_uncertainty -hold 0.15 [get_pins */A_CLK]

    # Registers that capture an input port get 0.1 ns of hold in hand too: at the chip the clock
    # reaches the block with the chip tree's own balance error against the registers that launch
    # these inputs, and the minimum budget of 0 ns from the mean arrival leaves nothing for it.
    set data_inputs [get_ports {s_axis_tdata[*] s_axis_tvalid m_axis_tready cfg_req cfg_we cfg_addr[*] \
        cfg_wdata[*] scan_in[*]}]
    set capture_clock_pins {}
    foreach path [find_timing_paths -path_delay min -from $data_inputs -group_path_count 100000 \
            -endpoint_path_count 1] {
        set inst [get_full_name [get_property [$path pin] instance]]
        lappend capture_clock_pins [get_pins $inst/CLK]
    }
    set_clock_uncertainty -hold 0.15 [lsort -unique $capture_clock_pins]
    source $::platform/setRC.tcl
    kit_via_resistance
    if {[signoff_rc]} { corner_wire_rc }
}

# Release 2.0 estimates and extracts parasitics as sign-off does (FLOW_SIGNOFF_RC=1): sign-off
# extracts with the kit's rules and scales every capacitance by 1.12 at the slow corner and 0.88
# at the fast one, keeping the resistance. The 1.x flow timed every corner on the nominal values.
set corner_rc_scales {slow 1.12 typ 1.0 fast 0.88}

proc signoff_rc {} {
    expr {[info exists ::env(FLOW_SIGNOFF_RC)] && $::env(FLOW_SIGNOFF_RC)}
}

# the platform's layer and wire estimates again for each corner, with its capacitance scaled
proc corner_wire_rc {} {
    set file [open $::platform/setRC.tcl]
    set text [read $file]
    close $file
    set found 0
    foreach line [split $text \n] {
        if {[regexp {^set_layer_rc -layer (\S+) -resistance (\S+) -capacitance (\S+)\s*$} $line - layer ohms farads]} {
            set target [list -layer $layer]
        } elseif {[regexp {^set_wire_rc -(signal|clock) -resistance (\S+) -capacitance (\S+)\s*$} $line - kind ohms farads]} {
            set target [list -$kind]
        } else {
            continue
        }
        foreach corner $::corners {
            set scale [dict get $::corner_rc_scales $corner]
            set command [expr {[lindex $target 0] eq "-layer" ? "set_layer_rc" : "set_wire_rc"}]
            $command {*}$target -corner $corner -resistance $ohms -capacitance [expr {$farads * $scale}]
        }
        incr found
    }
    if {$found < 7} { error "setup: only $found layer and wire estimates in the platform's setRC.tcl" }
}

# The platform's wire model gives every via 2 ohm; the kit's technology LEF gives 20 ohm to
# Via1 to Via4 (22 to the contact, 4 to TopVia1, 2.2 to TopVia2), which sign-off extracts with.
# Estimates and extraction take the LEF's values, so that the layout's clock and data timing
# follow the sign-off's.
proc kit_via_resistance {} {
    set lef [open $::platform/lef/sg13g2_tech.lef]
    set layer ""
    set cut 0
    set found 0
    foreach line [split [read $lef] \n] {
        if {[regexp {^LAYER (\S+)\s*$} $line - layer]} {
            set cut 0
        } elseif {$layer ne "" && [regexp {^\s*TYPE\s+CUT\s*;} $line]} {
            set cut 1
        } elseif {$cut && [regexp {^\s*RESISTANCE ([0-9.]+) ;} $line - ohms]} {
            set_layer_rc -via $layer -resistance [expr {$ohms / 1000.0}]
            [[ord::get_db_tech] findLayer $layer] setResistance $ohms
            set cut 0
            incr found
        } elseif {[regexp {^END } $line]} {
            set layer ""
            set cut 0
        }
    }
    close $lef
    if {$found < 7} { error "setup: only $found cut layers with a resistance in the technology LEF" }
}

proc open_stage {name} {
    read_db $::layout_dir/$name.odb
    read_constraints
    set_routing_layers -signal Metal1-Metal5
}

# the database for the next stage, and a DEF for sign-off and pictures
proc save_stage {name} {
    write_db $::layout_dir/$name.odb
    write_def $::layout_dir/$name.def
}

# parasitics of the routed wires, which the timer takes through a SPEF file; with the sign-off's
# scaling, one file for each corner beside the nominal one, whose capacitance unit carries the
# corner's scale as the sign-off's files do
proc read_extraction {name} {
    extract_parasitics -ext_model_file $::platform/rcx_patterns.rules
    write_spef $::layout_dir/$name.spef
    if {[signoff_rc]} {
        set file [open $::layout_dir/$name.spef]
        set text [read $file]
        close $file
        foreach corner $::corners {
            set scale [dict get $::corner_rc_scales $corner]
            if {![regsub -line {^\*C_UNIT 1 PF$} $text "*C_UNIT $scale PF" scaled]} {
                error "setup: no capacitance unit of 1 PF in $name.spef"
            }
            set file [open $::layout_dir/${name}_$corner.spef w]
            puts -nonewline $file $scaled
            close $file
        }
    }
    read_parasitics $name
}

proc read_parasitics {name} {
    if {[signoff_rc]} {
        foreach corner $::corners {
            read_spef -corner $corner $::layout_dir/${name}_$corner.spef
        }
    } else {
        read_spef $::layout_dir/$name.spef
    }
}

proc area_of {insts} {
    set to_um [expr {1.0 / [[ord::get_db_block] getDbUnitsPerMicron]}]
    set area 0.0
    foreach inst $insts {
        set master [$inst getMaster]
        set area [expr {$area + [$master getWidth] * [$master getHeight] * $to_um * $to_um}]
    }
    return $area
}

proc window_cells {} {
    lmap inst [[ord::get_db_block] getInsts] {
        expr {[string match u_window/* [$inst getName]] ? $inst : [continue]}
    }
}

# The window's placed area counts its own cells and every buffer or delay cell whose loads all
# lie in it.
proc window_placed_cells {} {
    set block [ord::get_db_block]
    set members [dict create]
    foreach inst [window_cells] { dict set members [$inst getName] 1 }
    set grew 1
    while {$grew} {
        set grew 0
        foreach inst [$block getInsts] {
            if {[dict exists $members [$inst getName]]} continue
            set master [[$inst getMaster] getName]
            if {![regexp {^sg13g2_(buf|inv|dlygate)} $master]} continue
            set loads 0
            set inside 1
            foreach iterm [$inst getITerms] {
                if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
                foreach load [[$iterm getNet] getITerms] {
                    if {![$load isInputSignal]} continue
                    incr loads
                    if {![dict exists $members [[$load getInst] getName]]} { set inside 0 }
                }
                if {[llength [[$iterm getNet] getBTerms]]} { set inside 0 }
            }
            if {$loads && $inside} { dict set members [$inst getName] 1; set grew 1 }
        }
    }
    lmap name [dict keys $members] { $block findInst $name }
}

# late clock arrivals at the slow corner on every register and SRAM clock pin of clk
proc clock_arrivals {} {
    set pins [concat [all_registers -clock_pins -rise_clock clk] [get_pins */A_CLK]]
    lsort -unique -real [lmap pin [lsort -unique $pins] { get_property $pin arrival_max_rise }]
}

proc worst_path_slack {delay corner} {
    set paths [find_timing_paths -path_delay $delay -scenes $corner -sort_by_slack]
    expr {[llength $paths] ? [[lindex $paths 0] slack] * 1e9 : 0.0}
}

# The figures of a stage, one name and value a line, in NAME.rpt. The window's area in the
# scan-inserted netlist comes from the placement.
proc write_stage_report {name window_netlist_area} {
    set block [ord::get_db_block]
    set cells [lmap inst [$block getInsts] {
        expr {[[$inst getMaster] isBlock] || [string match sg13g2_fill_* [[$inst getMaster] getName]] ? [continue] : $inst}
    }]
    set figures [dict create]
    dict set figures cells [llength $cells]
    dict set figures cell_area_um2 [format %.1f [area_of $cells]]
    dict set figures utilization_pct [format %.1f [expr {100.0 * [rsz::utilization]}]]
    dict set figures setup_wns_ns [format %.3f [worst_path_slack max slow]]
    dict set figures setup_tns_ns [format %.3f [total_negative_slack -max]]
    dict set figures hold_slack_slow_ns [format %.3f [worst_path_slack min slow]]
    dict set figures hold_slack_fast_ns [format %.3f [worst_path_slack min fast]]
    if {[info exists ::clock_tree_built] && $::clock_tree_built} {
        set arrivals [clock_arrivals]
        dict set figures clock_insertion_max_ns [format %.3f [lindex $arrivals end]]
        dict set figures clock_insertion_min_ns [format %.3f [lindex $arrivals 0]]
        dict set figures clock_spread_ns [format %.3f [expr {[lindex $arrivals end] - [lindex $arrivals 0]}]]
    }
    set window_placed_area [area_of [window_placed_cells]]
    dict set figures window_netlist_area_um2 [format %.1f $window_netlist_area]
    dict set figures window_placed_area_um2 [format %.1f $window_placed_area]
    dict set figures window_area_ratio [format %.3f [expr {$window_placed_area / $window_netlist_area}]]

    # the read path: registered read address, window multiplexers, lane operand register
    set window [get_cells u_window/*]
    set operands [get_cells *u_lane.sample_*]
    report_checks -path_delay max -through $window -to $operands -fields {slew cap fanout} -digits 3 \
        > $::layout_dir/${name}_window.rpt
    set read_path [lindex [find_timing_paths -path_delay max -through $window -to $operands] 0]
    dict set figures window_read_slack_ns [format %.3f [expr {[$read_path slack] * 1e9}]]

    set report [open $::layout_dir/$name.rpt w]
    dict for {figure value} $figures { puts $report "$figure $value" }
    close $report
}

# the window's area in the scan-inserted netlist, as the placement found it
proc window_netlist_area {} {
    set report [open $::layout_dir/3_place.rpt]
    set text [read $report]
    close $report
    regexp {window_netlist_area_um2 (\S+)} $text - area
    return $area
}

# An SRAM's signal pins stand on one long edge, and no signal crosses an SRAM. A read-data pin
# whose load stands level with the SRAM's body or beyond it is routed round the SRAM, a wire
# that the placement estimate draws straight through it. A single load cell goes back to the
# pin, in the first row outside the halo; a pin with several loads drives a buffer placed there.
# The cells are returned FIRM, so that the legaliser moves their neighbours rather than them;
# the caller releases them after detailed placement.
proc buffer_sram_outputs {{move_captures 1}} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set site_width [expr {round(0.48 * $dbu)}]
    set row_height [expr {round(3.78 * $dbu)}]
    set core [$block getCoreArea]
    set buffers {}
    set moved_captures {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set body [$inst getBBox]
        set middle [expr {([$body yMin] + [$body yMax]) / 2}]
        foreach iterm [$inst getITerms] {
            if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
            set pin [$iterm getBBox]
            set pins_up [expr {[$pin yMin] > $middle}]
            set behind 0
            foreach load [[$iterm getNet] getITerms] {
                if {![$load isInputSignal] || [$load getInst] eq $inst} continue
                set load_y [expr {([[$load getBBox] yMin] + [[$load getBBox] yMax]) / 2}]
                if {$pins_up ? $load_y < $middle : $load_y > $middle} { set behind 1 }
            }
            # a pin that faces a placement blockage, as the upper coefficient SRAM's of release 2.1
            # do, gets its cell at the pin too: repair could place none on the wire's way
            foreach blockage [$block getBlockages] {
                if {[$blockage isSoft]} continue
                set blocked [$blockage getBBox]
                set reach [expr {$pins_up ? [$pin yMax] + 20 * $dbu : [$pin yMin] - 20 * $dbu}]
                if {[$pin xMax] > [$blocked xMin] && [$pin xMin] < [$blocked xMax]
                        && max([$pin yMin], $reach) > [$blocked yMin] && min([$pin yMax], $reach) < [$blocked yMax]} {
                    set behind 1
                }
            }
            set loads [lmap load [[$iterm getNet] getITerms] {
                expr {[$load isInputSignal] && [$load getInst] ne $inst ? [$load getInst] : [continue]}
            }]
            # Release 3.0 (FLOW_CAPTURE_AT_PINS, um): a corner-turn SRAM's read-data pin whose one
            # load, its capture register, the placer left farther than this gets it at the pin
            # too, movable, so that legalization keeps the pins' registers in order (review finding
            # GR-3; the denser channel had left 11 up to 101 um away). Placement only: on a routed
            # layout the rows at the pins are full, and legalization took one 54 um away.
            set far_capture 0
            if {!$behind && $move_captures && [info exists ::env(FLOW_CAPTURE_AT_PINS)] && $::env(FLOW_CAPTURE_AT_PINS) ne ""
                    && [[$inst getMaster] getName] eq "RM_IHPSG13_1P_1024x64_c2_bm_bist" && [llength $loads] == 1
                    && [[lindex $loads 0] findITerm CLK] ne "NULL"} {
                set load_box [[lindex $loads 0] getBBox]
                set distance [expr {abs(([$load_box xMin] + [$load_box xMax]) / 2 - ([$pin xMin] + [$pin xMax]) / 2)
                    + abs(([$load_box yMin] + [$load_box yMax]) / 2 - ([$pin yMin] + [$pin yMax]) / 2)}]
                set far_capture [expr {$distance > $::env(FLOW_CAPTURE_AT_PINS) * $dbu}]
            }
            if {!$behind && !$far_capture} continue
            if {[llength $loads] == 1 && ![[[lindex $loads 0] getMaster] isBlock] && [[lindex $loads 0] getGroup] eq "NULL"} {
                set buffer [lindex $loads 0]
            } else {
                set buffer [insert_buffer -net [[$iterm getNet] getName] -buffer_cell sg13g2_buf_4 \
                    -buffer_name sram_read_buffer -net_name sram_read]
                set buffer [$block findInst [get_full_name $buffer]]
            }
            # on the site grid, in the first whole row clear of the 4 um halo on the pin side
            set x [expr {[$core xMin] + $site_width * round((([$pin xMin] + [$pin xMax]) / 2 - [$core xMin]) / double($site_width))}]
            if {$pins_up} {
                set y [expr {[$core yMin] + $row_height * int(ceil(([$body yMax] + 4 * $dbu - [$core yMin]) / double($row_height)))}]
            } else {
                set y [expr {[$core yMin] + $row_height * int(floor(([$body yMin] - 4 * $dbu - [$core yMin]) / double($row_height))) - $row_height}]
            }
            # Below an SRAM that faces its pins down (release 2.1's coefficient SRAMs), the cell
            # takes the orientation of its row, which alternates, set before the place; every
            # such cell of the releases before stands above its SRAM, where legalization mends it.
            if {!$pins_up} {
                foreach row [$block getRows] {
                    set row_box [$row getBBox]
                    if {[$row_box yMin] == $y && [$row_box xMin] <= $x && [$row_box xMax] > $x} {
                        $buffer setOrient [$row getOrient]
                    }
                }
            }
            $buffer setLocation $x $y
            if {$far_capture} {
                $buffer setPlacementStatus PLACED
                lappend moved_captures $buffer
                continue
            }
            $buffer setPlacementStatus FIRM
            lappend buffers $buffer
        }
    }
    if {[llength $moved_captures]} {
        puts "layout: [llength $moved_captures] capture registers moved to their SRAM read-data pins: [lmap inst $moved_captures { $inst getName }]"
    }
    puts "layout: [llength $buffers] SRAM read-data pins with loads behind the SRAM get a cell at the pin: [lmap inst $buffers { $inst getName }]"
    return $buffers
}

proc release_cells {cells} {
    foreach inst $cells { $inst setPlacementStatus PLACED }
}

# Release 2.1 (FLOW_BANK_DENSITY): the bank's slices are placement regions, which keep every
# cell outside their group out. A cell that the flow adds later (a clock-tree or repair buffer)
# and whose loads all lie in the slices joins the slice that holds most of them before each
# legalization, so that it stands beside its loads; a cell that an SRAM pin drives stays at the
# pin, and a port's cell at the port's pin (the scan inputs' buffers had joined the regions of
# their chains' first registers, up to 870 um from their pins). With FLOW_WINDOW_JOIN the window's region takes such cells too: legalization keeps every
# cell outside a region's group out of the region, and the window's clock-tree leaves stood up
# to 160 um from their registers, at the region's edge.
proc join_bank_slices {} {
    set block [ord::get_db_block]
    if {![llength [lsearch -all -inline [lmap group [$block getGroups] { $group getName }] bank_lane_*]]} return
    set window_joins [expr {[info exists ::env(FLOW_WINDOW_JOIN)] && $::env(FLOW_WINDOW_JOIN)}]
    set joined 0
    set changed 1
    while {$changed} {
        set changed 0
        foreach inst [$block getInsts] {
            if {[$inst getGroup] ne "NULL" || [[$inst getMaster] isBlock]} continue
            if {[$inst getPlacementStatus] ni {PLACED UNPLACED}} continue
            set counts [dict create]
            set fits 1
            set loads 0
            foreach iterm [$inst getITerms] {
                if {[$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] in {POWER GROUND}} continue
                if {[llength [[$iterm getNet] getBTerms]]} { set fits 0 }
                foreach other [[$iterm getNet] getITerms] {
                    if {[$other getInst] eq $inst} continue
                    if {[$iterm isInputSignal] && [$other isOutputSignal] && [[[$other getInst] getMaster] isBlock]} { set fits 0 }
                    if {![$iterm isOutputSignal] || ![$other isInputSignal]} continue
                    set group [[$other getInst] getGroup]
                    if {$group eq "NULL" || !([string match bank_lane_* [$group getName]] || ($window_joins
                            && [$group getName] in {window window_strip}))} {
                        set fits 0
                    } else {
                        dict incr counts [$group getName]
                    }
                    incr loads
                }
            }
            set target ""
            set most 0
            dict for {name count} $counts {
                if {$count > $most} {
                    set most $count
                    set target [$block findGroup $name]
                }
            }
            if {$fits && $loads > 0 && $target ne ""} {
                $target addInst $inst
                incr joined
                set changed 1
            }
        }
    }
    if {$joined} { puts "layout: $joined added cells join the region of their loads" }
}
if {[info exists ::env(FLOW_BANK_DENSITY)] && $::env(FLOW_BANK_DENSITY) ne ""
        && [llength [info commands detailed_placement]] && ![llength [info commands unjoined_detailed_placement]]} {
    rename detailed_placement unjoined_detailed_placement
    proc detailed_placement {args} {
        join_bank_slices
        unjoined_detailed_placement {*}$args
    }
}

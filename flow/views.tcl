# The parasitics come from OpenROAD's extractor, which sign-off uses too, on the final DEF with
# the kit's rules. Sign-off derives its slow (max RC) and fast (min RC) corners from the nominal
# extraction by scaling every capacitance by 1.12 and 0.88 and keeping the resistance;
# adjust_rc scales the extracted values alike before they are written.
if {$::env(VIEW) eq "parasitics"} {
    set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
    set_thread_count $::env(FLOW_THREADS)
    foreach lef {sg13g2_tech sg13g2_stdcell RM_IHPSG13_1P_1024x64_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist} {
        read_lef $platform/lef/$lef.lef
    }
    read_def $::env(LAYOUT_DIR)/$::env(VIEW_STAGE).def
    extract_parasitics -ext_model_file $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
    set corner $::env(VIEW_CORNER)
    set scale [dict get {slow 1.12 fast 0.88} $corner]
    adjust_rc -res_factor 1.0 -cc_factor $scale -gndc_factor $scale
    write_spef $::env(VIEW_DIR)/dongying_pcp_$corner.spef
} else {
    source flow/setup.tcl
    set ::clock_tree_built 1
    read_db $layout_dir/$::env(VIEW_STAGE).odb
    set view_dir $::env(VIEW_DIR)

    # The abstract blocks each layer in use over the whole die. A session loads one corner for
    # a timing model: with several loaded, the fast model takes the slow corner's clock to
    # output and hides hold misses at the chip's level.
    switch $::env(VIEW) {
        abstract {
            write_abstract_lef -bloat_occupied_layers $view_dir/$design.lef
        }
        netlist {
            write_verilog $view_dir/$design.v
            write_verilog -include_pwr_gnd $view_dir/${design}_pg.v
        }
        timing {
            set corner [lindex $corners 0]
            read_spef $view_dir/${design}_$corner.spef
            foreach sdc $::env(VIEW_SDC) { read_sdc $sdc }
            write_timing_model -corner $corner -library_name ${design}_$corner -cell_name $design \
                $view_dir/${design}_$corner.lib
        }
        constraints {
            foreach corner $corners {
                read_spef -corner $corner $view_dir/${design}_$corner.spef
            }
            foreach sdc $::env(VIEW_SDC) { read_sdc $sdc }
            set sdc $view_dir/${design}_$::env(VIEW_MODE).sdc
            write_sdc $sdc

            # The writer names the library of each driving cell, which is the slow one here. The
            # chip times each corner with its own library, so the driving cell goes by name alone.
            set file [open $sdc]
            set text [read $file]
            close $file
            regsub -all -line {^(set_driving_cell) -library \S+} $text {\1} text
            set file [open $sdc w]
            puts -nonewline $file $text
            close $file
        }
    }
}

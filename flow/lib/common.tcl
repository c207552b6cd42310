# ==============================================================================
# common.tcl : Design loading and stage saving for every stage
# ==============================================================================

# ------------------------------------------------------------------------------
# load_design
# ------------------------------------------------------------------------------

# Reads a stage database (.odb) or the synthesized netlist (.v) with both flow
# corners, sets the layer RC estimates and reads the SDC of one mode.
proc load_design {input {mode ""}} {
    if {$mode eq ""} {
        set mode $::flow_mode
    }
    set_thread_count $::threads

    define_corners ss ff
    foreach file $::lib_files(slow) {
        read_liberty -corner ss $file
    }
    foreach file $::lib_files(fast) {
        read_liberty -corner ff $file
    }

    switch -glob -- $input {
        *.odb {
            read_db $input
        }
        *.v {
            foreach file $::lef_files {
                read_lef $file
            }
            read_verilog $input
            link_design $::design_name
        }
        default {
            error "load_design: $input is neither a database nor a netlist"
        }
    }

    source $::layer_rc_file

    read_sdc $::sdc_files($mode)
}

# ------------------------------------------------------------------------------
# save_stage
# ------------------------------------------------------------------------------

# Writes the stage database and its timing and area reports.
proc save_stage {stage} {
    set report_dir $::build_dir/reports/$stage
    file mkdir $report_dir

    write_db $::build_dir/$stage.odb

    # tee takes one command at a time
    tee -quiet -file $report_dir/setup.rpt {report_checks -path_delay max -group_path_count 20 \
        -format full_clock_expanded -fields {slew cap input_pins fanout} -digits 3}
    tee -quiet -file $report_dir/hold.rpt {report_checks -path_delay min -group_path_count 20 \
        -format full_clock_expanded -fields {slew cap input_pins fanout} -digits 3}

    set summary $report_dir/summary.rpt
    tee -quiet -file $summary {report_worst_slack -max -digits 3}
    tee -quiet -append -file $summary {report_worst_slack -min -digits 3}
    tee -quiet -append -file $summary {report_tns -digits 3}
    tee -quiet -append -file $summary {report_check_types -max_slew -max_capacitance -max_fanout -violators}
    tee -quiet -append -file $summary {report_design_area}
}

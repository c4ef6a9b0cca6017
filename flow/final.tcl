# Final database, netlists, parasitics, timing and hand-off views
# FINAL_STEP selects the session: database, corner (with FINAL_CORNER) or mode (with FINAL_MODE). Each
# corner and each mode gets a session of its own, because a second corner in the same session leaks its
# clock latencies into the first one's views, and a mode's constraints cannot be taken back.
source flow/setup.tcl
source flow/liberty.tcl
set step $::env(FINAL_STEP)
set handoff $build/handoff
set reports $build/reports
file mkdir $handoff $reports

# Database, DEF, netlists and LEF abstract
if {$step eq "database"} {
    load_stage $build/8_eco.odb
    set design [[ord::get_db_block] getName]

    write_db $build/9_final.odb
    write_def $build/9_final.def
    # Logical netlist without fill, and one with supplies and fill for layout versus schematic
    write_verilog -remove_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8} $build/9_final.v
    write_verilog -include_pwr_gnd $build/9_final_pg.v
    write_abstract_lef -bloat_occupied_layers $handoff/$design.lef
    report_design_area
    exit
}

# Views of one corner
# The fast SRAM view is characterized at -55 C, the only fast view the kit has.
proc read_corner {corner} {
    if {$corner eq "slow"} {
        read_liberty $::platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
        foreach macro $::env(MACROS) { read_liberty [macro_liberty $macro] }
    } elseif {$corner eq "fast"} {
        read_liberty $::platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
        foreach macro $::env(MACROS) { read_liberty [corrected_liberty $macro _fast_1p32V_m55C.lib] }
    } else {
        error "unknown corner $corner"
    }
}

set sdc_dir $::env(SDC_DIR)
if {$step eq "mode"} {
    set mode $::env(FINAL_MODE)
    read_corner slow
    read_db $build/9_final.odb
    set design [[ord::get_db_block] getName]
    read_spef $handoff/${design}_slow.spef

    # The port budgets count from the built tree, so the written copy holds the chosen reference pins
    set ::clock_tree_built 1
    read_sdc $sdc_dir/$mode.sdc
    set_propagated_clock [all_clocks]
    write_sdc -digits 4 $handoff/${design}_$mode.sdc
    exit
}

if {$step ne "corner"} {
    error "unknown FINAL_STEP $step"
}

set corner $::env(FINAL_CORNER)
read_corner $corner
read_db $build/9_final.odb
set design [[ord::get_db_block] getName]

# Parasitics from the layout
# The kit's extraction rules have one process corner, so both SPEF files hold the same values.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $handoff/${design}_$corner.spef
read_spef $handoff/${design}_$corner.spef

set ::clock_tree_built 1
read_sdc $sdc_dir/func.sdc
set_propagated_clock [all_clocks]

# Timing report
set report $reports/final_$corner.rpt
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 3 > $report
report_checks -path_delay min -group_path_count 10 -fields {slew cap fanout} -digits 3 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_clock_skew -setup -digits 3 >> $report
report_clock_skew -hold -digits 3 >> $report
puts "corner $corner"
report_worst_slack -max -digits 3
report_tns -max -digits 3
report_worst_slack -min -digits 3
report_tns -min -digits 3

# Liberty view
write_timing_model -library_name ${design}_$corner -cell_name $design $handoff/${design}_$corner.lib

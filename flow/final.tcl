# Final database, netlists, parasitics, timing and hand-off views
# FINAL_STEP selects the session: database, corner or liberty (with FINAL_CORNER), or mode (with
# FINAL_MODE). Each corner, each Liberty view and each mode gets a session of its own, because a second
# corner in the same session leaks its clock latencies into the first one's views, and constraints
# cannot be taken back.
source flow/setup.tcl
source flow/liberty.tcl
set step $::env(FINAL_STEP)
set handoff $build/handoff
set reports $build/reports
file mkdir $handoff $reports

# Database, DEF, netlists and LEF abstract
if {$step eq "database"} {
    load_stage $build/8_skew.odb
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

if {$step ni {corner liberty}} {
    error "unknown FINAL_STEP $step"
}

set corner $::env(FINAL_CORNER)
read_corner $corner
read_db $build/9_final.odb
set design [[ord::get_db_block] getName]

# Liberty view
# write_timing_model counts a clock port's driving cell into every arc of that clock, and the chip
# brings its own tree to the port. The view is therefore written from the functional constraints with
# the clock ports' set_driving_cell left out.
# With extracted parasitics loaded, it also counts the constraints' output load (set_load 0.020) into
# every clock-to-output arc and then adds the chip's load to that, so the top read each output 0.07 to
# 0.10 ns late at the slow corner (release 1.1 database, ``runs/handoff-abstract.rst``). A set_load
# given after the delays are first computed does not undo it, so the loads are left out while the
# constraints are read.
if {$step eq "liberty"} {
    read_spef $handoff/${design}_$corner.spef
    set ::clock_tree_built 1
    set undriven_ports {core_clk axi_clk jtag_tck}
    rename set_driving_cell sdc_set_driving_cell
    proc set_driving_cell {args} {
        set ports [lmap port [sta::get_ports_error ports [lindex $args end]] {
            if {[get_full_name $port] in $::undriven_ports} continue
            set port
        }]
        if {[llength $ports]} { sdc_set_driving_cell {*}[lrange $args 0 end-1] $ports }
    }
    rename set_load sdc_set_load
    proc set_load {args} {}
    read_sdc $sdc_dir/func.sdc
    rename set_driving_cell {}
    rename sdc_set_driving_cell set_driving_cell
    rename set_load {}
    rename sdc_set_load set_load
    set_propagated_clock [all_clocks]
    write_timing_model -library_name ${design}_$corner -cell_name $design $handoff/${design}_$corner.lib

    # Clock trees as the chip sees them from the pins, for the integration notes and the abstract check.
    # A port budget counts from the clock arrival at the reference register that at_mean_arrival
    # chose, late for setup and early for hold, and the view's arcs count from the undriven pin, so
    # the top of the abstract check moves each budget by that register's arrival here.
    unset_timing_derate
    set figures [open $reports/clocks_$corner.txt w]
    puts $figures "# Clock trees of $design from undriven clock pins at the $corner corner without derates, written by flow/final.tcl (make handoff)"
    puts $figures "# clock NAME registers COUNT min MEAN max, macros COUNT min max, reference PIN EARLY_RISE LATE_RISE EARLY_FALL LATE_FALL, in ns"
    foreach clock {core_clk axi_clk jtag_tck} {
        set registers {}
        set macros {}
        foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
            set arrival [expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2}]
            if {[string match RM_* [get_property [get_cells -of_objects $pin] ref_name]]} {
                lappend macros $arrival
            } else {
                lappend registers $arrival
            }
        }
        set mean [expr {[tcl::mathop::+ {*}$registers] / [llength $registers]}]
        set tree [format "registers %d min %.4f mean %.4f max %.4f" [llength $registers] \
            [tcl::mathfunc::min {*}$registers] $mean [tcl::mathfunc::max {*}$registers]]
        if {[llength $macros]} {
            append tree [format " macros %d min %.4f max %.4f" [llength $macros] [tcl::mathfunc::min {*}$macros] [tcl::mathfunc::max {*}$macros]]
        } else {
            append tree " macros 0 min - max -"
        }
        set words [at_mean_arrival $clock]
        if {[llength $words] != 4} { error "$clock has no reference register: is its tree built and propagated?" }
        set reference [lindex $words end]
        set fall [sta::time_sta_ui [[lindex [get_clocks $clock] 0] time fall]]
        puts $figures [format "clock %s %s reference %s %.4f %.4f %.4f %.4f" $clock $tree [get_full_name $reference] \
            [get_property $reference arrival_min_rise] [get_property $reference arrival_max_rise] \
            [expr {[get_property $reference arrival_min_fall] - $fall}] [expr {[get_property $reference arrival_max_fall] - $fall}]]
    }
    close $figures
    exit
}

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

# Port slack, for the abstract check
# write_timing_model sets the derates aside, so the Liberty view is nominal, and the block's port slack
# is taken without derates too. An input that reaches no endpoint reads as none, because OpenSTA gives
# it a slack of minus its arrival.
unset_timing_derate
set figures [open $reports/ports_$corner.txt w]
puts $figures "# Port slack of $design in func mode at the $corner corner without derates, written by flow/final.tcl (make handoff)"
puts $figures "# port NAME DIRECTION setup SLACK hold SLACK, in ns; none where no path is timed"
foreach port [lsort [lmap port [get_ports *] { get_full_name $port }]] {
    set object [get_ports $port]
    set direction [get_property $object direction]
    set timed [expr {$direction ne "input" || [llength [get_fanout -from $object -endpoints_only -flat]]}]
    set slacks {}
    foreach property {slack_max slack_min} {
        set slack [get_property $object $property]
        lappend slacks [expr {$timed && [string is double -strict $slack] && abs($slack) < 1e6 ? [format %.4f $slack] : "none"}]
    }
    puts $figures "port $port $direction setup [lindex $slacks 0] hold [lindex $slacks 1]"
}
close $figures

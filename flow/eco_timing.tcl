# Timing of an ECO's routed database in one mode at one corner, on its extracted parasitics
# Each mode and corner gets a session of its own, as in sign-off. The stage fails on any negative
# setup or hold slack, and reports the worst paths through the ECO's cells beside the design's worst.
source flow/setup.tcl
source flow/liberty.tcl
set mode $::env(ECO_MODE)
set corner $::env(ECO_CORNER)

# The fast SRAM view is characterized at -55 C, the only fast view the kit has
if {$corner eq "slow"} {
    read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
    foreach macro $::env(MACROS) { read_liberty [macro_liberty $macro] }
} elseif {$corner eq "fast"} {
    read_liberty $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
    foreach macro $::env(MACROS) { read_liberty [corrected_liberty $macro _fast_1p32V_m55C.lib] }
} else {
    error "unknown corner $corner"
}
read_db $::env(ECO_INPUT)
read_spef $::env(ECO_SPEF)
set ::clock_tree_built 1
read_sdc $::env(SDC_DIR)/$mode.sdc
set_propagated_clock [all_clocks]

set report [open $::env(ECO_REPORT) w]
set worst_setup [sta::worst_slack_cmd max]
set worst_hold [sta::worst_slack_cmd min]
# The timer's worst slacks are in seconds
set ns {value {format %.4f [expr {1e9 * $value}]}}
puts $report "# Timing of [file tail $::env(ECO_INPUT)] in $mode mode at the $corner corner, written by flow/eco_timing.tcl"
puts $report "mode $mode corner $corner setup [apply $ns $worst_setup] hold [apply $ns $worst_hold]\
    setup_tns [apply $ns [sta::total_negative_slack_cmd max]] hold_tns [apply $ns [sta::total_negative_slack_cmd min]]"

# Paths through each output of the ECO's logic cells (ECO_PINS)
foreach pin [lsort [lmap pin [get_pins $::env(ECO_PINS)] {get_full_name $pin}]] {
    set slacks {}
    foreach delay {max min} {
        set paths [find_timing_paths -through [get_pins $pin] -path_delay $delay]
        lappend slacks [expr {[llength $paths] ? [format %.4f [get_property [lindex $paths 0] slack]] : "none"}]
    }
    puts $report "through $pin setup [lindex $slacks 0] hold [lindex $slacks 1]"
}
close $report

report_checks -through [get_pins $::env(ECO_PINS)] -path_delay min_max -group_path_count 4 -fields {slew cap} -digits 4
puts [exec cat $::env(ECO_REPORT)]
if {$worst_setup < 0 || $worst_hold < 0} {
    error "$mode at $corner: setup [apply $ns $worst_setup] ns, hold [apply $ns $worst_hold] ns"
}

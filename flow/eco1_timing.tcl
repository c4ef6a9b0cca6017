# Timing of the ECO's routed database in one mode at one corner, on its extracted parasitics
# Each mode and corner gets a session of its own, as in sign-off. The stage fails on any negative
# setup or hold slack, and reports the paths through the new cells beside the design's worst.
source flow/setup.tcl
source flow/liberty.tcl
set mode $::env(ECO1_MODE)
set corner $::env(ECO1_CORNER)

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
read_db $::env(ECO1_INPUT)
read_spef $::env(ECO1_SPEF)
set ::clock_tree_built 1
read_sdc flow/sdc/$mode.sdc
set_propagated_clock [all_clocks]

set report [open $::env(ECO1_REPORT) w]
set worst_setup [sta::worst_slack_cmd max]
set worst_hold [sta::worst_slack_cmd min]
# The timer's worst slacks are in seconds
set ns {value {format %.4f [expr {1e9 * $value}]}}
puts $report "# Timing of [file tail $::env(ECO1_INPUT)] in $mode mode at the $corner corner, written by flow/eco1_timing.tcl"
puts $report "mode $mode corner $corner setup [apply $ns $worst_setup] hold [apply $ns $worst_hold]\
    setup_tns [apply $ns [sta::total_negative_slack_cmd max]] hold_tns [apply $ns [sta::total_negative_slack_cmd min]]"

# The TAP's inverted clock, and the paths of the registers on it
# The clock reaches no data path, so its slews and arrivals at the mux output are reported, and the
# worst paths launched and captured by the registers behind it.
set through [get_pins u_tap.u_tck_invert.u_mux/X]
foreach edge {rise fall} {
    puts $report [format "clock u_tap.u_tck_invert.u_mux/X %s slew min %.4f max %.4f arrival min %.4f max %.4f" $edge \
        [get_property $through slew_min_$edge] [get_property $through slew_max_$edge] \
        [get_property $through arrival_min_$edge] [get_property $through arrival_max_$edge]]
}
# Sinks of the tree below the mux, walked in the database through its buffers and inverters
set registers {}
set nets [list [[[[ord::get_db_block] findInst u_tap.u_tck_invert.u_mux] findITerm X] getNet]]
while {[llength $nets]} {
    set next {}
    foreach net $nets {
        if {$net eq "NULL"} continue
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]]} {
                lappend next [[$inst findITerm [expr {[string match *inv* [[$inst getMaster] getName]] ? "Y" : "X"}]] getNet]
            } else {
                lappend registers [sta::find_instance [string map {"\\\[" "\[" "\\\]" "\]"} [$inst getName]]]
            }
        }
    }
    set nets $next
}
if {![llength $registers]} { error "no register is clocked through u_tap.u_tck_invert.u_mux" }
foreach direction {from to} {
    foreach delay {max min} {
        set paths [find_timing_paths -$direction $registers -path_delay $delay]
        set slack [expr {[llength $paths] ? [format %.4f [get_property [lindex $paths 0] slack]] : "none"}]
        puts $report "registers on u_tap.u_tck_invert.u_mux/X ([llength $registers]) $direction $delay $slack"
    }
}
# Port properties are in ns
set tdo [get_ports jtag_tdo]
puts $report [format "port jtag_tdo setup %.4f hold %.4f" [get_property $tdo slack_max] [get_property $tdo slack_min]]
close $report

report_checks -to $tdo -path_delay min_max -fields {slew cap} -digits 4
puts [exec cat $::env(ECO1_REPORT)]
if {$worst_setup < 0 || $worst_hold < 0} {
    error "$mode at $corner: setup [apply $ns $worst_setup] ns, hold [apply $ns $worst_hold] ns"
}

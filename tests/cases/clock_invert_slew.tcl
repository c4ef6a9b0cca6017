# Probe: the early (min) and late (max) slew that OpenSTA gives the inverted TCK at the flop's clock
# pin, at the slow corner with test mode off by case analysis, for the xnor2 of bcfe_clock_invert and
# for an inverter with a mux2. It prints figures and judges nothing.
# Run: sta -no_init -no_splash -exit tests/cases/clock_invert_slew.tcl (PLATFORM_DIR set, as in the Makefile)
set lib $::env(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $lib
set netlist [file join [file dirname [info script]] clock_invert_slew.v]
foreach top {clock_invert_xnor clock_invert_mux} {
    read_verilog $netlist
    link_design $top
    create_clock -name tck -period 50 [get_ports tck]
    set_propagated_clock [all_clocks]
    set_case_analysis 0 [get_ports tm]
    set_input_delay 0 -clock tck [get_ports d]
    set_load 0.018 [get_nets ck]
    set pin [get_pins u_flop/CLK]
    puts [format "%-18s clock pin slew rise min %.4f max %.4f ns, arrival rise min %.4f max %.4f ns" $top \
        [get_property $pin slew_min_rise] [get_property $pin slew_max_rise] \
        [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise]]
}

# Global placement around the fixed macros, timed in func
source flow/setup.tcl
load_stage $build/4_pdn.odb
read_sdc flow/sdc/flow.sdc
set_layer_resistance
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Stop on any setup problem but the scan data inputs that stitching will connect, and register
# inputs tied to a constant (the first stage of a reset synchronizer)
proc tied {pin} {
    foreach net [get_nets -quiet -of_objects [get_pins -quiet $pin]] {
        foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
            if {[string match sg13g2_tie* [get_property [get_cells -of_objects $driver] ref_name]]} { return 1 }
        }
    }
    return 0
}
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks
set findings [sta::redirect_string_end]
set open_scan 0
set problems {}
foreach line [split $findings "\n"] {
    set pin [string trim $line]
    if {$pin eq "" || [string match "Warning: There are * unconstrained endpoints." $pin]} continue
    if {[string match */SCD $pin]} {
        incr open_scan
    } elseif {[tied $pin]} {
        puts "check_setup: $pin is tied to a constant"
    } else {
        lappend problems $line
    }
}
puts "check_setup: $open_scan scan data inputs await stitching"
if {[llength $problems]} {
    puts [join $problems "\n"]
    error "check_setup found unconstrained or unclocked logic"
}

set_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2}
# Timing-driven: the placer buffers the design virtually at its overflow checkpoints and keeps
# the result, and weights the critical nets, which pulls each unit's deep logic together
global_placement -timing_driven -density $::env(PLACE_DENSITY) -pad_left 1 -pad_right 1

estimate_parasitics -placement
report_worst_slack -max -digits 3
report_tns -digits 3

write_db $build/5_1_global.odb

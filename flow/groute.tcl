# Global routing on the clock tree database
source flow/setup.tcl
load_stage $build/6_cts.odb
set ::clock_tree_built 1
read_sdc flow/sdc/flow.sdc
set_propagated_clock [all_clocks]
set_layer_resistance
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Layer adjustments
# Metal2 and Metal3 are held back over the cells so that detailed routing keeps pin access and runs fast.
set_global_routing_layer_adjustment Metal2 $::env(ROUTE_ADJUSTMENT_METAL2)
set_global_routing_layer_adjustment Metal3 $::env(ROUTE_ADJUSTMENT_METAL3)
set_global_routing_layer_adjustment Metal4 $::env(ROUTE_ADJUSTMENT_UPPER)
set_global_routing_layer_adjustment Metal5 $::env(ROUTE_ADJUSTMENT_UPPER)

global_route -congestion_iterations $::env(ROUTE_ITERATIONS) -verbose \
    -congestion_report_file $build/reports/groute_congestion.rpt
write_guides $build/7_groute.guide

# Timing on the global routes
estimate_parasitics -global_routing
report_worst_slack -max -digits 3
report_tns -max -digits 3
report_worst_slack -min -digits 3
report_tns -min -digits 3

write_db $build/7_groute.odb

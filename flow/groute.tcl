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

# Timing on the global routes
estimate_parasitics -global_routing
report_worst_slack -max -digits 3
report_tns -max -digits 3
report_worst_slack -min -digits 3
report_tns -min -digits 3

# Repair against the routed wire
# The placement estimate missed the global routes by 0.6 ns of setup on 0ab5727, mostly in the band,
# so slew, capacitance and setup are repaired once more here and the changed nets rerouted.
set_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2}
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $::env(SETUP_MARGIN_NS) -max_passes $::env(CTS_SETUP_PASSES) -repair_tns 0
set_placement_padding -global -left 1 -right 1
detailed_placement
check_placement
global_route -end_incremental -congestion_report_file $build/reports/groute_congestion_repair.rpt
write_guides $build/7_groute.guide

estimate_parasitics -global_routing
report_worst_slack -max -digits 3
report_tns -max -digits 3
report_worst_slack -min -digits 3
report_tns -min -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/reports/groute_drv.rpt
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -sort_by_slack -format end > $build/reports/groute_endpoints.rpt

write_db $build/7_groute.odb

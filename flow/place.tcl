# Electrical and setup repair, then legalization, timed at the slow corner in func
source flow/setup.tcl
load_stage $::env(PLACE_INPUT)
read_sdc flow/sdc/flow.sdc
set_layer_resistance
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2}
report_design_area

# The pin channels turn soft once global placement has kept logic out of them. Hard, they kept the
# buffers of the outer rows' SRAM pins out too: on one routed run those pins' nets ran along the
# channels to the column gaps unbuffered, up to 380 fF on an A_DOUT pin whose limit is 64 fF.
foreach blockage [[ord::get_db_block] getBlockages] {
    if {![$blockage isSoft]} { $blockage setSoft }
}

# Slew, capacitance and fanout
estimate_parasitics -placement
buffer_ports
repair_design
report_design_area
report_worst_slack -max -digits 3
report_tns -digits 3

# Setup. The margin covers part of what legalization and the clock tree take back, and the
# limits keep the repair from filling the channels between the macro rows.
repair_timing -setup -setup_margin $::env(SETUP_MARGIN_NS) \
    -max_buffer_percent $::env(MAX_BUFFER_PERCENT) -max_utilization $::env(MAX_UTILIZATION)
report_design_area

set_placement_padding -global -left 1 -right 1
detailed_placement

# Setup again on legal positions. The first round stops once its progress stalls, and a
# second one from the legalized placement finds more. Buffer removal is skipped here because
# this round crashed in it, without a message, on the timing-driven placement.
estimate_parasitics -placement
repair_timing -setup -setup_margin $::env(SETUP_MARGIN_NS) -skip_buffer_removal \
    -max_buffer_percent $::env(MAX_BUFFER_PERCENT) -max_utilization $::env(MAX_UTILIZATION)
report_design_area

# Repair can leave dozens of rebuffer cells in a row (37 on one band path, about 0.1 ns each).
# Every rebuffer cell whose only load is another one goes, so each chain keeps its last cell.
# The list must not be empty, because remove_buffers without names strips every buffer.
set chained {}
foreach cell [get_cells -quiet rebuffer*] {
    set output [get_pins -of_objects $cell -filter "direction == output"]
    set loads [get_pins -quiet -of_objects [get_nets -of_objects $output] -filter "direction == input"]
    if {[llength $loads] == 1 && [string match rebuffer* [get_name [get_cells -of_objects $loads]]]} {
        lappend chained [get_name $cell]
    }
}
puts "Chained rebuffer cells: [llength $chained]"
if {[llength $chained]} {
    remove_buffers {*}$chained
}
report_design_area

# Slew, capacitance and fanout again. The setup passes unbuffer nets, and the buffer removal above
# joins them: one run left a nor2_1 driving 357 loads with a 43 ns slew, and 3,377 pins over
# Liberty's limits by the clock tree stage.
estimate_parasitics -placement
repair_design
report_design_area

detailed_placement
optimize_mirroring
check_placement -verbose

# Reports
estimate_parasitics -placement
set reports $build/reports
file mkdir $reports
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -fields {slew cap fanout} -digits 3 > $reports/place_setup.rpt
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -sort_by_slack -format end > $reports/place_endpoints.rpt
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -sort_by_slack -format short -path_group core_clk > $reports/place_worst20.rpt
report_worst_slack -max -digits 3
report_wns -digits 3
report_tns -digits 3
report_design_area
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/place_drv.rpt

write_db $build/5_place.odb

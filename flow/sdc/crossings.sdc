# TCK crossings, for the modes with functional clock rates

# jtag_tck is asynchronous to core_clk. The MBIST run bit enters and the status leaves through
# two-flop synchronizers, so each crossing is bounded to one core period with no hold check.
set_max_delay 8.696 -ignore_clock_latency -from [get_clocks jtag_tck] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks jtag_tck] -to [get_clocks core_clk]
set_max_delay 8.696 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks jtag_tck]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks jtag_tck]

# jtag_tck to axi_clk has no functional path. The one path between them (OpenSTA on the clock tree
# database) is the scan lockup latch after the TAP's chain segment into the scan data input of an
# AXI register, live only in shift, where the tester drives both clocks in phase at 25 MHz and
# shift.sdc times it. Here the clocks are asynchronous, so it is bounded like the TCK crossings
# above, with no hold check. Nothing runs from axi_clk to jtag_tck.
set_max_delay 8.696 -ignore_clock_latency -from [get_clocks jtag_tck] -to [get_clocks axi_clk]
set_false_path -hold -from [get_clocks jtag_tck] -to [get_clocks axi_clk]

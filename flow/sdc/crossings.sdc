# TCK crossings, for the modes with functional clock rates

# jtag_tck is asynchronous to core_clk. The MBIST run bit enters and the status leaves through
# two-flop synchronizers, so each crossing is bounded to one core period with no hold check.
set_max_delay 8.696 -ignore_clock_latency -from [get_clocks jtag_tck] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks jtag_tck] -to [get_clocks core_clk]
set_max_delay 8.696 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks jtag_tck]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks jtag_tck]

# jtag_tck and axi_clk share no functional path (OpenSTA on the clock tree database of the placed
# design found one path between them, in either direction: the scan lockup latch after the TAP's
# chain segment into the scan data input of an AXI register). That path is live only in shift, where
# the tester drives both clocks in phase at 25 MHz and shift.sdc times it. Here the two clocks are
# asynchronous and the path is not timed.
set_false_path -from [get_clocks jtag_tck] -to [get_clocks axi_clk]
set_false_path -from [get_clocks axi_clk] -to [get_clocks jtag_tck]

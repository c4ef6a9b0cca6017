# Scan shift at 25 MHz
set sdc_mode shift
source flow/sdc/clocks.sdc

# Test mode bypasses the reset synchronizers and the SRAM outputs; scan_en stays free so that both
# shift and capture paths are timed at the shift rate
set_case_analysis 1 [get_ports test_mode]

source flow/sdc/ports.sdc
source flow/sdc/resets.sdc

# Capture cycles pulse core_clk and axi_clk together and never jtag_tck with them (integration
# notes, Scan). The first stages of the two TCK synchronizers therefore never take functional data
# on an edge that their source clock shares, so only their scan input is timed for hold here.
# Without this, the TAP's short tree against the core tree read as a 2.7 ns hold miss.
set_false_path -hold -from [get_clocks jtag_tck] -to [get_pins {u_mbist.u_run_sync.meta*/D}]
set_false_path -hold -from [get_clocks core_clk] -to [get_pins {u_tap.u_status_sync.meta*/D}]

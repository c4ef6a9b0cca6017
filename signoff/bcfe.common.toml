# bcfe, one flat block in IHP SG13G2: what the released build and its ECOs share
include = "signoff/bcfe.limits.toml"
related_clocks = [["core_clk", "axi_clk"]]
# Two parts of the extra DRC rules ran over two hours on this die, near the decks' three-hour time-out
patience = 2

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x16_c2_bm_bist"

# The MBIST run bit crosses from TCK into core_clk, and the status back, through two-flop synchronizers
[[crossing]]
scheme = "synchroniser"
from = ["mbist_run"]
to = ["u_mbist.u_run_sync.meta*"]
reason = "MBIST run bit from the TAP, asynchronous to core_clk"

# The status word {busy, done, fail} changes only while a test runs, and the TAP reads it after done;
# each bit has its own two-flop synchronizer. Synthesis merges busy (bit 15) with the equal hold
# register, so the netlist names that bit hold.
[[crossing]]
scheme = "synchroniser"
from = ["mbist_status", "hold"]
to = ["u_tap.u_status_sync.meta*"]
reason = "MBIST status into TCK, asynchronous to core_clk"

# Resets in the test modes
[[crossing]]
scheme = "other"
from = ["core_rst_n", "axi_rst_n"]
modes = ["shift", "capture"]
reason = "test_mode bypasses the reset synchronizers, so the tester drives the resets straight to the flops"

[[crossing]]
scheme = "other"
from = ["jtag_trst_n"]
reason = "TRST clears the TAP directly as IEEE 1149.1 intends, with TMS held at 1 across the release"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains, spreader and compactor are stitched after placement"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "scan lockup latches where a chain passes from one clock to another; they pass data only in shift"

[[allow]]
what = "constant_output"
names = ["evt_data[0]", "evt_data[1]", "evt_data[2]", "evt_data[3]", "evt_data[4]", "evt_data[5]", "evt_data[6]", "evt_data[7]", "evt_data[8]", "evt_data[9]", "evt_data[10]", "evt_data[11]", "s_axi_bresp[0]", "s_axi_rresp[0]"]
reason = "the event word's bits 11:0 are zero by its format; the AXI slave answers only OKAY and SLVERR, whose low bit is 0"

[[allow]]
what = "unread_input"
names = ["s_axi_araddr[0]", "s_axi_araddr[1]", "s_axi_awaddr[0]", "s_axi_awaddr[1]"]
reason = "registers are 32-bit words at word-aligned addresses, so the two low address bits are not decoded"

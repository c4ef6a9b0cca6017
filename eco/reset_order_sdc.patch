--- a/sdc/resets.sdc
+++ b/sdc/resets.sdc
@@ -5,9 +5,10 @@
 set_input_delay 0.0 -clock axi_clk [get_ports axi_rst_n]
 set_input_delay 0.0 -clock jtag_tck [get_ports jtag_trst_n]
 
-# The resets clear the core's units asynchronously and are released through two-flop synchronizers
-# (TRST goes directly into the TAP). The AXI slave and the crossing flops see core_rst_n and axi_rst_n
-# only through synchronizers of both edges, so they change only at clock edges. No reset carries a
-# port budget: bound them to one core period and check no hold.
+# core_rst_n and axi_rst_n pass two-flop synchronizers of both edges, so the AXI slave and the crossing
+# flops take them at clock edges. The core's reset copies take the core reset two core_clk edges later
+# and clear the units asynchronously just after an edge, by which the slave has stopped accepting. TRST
+# goes directly into the TAP. No reset carries a port budget: bound them to one core period and check
+# no hold.
 set_max_delay 8.696 -ignore_clock_latency -from [get_ports {core_rst_n axi_rst_n jtag_trst_n}]
 set_false_path -hold -from [get_ports {core_rst_n axi_rst_n jtag_trst_n}]

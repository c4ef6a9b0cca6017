--- a/rtl/bcfe.sv
+++ b/rtl/bcfe.sv
@@ -65,25 +65,32 @@
 );
 
   // Resets
+  // The AXI slave and the register file's crossing flops take the core reset
+  // at clock edges from the synchronizer. The units take it two core_clk
+  // edges later (core_rst_late), so that the slave, which samples the
+  // synchronized reset only at axi_clk edges, has stopped accepting by the
+  // edge after which the units clear.
   logic core_rst_sync;
+  logic core_rst_late;
   logic axi_rst_sync;
 
   bcfe_reset_sync u_core_reset (
     .clk            (core_clk),
     .rst_n_in       (core_rst_n),
     .test_mode      (test_mode),
-    .rst_n_sync_out (core_rst_sync)
+    .rst_n_sync_out (core_rst_sync),
+    .rst_n_late_out (core_rst_late)
   );
 
   // Core reset copies, one per unit
-  // The core reset is registered once more for every unit, so that each
+  // The late core reset is registered once more for every unit, so that each
   // reset net stays local and every unit leaves reset in the same cycle, one
-  // cycle after the synchronizer. The copies take the reset with both edges
-  // synchronized, so the units clear just after a clock edge, the edge before
-  // the crossing flops clear, and no crossing flop samples a unit while it
-  // clears. The keep attribute stops synthesis from merging the copies back
-  // into a single flop. A memory wrapper takes the copy of the unit that
-  // drives it.
+  // cycle after the late reset rises. The copies take a reset whose both
+  // edges are synchronized, so the units clear just after a clock edge, the
+  // edge before the register file's crossing flops clear, and no crossing
+  // flop samples a unit while it clears. The keep attribute stops synthesis
+  // from merging the copies back into a single flop. A memory wrapper takes
+  // the copy of the unit that drives it.
   localparam int RESET_SEG = 0;
   localparam int RESET_ALN = 1;
   localparam int RESET_RAW = 2;
@@ -100,8 +107,8 @@
   logic mbist_rst;
 
   for (genvar copy = 0; copy < RESET_COPIES; copy++) begin : g_reset_copy
-    (* keep *) always_ff @(posedge core_clk or negedge core_rst_sync) begin
-      if (!core_rst_sync) begin
+    (* keep *) always_ff @(posedge core_clk or negedge core_rst_late) begin
+      if (!core_rst_late) begin
         reset_copy[copy] <= 1'b0;
       end else begin
         reset_copy[copy] <= 1'b1;
@@ -121,7 +128,8 @@
     .clk            (axi_clk),
     .rst_n_in       (axi_rst_n),
     .test_mode      (test_mode),
-    .rst_n_sync_out (axi_rst_sync)
+    .rst_n_sync_out (axi_rst_sync),
+    .rst_n_late_out ()
   );
 
   // Scan pins, rewired by scan insertion
@@ -352,7 +360,7 @@
   bcfe_regs u_regs (
     .clk          (core_clk),
     .rst_n        (regs_rst),
-    .rst_sync_n   (core_rst_sync),
+    .rst_sync_n   (core_rst_late),
     .req_valid    (req_valid),
     .req_write    (req_write),
     .req_addr     (req_addr),
--- a/rtl/bcfe_reset_sync.sv
+++ b/rtl/bcfe_reset_sync.sv
@@ -1,19 +1,25 @@
-// Reset synchronizer: both edges pass two flops, so the output changes only at a clock edge
+// Reset synchronizer: both edges pass two flops, so the outputs change only at
+// a clock edge. rst_n_sync_out is the reset after the two flops, and
+// rst_n_late_out the same reset two clock edges later.
 
 module bcfe_reset_sync (
   input  logic clk,
   input  logic rst_n_in,
   input  logic test_mode,
-  output logic rst_n_sync_out
+  output logic rst_n_sync_out,
+  output logic rst_n_late_out
 );
 
   logic [1:0] sync_stage;
+  logic [1:0] late_stage;
 
   always_ff @(posedge clk) begin
     sync_stage <= {sync_stage[0], rst_n_in};
+    late_stage <= {late_stage[0], sync_stage[1]};
   end
 
   // Scan bypass
   assign rst_n_sync_out = test_mode ? rst_n_in : sync_stage[1];
+  assign rst_n_late_out = test_mode ? rst_n_in : late_stage[1];
 
 endmodule

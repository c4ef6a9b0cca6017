--- a/rtl/bcfe.sv
+++ b/rtl/bcfe.sv
@@ -65,25 +65,25 @@
 );
 
   // Resets
-  logic core_rst;
   logic core_rst_sync;
-  logic axi_rst;
   logic axi_rst_sync;
 
   bcfe_reset_sync u_core_reset (
     .clk            (core_clk),
     .rst_n_in       (core_rst_n),
     .test_mode      (test_mode),
-    .rst_n_out      (core_rst),
     .rst_n_sync_out (core_rst_sync)
   );
 
   // Core reset copies, one per unit
-  // The released core reset is registered once more for every unit, so that
-  // each reset net stays local and every unit leaves reset in the same cycle,
-  // one cycle after the synchronizer. The keep attribute stops synthesis from
-  // merging the copies back into a single flop. A memory wrapper takes the
-  // copy of the unit that drives it.
+  // The core reset is registered once more for every unit, so that each
+  // reset net stays local and every unit leaves reset in the same cycle, one
+  // cycle after the synchronizer. The copies take the reset with both edges
+  // synchronized, so the units clear just after a clock edge, the edge before
+  // the crossing flops clear, and no crossing flop samples a unit while it
+  // clears. The keep attribute stops synthesis from merging the copies back
+  // into a single flop. A memory wrapper takes the copy of the unit that
+  // drives it.
   localparam int RESET_SEG = 0;
   localparam int RESET_ALN = 1;
   localparam int RESET_RAW = 2;
@@ -100,8 +100,8 @@
   logic mbist_rst;
 
   for (genvar copy = 0; copy < RESET_COPIES; copy++) begin : g_reset_copy
-    (* keep *) always_ff @(posedge core_clk or negedge core_rst) begin
-      if (!core_rst) begin
+    (* keep *) always_ff @(posedge core_clk or negedge core_rst_sync) begin
+      if (!core_rst_sync) begin
         reset_copy[copy] <= 1'b0;
       end else begin
         reset_copy[copy] <= 1'b1;
@@ -121,7 +121,6 @@
     .clk            (axi_clk),
     .rst_n_in       (axi_rst_n),
     .test_mode      (test_mode),
-    .rst_n_out      (axi_rst),
     .rst_n_sync_out (axi_rst_sync)
   );
 
@@ -318,10 +317,9 @@
   logic [31:0] core_rdata;
 
   bcfe_axi_slave u_axi (
-    .clk           (axi_clk),
-    .rst_n         (axi_rst),
-    .rst_sync_n    (axi_rst_sync),
-    .core_rst_n    (regs_rst),
+    .clk             (axi_clk),
+    .rst_sync_n      (axi_rst_sync),
+    .core_rst_sync_n (core_rst_sync),
     .s_axi_awaddr  (s_axi_awaddr),
     .s_axi_awvalid (s_axi_awvalid),
     .s_axi_awready (s_axi_awready),
--- a/rtl/bcfe_reset_sync.sv
+++ b/rtl/bcfe_reset_sync.sv
@@ -1,33 +1,19 @@
-// Reset synchronizer with an asynchronous and a fully synchronous output
+// Reset synchronizer: both edges pass two flops, so the output changes only at a clock edge
 
 module bcfe_reset_sync (
   input  logic clk,
   input  logic rst_n_in,
   input  logic test_mode,
-  output logic rst_n_out,
   output logic rst_n_sync_out
 );
 
-  logic [1:0] release_stage;
   logic [1:0] sync_stage;
 
-  // Asynchronous assertion, two-flop release
-  always_ff @(posedge clk or negedge rst_n_in) begin
-    if (!rst_n_in) begin
-      release_stage <= 2'b00;
-    end else begin
-      release_stage <= {release_stage[0], 1'b1};
-    end
-  end
-
-  // Both edges synchronized. This output feeds the synchronous clears of the
-  // flops at the AXI crossing, so it must change only on a clock edge.
   always_ff @(posedge clk) begin
     sync_stage <= {sync_stage[0], rst_n_in};
   end
 
   // Scan bypass
-  assign rst_n_out = test_mode ? rst_n_in : release_stage[1];
   assign rst_n_sync_out = test_mode ? rst_n_in : sync_stage[1];
 
 endmodule
--- a/rtl/bcfe_axi_slave.sv
+++ b/rtl/bcfe_axi_slave.sv
@@ -3,13 +3,15 @@
 // until the core side raises core_ack. The two clocks are synchronous with
 // aligned rising edges, so both directions are plain one-cycle paths with no
 // synchronizers. A transfer that was handed over when the core reset hits is
-// answered with SLVERR.
+// answered with SLVERR. No flop here has an asynchronous reset: the ready,
+// valid and reset-seen flops are cleared or set at an edge by resets whose
+// assertion has passed a synchronizer, so no reset changes anything in this
+// unit, or in front of the request flops, between clock edges.
 
 module bcfe_axi_slave (
   input  logic        clk,
-  input  logic        rst_n,
   input  logic        rst_sync_n,
-  input  logic        core_rst_n,
+  input  logic        core_rst_sync_n,
 
   input  logic [11:0] s_axi_awaddr,
   input  logic        s_axi_awvalid,
@@ -47,27 +49,28 @@
 
   logic awready_q;
   logic arready_q;
-  logic ready_rst_n;
+  logic ready_clear;
   logic write_pending;
   logic can_accept;
   logic write_fire;
   logic read_fire;
-  logic core_reset_seen;
+  logic core_intact;
   logic core_lost;
   logic answer;
   logic [1:0] answer_resp;
 
   // Acceptance
-  // The ready flops are cleared asynchronously by either reset, so that no
-  // handshake can complete once a reset is asserted. The fire terms below
-  // use the same flops that drive the pins, so both sides agree.
-  assign ready_rst_n = rst_n & core_rst_n;
+  // The ready flops are cleared at the edge after either synchronized reset
+  // falls, and change only at edges, so the master and the slave see the
+  // same handshakes. The fire terms below use the same flops that drive the
+  // pins.
+  assign ready_clear = !rst_sync_n || !core_rst_sync_n;
   assign write_pending = s_axi_awvalid & s_axi_wvalid;
   assign can_accept = !req_valid && !s_axi_bvalid && !s_axi_rvalid && !awready_q && !arready_q
                       && core_up && !core_busy;
 
-  always_ff @(posedge clk or negedge ready_rst_n) begin
-    if (!ready_rst_n) begin
+  always_ff @(posedge clk) begin
+    if (ready_clear) begin
       awready_q <= 1'b0;
       arready_q <= 1'b0;
     end else begin
@@ -82,18 +85,20 @@
   assign write_fire = awready_q & write_pending;
   assign read_fire = arready_q & s_axi_arvalid;
 
-  // Core reset seen
-  // Set asynchronously by the core reset, so that a transfer handed over in
-  // the cycles before core_up falls is still answered with SLVERR.
-  always_ff @(posedge clk or negedge core_rst_n) begin
-    if (!core_rst_n) begin
-      core_reset_seen <= 1'b1;
+  // Core intact
+  // Cleared at the edge after the synchronized core reset falls, so that a
+  // transfer handed over in the cycles before core_up falls is still
+  // answered with SLVERR. It is kept high while no core reset has been
+  // seen, the polarity of the flop that the released layout holds for it.
+  always_ff @(posedge clk) begin
+    if (!core_rst_sync_n) begin
+      core_intact <= 1'b0;
     end else if (!req_valid) begin
-      core_reset_seen <= 1'b0;
+      core_intact <= 1'b1;
     end
   end
 
-  assign core_lost = core_reset_seen | !core_up;
+  assign core_lost = !core_intact | !core_up;
   assign answer = req_valid & (core_lost | core_ack);
   assign answer_resp = (core_lost | core_error) ? RESP_SLVERR : RESP_OKAY;
 
@@ -121,30 +126,37 @@
   end
 
   // Responses
-  always_ff @(posedge clk or negedge rst_n) begin
-    if (!rst_n) begin
+  // The valid flags are cleared at the edge after the synchronized AXI reset
+  // falls. The codes and the read data are taken only with their valid, so
+  // they hold without a reset.
+  always_ff @(posedge clk) begin
+    if (!rst_sync_n) begin
       s_axi_bvalid <= 1'b0;
-      s_axi_bresp <= RESP_OKAY;
     end else if (answer & req_write) begin
       s_axi_bvalid <= 1'b1;
-      s_axi_bresp <= answer_resp;
     end else if (s_axi_bready) begin
       s_axi_bvalid <= 1'b0;
     end
   end
 
-  always_ff @(posedge clk or negedge rst_n) begin
-    if (!rst_n) begin
+  always_ff @(posedge clk) begin
+    if (!rst_sync_n) begin
       s_axi_rvalid <= 1'b0;
-      s_axi_rresp <= RESP_OKAY;
-      s_axi_rdata <= '0;
     end else if (answer & !req_write) begin
       s_axi_rvalid <= 1'b1;
-      s_axi_rresp <= answer_resp;
-      s_axi_rdata <= core_lost ? '0 : core_rdata;
     end else if (s_axi_rready) begin
       s_axi_rvalid <= 1'b0;
     end
   end
 
+  always_ff @(posedge clk) begin
+    if (answer & req_write) begin
+      s_axi_bresp <= answer_resp;
+    end
+    if (answer & !req_write) begin
+      s_axi_rresp <= answer_resp;
+      s_axi_rdata <= core_lost ? '0 : core_rdata;
+    end
+  end
+
 endmodule

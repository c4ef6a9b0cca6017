--- a/tb/bcfe_tb.sv
+++ b/tb/bcfe_tb.sv
@@ -25,6 +25,9 @@
   localparam logic [31:0] IDCODE_VALUE = 32'h1BCFE001;
   localparam logic [31:0] PENALTY_OLD  = 32'h00C3_5AA5;
   localparam logic [31:0] PENALTY_NEW  = 32'h003C_A55A;
+  localparam logic [31:0] TH_SHORT_OLD   = 32'h0000_1234;
+  localparam logic [31:0] TH_SHORT_NEW   = 32'h0000_5A5A;
+  localparam logic [31:0] TH_SHORT_RESET = 32'h0000_0240;
 
   localparam int ST_MODEL_LOADED = 0;
   localparam int ST_MODEL_ACCESS = 1;
@@ -404,6 +407,8 @@
   // core_high_cycles still holds the count of the edges before this one.
   int  core_reset_age;
   bit  core_units_held;
+  bit  regs_reset_due;
+  int  raw_valid_run;
 
   always @(posedge core_clk) begin
     if (cycle >= 2 && scan_out !== 8'h00) begin
@@ -413,11 +418,53 @@
       fail($sformatf("job_ready, evt_valid or res_valid high during core reset at %0.3f ns", $realtime));
     end
     core_reset_age = (core_rst_n === 1'b0) ? core_reset_age + 1 : 0;
-    if (core_reset_age >= 2) begin
+    if (core_reset_age >= 4) begin
       core_units_held = 1;
-    end else if (core_rst_n === 1'b1 && core_high_cycles >= 3) begin
+    end else if (core_rst_n === 1'b1 && core_high_cycles >= 5) begin
       core_units_held = 0;
     end
+
+    // The units' reset falls just after the edge that sets the held flag and rises just after the
+    // edge before the one that clears it. The flag is written nonblocking because the axi_clk
+    // monitor reads it at the same edge.
+    if (core_reset_age >= 4) begin
+      regs_reset_due <= 1;
+    end else if (core_rst_n === 1'b1 && core_high_cycles >= 4) begin
+      regs_reset_due <= 0;
+    end
+    raw_valid_run <= (raw_in_valid === 1'b1) ? raw_valid_run + 1 : 0;
+  end
+
+  // Handshakes against the units' reset
+  longint core_fall_cycle;
+  int     axi_handshakes;
+
+  always @(negedge core_rst_n) begin
+    core_fall_cycle = cycle;
+  end
+
+  always @(posedge axi_clk) begin
+    bit    write_taken;
+    bit    read_taken;
+    string transfer;
+    write_taken = (s_axi_awvalid === 1'b1 && s_axi_awready === 1'b1)
+                  || (s_axi_wvalid === 1'b1 && s_axi_wready === 1'b1);
+    read_taken = s_axi_arvalid === 1'b1 && s_axi_arready === 1'b1;
+    transfer = write_taken ? "write" : "read";
+    if (test_mode === 1'b0 && (write_taken || read_taken)) begin
+      axi_handshakes += write_taken + read_taken;
+
+      // The raw bus clears and leaves reset at the same edges as every other unit, so raw_out_valid low
+      // behind a steady raw_in_valid means the units are in reset. The only other such edges are the
+      // bus's two-stage refill after the release, when the slave accepts nothing yet.
+      if (raw_valid_run >= 3 && raw_out_valid === 1'b0) begin
+        fail($sformatf("%s handshake with raw_out_valid low at %0.3f ns, core_clk edge %0d after the fall",
+                       transfer, $realtime, cycle - core_fall_cycle + 1));
+      end else if (regs_reset_due) begin
+        fail($sformatf("%s handshake with the register file due in reset at %0.3f ns, core_clk edge %0d after the fall",
+                       transfer, $realtime, cycle - core_fall_cycle + 1));
+      end
+    end
   end
 
   int  axi_core_reset_age;
@@ -443,7 +490,7 @@
     axi_release_age = (axi_rst_n === 1'b1) ? axi_release_age + 1 : 0;
     if (axi_core_reset_age >= 2) begin
       axi_core_reset_held = 1;
-    end else if (core_rst_n === 1'b1 && core_high_cycles >= 1) begin
+    end else if (core_rst_n === 1'b1 && core_high_cycles >= 5) begin
       axi_core_reset_held = 0;
     end
     if (axi_reset_age >= 3) begin
@@ -2244,6 +2291,243 @@
     check_counters("after MBIST end by TRST");
   endtask
 
+  // Answer of a transfer beside a core reset. late is set for a transfer taken after the release,
+  // and answer_edge counts the axi_clk edges after the fall up to the edge that raised the valid.
+  function automatic string reset_order_answer(input logic [1:0] resp, input bit late, input int answer_edge);
+    if (late || answer_edge < 2) begin
+      return (resp === 2'(RESP_OKAY)) ? "" : "expected OKAY";
+    end else if (answer_edge == 2) begin
+      return (resp === 2'(RESP_OKAY) || resp === 2'(RESP_SLVERR)) ? "" : "expected OKAY or SLVERR";
+    end
+    return (resp === 2'(RESP_SLVERR)) ? "" : "expected SLVERR";
+  endfunction
+
+  // A read, a write, or both (kind 0, 1, 2) of SEG_TH_SHORT, presented 1 ns after axi_clk edge 4
+  // from the start, beside a core reset of hold cycles that falls 1 ns after core_clk edge
+  // 8 + offset. near_core and near_axi count the transfers taken from the fall to the slave's reset
+  // edge, for a fall after a core_clk edge between axi_clk edges and for one after an axi_clk edge.
+  task automatic reset_order_case(input int kind, input int offset, input int hold, inout int requests,
+                                  inout int near_core, inout int near_axi);
+    string       where;
+    bit          want_write;
+    bit          want_read;
+    bit          write_handshake;
+    bit          read_handshake;
+    bit          write_taken;
+    bit          read_taken;
+    bit          write_open;
+    bit          read_open;
+    bit          write_unanswered;
+    bit          write_late;
+    bit          read_late;
+    bit          write_okay;
+    realtime     fall_time;
+    realtime     rise_time;
+    bit          parity;
+    int          after_fall;
+    int          answer_edge;
+    int          after_rise;
+    int          edges;
+    string       fault;
+    logic [31:0] expected;
+    where = $sformatf("%s beside a core reset of %0d cycles at offset %0d",
+                      (kind == 0) ? "read" : (kind == 1) ? "write" : "write and read", hold, offset);
+    want_read = (kind != 1);
+    want_write = (kind != 0);
+    requests += want_read + want_write;
+    write_reg(REG_SEG_TH_SHORT, TH_SHORT_OLD);
+
+    axi_tick();
+    s_axi_bready = 1'b1;
+    s_axi_rready = 1'b1;
+    write_taken = 0;
+    read_taken = 0;
+    write_open = 0;
+    read_open = 0;
+    write_late = 0;
+    read_late = 0;
+    write_okay = 0;
+    fall_time = 0;
+    rise_time = 0;
+    parity = 0;
+    fork
+      begin
+        #((8 + offset) * period_ns);
+        parity = (axi_clk === 1'b1);
+        fall_time = $realtime;
+        core_rst_n = 1'b0;
+        repeat (hold) @(posedge core_clk);
+        #(SKEW);
+        rise_time = $realtime;
+        core_rst_n = 1'b1;
+      end
+      begin
+        after_fall = 0;
+        after_rise = 0;
+        edges = 0;
+        forever begin
+          @(posedge axi_clk);
+          edges++;
+          answer_edge = after_fall;
+          after_fall += (fall_time > 0);
+          after_rise += (rise_time > 0);
+          write_unanswered = write_open;
+
+          // Responses
+          if (s_axi_bvalid === 1'b1) begin
+            if (!write_open) begin
+              fail($sformatf("%s: write response without an open write at %0.3f ns", where, $realtime));
+            end else begin
+              fault = reset_order_answer(s_axi_bresp, write_late, answer_edge);
+              if (fault != "") begin
+                fail($sformatf("%s: write answered %0d at %0.3f ns, %s", where, s_axi_bresp, $realtime, fault));
+              end
+              write_okay = (s_axi_bresp === 2'(RESP_OKAY));
+            end
+            write_open = 0;
+          end
+          if (s_axi_rvalid === 1'b1) begin
+            if (!read_open) begin
+              fail($sformatf("%s: read response without an open read at %0.3f ns", where, $realtime));
+            end else begin
+              fault = reset_order_answer(s_axi_rresp, read_late, answer_edge);
+              if (read_late) begin
+                expected = (write_late && write_okay) ? TH_SHORT_NEW : TH_SHORT_RESET;
+              end else begin
+                expected = (write_taken && write_okay) ? TH_SHORT_NEW : TH_SHORT_OLD;
+              end
+              if (fault != "") begin
+                fail($sformatf("%s: read answered %0d at %0.3f ns, %s", where, s_axi_rresp, $realtime, fault));
+              end else if (s_axi_rresp === 2'(RESP_OKAY) && s_axi_rdata !== expected) begin
+                fail($sformatf("%s: read gave %h at %0.3f ns, expected %h", where, s_axi_rdata, $realtime,
+                               expected));
+              end
+            end
+            read_open = 0;
+          end
+
+          // Handshakes
+          write_handshake = s_axi_awvalid === 1'b1 && s_axi_awready === 1'b1;
+          read_handshake = s_axi_arvalid === 1'b1 && s_axi_arready === 1'b1;
+          if (write_handshake || read_handshake) begin
+            if (after_fall > 2 && after_rise == 0) begin
+              fail($sformatf("%s: handshake at %0.3f ns, after the slave's reset edge and before the release",
+                             where, $realtime));
+            end
+            if (after_fall > 0 && after_fall <= 2 && after_rise == 0) begin
+              near_axi += parity;
+              near_core += !parity;
+            end
+          end
+          if (write_handshake) begin
+            if (write_taken) begin
+              fail($sformatf("%s: second write handshake at %0.3f ns", where, $realtime));
+            end
+            write_taken = 1;
+            write_open = 1;
+            write_late = (after_rise > 0);
+          end
+          if (read_handshake) begin
+            if (read_taken) begin
+              fail($sformatf("%s: second read handshake at %0.3f ns", where, $realtime));
+            end else if (want_write && !write_taken) begin
+              fail($sformatf("%s: read taken before the write at %0.3f ns", where, $realtime));
+            end else if (write_unanswered) begin
+              fail($sformatf("%s: read taken before the write's response at %0.3f ns", where, $realtime));
+            end
+            read_taken = 1;
+            read_open = 1;
+            read_late = (after_rise > 0);
+          end
+
+          // Stay a few edges past the last answer so that a second answer is seen
+          if ((write_taken || !want_write) && (read_taken || !want_read) && !write_open && !read_open
+              && after_rise >= 8) begin
+            break;
+          end
+          if (after_rise > 40 || edges > 200) begin
+            if ((want_write && !write_taken) || (want_read && !read_taken)) begin
+              fail($sformatf("%s: request still waiting at %0.3f ns", where, $realtime));
+            end else begin
+              fail($sformatf("%s: no response by %0.3f ns", where, $realtime));
+            end
+            break;
+          end
+
+          // Master
+          // Each valid stays up until its handshake, whatever the reset does.
+          #(SKEW);
+          if (edges == 4) begin
+            s_axi_awaddr = REG_SEG_TH_SHORT;
+            s_axi_wdata = TH_SHORT_NEW;
+            s_axi_wstrb = 4'hF;
+            s_axi_araddr = REG_SEG_TH_SHORT;
+            s_axi_awvalid = want_write;
+            s_axi_wvalid = want_write;
+            s_axi_arvalid = want_read;
+          end
+          if (write_handshake) begin
+            s_axi_awvalid = 1'b0;
+            s_axi_wvalid = 1'b0;
+          end
+          if (read_handshake) begin
+            s_axi_arvalid = 1'b0;
+          end
+        end
+      end
+    join
+    #(SKEW);
+    s_axi_awvalid = 1'b0;
+    s_axi_wvalid = 1'b0;
+    s_axi_arvalid = 1'b0;
+    s_axi_bready = 1'b0;
+    s_axi_rready = 1'b0;
+
+    // A write taken before the release is cleared by the reset, even one answered SLVERR
+    expected = (write_taken && write_late) ? TH_SHORT_NEW : TH_SHORT_RESET;
+    check_reg(REG_SEG_TH_SHORT, expected, $sformatf("%s, SEG_TH_SHORT after the release", where));
+  endtask
+
+  task automatic test_reset_order();
+    bit raw_valid_saved;
+    int requests;
+    int handshakes;
+    int near_core;
+    int near_axi;
+    raw_valid_saved = raw_always_valid;
+    raw_always_valid = 1;
+    power_on();
+    wait_sweep_done("reset_order sweep");
+    requests = 0;
+    near_core = 0;
+    near_axi = 0;
+    handshakes = axi_handshakes;
+
+    // Falls from seven cycles before the requests to past the second transfer, both parities
+    note("Reads and writes beside core resets, fall offset -7 to 13 cycles");
+    for (int hold = 4; hold <= 7; hold++) begin
+      for (int offset = -7; offset <= 13; offset++) begin
+        for (int kind = 0; kind < 3; kind++) begin
+          reset_order_case(kind, offset, hold, requests, near_core, near_axi);
+        end
+      end
+    end
+    handshakes = axi_handshakes - handshakes;
+    $display("reset_order: %0d handshakes for %0d requests, taken beside the fall %0d and %0d times", handshakes,
+             requests, near_core, near_axi);
+    if (handshakes < requests) begin
+      fail($sformatf("reset_order saw %0d handshakes for %0d requests", handshakes, requests));
+    end
+    if (near_core == 0 || near_axi == 0) begin
+      fail($sformatf("reset_order took %0d and %0d transfers beside the falls, none for one parity", near_core,
+                     near_axi));
+    end
+
+    wait_sweep_done("sweep after reset_order");
+    check_reset_values("after reset_order");
+    raw_always_valid = raw_valid_saved;
+  endtask
+
   // Main
   initial begin
     errors = 0;
@@ -2254,6 +2538,9 @@
     core_reset_age = 0;
     core_units_held = 0;
     axi_core_reset_age = 0;
+    core_fall_cycle = 0;
+    axi_handshakes = 0;
+    raw_valid_run = 0;
     axi_reset_age = 0;
     axi_release_age = 0;
     axi_core_reset_held = 0;
@@ -2340,9 +2627,13 @@
       "registers":  test_registers();
       "mbist":      test_mbist();
       "tap":        test_tap();
-      "reset_core": test_reset_core();
+      "reset_core": begin
+        test_reset_core();
+        test_reset_order();
+      end
       "reset_axi":  test_reset_axi();
       "reset_all":  test_reset_all();
+      "reset_order": test_reset_order();
       default:      fail($sformatf("unknown test %s", test_name));
     endcase
 

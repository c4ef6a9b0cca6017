--- a/tb/bcfe_tb.sv
+++ b/tb/bcfe_tb.sv
@@ -211,6 +211,8 @@
   int      samples_sent;
   longint  header_taken_cycle;
   realtime tck_fall_time;
+  realtime tck_rise_time;
+  realtime test_mode_time;
   logic    tdo_strobe;
 
   // Expected counter totals
@@ -873,11 +875,20 @@
   // TDO timing
   // TDO is taken 1 ns before the rising edge of TCK, where a tester strobes it. A sample at the
   // falling edge reads the same bits from a TDO that has moved to the rising edge, so the edge of
-  // every change is checked as well. TRST and test_mode may move TDO at other times.
+  // every change is checked as well. In test_mode TDO moves on the rising edge instead. TRST and
+  // a change of test_mode may move TDO at other times.
   always @(negedge jtag_tck) begin
     tck_fall_time = $realtime;
   end
 
+  always @(posedge jtag_tck) begin
+    tck_rise_time = $realtime;
+  end
+
+  always @(test_mode) begin
+    test_mode_time = $realtime;
+  end
+
   always @(negedge jtag_tck) begin
     #(TCK_HALF - 1.0);
     tdo_strobe = jtag_tdo;
@@ -887,14 +898,25 @@
     if ($realtime > 0 && jtag_trst_n === 1'b1 && test_mode === 1'b0 && $realtime != tck_fall_time) begin
       fail($sformatf("jtag_tdo changed %0.1f ns after the falling edge of jtag_tck", $realtime - tck_fall_time));
     end
+    if ($realtime > 0 && jtag_trst_n === 1'b1 && test_mode === 1'b1 && $realtime != tck_rise_time
+        && $realtime != test_mode_time) begin
+      fail($sformatf("jtag_tdo changed %0.1f ns after the rising edge of jtag_tck in test_mode",
+                     $realtime - tck_rise_time));
+    end
   end
 
   // TAP driver
+  // In test_mode TDO moves on the rising edge, so it is taken 1 ns before the falling edge instead.
   task automatic tap_cycle(input logic tms, input logic tdi, output logic tdo);
     jtag_tms = tms;
     jtag_tdi = tdi;
     @(posedge jtag_tck);
-    tdo = tdo_strobe;
+    if (test_mode === 1'b1) begin
+      #(TCK_HALF - 1.0);
+      tdo = jtag_tdo;
+    end else begin
+      tdo = tdo_strobe;
+    end
     @(negedge jtag_tck);
     #(5.0);
   endtask
@@ -1550,6 +1572,26 @@
     tap_sync();
     tap_move(1'b0);
     check_idcode("after TRST in Shift-DR");
+
+    // Raise test_mode with TCK low and lower it with TCK high. The falling-edge stages' clock then
+    // falls at each switch between TCK inverted and TCK, so neither switch clocks them.
+    note("IDCODE in test_mode, with TDO on the rising edge of TCK");
+    tap_instruction(IR_BYPASS);
+    test_mode = 1'b1;
+    tap_instruction(IR_IDCODE);
+    check_idcode("in test_mode");
+    @(posedge jtag_tck);
+    #(5.0);
+    test_mode = 1'b0;
+    tap_sync();
+
+    note("IDCODE and BYPASS after test_mode");
+    check_idcode("after test_mode");
+    tap_instruction(IR_BYPASS);
+    tap_dr(8, 32'h0000_005A, captured);
+    if (captured[7:0] !== 8'hB4) begin
+      fail($sformatf("BYPASS after test_mode gave %h", captured[7:0]));
+    end
   endtask
 
   // One job word or result word index at which the core reset hits

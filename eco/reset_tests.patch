--- a/tb/bcfe_tb.sv
+++ b/tb/bcfe_tb.sv
@@ -23,6 +23,8 @@
 
   localparam logic [31:0] ID_VALUE     = 32'hBCFE0001;
   localparam logic [31:0] IDCODE_VALUE = 32'h1BCFE001;
+  localparam logic [31:0] PENALTY_OLD  = 32'h00C3_5AA5;
+  localparam logic [31:0] PENALTY_NEW  = 32'h003C_A55A;
 
   localparam int ST_MODEL_LOADED = 0;
   localparam int ST_MODEL_ACCESS = 1;
@@ -396,35 +398,102 @@
     return int'(res_mem[res_start[s + 1] - 1][31:16]);
   endfunction
 
-  // Port monitors, from the third cycle so that the power-on reset has acted
+  // Port monitors
+  // A held flag is set at the edge at which a reset is taken and cleared at the edge at which its
+  // release arrives. It applies to the outputs set at that edge, which the next edge samples.
+  // core_high_cycles still holds the count of the edges before this one.
+  int  core_reset_age;
+  bit  core_units_held;
+
   always @(posedge core_clk) begin
     if (cycle >= 2 && scan_out !== 8'h00) begin
       fail($sformatf("scan_out %h outside scan", scan_out));
     end
-    if (core_rst_n === 1'b0 && cycle >= 2) begin
-      if (job_ready !== 1'b0 || evt_valid !== 1'b0 || res_valid !== 1'b0) begin
-        fail("job_ready, evt_valid or res_valid high during core reset");
-      end
+    if (core_units_held && (job_ready !== 1'b0 || evt_valid !== 1'b0 || res_valid !== 1'b0)) begin
+      fail($sformatf("job_ready, evt_valid or res_valid high during core reset at %0.3f ns", $realtime));
+    end
+    core_reset_age = (core_rst_n === 1'b0) ? core_reset_age + 1 : 0;
+    if (core_reset_age >= 2) begin
+      core_units_held = 1;
+    end else if (core_rst_n === 1'b1 && core_high_cycles >= 3) begin
+      core_units_held = 0;
     end
   end
 
-  int axi_core_reset_age;
+  int  axi_core_reset_age;
+  int  axi_reset_age;
+  int  axi_release_age;
+  bit  axi_core_reset_held;
+  bit  axi_reset_held;
+  bit  axi_ports_armed;
 
   always @(posedge axi_clk) begin
-    if (core_rst_n === 1'b0) begin
-      axi_core_reset_age <= axi_core_reset_age + 1;
-    end else begin
-      axi_core_reset_age <= 0;
-    end
-    if (cycle >= 2 && s_axi_awready !== s_axi_wready) begin
+    if (axi_ports_armed && s_axi_awready !== s_axi_wready) begin
       fail("s_axi_awready and s_axi_wready differ");
     end
-    // The core reset reaches the AXI side through a synchronizer, so allow it two cycles.
-    if (cycle >= 2 && (axi_rst_n === 1'b0 || axi_core_reset_age >= 2)) begin
-      if (s_axi_awready !== 1'b0 || s_axi_wready !== 1'b0 || s_axi_arready !== 1'b0) begin
-        fail("AXI ready high during reset");
-      end
+    if ((axi_core_reset_held || axi_reset_held)
+        && (s_axi_awready !== 1'b0 || s_axi_wready !== 1'b0 || s_axi_arready !== 1'b0)) begin
+      fail($sformatf("AXI ready high during reset at %0.3f ns", $realtime));
+    end
+    if (axi_reset_held && (s_axi_bvalid !== 1'b0 || s_axi_rvalid !== 1'b0)) begin
+      fail($sformatf("AXI response valid high during AXI reset at %0.3f ns", $realtime));
+    end
+    axi_core_reset_age = (core_rst_n === 1'b0) ? axi_core_reset_age + 1 : 0;
+    axi_reset_age = (axi_rst_n === 1'b0) ? axi_reset_age + 1 : 0;
+    axi_release_age = (axi_rst_n === 1'b1) ? axi_release_age + 1 : 0;
+    if (axi_core_reset_age >= 2) begin
+      axi_core_reset_held = 1;
+    end else if (core_rst_n === 1'b1 && core_high_cycles >= 1) begin
+      axi_core_reset_held = 0;
+    end
+    if (axi_reset_age >= 3) begin
+      axi_reset_held = 1;
+    end else if (axi_release_age >= 2) begin
+      axi_reset_held = 0;
+    end
+    if (axi_core_reset_held || axi_reset_held) begin
+      axi_ports_armed = 1;
+    end
+  end
+
+  // AXI outputs move only at the rising edge of axi_clk
+  realtime     axi_edge_time;
+  logic [4:0]  axi_flags_last;
+  logic [1:0]  axi_bresp_last;
+  logic [33:0] axi_read_last;
+
+  always @(posedge axi_clk) begin
+    axi_edge_time = $realtime;
+  end
+
+  function automatic bit axi_off_edge();
+    return axi_ports_armed && test_mode === 1'b0 && $realtime != axi_edge_time;
+  endfunction
+
+  always @(s_axi_awready or s_axi_wready or s_axi_arready or s_axi_bvalid or s_axi_rvalid) begin
+    logic [4:0] flags;
+    flags = {s_axi_awready, s_axi_wready, s_axi_arready, s_axi_bvalid, s_axi_rvalid};
+    if (flags !== axi_flags_last && axi_off_edge()) begin
+      fail($sformatf("port timing: awready wready arready bvalid rvalid %b to %b at %0.3f ns, %0.3f ns after an edge",
+                     axi_flags_last, flags, $realtime, $realtime - axi_edge_time));
+    end
+    axi_flags_last = flags;
+  end
+
+  always @(s_axi_bresp) begin
+    if (s_axi_bresp !== axi_bresp_last && s_axi_bvalid === 1'b1 && axi_off_edge()) begin
+      fail($sformatf("port timing: s_axi_bresp changed at %0.3f ns, %0.3f ns after an edge", $realtime,
+                     $realtime - axi_edge_time));
+    end
+    axi_bresp_last = s_axi_bresp;
+  end
+
+  always @(s_axi_rresp or s_axi_rdata) begin
+    if ({s_axi_rresp, s_axi_rdata} !== axi_read_last && s_axi_rvalid === 1'b1 && axi_off_edge()) begin
+      fail($sformatf("port timing: s_axi_rresp or s_axi_rdata changed at %0.3f ns, %0.3f ns after an edge", $realtime,
+                     $realtime - axi_edge_time));
     end
+    axi_read_last = {s_axi_rresp, s_axi_rdata};
   end
 
   // Raw bus: driver and checker
@@ -1407,6 +1476,85 @@
     check_counters("registers end");
   endtask
 
+  // One job of 80 events and 22 k-mers, which must end NO_MODEL
+  task automatic job_without_model(input logic [15:0] job_id, input string where);
+    logic [63:0] words [22];
+    logic [63:0] expected;
+    int          waited;
+    words[0] = {job_id, 10'd80, 10'd22, 3'b000, 1'b0, 12'd0, 12'h400};
+    for (int w = 1; w < 22; w++) begin
+      words[w] = {$urandom, $urandom};
+    end
+    expected = {job_id, 4'd4, 44'h0};
+    fork
+      begin
+        for (int w = 0; w < 22; w++) begin
+          job_valid = 1'b1;
+          job_data = words[w];
+          job_last = (w == 21);
+          do begin
+            @(posedge core_clk);
+          end while (job_ready !== 1'b1);
+          #(SKEW);
+        end
+        job_valid = 1'b0;
+        job_last = 1'b0;
+      end
+      begin
+        waited = 0;
+        do begin
+          @(posedge core_clk);
+          waited++;
+        end while ((res_valid !== 1'b1 || res_ready !== 1'b1) && waited < 3000);
+        if (waited >= 3000) begin
+          fail($sformatf("%s: no result by %0.3f ns", where, $realtime));
+        end else if ({res_last, res_data} !== {1'b1, expected}) begin
+          fail($sformatf("%s: result %h last %b at %0.3f ns, expected %h last 1", where, res_data, res_last,
+                         $realtime, expected));
+        end
+      end
+    join
+    exp_job_err++;
+  endtask
+
+  // A pore-model load that an MBIST run overtakes. CTRL is written 0 delay cycles after
+  // mbist_active rises, or only after the exit.
+  task automatic mbist_over_model_load(input bit write_in_run, input int delay, input logic [15:0] job_id);
+    logic [31:0] data;
+    string       where;
+    where = write_in_run ? $sformatf("MBIST over a model load, CTRL written 0 %0d cycles into the run", delay)
+                         : "MBIST over a model load, CTRL written 0 after the exit";
+    read_reg(REG_STATUS, data);
+    if (data[ST_MODEL_LOADED] !== 1'b1) begin
+      fail($sformatf("%s: STATUS %h before the run", where, data));
+    end
+    write_reg(REG_CTRL, 32'h1);
+    wait_status(ST_MODEL_ACCESS, 1'b1, 200, where);
+    write_reg(REG_PM_ADDR, 32'h0);
+    for (int i = 0; i < 16; i++) begin
+      write_reg(REG_PM_DATA, pm_mem[i]);
+    end
+
+    mbist_run(1'b1);
+    if (write_in_run) begin
+      wait_status(ST_MBIST_ACTIVE, 1'b1, 400, where);
+      core_ticks(delay);
+      write_reg(REG_CTRL, 32'h0);
+    end
+    mbist_wait_done(14'h0);
+    mbist_run(1'b0);
+    wait_status(ST_MBIST_ACTIVE, 1'b0, 400, where);
+    wait_sweep_done(where);
+
+    check_reg(REG_STATUS, 32'h0, $sformatf("%s, STATUS at %0.3f ns", where, $realtime));
+    check_reg(REG_CTRL, 32'h0, $sformatf("%s, CTRL at %0.3f ns", where, $realtime));
+    if (!write_in_run) begin
+      write_reg(REG_CTRL, 32'h0);
+      check_reg(REG_STATUS, 32'h0, $sformatf("%s, STATUS after the write at %0.3f ns", where, $realtime));
+    end
+    job_without_model(job_id, where);
+  endtask
+
   task automatic test_mbist();
     logic [31:0] data;
     int accepted;
@@ -1417,6 +1565,16 @@
     tap_sync();
     tap_move(1'b0);
 
+    note("MBIST over a pore-model load, CTRL written 0 as the March starts");
+    mbist_over_model_load(1'b1, 0, 16'h00D0);
+    load_model(0);
+    note("MBIST over a pore-model load, CTRL written 0 during the March");
+    mbist_over_model_load(1'b1, 1500, 16'h00D1);
+    load_model(0);
+    note("MBIST over a pore-model load, CTRL written 0 after the exit");
+    mbist_over_model_load(1'b0, 0, 16'h00D2);
+    load_model(1);
+
     note("MBIST started while a job aligns and samples stream");
     arm_events(0, MODE_PREFIX);
     arm_results(0, MODE_STRICT);
@@ -1612,12 +1770,157 @@
     core_reset_pulse();
   endtask
 
+  // A STATUS read or a SEG_TH_SHORT write beside a core reset. The ready rises at edge 0 and the
+  // transfer is taken at edge 1. core_rst_n falls offset ns after core_clk edge phase of axi_clk
+  // cycle step from edge 0, where step -1 is the cycle in which the transfer is presented. The
+  // response ready stays low until edge hold. answer places the response against the slave's reset
+  // edge: 0 before, 1 at, 2 after, 3 for a transfer taken after it.
+  task automatic core_reset_transfer(input bit write, input int step, input int phase, input realtime offset,
+                                     input int hold, output int answer);
+    string       where;
+    logic [31:0] expected;
+    logic [31:0] data;
+    logic [31:0] held_data;
+    logic [1:0]  resp;
+    logic [1:0]  held_resp;
+    logic        valid;
+    logic        master_ready;
+    realtime     ready_edge;
+    realtime     fall_time;
+    bit          ready_seen;
+    bit          taken;
+    bit          accepted;
+    int          edges;
+    int          after_fall;
+    int          after_fall_set;
+    int          after_fall_handshake;
+    where = $sformatf("core reset beside a read, step %0d phase %0d offset %0.3f ns, hold %0d", step, phase, offset,
+                      hold);
+    if (write) begin
+      where = $sformatf("core reset beside a write, step %0d phase %0d offset %0.3f ns, hold %0d", step, phase,
+                        offset, hold);
+    end
+    write_reg(REG_CTRL, 32'h1);
+    wait_status(ST_MODEL_ACCESS, 1'b1, 200, where);
+    read_reg(REG_STATUS, expected);
+
+    axi_tick();
+    if (write) begin
+      s_axi_awaddr = REG_SEG_TH_SHORT;
+      s_axi_wdata = 32'h0000_5A5A;
+      s_axi_wstrb = 4'hF;
+      s_axi_awvalid = 1'b1;
+      s_axi_wvalid = 1'b1;
+      s_axi_bready = (hold == 0);
+    end else begin
+      s_axi_araddr = REG_STATUS;
+      s_axi_arvalid = 1'b1;
+      s_axi_rready = (hold == 0);
+    end
+    ready_seen = 0;
+    accepted = 0;
+    fall_time = 0;
+    answer = -1;
+    fork
+      begin
+        if (step < 0) begin
+          #(phase * period_ns + offset - SKEW);
+        end else begin
+          wait (ready_seen);
+          #(ready_edge + step * 2.0 * period_ns + phase * period_ns + offset - $realtime);
+        end
+        fall_time = $realtime;
+        core_reset_pulse();
+      end
+      begin
+        edges = 0;
+        after_fall = 0;
+        do begin
+          @(posedge axi_clk);
+          ready_edge = $realtime;
+          edges++;
+          after_fall += (fall_time > 0);
+          #(0.5);
+        end while ((write ? s_axi_awready : s_axi_arready) !== 1'b1 && edges < 40);
+        ready_seen = 1;
+        if (edges >= 40) begin
+          fail($sformatf("%s: no ready by %0.3f ns", where, $realtime));
+        end
+
+        // Response edge by edge, against the second edge after the fall
+        taken = 0;
+        after_fall_handshake = 0;
+        for (int e = 1; e <= 24; e++) begin
+          @(posedge axi_clk);
+          after_fall_set = after_fall;
+          after_fall += (fall_time > 0);
+          if (e == 1) begin
+            after_fall_handshake = after_fall;
+            accepted = (write ? s_axi_awready : s_axi_arready) === 1'b1;
+            if (!accepted) begin
+              fail($sformatf("%s: ready fell before the handshake edge at %0.3f ns", where, $realtime));
+            end
+          end
+          valid = write ? s_axi_bvalid : s_axi_rvalid;
+          resp = write ? s_axi_bresp : s_axi_rresp;
+          data = write ? 32'h0 : s_axi_rdata;
+          master_ready = write ? s_axi_bready : s_axi_rready;
+          if (valid === 1'b1) begin
+            if (taken) begin
+              fail($sformatf("%s: second response at %0.3f ns", where, $realtime));
+            end else if (answer < 0) begin
+              held_resp = resp;
+              held_data = data;
+              answer = (after_fall_handshake > 2) ? 3 : (after_fall_set < 2) ? 0 : (after_fall_set == 2) ? 1 : 2;
+              if (e == 1) begin
+                fail($sformatf("%s: response before the handshake at %0.3f ns", where, $realtime));
+              end else if (answer == 0 && (resp !== 2'(RESP_OKAY) || data !== (write ? 32'h0 : expected))) begin
+                fail($sformatf("%s: response %0d with %h before the slave's reset edge at %0.3f ns", where, resp,
+                               data, $realtime));
+              end else if (answer == 1 && resp !== 2'(RESP_SLVERR)
+                           && (resp !== 2'(RESP_OKAY) || data !== (write ? 32'h0 : expected))) begin
+                fail($sformatf("%s: response %0d with %h at the slave's reset edge, at %0.3f ns", where, resp, data,
+                               $realtime));
+              end else if (answer == 2 && resp !== 2'(RESP_SLVERR)) begin
+                fail($sformatf("%s: response %0d after the slave's reset edge, expected SLVERR, at %0.3f ns", where,
+                               resp, $realtime));
+              end
+            end else if (resp !== held_resp || data !== held_data) begin
+              fail($sformatf("%s: response changed before it was taken at %0.3f ns", where, $realtime));
+            end
+            taken = taken || master_ready === 1'b1;
+          end else if (answer >= 0 && !taken) begin
+            fail($sformatf("%s: response valid fell before it was taken at %0.3f ns", where, $realtime));
+            taken = 1;
+          end
+          #(SKEW);
+          if (e == 1) begin
+            s_axi_awvalid = 1'b0;
+            s_axi_wvalid = 1'b0;
+            s_axi_arvalid = 1'b0;
+          end
+          if (e >= hold) begin
+            s_axi_bready = write;
+            s_axi_rready = !write;
+          end
+        end
+      end
+    join
+    s_axi_bready = 1'b0;
+    s_axi_rready = 1'b0;
+    if (answer < 0 && accepted) begin
+      fail($sformatf("%s: no response by %0.3f ns", where, $realtime));
+    end
+  endtask
+
   task automatic test_reset_core();
     logic [31:0] data;
+    realtime offset_ns;
     int job_word_count;
     int res_word_count;
     int dropped;
-    int status;
+    int answers [4];
+    int answer;
     load_cases(3);
     power_on();
     wait_sweep_done("reset_core sweep");
@@ -1667,44 +1970,112 @@
       check_counters($sformatf("after core reset at word %0d", point));
     end
 
-    note("AXI transfers in flight when the core reset hits");
-    write_reg(REG_CTRL, 32'h1);
-    wait_status(ST_MODEL_ACCESS, 1'b1, 200, "access before the in-flight read");
-    fork
-      axi_read(REG_PM_DATA, data, status);
-      begin
-        do begin
-          @(posedge axi_clk);
-        end while (s_axi_arvalid !== 1'b1 || s_axi_arready !== 1'b1);
-        #(SKEW);
-        core_reset_pulse();
+    // Offsets 1 ns after a core_clk edge, just past mid-cycle to keep off the falling edge, and
+    // 1 ns before the next rising edge
+    note("AXI transfers accepted beside a core reset");
+    answers = '{0, 0, 0, 0};
+    for (int step = -1; step < 4; step++) begin
+      for (int phase = 0; phase < 2; phase++) begin
+        for (int k = 0; k < 3; k++) begin
+          case (k)
+            0:       offset_ns = SKEW;
+            1:       offset_ns = period_ns / 2.0 + 0.5;
+            default: offset_ns = period_ns - SKEW;
+          endcase
+          for (int c = 0; c < 4; c++) begin
+            core_reset_transfer(c % 2 == 1, step, phase, offset_ns, (c == 1 || c == 2) ? 4 : 0, answer);
+            if (answer >= 0) begin
+              answers[answer]++;
+            end
+          end
+        end
       end
-    join
-    if (status != RESP_SLVERR) begin
-      fail($sformatf("PM_DATA read cut by a core reset answered %0d", status));
     end
-    wait_sweep_done("sweep after the in-flight read");
+    $display("core reset beside a transfer: answered %0d before the reset edge, %0d at, %0d after, %0d taken after",
+             answers[0], answers[1], answers[2], answers[3]);
+    wait_sweep_done("sweep after transfers beside core resets");
+    clear_expected_counters();
+    check_reset_values("after transfers beside core resets");
+  endtask
+
+  // A write or read of PENALTY whose ready has just risen, overtaken by an AXI reset that falls
+  // offset ns after that edge. The master is in reset from the fall, so it drops its valids there.
+  task automatic axi_reset_at_ready(input bit read, input realtime offset, output logic [31:0] penalty);
+    string   where;
+    string   expected;
+    realtime ready_edge;
+    int      edges;
+    bit      reading;
+    where = $sformatf("AXI reset %0.3f ns after the write ready", offset);
+    expected = $sformatf("%h or %h", PENALTY_OLD, PENALTY_NEW);
+    if (read) begin
+      where = $sformatf("AXI reset %0.3f ns after the read ready", offset);
+      expected = $sformatf("%h", PENALTY_OLD);
+    end
+    write_reg(REG_PENALTY, PENALTY_OLD);
+    write_reg(REG_SEG_PK_SHORT, 32'h0000_F00F);
+    axi_tick();
+    if (read) begin
+      s_axi_araddr = REG_PENALTY;
+      s_axi_arvalid = 1'b1;
+    end else begin
+      s_axi_awaddr = REG_PENALTY;
+      s_axi_wdata = PENALTY_NEW;
+      s_axi_wstrb = 4'hF;
+      s_axi_awvalid = 1'b1;
+      s_axi_wvalid = 1'b1;
+    end
+    edges = 0;
+    do begin
+      @(posedge axi_clk);
+      ready_edge = $realtime;
+      edges++;
+      #(0.5);
+    end while ((read ? s_axi_arready : s_axi_awready) !== 1'b1 && edges < 20);
+    if (edges >= 20) begin
+      fail($sformatf("%s: no ready at %0.3f ns", where, $realtime));
+    end
+    #(ready_edge + offset - $realtime);
+
+    axi_rst_n = 1'b0;
+    s_axi_awvalid = 1'b0;
+    s_axi_wvalid = 1'b0;
+    s_axi_arvalid = 1'b0;
+    repeat (4) @(posedge axi_clk);
+    #(SKEW);
+    axi_rst_n = 1'b1;
+
+    // No response until a new transfer
+    repeat (2) begin
+      @(posedge axi_clk);
+      if (s_axi_bvalid !== 1'b0 || s_axi_rvalid !== 1'b0) begin
+        fail($sformatf("%s: response valid after the reset at %0.3f ns", where, $realtime));
+      end
+    end
+    #(SKEW);
+    reading = 1;
     fork
-      axi_write(REG_SEG_TH_SHORT, 32'h0000_0123, 4'hF, status);
       begin
-        do begin
-          @(posedge axi_clk);
-        end while (s_axi_awvalid !== 1'b1 || s_axi_awready !== 1'b1);
-        #(SKEW);
-        core_reset_pulse();
+        read_reg(REG_PENALTY, penalty);
+        reading = 0;
+      end
+      while (reading) begin
+        @(posedge axi_clk);
+        if (s_axi_bvalid !== 1'b0) begin
+          fail($sformatf("%s: bvalid high during the next read at %0.3f ns", where, $realtime));
+        end
       end
     join
-    if (status != RESP_SLVERR) begin
-      fail($sformatf("write cut by a core reset answered %0d", status));
+    if (penalty !== PENALTY_OLD && (read || penalty !== PENALTY_NEW)) begin
+      fail($sformatf("%s: PENALTY reads %h at %0.3f ns, expected %s", where, penalty, $realtime, expected));
     end
-    wait_sweep_done("sweep after the in-flight write");
-    clear_expected_counters();
-    check_reset_values("after in-flight transfers");
+    check_reg(REG_SEG_PK_SHORT, 32'h0000_F00F, $sformatf("%s, register written before", where));
   endtask
 
   task automatic test_reset_axi();
     logic [31:0] data;
     int status;
+    realtime offset_ns;
     int old_count;
     int new_count;
     load_cases(1);
@@ -1772,6 +2143,29 @@
       end
     end
     write_reg(REG_SEG_TH_LONG, 32'h0000_0100);
+
+    // Offsets 1 ns after the edge, either side of the core_clk edge between, and 1 ns before the next
+    note("AXI reset between the edge that raises a ready and the next, with the core running");
+    old_count = 0;
+    new_count = 0;
+    for (int k = 0; k < 4; k++) begin
+      case (k)
+        0:       offset_ns = SKEW;
+        1:       offset_ns = 0.7 * period_ns;
+        2:       offset_ns = 1.3 * period_ns;
+        default: offset_ns = 2.0 * period_ns - SKEW;
+      endcase
+      axi_reset_at_ready(1'b0, offset_ns, data);
+      if (data === PENALTY_OLD) begin
+        old_count++;
+      end else if (data === PENALTY_NEW) begin
+        new_count++;
+      end
+      axi_reset_at_ready(1'b1, offset_ns, data);
+    end
+    $display("AXI reset beside a write ready: %0d old, %0d new", old_count, new_count);
+    write_reg(REG_PENALTY, 32'h00201000);
+    write_reg(REG_SEG_PK_SHORT, 32'h0040);
   endtask
 
   task automatic test_reset_all();
@@ -1857,7 +2251,18 @@
     cycle = 0;
     core_high_cycles = 0;
     axi_reset_count = 0;
+    core_reset_age = 0;
+    core_units_held = 0;
     axi_core_reset_age = 0;
+    axi_reset_age = 0;
+    axi_release_age = 0;
+    axi_core_reset_held = 0;
+    axi_reset_held = 0;
+    axi_ports_armed = 0;
+    axi_edge_time = 0;
+    axi_flags_last = '0;
+    axi_bresp_last = '0;
+    axi_read_last = '0;
     stream_abort = 0;
     raw_always_valid = 0;
     job_gap_percent = 0;

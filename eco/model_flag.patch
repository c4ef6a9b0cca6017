--- a/rtl/bcfe_regs.sv
+++ b/rtl/bcfe_regs.sv
@@ -168,22 +168,26 @@
   end
 
   // Control and model state
+  // The March leaves the pore model cleared, so an MBIST entry ends a load
+  // in progress and clears the loaded mark, and while the MBIST holds the
+  // block (hold, from the entry to the end of the exit) no write marks the
+  // model loaded. The entry wins over a write in the same cycle.
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       model_load <= 1'b0;
+    end else if (mbist_enter) begin
+      model_load <= 1'b0;
     end else if (ctrl_write) begin
       model_load <= req_wdata[0];
     end
   end
 
-  // An MBIST entry wins over a write that ends a load in the same cycle,
-  // because the March leaves the pore model cleared.
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       model_loaded <= 1'b0;
     end else if (mbist_enter) begin
       model_loaded <= 1'b0;
-    end else if (ctrl_write && model_load && !req_wdata[0]) begin
+    end else if (ctrl_write && model_load && !req_wdata[0] && !hold) begin
       model_loaded <= 1'b1;
     end
   end

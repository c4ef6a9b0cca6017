--- a/rtl/bcfe_clock_invert.sv
+++ b/rtl/bcfe_clock_invert.sv
@@ -1,4 +1,4 @@
-// Inverted clock with a test-mode bypass, a kit cell so that synthesis keeps it
+// Inverted clock with a test-mode bypass, kit cells so that synthesis keeps them
 
 module bcfe_clock_invert (
   input  logic clk,
@@ -6,10 +6,20 @@
   output logic clk_out
 );
 
-  sg13g2_xnor2_1 u_xnor (
+  logic clk_n;
+
+  sg13g2_inv_1 u_inv (
     .A (clk),
-    .B (bypass),
-    .Y (clk_out)
+    .Y (clk_n)
+  );
+
+  // An inverter and a mux rather than an xnor. OpenSTA gives the xnor's output two slews for one
+  // arrival, and the Liberty view, which keeps only the later one, read TDO hold 56 ps optimistic.
+  sg13g2_mux2_1 u_mux (
+    .A0 (clk_n),
+    .A1 (clk),
+    .S  (bypass),
+    .X  (clk_out)
   );
 
 endmodule

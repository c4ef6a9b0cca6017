--- a/scan_stitch.py
+++ b/scan_stitch.py
@@ -70,6 +70,9 @@
         elif master.startswith("sg13g2_xnor2_") and source_through_buffers(source.getInst().findITerm("B").getNet())[0] == "test_mode":
             # The TAP's clock inverter passes the clock unchanged in test mode, where the chains shift
             net = source.getInst().findITerm("A").getNet()
+        elif master.startswith("sg13g2_mux2_") and source_through_buffers(source.getInst().findITerm("S").getNet())[0] == "test_mode":
+            # The same for the clock mux, whose A1 input is the clock itself
+            net = source.getInst().findITerm("A1").getNet()
         else:
             fail(f"clock net {net.getName()} is driven by {master}, which the stitcher cannot trace")
     for name, flipped in seen:

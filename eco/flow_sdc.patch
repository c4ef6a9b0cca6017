--- a/sdc/flow.sdc
+++ b/sdc/flow.sdc
@@ -24,10 +24,10 @@
 unset_case_analysis [get_ports test_mode]
 set_false_path -from [get_ports test_mode]
 
-# The TAP's clock inverter takes test_mode as its other input, and free it would make the clock of
-# TDO and the update stages both rising and falling. Its pin is held at the functional value, since
-# those stages run on the falling edge in every mode but shift and capture, where TCK is slow.
-set_case_analysis 0 [get_pins u_tap.u_tck_invert.u_xnor/B]
+# The TAP's clock mux takes test_mode on its select, and free it would make the clock of TDO and the
+# update stages both rising and falling. The select is held at the functional value, since those
+# stages run on the falling edge in every mode but shift and capture, where TCK is slow.
+set_case_analysis 0 [get_pins u_tap.u_tck_invert.u_mux/S]
 
 # Slew limit for repair, well inside the kit's 2.5 ns. At the kit's limit, repair_design left an
 # inv_1 driving a job-constant broadcast to every PE (margin_stay_skip, 377 fF) at 2.37 ns of slew,

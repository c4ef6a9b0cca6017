--- a/flow/final.tcl
+++ b/flow/final.tcl
@@ -135,10 +135,14 @@
 }
 
 # Parasitics from the layout
-# The kit's extraction rules have one process corner, so both SPEF files hold the same values.
+# The kit's extraction rules are nominal only, and sign-off times the slow corner with 1.12 times their
+# capacitance and the fast corner with 0.88. Each corner's SPEF is written at its own scale
+# (EXTRACTION_SCALE), and the Liberty view, clock trees and port slack of the corner come from it.
 define_process_corner -ext_model_index 0 X
 extract_parasitics -ext_model_file $platform/rcx_patterns.rules
-write_spef $handoff/${design}_$corner.spef
+write_spef $build/9_final_nominal_$corner.spef
+exec python3 flow/spef_corner.py $build/9_final_nominal_$corner.spef $handoff/${design}_$corner.spef \
+    --scale $::env(EXTRACTION_SCALE)
 read_spef $handoff/${design}_$corner.spef
 
 set ::clock_tree_built 1

# Parasitics of a routed database, in a session of its own
# extract_parasitics rewrites the routed wires as it goes (it drops the router's patches), and a
# detailed_route later in the same session then stopped on non-orthogonal wires (DRT-1010). So the
# ECO reads this SPEF instead of extracting itself. The kit's extraction rules have one process
# corner, so one file serves both timing corners.
source flow/setup.tcl
load_stage $::env(EXTRACT_INPUT)
set_layer_resistance
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(EXTRACT_OUTPUT)

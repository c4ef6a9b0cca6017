# Implementation constraints: the functional mode with scan_en and test_mode left free
# Sign-off holds scan_en at 0 in func and capture, and times it in shift at 25 MHz. The flow leaves
# it free so that repair_design buffers its fanout of some 15,000 scan-enable pins, and so that the
# shift paths from each flop's Q to the next one's scan input get hold repair on the built trees.
# The port's shift budget (16 ns) does not fit the functional period, so here the scan-enable tree
# gets the period less 2 ns, which is stricter than the 24 ns that shift leaves it.
source flow/sdc/func.sdc
unset_case_analysis [get_ports scan_en]
set_input_delay {*}$core -max 2.0 [get_ports scan_en]
# With scan_en free, the paths from scan_in through the spreader and from the chain tails through
# the compactor to scan_out would be timed at the functional period against budgets of 16 ns that
# belong to the 40 ns shift clock. They are left to shift.sdc, which times them at that rate.
set_false_path -from [get_ports scan_in*]
set_false_path -to [get_ports scan_out*]
# scan_en into the TAP's flops would otherwise take the one-period bound of the TCK crossings and
# draw repair onto the scan-enable tree. It is held in func and timed at 40 ns in shift.sdc.
set_false_path -from [get_ports scan_en] -to [get_clocks jtag_tck]

# test_mode is left free as well. Held at 0 by case analysis, it kept every net that only test mode
# drives out of repair_design: on one routed run the test_mode port itself drove 1,119 pins and an
# inverter behind it 463, with slews of 22 ns, which broke capture setup by up to 17 ns. Free, it
# also brings the capture and shift paths that exist only in test mode (the SRAM bypass, the reset
# bypass) into setup and hold repair. The port is static during a test, so no path starts at it.
unset_case_analysis [get_ports test_mode]
set_false_path -from [get_ports test_mode]

# The TAP's clock inverter takes test_mode as its other input, and free it would make the clock of
# TDO and the update stages both rising and falling. Its pin is held at the functional value, since
# those stages run on the falling edge in every mode but shift and capture, where TCK is slow.
set_case_analysis 0 [get_pins u_tap.u_tck_invert.u_xnor/B]

# Slew limit for repair, well inside the kit's 2.5 ns. At the kit's limit, repair_design left an
# inv_1 driving a job-constant broadcast to every PE (margin_stay_skip, 377 fF) at 2.37 ns of slew,
# which cost 3.1 ns on a path of 220 failing endpoints after global routing.
set_max_transition 0.55 [current_design]

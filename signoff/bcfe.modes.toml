# Modes of the released constraints, and the reset crossing of the released RTL, shared by release 1.3
# and ECO 1

[[mode]]
name = "func"
sdc = ["flow/sdc/func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/sdc/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["flow/sdc/capture.sdc"]

[[mode]]
name = "mbist"
sdc = ["flow/sdc/mbist.sdc"]

[[mode]]
name = "jtag"
sdc = ["flow/sdc/jtag.sdc"]

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "axi_rst_n"]
modes = ["func", "mbist", "jtag"]
reason = "asserted asynchronously and released through a two-flop synchronizer in their own clock"


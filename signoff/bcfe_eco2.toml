# bcfe after ECO 2 on release 1.4: the AXI slave takes the resets only through their synchronizers,
# and an MBIST run leaves no pore model marked loaded
include = "signoff/bcfe.common.toml"
design = "eco/bcfe_eco2.json"

[files]
synth = "build/bcfe_eco2/1_synth.v"
odb = "build/bcfe_eco2/9_final.odb"
gds = "build/bcfe_eco2/9_final.gds"

# The released constraints, copied with the reset constraints' comment of this ECO (eco/resets_sdc.patch)
[[mode]]
name = "func"
sdc = ["build/bcfe_eco2/sdc/func.sdc"]

[[mode]]
name = "shift"
sdc = ["build/bcfe_eco2/sdc/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["build/bcfe_eco2/sdc/capture.sdc"]

[[mode]]
name = "mbist"
sdc = ["build/bcfe_eco2/sdc/mbist.sdc"]

[[mode]]
name = "jtag"
sdc = ["build/bcfe_eco2/sdc/jtag.sdc"]

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "axi_rst_n"]
modes = ["func", "mbist", "jtag"]
reason = "asserted asynchronously into the core's units and released through a two-flop synchronizer in their own clock; the AXI slave and the crossing flops see each reset only through a synchronizer of both edges, so an assertion reaches them at a clock edge"

# Hand-off text views: the ECO changes none of them
[[rebuilt]]
committed = "handoff/pin_order.txt"
built = "build/bcfe_eco2/handoff/pin_order.txt"

[[rebuilt]]
committed = "handoff/scan_chains.txt"
built = "build/bcfe_eco2/handoff/scan_chains.txt"

[[rebuilt]]
committed = "handoff/scan_codec.txt"
built = "build/bcfe_eco2/handoff/scan_codec.txt"

# The bench's new tests fail on release 1.4's RTL: each fault builds the RTL copy without one of the
# ECO's RTL patches
[[fault]]
name = "reset_crossing_unmended"
build = "make eco2-rtl ECO2_PATCHES='eco/clock_invert.patch eco/model_flag.patch'"
fails = "bench"

[[fault]]
name = "model_flag_unmended"
build = "make eco2-rtl ECO2_PATCHES='eco/clock_invert.patch eco/reset_crossing.patch'"
fails = "bench"

# bcfe release 1.5, a new run on release 1.4's RTL with ECO 2's patches: the AXI slave takes the
# resets only through their synchronizers, and an MBIST run leaves no pore model marked loaded
include = "signoff/bcfe.common.toml"
design = "eco/bcfe_eco2.json"

[files]
synth = "build/bcfe_r15/1_synth.v"
odb = "build/bcfe_r15/9_final.odb"
gds = "build/bcfe_r15/9_final.gds"

# The released constraints, copied with the reset constraints' comment of this release
# (eco/resets_sdc.patch)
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
reason = "each passes a two-flop synchronizer of both edges in its own clock; the core's reset copies clear the units asynchronously from the synchronizer's output, just after an edge, and the AXI slave takes it as a synchronous clear at a later edge"

# Hand-off text views of this run: the pins as released, and the chains that its scan stage stitched
[[rebuilt]]
committed = "handoff/pin_order.txt"
built = "build/bcfe_r15/handoff/pin_order.txt"

[[rebuilt]]
committed = "handoff/r15/scan_chains.txt"
built = "build/bcfe_r15/handoff/scan_chains.txt"

[[rebuilt]]
committed = "handoff/r15/scan_codec.txt"
built = "build/bcfe_r15/handoff/scan_codec.txt"

# A new layout in the released outline: the ports, pin shapes and order and the outline stay as the
# released floorplan has them
[frozen]
start = "build/bcfe/2_floorplan.odb"
keep = ["ports", "pins", "pin_order", "outline"]

# Targets of the new run: the job rate and outline of the requirements, and timing met as released
[[goal]]
figure = "bench_job_cycles"
max = 3509

[[goal]]
figure = "die_area_um2"
max = 7010000

[[goal]]
figure = "setup_slack_ns"
min = 0

[[goal]]
figure = "hold_slack_ns"
min = 0

# The bench's new tests fail on release 1.4's RTL: each fault builds the RTL copy without one of the
# patches
[[fault]]
name = "reset_crossing_unmended"
build = "make eco2-rtl ECO2_PATCHES='eco/clock_invert.patch eco/model_flag.patch'"
fails = "bench"

[[fault]]
name = "model_flag_unmended"
build = "make eco2-rtl ECO2_PATCHES='eco/clock_invert.patch eco/reset_crossing.patch'"
fails = "bench"

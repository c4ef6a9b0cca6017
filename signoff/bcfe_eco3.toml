# bcfe after ECO 3 on release 1.5: the core's units take the core reset two core_clk edges after the
# AXI slave, so that no AXI transfer is accepted while they are in reset
include = "signoff/bcfe.common.toml"
design = "eco/bcfe_eco3.json"

[files]
synth = "build/bcfe_eco3/1_synth.v"
odb = "build/bcfe_eco3/9_final.odb"
gds = "build/bcfe_eco3/9_final.gds"

# The released constraints, copied with the reset constraints' comments of ECO 2 and ECO 3
[[mode]]
name = "func"
sdc = ["build/bcfe_eco3/sdc/func.sdc"]

[[mode]]
name = "shift"
sdc = ["build/bcfe_eco3/sdc/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["build/bcfe_eco3/sdc/capture.sdc"]

[[mode]]
name = "mbist"
sdc = ["build/bcfe_eco3/sdc/mbist.sdc"]

[[mode]]
name = "jtag"
sdc = ["build/bcfe_eco3/sdc/jtag.sdc"]

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "axi_rst_n"]
modes = ["func", "mbist", "jtag"]
reason = "each reset passes a two-flop synchronizer of both edges in its own clock, so the AXI slave and the crossing flops take it at a clock edge; the core's reset copies take the core reset two core_clk edges later and clear the units asynchronously just after an edge, no earlier than the slave stops accepting"

# Hand-off text views: the ECO changes only the chain list's names
[[rebuilt]]
committed = "handoff/pin_order.txt"
built = "build/bcfe_eco3/handoff/pin_order.txt"

# The chain list with the flops under the names that ECO 2 and ECO 3 give them
[[rebuilt]]
committed = "handoff/eco3/scan_chains.txt"
built = "build/bcfe_eco3/handoff/scan_chains.txt"

[[rebuilt]]
committed = "handoff/scan_codec.txt"
built = "build/bcfe_eco3/handoff/scan_codec.txt"

# The bench's new test fails on release 1.5's RTL, which is the RTL copy without this ECO's patch;
# ECO 2's pore-model test still fails without its patch
[[fault]]
name = "reset_order_unmended"
build = "make eco3-rtl ECO3_PATCHES='eco/clock_invert.patch eco/reset_crossing.patch eco/model_flag.patch'"
fails = "bench"

[[fault]]
name = "model_flag_unmended"
build = "make eco3-rtl ECO3_PATCHES='eco/clock_invert.patch eco/reset_crossing.patch eco/reset_order.patch'"
fails = "bench"

# Everything but the core synchronizer's late stages, the bypass gates behind them and the
# registers that read them stays as released. The check leaves filler cells out.
[frozen]
start = "build/bcfe_eco2/9_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree", "logic", "netlist"]
except = [
  # the slave's new bypass gate, and its two clear gates, which take it in place of _161982_
  "eco3_*", "eco2_and_core_reset_seen", "eco2_and_ready_enable",
  # the two release stages, which become the late stages under the new synthesis's names
  "u_core_reset.release_stage*", "u_core_reset.late_stage*",
  # the flop after late_stage[0] in its scan chain, whose scan input now reads the renamed register
  "u_core_reset.sync_stage[0]*",
  # the bypass gates of the reset copies and of the register file's synchronous clear, moved from
  # sync_stage[1] to late_stage[1]
  "_161981_", "_172674_",
  # the registers whose logic reads late_stage[1] (scripts/register_fanout.py on the final netlist):
  # the reset copies and the register file's crossing flops
  "reset_copy*", "core_up*", "core_busy*", "core_ack*", "core_error*", "core_rdata*",
]
reason = "The ECO turns the core synchronizer's two unused release stages into the late stages, moves the bypass gates of the reset copies and of the register file's synchronous clear onto the second of them, and gives the AXI slave's two clear gates a bypass gate of their own on the synchronizer's output"

# Planned size of the change, in the check's terms, which go by instance name and leave filler
# cells out: one gate in, and the two late stages counted as their new names added and the release
# stages' names removed; nothing moved. Nine nets change pins, and the router reroutes a few
# neighbours around them.
[[goal]]
figure = "cells_added"
max = 3

[[goal]]
figure = "cells_removed"
max = 2

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 15

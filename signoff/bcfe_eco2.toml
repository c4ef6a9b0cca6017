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

# Everything but the AXI slave's reset flops, the core's reset copies, the two pore-model flags and
# the bypass gates of the synchronizers stays as released. The check leaves filler cells out.
[frozen]
start = "build/bcfe_eco1/9_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree", "logic", "netlist"]
except = [
  # the ties, AND gates and flag gates that the ECO adds
  "eco2_*",
  # the bypass gates of the core and AXI synchronizers, moved from the release stage to the last
  # synchronizer stage, and the core's reset copies that the first one clears
  "_172674_", "_171801_", "reset_copy*",
  # the AND of the two resets and the AXI reset's buffers, which lost their loads
  "_171803_", "place35449", "place35450", "place35451", "place35452", "place35453", "place35454",
  # the slave's flops, whose clear becomes a tie and, for the flags, an AND on their data
  "s_axi_awready*", "s_axi_arready*", "s_axi_bvalid*", "s_axi_rvalid*", "s_axi_bresp*", "s_axi_rresp*",
  "s_axi_rdata*", "u_axi.core_reset_seen*",
  # CTRL.model_load and STATUS.model_loaded, one gate on the data of each
  "model_load*",
]
reason = "The ECO takes the AXI slave's flops off the asynchronous resets (a tie on the clear, the synchronized reset on the data of the ready, valid and reset flags), clears the core's reset copies from the last synchronizer stage, and gates the two pore-model flags with the MBIST entry and hold"

# Planned size of the change, in the check's terms, which leave filler cells out: 38 ties and 10
# gates in, the AND of the two resets and six buffers of the AXI reset out, nothing moved. 66 nets
# change pins, and the router reroutes some neighbours around them.
[[goal]]
figure = "cells_added"
max = 48

[[goal]]
figure = "cells_removed"
max = 7

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 100

# bcfe after ECO 1 on release 1.3: the TAP's clock inverter as an inverter and a mux
include = ["signoff/bcfe.common.toml", "signoff/bcfe.modes.toml"]
design = "eco/bcfe_eco1.json"

[files]
synth = "build/bcfe_eco1/1_synth.v"
odb = "build/bcfe_eco1/9_final.odb"
gds = "build/bcfe_eco1/9_final.gds"

# Hand-off text views: the ECO changes none of them
[[rebuilt]]
committed = "handoff/pin_order.txt"
built = "build/bcfe_eco1/handoff/pin_order.txt"

[[rebuilt]]
committed = "handoff/scan_chains.txt"
built = "build/bcfe_eco1/handoff/scan_chains.txt"

[[rebuilt]]
committed = "handoff/scan_codec.txt"
built = "build/bcfe_eco1/handoff/scan_codec.txt"

# Everything but the TAP's clock inverter stays as released. The check leaves filler cells out, so
# the two under the new cells need no entry.
[frozen]
start = "build/bcfe/9_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree", "logic", "netlist"]
except = [
  # the xnor that goes, and the inverter and mux that replace it on the TCK tree
  "u_tap.u_tck_invert.*",
  # the first buffer of the inverted TCK tree, unchanged in cell and place, now driven by the mux
  "clkbuf_0_u_tap.tck_fall",
]
reason = "The ECO replaces the TAP's clock inverter u_tap.u_tck_invert.u_xnor (sg13g2_xnor2_1) by u_inv (sg13g2_inv_1) and u_mux (sg13g2_mux2_1), so the tree's first buffer below it changes driver"

# Planned size of the change, in the check's terms, which leave filler cells out: the xnor out, the
# inverter and the mux in, no other cell moved. Four nets change pins (TCK's leaf net, the bypass
# net, the falling-edge clock and the new inverter output), and the bound leaves the router room to
# rip up a few neighbours around them.
[[goal]]
figure = "cells_added"
max = 2

[[goal]]
figure = "cells_removed"
max = 1

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 12

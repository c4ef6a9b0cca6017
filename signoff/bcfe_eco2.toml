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

# Hand-off text views: the ECO changes only the chain list's names
[[rebuilt]]
committed = "handoff/pin_order.txt"
built = "build/bcfe_eco2/handoff/pin_order.txt"

# The chain list with the two parity flops under the names that the ECO gives them
[[rebuilt]]
committed = "handoff/eco2/scan_chains.txt"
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
  # the band control's parity and the PE copies that synthesis merges with it: PE 7's flop takes
  # the name band_parity and the band control's XNOR, the released band_parity flop PE 9's name
  "u_aln.u_band.band_parity*", "u_aln.u_band.u_row.g_unit*7*.u_pe.parity*",
  "u_aln.u_band.u_row.g_unit*9*.u_pe.parity*",
  # by name, the loads of the two renamed flops now read another register: PE 7's four gates and
  # PE 9's buffer, and the next flop of each scan chain
  "_153660_", "_153708_", "_162951_", "_163556_", "place42842",
  "u_aln.u_band.u_row.g_unit[6].u_pe.loglik_in[206]*",
  "u_aln.u_band.u_row.g_unit[1].u_pe.g_select[1].g_used.loglik_q[4]*",
  # and the registers whose logic reads them: scripts/register_fanout.py on the check's start
  # netlist from PE 7's parity net and on its final netlist from PE 9's, 72 registers each
  "u_aln.u_band.u_row.g_unit[10].u_pe.loglik_in[24]", "u_aln.u_band.u_row.g_unit[10].u_pe.loglik_in[25]", "u_aln.u_band.u_row.g_unit[10].u_pe.loglik_in[26]",
  "u_aln.u_band.u_row.g_unit[10].u_pe.loglik_in[27]", "u_aln.u_band.u_row.g_unit[10].u_pe.loglik_in[28]", "u_aln.u_band.u_row.g_unit[10].u_pe.loglik_in[29]",
  "u_aln.u_band.u_row.g_unit[10].u_pe.loglik_in[30]", "u_aln.u_band.u_row.g_unit[10].u_pe.loglik_in[31]", "u_aln.u_band.u_row.g_unit[10].u_pe.loglik_in[32]",
  "u_aln.u_band.u_row.g_unit[10].u_pe.loglik_in[33]", "u_aln.u_band.u_row.g_unit[10].u_pe.loglik_in[34]", "u_aln.u_band.u_row.g_unit[10].u_pe.loglik_in[35]",
  "u_aln.u_band.u_row.g_unit[10].u_pe.loglik_in[36]", "u_aln.u_band.u_row.g_unit[10].u_pe.loglik_in[37]", "u_aln.u_band.u_row.g_unit[10].u_pe.loglik_in[38]",
  "u_aln.u_band.u_row.g_unit[10].u_pe.loglik_in[39]", "u_aln.u_band.u_row.g_unit[10].u_pe.loglik_in[40]", "u_aln.u_band.u_row.g_unit[10].u_pe.loglik_in[41]",
  "u_aln.u_band.u_row.g_unit[10].u_pe.loglik_in[42]", "u_aln.u_band.u_row.g_unit[10].u_pe.loglik_in[43]", "u_aln.u_band.u_row.g_unit[10].u_pe.loglik_in[44]",
  "u_aln.u_band.u_row.g_unit[10].u_pe.loglik_in[45]", "u_aln.u_band.u_row.g_unit[10].u_pe.loglik_in[46]", "u_aln.u_band.u_row.g_unit[10].u_pe.loglik_in[47]",
  "u_aln.u_band.u_row.g_unit[6].u_pe.loglik_in[120]", "u_aln.u_band.u_row.g_unit[6].u_pe.loglik_in[121]", "u_aln.u_band.u_row.g_unit[6].u_pe.loglik_in[122]",
  "u_aln.u_band.u_row.g_unit[6].u_pe.loglik_in[123]", "u_aln.u_band.u_row.g_unit[6].u_pe.loglik_in[124]", "u_aln.u_band.u_row.g_unit[6].u_pe.loglik_in[125]",
  "u_aln.u_band.u_row.g_unit[6].u_pe.loglik_in[126]", "u_aln.u_band.u_row.g_unit[6].u_pe.loglik_in[127]", "u_aln.u_band.u_row.g_unit[6].u_pe.loglik_in[128]",
  "u_aln.u_band.u_row.g_unit[6].u_pe.loglik_in[129]", "u_aln.u_band.u_row.g_unit[6].u_pe.loglik_in[130]", "u_aln.u_band.u_row.g_unit[6].u_pe.loglik_in[131]",
  "u_aln.u_band.u_row.g_unit[6].u_pe.loglik_in[132]", "u_aln.u_band.u_row.g_unit[6].u_pe.loglik_in[133]", "u_aln.u_band.u_row.g_unit[6].u_pe.loglik_in[134]",
  "u_aln.u_band.u_row.g_unit[6].u_pe.loglik_in[135]", "u_aln.u_band.u_row.g_unit[6].u_pe.loglik_in[136]", "u_aln.u_band.u_row.g_unit[6].u_pe.loglik_in[137]",
  "u_aln.u_band.u_row.g_unit[6].u_pe.loglik_in[138]", "u_aln.u_band.u_row.g_unit[6].u_pe.loglik_in[139]", "u_aln.u_band.u_row.g_unit[6].u_pe.loglik_in[140]",
  "u_aln.u_band.u_row.g_unit[6].u_pe.loglik_in[141]", "u_aln.u_band.u_row.g_unit[6].u_pe.loglik_in[142]", "u_aln.u_band.u_row.g_unit[6].u_pe.loglik_in[143]",
  "u_aln.u_band.u_row.g_unit[6].u_pe.loglik_in[192]", "u_aln.u_band.u_row.g_unit[6].u_pe.loglik_in[193]", "u_aln.u_band.u_row.g_unit[6].u_pe.loglik_in[194]",
  "u_aln.u_band.u_row.g_unit[6].u_pe.loglik_in[195]", "u_aln.u_band.u_row.g_unit[6].u_pe.loglik_in[196]", "u_aln.u_band.u_row.g_unit[6].u_pe.loglik_in[197]",
  "u_aln.u_band.u_row.g_unit[6].u_pe.loglik_in[198]", "u_aln.u_band.u_row.g_unit[6].u_pe.loglik_in[199]", "u_aln.u_band.u_row.g_unit[6].u_pe.loglik_in[200]",
  "u_aln.u_band.u_row.g_unit[6].u_pe.loglik_in[201]", "u_aln.u_band.u_row.g_unit[6].u_pe.loglik_in[202]", "u_aln.u_band.u_row.g_unit[6].u_pe.loglik_in[203]",
  "u_aln.u_band.u_row.g_unit[6].u_pe.loglik_in[204]", "u_aln.u_band.u_row.g_unit[6].u_pe.loglik_in[205]", "u_aln.u_band.u_row.g_unit[6].u_pe.loglik_in[206]",
  "u_aln.u_band.u_row.g_unit[6].u_pe.loglik_in[207]", "u_aln.u_band.u_row.g_unit[6].u_pe.loglik_in[208]", "u_aln.u_band.u_row.g_unit[6].u_pe.loglik_in[209]",
  "u_aln.u_band.u_row.g_unit[6].u_pe.loglik_in[210]", "u_aln.u_band.u_row.g_unit[6].u_pe.loglik_in[211]", "u_aln.u_band.u_row.g_unit[6].u_pe.loglik_in[212]",
  "u_aln.u_band.u_row.g_unit[6].u_pe.loglik_in[213]", "u_aln.u_band.u_row.g_unit[6].u_pe.loglik_in[214]", "u_aln.u_band.u_row.g_unit[6].u_pe.loglik_in[215]",
  "u_aln.u_band.u_row.g_unit[7].u_pe.g_pair.g_store[0].g_used.store_even[0]", "u_aln.u_band.u_row.g_unit[7].u_pe.g_pair.g_store[0].g_used.store_even[1]", "u_aln.u_band.u_row.g_unit[7].u_pe.g_pair.g_store[0].g_used.store_even[2]",
  "u_aln.u_band.u_row.g_unit[7].u_pe.g_pair.g_store[0].g_used.store_even[3]", "u_aln.u_band.u_row.g_unit[7].u_pe.g_pair.g_store[0].g_used.store_even[4]", "u_aln.u_band.u_row.g_unit[7].u_pe.g_pair.g_store[0].g_used.store_even[5]",
  "u_aln.u_band.u_row.g_unit[7].u_pe.g_pair.g_store[0].g_used.store_even[6]", "u_aln.u_band.u_row.g_unit[7].u_pe.g_pair.g_store[0].g_used.store_even[7]", "u_aln.u_band.u_row.g_unit[7].u_pe.g_pair.g_store[0].g_used.store_even[8]",
  "u_aln.u_band.u_row.g_unit[7].u_pe.g_pair.g_store[0].g_used.store_even[9]", "u_aln.u_band.u_row.g_unit[7].u_pe.g_pair.g_store[0].g_used.store_even[10]", "u_aln.u_band.u_row.g_unit[7].u_pe.g_pair.g_store[0].g_used.store_even[11]",
  "u_aln.u_band.u_row.g_unit[7].u_pe.g_pair.g_store[0].g_used.store_odd[0]", "u_aln.u_band.u_row.g_unit[7].u_pe.g_pair.g_store[0].g_used.store_odd[1]", "u_aln.u_band.u_row.g_unit[7].u_pe.g_pair.g_store[0].g_used.store_odd[2]",
  "u_aln.u_band.u_row.g_unit[7].u_pe.g_pair.g_store[0].g_used.store_odd[3]", "u_aln.u_band.u_row.g_unit[7].u_pe.g_pair.g_store[0].g_used.store_odd[4]", "u_aln.u_band.u_row.g_unit[7].u_pe.g_pair.g_store[0].g_used.store_odd[5]",
  "u_aln.u_band.u_row.g_unit[7].u_pe.g_pair.g_store[0].g_used.store_odd[6]", "u_aln.u_band.u_row.g_unit[7].u_pe.g_pair.g_store[0].g_used.store_odd[7]", "u_aln.u_band.u_row.g_unit[7].u_pe.g_pair.g_store[0].g_used.store_odd[8]",
  "u_aln.u_band.u_row.g_unit[7].u_pe.g_pair.g_store[0].g_used.store_odd[9]", "u_aln.u_band.u_row.g_unit[7].u_pe.g_pair.g_store[0].g_used.store_odd[10]", "u_aln.u_band.u_row.g_unit[7].u_pe.g_pair.g_store[0].g_used.store_odd[11]",
  "u_aln.u_band.u_row.g_unit[8].u_pe.loglik_in[120]", "u_aln.u_band.u_row.g_unit[8].u_pe.loglik_in[121]", "u_aln.u_band.u_row.g_unit[8].u_pe.loglik_in[122]",
  "u_aln.u_band.u_row.g_unit[8].u_pe.loglik_in[123]", "u_aln.u_band.u_row.g_unit[8].u_pe.loglik_in[124]", "u_aln.u_band.u_row.g_unit[8].u_pe.loglik_in[125]",
  "u_aln.u_band.u_row.g_unit[8].u_pe.loglik_in[126]", "u_aln.u_band.u_row.g_unit[8].u_pe.loglik_in[127]", "u_aln.u_band.u_row.g_unit[8].u_pe.loglik_in[128]",
  "u_aln.u_band.u_row.g_unit[8].u_pe.loglik_in[129]", "u_aln.u_band.u_row.g_unit[8].u_pe.loglik_in[130]", "u_aln.u_band.u_row.g_unit[8].u_pe.loglik_in[131]",
  "u_aln.u_band.u_row.g_unit[8].u_pe.loglik_in[132]", "u_aln.u_band.u_row.g_unit[8].u_pe.loglik_in[133]", "u_aln.u_band.u_row.g_unit[8].u_pe.loglik_in[134]",
  "u_aln.u_band.u_row.g_unit[8].u_pe.loglik_in[135]", "u_aln.u_band.u_row.g_unit[8].u_pe.loglik_in[136]", "u_aln.u_band.u_row.g_unit[8].u_pe.loglik_in[137]",
  "u_aln.u_band.u_row.g_unit[8].u_pe.loglik_in[138]", "u_aln.u_band.u_row.g_unit[8].u_pe.loglik_in[139]", "u_aln.u_band.u_row.g_unit[8].u_pe.loglik_in[140]",
  "u_aln.u_band.u_row.g_unit[8].u_pe.loglik_in[141]", "u_aln.u_band.u_row.g_unit[8].u_pe.loglik_in[142]", "u_aln.u_band.u_row.g_unit[8].u_pe.loglik_in[143]",
  "u_aln.u_band.u_row.g_unit[8].u_pe.loglik_in[192]", "u_aln.u_band.u_row.g_unit[8].u_pe.loglik_in[193]", "u_aln.u_band.u_row.g_unit[8].u_pe.loglik_in[194]",
  "u_aln.u_band.u_row.g_unit[8].u_pe.loglik_in[195]", "u_aln.u_band.u_row.g_unit[8].u_pe.loglik_in[196]", "u_aln.u_band.u_row.g_unit[8].u_pe.loglik_in[197]",
  "u_aln.u_band.u_row.g_unit[8].u_pe.loglik_in[198]", "u_aln.u_band.u_row.g_unit[8].u_pe.loglik_in[199]", "u_aln.u_band.u_row.g_unit[8].u_pe.loglik_in[200]",
  "u_aln.u_band.u_row.g_unit[8].u_pe.loglik_in[201]", "u_aln.u_band.u_row.g_unit[8].u_pe.loglik_in[202]", "u_aln.u_band.u_row.g_unit[8].u_pe.loglik_in[203]",
  "u_aln.u_band.u_row.g_unit[8].u_pe.loglik_in[204]", "u_aln.u_band.u_row.g_unit[8].u_pe.loglik_in[205]", "u_aln.u_band.u_row.g_unit[8].u_pe.loglik_in[206]",
  "u_aln.u_band.u_row.g_unit[8].u_pe.loglik_in[207]", "u_aln.u_band.u_row.g_unit[8].u_pe.loglik_in[208]", "u_aln.u_band.u_row.g_unit[8].u_pe.loglik_in[209]",
  "u_aln.u_band.u_row.g_unit[8].u_pe.loglik_in[210]", "u_aln.u_band.u_row.g_unit[8].u_pe.loglik_in[211]", "u_aln.u_band.u_row.g_unit[8].u_pe.loglik_in[212]",
  "u_aln.u_band.u_row.g_unit[8].u_pe.loglik_in[213]", "u_aln.u_band.u_row.g_unit[8].u_pe.loglik_in[214]", "u_aln.u_band.u_row.g_unit[8].u_pe.loglik_in[215]",
]
reason = "The ECO takes the AXI slave's flops off the asynchronous resets (a tie on the clear, the synchronized reset on the data of the ready, valid and reset flags), clears the core's reset copies from the last synchronizer stage, gates the two pore-model flags with the MBIST entry and hold, and gives two parity flops the names of the patched RTL's synthesis"

# Planned size of the change, in the check's terms, which go by instance name and leave filler
# cells out: 38 ties and 10 gates in, the AND of the two resets and six buffers of the AXI reset
# out, nothing moved; the two renamed parity flops count as PE 9's name added, PE 7's name removed
# and band_parity's name moved to PE 7's flop. 68 nets change pins or names, and the router
# reroutes some neighbours around them.
[[goal]]
figure = "cells_added"
max = 49

[[goal]]
figure = "cells_removed"
max = 8

[[goal]]
figure = "cells_moved"
max = 1

[[goal]]
figure = "nets_rerouted"
max = 100

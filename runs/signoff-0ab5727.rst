Partial sign-off of 0ab5727 at 4 threads
========================================

Run: the flow of 0ab5727 (the TAP clock, the MBIST pattern copies and the
0.55 ns slew limit) at ``THREADS=4``, continued from the global routes of
``groute-fixes.rst`` through detailed routing, the ECO and the final
database, then ``signoff run signoff/bcfe.toml --only
slack,electrical,clocks,antenna -j 10``. This is not a clean ``make
signoff``: the other checks, DRC and LVS among them, were not run on it.

Verdict lines::

   FAIL  antenna      1 of 2 items passed
         fail pending/*: nothing fails under the pending row bcfe:antenna: remove the row
   OPEN  electrical   1 of 46 items passed
         fail slew/func/slow_1p08V_125C: 421 pins over; worst u_pm1.g_wide.u_sram/A_DIN[21] 3.407 ns (at most 0.5952)
         fail capacitance/func/slow_1p08V_125C: 217 pins over; worst u_pm3.g_wide.u_sram/A_DOUT[36] 386.3 fF (at most 64)
         fail fanout/func/slow_1p08V_125C: 1 pins over; worst clkbuf_leaf_647_core_clk_regs/X 10 (at most 8)
   OPEN  slack        88 of 99 items passed
         fail setup/func/slow_1p08V_125C: -0.95738 ns (at least 0), ...g_unit[1].u_pe...side_q[0]$_DFF_PN1_/Q
         to u_aln.u_band.u_row.cell_b1[743]$_DFF_P_/D; 896 of 32152 endpoints miss, by 171.6 ns in all
         fail hold/func/fast_1p32V_m40C: -0.022303 ns, ev_din[11]$_SDFF_PN1_/Q to u_ev1.g_narrow.u_sram/A_DIN[11]
         fail hold/shift/slow_1p08V_125C: -2.6886 ns, mbist_run$_DFFE_PN0P_/Q to u_mbist.u_run_sync.meta$_DFF_PN0_/D

Against the clean run of bc47aa7 (``signoff-clean.rst``):

=============================  =================  ==================
figure                         bc47aa7, 8 threads  0ab5727, 4 threads
=============================  =================  ==================
func setup, slow               -2.833 ns (1,604)  -0.957 ns (896)
func setup TNS                 -558 ns            -171.6 ns
shift setup, slow              -3.113 ns (7)      passes
shift hold, slow               passes             -2.689 ns (1)
func hold, fast                -0.041 ns (8)      -0.022 ns (1)
slew misses, func slow         763                421
capacitance misses, func slow  244                217
antenna nets                   2                  0
=============================  =================  ==================

ECO figures of this run (flow constraints): routed -0.919 ns, TNS -170.1 ns,
hold -0.336 ns; after repair, before the reroute, -0.738 ns, TNS -10.6 ns,
hold +0.030 ns; 432 cells added, 2,650 nets rerouted, antenna rounds 52, 8
after detailed routing and 28 to 0 in the ECO.

The worst func paths are now inside the band's add-compare-select, from the
PE's own select flops to its score flops, which is logic depth and not wire.
The slew misses left are SRAM inputs on the routed nets, worst ``A_DIN`` of
the pore-model macros, which the ECO's repair did not reach. The outer-row
``A_DOUT`` capacitance is unchanged.

The shift hold miss is new and comes from the TAP fix. The MBIST run bit now
launches on the rising edge of TCK in test mode, and in shift all three
clocks pulse together, so its path into the synchronizer's first stage on
``core_clk`` gets a same-edge hold check against a core tree about 2.7 ns
later. Before the fix it launched half a cycle earlier on the falling edge and
had no such check. It is listed in ``signoff/pending``. No fix has been tried
yet: a hold buffer of that size, or a case for the scan capture of this
asynchronous crossing, are the candidates.

The clocks check had not finished when this record was written.

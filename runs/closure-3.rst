Closure runs: SRAM pin buffers and useful skew in the ECO
=========================================================

Runs of 2026-12-24 (third session). The trials started from the detailed
routes of release 1.0 (``8_droute.odb`` of the clean run of 86a8edc), copied
into a build folder of their own, and ran at 8 threads. Their sign-off
figures come from ``signoff run --only slack,electrical,antenna``, so DRC,
LVS and the rest were not run on them. The whole run that follows them, a
clean run of 69997fb, is recorded in ``release-1.1.rst``.

What release 1.0 left
---------------------

Every setup miss of release 1.0 (-0.379 ns, 32 endpoints) ended on a band
cell register behind its score gate, fed by a free-running select register.
The gated registers are clocked early::

   clkbuf_leaf_366_core_clk_regs/X ... side_q[0]/CLK        4.1729   (launch)
   clkbuf_4_8__f_...g_cell[1].g_used.score_clk/X ... cell_b1[725]/CLK
                                                           12.1368 - 8.6955 = 3.4413   (capture)

The tree builder balances gated branches only coarsely, and across the block
the register clock arrivals spread from 3.2 to 4.35 ns. Each failing
register had 0.47 ns or more to spare on its own outputs. The ECO had
reached +0.061 ns before rerouting, and the reroute of its 2,352 changed
nets took that to -0.379 ns, so the misses were made after the ECO's last
look at the timing.

The electrical misses were SRAM nets that ``repair_design`` left alone: the
inner-row ``A_DOUT`` nets with one load some 300 um away (``u_pm1``
``A_DOUT[4]`` at 90.7 fF, limit 64, a 2-pin net with 86 fF of wire), and a
``buf_1`` that the resizer had made to drive six ``A_BIST_DIN`` pins of
``u_tb0`` and two distant buffers (0.879 ns, limit 0.595).

SRAM pin buffers in the ECO
---------------------------

Every SRAM signal pin whose slew (input) or load (output) is above 90% of
its Liberty limit after ``repair_design`` now gets a ``buf_4`` just off the
pin edge, as the outer rows get before placement. The limits are read from
the macros' Liberty views. On the release routes the step placed 5 buffers
after outputs and 51 before inputs.

The second electrical pass of 839f7ef then showed a cost: it took setup
from +0.115 ns to -0.323 ns before hold repair, on an outer-row ``A_MEN``
path. Setup is now repaired once more after it, which gave +0.046 ns before
rerouting. Extracted after rerouting, this repair step left -0.357 ns
(TNS -3.11), against -0.379 ns for release 1.0.

A second ECO round, not kept
----------------------------

A second repair round on the first one's extracted routes stopped at once::

   [WARNING EST-0026] Missing route to pin place39161/A in net net64424.
   ... (166 warnings, 83 nets)
   [ERROR RSZ-0074] Failed to build tree from global routes for pin '_134778_/Y' and net '_057034_'

The first round's antenna rounds and cell moves leave nets whose pins lie
outside their stored global routes, and ``repair_design`` builds its trees
from them. A fresh ``global_route`` before the incremental session gave the
same error on the same net. We did not find the cause and dropped the second
repair round.

The skew step
-------------

Useful skew is what the misses call for, and it can be judged only on the
routes that the repair produced. The ECO therefore runs in two steps. The
repair step is the former ECO. The skew step reads the extraction of the
repair step's result, loads no global-route estimate (the cause of
RSZ-0074 above), and does three things only: it moves capture clocks,
buffers SRAM pins still over 90% of a limit, and repairs hold.

For each leaf clock net, the registers under the setup margin (0.15 ns) get
``buf_4`` clock buffers in series, one at a time, through ``insert_buffer
-load_pins``. A first rule stopped when the registers' own outputs fell to
twice the margin, and three leaves stopped early (-0.279 ns, timing only).
The rule now keeps adding while the outputs have two buffer delays (0.24 ns)
more slack than the inputs, so that each buffer raises the worse side, and
repeats the step for the endpoints that the moved registers feed. On the
repair step's result, in the ECO's own timing::

   routed: setup -0.357 ns, TNS -3.106 ns, hold 0.043 ns, TNS 0.000 ns
   skew: 119 clock buffers
   skew: 10 clock buffers
   skew: 0 clock buffers
   skew: setup 0.151 ns, TNS 0.000 ns, hold -0.057 ns, TNS -0.118 ns
   [INFO RSZ-0032] Inserted 84 hold buffers.
   repaired, before routing: setup 0.151 ns, TNS 0.000 ns, hold 0.100 ns, TNS 0.000 ns
   ECO: 213 cells added, 0 removed, 367 nets to reroute

The step took 15 minutes, with two antenna rounds (1 net, then 0).

Partial sign-off of both steps on the release routes::

   PASS  antenna      1 of 1 items passed, 99 s
   OPEN  electrical   26 of 46 items passed, 581 s
           fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_pm0.g_wide.u_sram/A_DOUT[28] 64.21 fF (at most 64)
           fail fanout/func/slow_1p08V_125C: 3 pins over; worst clkbuf_1_1_0_u_aln.u_band.u_row.g_unit[0].u_pe.g_cell[0].g_used.score_clk/X 12 (at most 8), ...
   FAIL  slack        99 of 100 items passed, 583 s
           fail pending/*: nothing fails under the pending row bcfe:slack: remove the row
   figures: period_ns=8.6955 setup_slack_ns=0.10782 hold_slack_ns=0.064001

Setup and hold pass in every mode and corner, and no SRAM pin is over its
slew limit (worst ``u_pm0`` ``A_DIN[19]`` at 0.565 ns). The fanout misses
belong to the clock tree of 86a8edc, which predates the repeated leaf split
of 839f7ef. The one ``A_DOUT`` pin at 64.21 fF was under 90% of its limit
when the repair step looked and was taken over by rerouting, so the skew
step now buffers SRAM pins once more from its extraction (d5cb782). Run
again with that, the skew step placed 2 buffers after outputs and 2 before
inputs, and the partial sign-off gave::

   PASS  antenna      1 of 1 items passed, 92 s
   OPEN  electrical   31 of 46 items passed, 597 s
   FAIL  slack        99 of 100 items passed, 599 s
           fail pending/*: nothing fails under the pending row bcfe:slack: remove the row
   figures: period_ns=8.6955 setup_slack_ns=0.10428 hold_slack_ns=0.066145

The 15 electrical items that fail are the fanout misses of the old tree, 3
pins in each mode and corner. No slew or capacitance item fails.

==========================  ===========  =========  ==========  ==========
database                    setup (ns)   TNS (ns)   hold (ns)   electrical
==========================  ===========  =========  ==========  ==========
release 1.0 (sign-off)      -0.379       -2.39      passes      16 slew, 6 cap, 3 fanout
repair step (ECO timing)    -0.357       -3.11      +0.043      not run
both steps (sign-off)       +0.108       0          +0.064      1 cap, 3 fanout
with d5cb782 (sign-off)     +0.104       0          +0.066      3 fanout
==========================  ===========  =========  ==========  ==========

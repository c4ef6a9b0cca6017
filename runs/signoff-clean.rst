Sign-off from a clean checkout of bc47aa7
=========================================

Run: ``make signoff THREADS=8`` in a fresh clone of bc47aa7 with an empty
``build/``, on 2026-12-23 from 15:20 to 19:17 (the flow took 1 h 50 min, sign-off 2 h 10 min, DRC alone 2 h 2 min). Every stage was rebuilt, from
synthesis through the timing ECO, the final database, the GDS and the hand-off
views, then ``signoff run signoff/bcfe.toml -j 8`` and ``make final-checks``.
The same commit gave the same stage figures in an earlier clean run that was
cut off during sign-off, so the flow repeats at 8 threads.

Stage figures (func setup at the slow corner, flow constraints):

=============  ========  ===========  ========  ========  ==========================
stage          WNS (ns)  TNS (ns)     hold      overflow  other
=============  ========  ===========  ========  ========  ==========================
placement      -0.439    -3.284                           54% utilization
clock tree     -0.740    -28.414      +0.011
global route   -1.892    -903.463     -0.203    0
detail route                                              0 DRC, 6 antenna nets
ECO, routed    -1.810    -656.180     -0.175              before repair
ECO, repaired  -0.904    -19.631      +0.030              324 cells, 2,387 nets rerouted
final                                                     58% utilization, 2 antenna nets
=============  ========  ===========  ========  ========  ==========================

Verdict lines::

SIGNOFF FAIL bcfe (not signed off): 20 passed; failed: crossings, drc, constrained,
   exceptions, record; open: antenna, slack, clocks, electrical; not applicable: lock,
   frozen, rebuilt, levels, faults

   OPEN  antenna      0 of 1 items passed
   FAIL  crossings    15 of 16 items passed
         fail pending/*: nothing fails under the pending row bcfe:crossings: remove the row
   OPEN  electrical   16 of 46 items passed
   OPEN  slack        88 of 99 items passed
         fail setup/func/slow_1p08V_125C: -2.8328 ns (at least 0),
         u_aln.u_band.flush_q$_DFF_PN0_/Q to u_pm2.g_wide.u_sram/A_MEN; 1604 of 32126 endpoints miss
         fail setup/shift/slow_1p08V_125C: -3.1133 ns (at least 0), scan_en to jtag_tdo$_DFF_NN0_/SCD
         fail hold/func/fast_1p32V_m40C: -0.040751 ns (at least 0),
         pm_wstrb[3]$_DFFE_PP_/Q to u_pm3.g_wide.u_sram/A_BM[63]; 8 of 32104 endpoints miss
   PASS  gatesim      24 of 24 items passed
   FAIL  exceptions   3 of 4 items passed (pending row: remove the row)
   FAIL  constrained  40 of 41 items passed (pending row: remove the row)
   OPEN  clocks       50 of 55 items passed
   FAIL  drc          3 of 4 items passed, 7328 s
         fail pending/*: nothing fails under the pending row bcfe:drc: remove the row
   FAIL  record       15 of 18 items passed
         fail setup_slack_ns: -3.1133, recorded as -84.051 (within 0.174)

The 20 that passed: design, size, structure, bench, grid, coverage, placement,
equiv, parasitics, corners, power, macros, lvs, gatesim, sdc, ir, routing, rtl,
mutants, goals. ``lock`` had no lock folder beside the clone, as in CI.

What the failures show
----------------------

All five modes reached a verdict at the slow, typical and fast corners.

- **crossings, exceptions, constrained** fail only on their pending rows,
  which the tool asks to remove: nothing fails under them. The rows are gone.
- **slack.** Func setup is -2.833 ns at the slow corner, 1,604 endpoints and
  558 ns in all, and the same in capture, mbist and jtag. The ECO's own figure
  after repair was -0.904 ns; the reroute of 2,387 nets, the diode rounds and
  the SRAM pins' slew took the difference. The worst path runs from
  ``u_aln.u_band.flush_q`` through seven gates and four buffers to
  ``u_pm2`` ``A_MEN``, where the slew is 2.25 ns and the macro's setup time
  grows to 1.93 ns with it. Shift setup is -3.113 ns at 7 pins, all on the TAP's
  falling-edge flops at the head of chain 0 (``scan_en`` and the spreader
  arrive half a shift cycle after the 16 ns input budget). Hold misses by
  0.041 ns at 8 SRAM ``A_BM`` pins at the fast corner in every mode.
- **electrical.** 763 pins over slew at the slow corner, almost all of them
  SRAM inputs whose Liberty limit is 0.595 ns: ``A_DIN`` 346, ``A_BIST_ADDR``
  100, ``A_BM`` 81, ``A_ADDR`` 69 (worst ``u_pm3`` ``A_DIN[39]``, 4.671 ns).
  The flow held nets to the cells' 2.5 ns only. 244 pins are over capacitance,
  214 of them outer-row ``A_DOUT`` pins (worst 312 fF against 64) even with the
  pin channels soft, and 4 drivers over a fanout of 8.
- **clocks.** 17 of 14,938 clock pins over 150 ps of slew at typical, worst
  206 ps at ``evt_data[35]``.
- **antenna.** Two nets on Metal3 after the ECO's four diode rounds (72, 11,
  2, 2): ``_048309_`` at ratio 243.8 and ``net26486`` at ``u_pm2``
  ``A_ADDR[2]`` at 396.7, limit 200.
- **drc.** No violation: the overlapping TopVia1 arrays of build/bcfe4 (904
  markers) are gone. The check fails only on its stale pending row.
- **record.** Three main figures moved past the 2% that ``runs/signoff.csv``
  allows, because that file holds the first run's: setup slack (-84.05 to
  -3.11 ns over all modes), excepted endpoints (6,544 to 6,540) and wire length
  (9.03 to 8.59 m).

Every miss stands in ``signoff/pending`` with these figures.

What followed
-------------

- TAP flops on the falling edge of TCK now take the rising edge in test mode
  (commit 264c678). On a placement of that netlist, shift setup with ideal
  clocks went from -2.373 ns (7 endpoints) to +3.039 ns with none failing.
- The MBIST write pattern has one flop per macro (commit 9911466). On this
  run's global routes the single flop to all 800 ``A_BIST_DIN`` pins was the
  worst func path (-1.89 ns at ``u_cs3``).
- The flow now repairs slew to 0.55 ns, below the SRAM inputs' limit. On the
  global routes of the same netlist, func setup went from -1.71 to -1.29 ns
  and the slew and capacitance misses from 821 to 580 pins
  (``groute-fixes.rst``).
- The pending rows of crossings, exceptions, constrained and drc are gone.
  ``signoff run --only crossings,exceptions,constrained,slack,routing --record``
  on this database with the new rows gave PASS for crossings, exceptions,
  constrained and routing and OPEN for slack (``SIGNOFF PARTIAL``), and
  renewed the recorded figures in ``runs/signoff.csv``. DRC, which takes two
  hours, was not run again; its one failing item was the stale row.

Our own checks, run by ``make final-checks`` on the final database and
netlist, all passed and each failed on its bad input: the floorplan check
(58.0% utilization, 14,936 scan flops and no plain flop), ``check_scan.py``
(64 chains of 233 to 234 flops, 2 lockup latches), the scan shift simulation
through every chain (936 shift cycles), the four-state reset simulation on
the RTL, the synthesized and the final netlist (0 unknown values in 1,879
edges), and the target check (57.98% utilization, 1,136 hold buffers of 18,549
um2, 0.88% of the standard-cell area, no signal wire above Metal5, three
supply taps of each net on each edge).

The ECO's strap trim cut back 23 Metal5 straps on this database, although its
comment says that a database from after the power-grid fix needs none. DRC,
LVS and the grid check pass with them cut; why they still meet the other net
was not looked into.

Not run or not judged here: the ECO's figures after its reroute (the sign-off
run is the only timing of the routed result), and the timing of the two fixes
on a routed database.

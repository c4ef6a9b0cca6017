Release 1.0: sign-off from a clean checkout of 86a8edc
======================================================

Run: ``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` in a fresh clone of
86a8edc with an empty ``build/``, on 2026-12-24. The flow ran from 05:17 to
about 07:40 (synthesis 1.5 min, global placement 35 min, placement 4.6,
clock tree 6.7, global routes 6.8, detailed routes 37, ECO 27, hand-off views
about 10). Every stage was rebuilt, then the hand-off set, then sign-off and
``make final-checks``.

The first sign-off of this run was killed by the kernel for memory after
about 40 minutes (its own process held 11 GB, and two closure trials ran
beside it; ``closure-2.rst``, Memory). ``make final-checks`` then ran as the
target goes on. Its tools were stopped, and ``signoff run signoff/bcfe.toml
-j 8 --record`` was run again by hand in the same checkout on the same build,
from 07:49 to 09:38 (DRC 1 h 48 min), with one other trial beside it. Its verdict is the
one below.

Stage figures (func setup at the slow corner, flow constraints, nominal
wire estimates before routing and the extraction scaled by 1.12 after it):

=============  ========  ===========  ========  ========  ===============================
stage          WNS (ns)  TNS (ns)     hold      overflow  other
=============  ========  ===========  ========  ========  ===============================
placement      +0.108    0                                56% utilization
clock tree     +0.041    0            +0.075              85 leaf copies, 2,924 hold buffers
global route   -0.111    -0.503       -0.052    0         -0.466 (TNS -42.6) before repair
detail route                                              0 markers, 1 antenna net
ECO, routed    -0.831    -74.727      -0.025              before repair
ECO, repaired  +0.061    0            +0.100              686 cells, 2,352 nets rerouted
final                                                     60.3% utilization, 0 antenna nets
=============  ========  ===========  ========  ========  ===============================

Verdict lines::

   SIGNOFF FAIL bcfe (not signed off): 25 passed; failed: antenna, clocks, rebuilt, record;
   open: slack, electrical; not applicable: frozen, levels, faults

   PASS  lock, design, size, bench, structure, placement, coverage, equiv, crossings, grid,
         macros, power, parasitics, corners, lvs, ir, gatesim, exceptions, constrained, sdc,
         routing, mutants, rtl, drc, goals
   FAIL  rebuilt      2 of 3 items passed
         fail handoff/scan_chains.txt: differs from build/bcfe/handoff/scan_chains.txt
   FAIL  antenna      1 of 2 items passed
         fail pending/*: nothing fails under the pending row bcfe:antenna: remove the row
   FAIL  clocks       55 of 56 items passed
         fail pending/*: nothing fails under the pending row bcfe:clocks: remove the row
   FAIL  record       0 of 1 items passed
         fail pending/*: nothing fails under the pending row bcfe:record: remove the row
         note: 16 figures were written to runs/signoff.csv, not compared
   OPEN  slack        95 of 99 items passed
         fail setup/func/slow_1p08V_125C: -0.37878 ns (at least 0), u_aln.u_band.u_row.g_unit[1]
         .u_pe.g_select[2].g_used.side_q[0]$_DFF_PN0_/Q to u_aln.u_band.u_row.cell_b1[725]$_DFF_P_/D;
         32 of 32152 endpoints miss, by 2.39 ns in all (the same in capture, mbist and jtag)
   OPEN  electrical   1 of 46 items passed
         fail slew/func/slow_1p08V_125C: 16 pins over; worst u_tb0.g_wide.u_sram/A_BIST_DIN[8] 0.8792 ns
         fail capacitance/func/slow_1p08V_125C: 6 pins over; worst u_pm1.g_wide.u_sram/A_DOUT[4] 90.73 fF
         fail fanout/func/slow_1p08V_125C: 3 pins over; worst clkbuf_1_1_0_u_aln...score_clk/X 12

   figures: synth_cells=1.0205e+05 die_area_um2=7.0056e+06 cell_area_um2=2.2587e+06
   wire_length_um=8.9565e+06 power_mw=67.697 setup_slack_ns=-0.37878 hold_slack_ns=0.065655
   exceptions=25

Other figures of the run: clock pin slew at typ 147.3 ps at worst (limit
150), static drop 3.65 mV or 0.34% (``ir_drop_pct``), utilization 60.26%.
DRC and LVS pass; DRC notes that density was not checked and that the
SRAMs are black boxes.

``runs/signoff.csv`` is renewed from this run (``--record``); the record check
wrote it and compared nothing, and fails only on its stale pending row.

What fails and why:

- ``slack``: func, capture, mbist and jtag setup -0.379 ns at slow on 32
  endpoints (TNS -2.39), from ``u_aln.u_band.u_row.g_unit[1].u_pe.g_select[2]
  .g_used.side_q[0]`` to ``u_aln.u_band.u_row.cell_b1[725]``: a select
  register on the free-running tree into a band cell register behind its
  score gate. On the run of 7d11842 the same kind of path lost 0.58 ns to the
  skew between those branches (``closure-2.rst``). Hold passes in every mode
  and corner, shift included.
- ``electrical``: 16 SRAM input pins over slew at slow (worst ``u_tb0``
  ``A_BIST_DIN[8]`` 0.879 ns against 0.595), 6 inner-row ``A_DOUT`` pins over
  capacitance (``u_pm1`` ``A_DOUT[4]`` 90.7 fF against 64), and 3 clock
  buffers over the fanout limit of 8 (12 and 11 loads: the parents of the
  leaf copies, which 839f7ef settles but which this commit did not).
- ``antenna`` and ``clocks``: every item passes; each fails only on its
  pending row, which had nothing left under it. Both rows are gone.
- ``rebuilt``: ``handoff/scan_chains.txt`` differs from the one built. The
  committed copy came from the run of 68c4434, whose global placement was
  not this run's; it is now copied from this run.
- ``record``: the run wrote ``runs/signoff.csv`` (committed with this record)
  and failed only on its pending row, which is gone.

Mutants: the check passes. Five survivors were printed: 17,
``u_mbist.pattern_q[6]`` stuck at 1; 24, an inverted clock on one score
register's gate; 27, ``u_tap.u_tck_invert.bypass`` stuck at 1; 96,
``~band_active`` stuck at 1 in ``front_idle``; 107, ``in_matrix`` stuck at
1 in PE 7. 24, 96 and 107 are the survivors listed in ``bench-mutants.rst``;
17 and 27 are new in this draw and have no better test yet.

Final checks
------------

``make final-checks`` on this run's final database and netlist:

- ``check_floorplan.py``: pass (die 3339.36 x 2097.90 um, 7,005,643 um2,
  core 3319.20 x 2075.22 um, 60.3%); its self-tests (rotated, moved and
  widened) fail as they must.
- ``check_scan.py``: pass, 64 chains of 233 to 234 flops, 14,949 flops, 2
  lockup latches; fails with a lockup latch bypassed.
- Scan shift simulation through the spreader, every chain and the compactor:
  pass (936 shift cycles); fails with two flops of chain 0 swapped.
- Four-state reset: passes on the RTL, the synthesized and the final
  netlist; fails with the reset of ``res_last`` removed.
- ``check_targets.py``: pass, utilization 60.26%, hold buffers 3,356
  (54,799 um2, 2.43% of the cell area), no signal wire above Metal5, three
  supply taps of each net on the north and south edges; each self-test fails.
- Abstract check: passes at the fast corner, every interface within
  0.12 ns; fails at the slow corner on ``tap_out`` hold, 1.176 ns in the
  one-instance top against the block's 1.040 ns. ``make`` stopped there, so
  ``check-abstract-selftest`` did not run in this run.

Hand-off set
------------

``make handoff`` built every view into ``build/bcfe/handoff/``: ``bcfe.gds``,
``bcfe.v``, ``bcfe_pg.v``, ``bcfe_slow.spef``, ``bcfe_fast.spef``, the five
mode SDCs, ``bcfe.lef``, ``bcfe_slow.lib``, ``bcfe_fast.lib``,
``pin_order.txt``, ``scan_chains.txt`` and ``scan_codec.txt``. The pin order
and codec equations equal the committed copies.

Clock trees of the final database (``flow/final.tcl``, no derates), as in
the integration notes:

============  =========  ====================  ===============  ====================  ===============
clock         registers  insertion, slow (ns)  skew, slow (ns)  insertion, fast (ns)  skew, fast (ns)
============  =========  ====================  ===============  ====================  ===============
``core_clk``  14,780     3.494                 1.103            1.592                 0.630
``axi_clk``   91         3.569                 0.026            1.543                 0.021
``jtag_tck``  72         0.684                 0.094            0.343                 0.041
============  =========  ====================  ===============  ====================  ===============

Release 1.1: sign-off from a clean checkout of 69997fb
======================================================

Run: ``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` in a checkout of
69997fb with an empty ``build/``, on 2026-12-24, started at 18:12. The
machine of the session before had been replaced, and with it every build
folder, so every stage was rebuilt: synthesis, floorplan, scan, power grid
and global placement to 19:03, placement 19:10, clock tree 19:21, global
routes 19:33, detailed routes to 20:57 (two antenna rounds), extraction,
the ECO repair step from 20:59 to 22:02 (three antenna rounds: 110 nets,
5, then 0), its extraction, the skew step to 22:19 (no antenna net), then
the final database, GDS and hand-off views to 22:32. The sign-off command started
at 22:33.

An earlier clean run of the same stage inputs (started at 81d30e7 in the
session before, the checkout moved forward between stages to 69997fb) gave
the same figures at every stage up to the skew step, and was cut off by the
end of its machine during sign-off; it left no verdict.

``make final-checks`` was started by hand in the same checkout on the same
build at 22:33, beside the sign-off command, so that its result would be in
before the session's end; the ``make signoff`` target runs the same target
again after the command.

Stage figures (func setup at the slow corner, flow constraints, nominal wire
estimates before routing and the extraction after it, as each stage prints
them):

=============  ========  ===========  ========  ========  ==========================================
stage          WNS (ns)  TNS (ns)     hold      overflow  other
=============  ========  ===========  ========  ========  ==========================================
placement      +0.108    0                                56% utilization
clock tree     -0.018    -0.018       +0.075              3,126 hold buffers (51,052 um2, 2.28%)
global route   -0.092    -0.596       -0.058    0         142,988 cells, 11.80 m of wire
detail route   -0.993    -85.388      -0.181              the ECO's timing of its extraction; 0
                                                          violations, 0 antenna nets, 343 diodes
ECO repair     +0.152    0            +0.100              before routing; 872 cells added, 3,281 nets
                                                          rerouted; 7 skew buffers
ECO, routed    -0.163    -3.926       +0.077              the repair step's routes, extracted
ECO skew       +0.137    0            +0.100              before routing; 147 clock buffers, 2 SRAM
                                                          pin buffers, 75 hold buffers, 224 cells,
                                                          380 nets rerouted
final                                                     60.4% utilization (check_floorplan.py)
=============  ========  ===========  ========  ========  ==========================================

Verdict lines
-------------

The sign-off command started at 22:33. By 00:40, when this record was
written, it had printed 29 checks; the DRC was still running (three of its
KLayout decks), and ``drc``, ``goals``, ``record``, ``levels`` and
``faults`` had not printed. The session had to land before the command
ended, so the run's last line and ``report.json`` were not read, and
``runs/signoff.csv`` is not renewed from this run (it still holds release
1.0's figures). The verdict is SIGNOFF FAIL whatever the rest gives, since
``clocks`` failed and has no pending row. What had printed::

   N/A   frozen       the configuration freezes nothing
   PASS  lock, rebuilt, design, size, bench, structure, coverage, equiv, crossings,
         grid, antenna, placement, gatesim (24 of 24), parasitics, electrical (46 of 46),
         power, slack (99 of 99), corners, macros, ir, lvs, exceptions, constrained,
         sdc, routing, mutants, rtl
   FAIL  clocks       51 of 55 items passed, 2790 s
         fail port_skew/func/slow_1p08V_125C/core_clk: 0.50194 ns (at most 0.5),
         u_aln.u_loader.g_queue[2].entry[31]$_DFF_P_/CLK at 4.297, mean 3.795;
         4 of 824 port registers over (the same in capture, mbist and jtag)

Setup and hold pass in every mode and corner, shift included, and no slew,
capacitance or fanout item fails: the classes of miss of the closure work (setup,
timing lost after placement, SRAM pins, hold, clock slew and fanout,
antennas, the power grid) are closed on this run. LVS passes (the SRAMs as
black boxes). The static drop is 0.34% on VSS (3.68 mV) and 0.30% on VDD
(3.27 mV) at 67.9 mW of workload power. The mutant check prints three
survivors, 24, 96 and 107, the ones listed in ``bench-mutants.rst``; 17 and
27 of release 1.0's draw are caught by the bench of b62763c.

Clock trees of the final database (``flow/final.tcl``, no derates), as in
the integration notes:

============  =========  ====================  ===============  ====================  ===============
clock         registers  insertion, slow (ns)  skew, slow (ns)  insertion, fast (ns)  skew, fast (ns)
============  =========  ====================  ===============  ====================  ===============
``core_clk``  14,780     3.508                 1.221            1.602                 0.555
``axi_clk``   91         3.826                 0.048            1.646                 0.023
``jtag_tck``  72         0.666                 0.031            0.329                 0.021
============  =========  ====================  ===============  ====================  ===============

The hand-off text views (pin order, chain order, codec equations) equal the
committed copies, and ``rebuilt`` passes.

Final checks
------------

``make final-checks`` on this run's final database and netlist (started by
hand beside the sign-off command, in the same checkout on the same build):

- ``check_floorplan.py``: pass (die 3339.36 x 2097.90 um, 7,005,643 um2,
  core 3319.20 x 2075.22 um, 60.4%); its self-tests (rotated, moved and
  widened) fail as they must.
- ``check_scan.py``: pass, 64 chains of 233 to 234 flops, 14,949 flops, 2
  lockup latches; fails with a lockup latch bypassed.
- Scan shift simulation through the spreader, every chain and the
  compactor: pass (936 shift cycles); fails with two flops of chain 0
  swapped in its expectation.
- Four-state reset: passes on the RTL, the synthesized and the final
  netlist; fails with the reset of ``res_last`` removed.
- ``check_targets.py``: pass, utilization 60.43%, hold buffers 3,680
  (60,075 um2, 2.65% of the cell area), no signal wire above Metal5, three
  supply taps of each net on the north and south edges; each self-test
  fails.
- Abstract check: passes at the fast corner; fails at the slow corner on
  ``tap_out`` hold, 1.1897 ns in the one-instance top against the block's
  1.0503 ns (tolerance 0.12 ns). ``make`` stopped there, so
  ``check-abstract-selftest`` did not run.

The abstract check's table showed every output interface late in the top
(``raw_out`` setup -0.097 ns, ``axi_out`` -0.087 ns, ``tap_out`` -0.093 ns
at slow), which led to the cause: ``write_timing_model`` counted the
constraints' output load into the views (``handoff-abstract.rst``, Output
load counted twice). With the fix of d94dbfb, ``make handoff final-checks
THREADS=8`` ran on a copy of this run's build in a checkout of d94dbfb (the
files of that checkout dated before the build, so that only the final stage
and the hand-off views were redone; the final stage gave the same final database, DEF, netlist, GDS, LEF, pin
order, port slack and clock reports, byte for byte; the SPEF and SDC files
differed in their date lines only):

- ``check_floorplan.py``, ``check_scan.py``, the scan shift simulation,
  the four-state reset check and ``check_targets.py`` passed again with the
  same figures, and each self-test failed as it must.
- Abstract check: passes at both corners. At the slow corner::

     interface check       block        top difference
     raw_out   setup      2.5853     2.5791    -0.0062
     dma_out   setup      1.9079     1.9240    +0.0161
     axi_out   setup      6.0977     6.0997    +0.0020
     tap_out   setup     22.2871    22.2884    +0.0013
     tap_out   hold       1.0503     1.1062    +0.0559
     check_abstract: PASS at the slow corner, every interface within 0.120 ns

  Every interface is within 0.021 ns at both corners but ``tap_out`` hold
  (+0.0559 ns at slow, +0.0209 ns at fast), which the TAP's xnor clock
  inverter causes (``handoff-abstract.rst``). ``check-abstract-selftest``
  failed on its damaged view, as it must.

The port skew miss
------------------

``clocks`` fails only on ``core_clk`` port skew at the slow corner, in func,
capture, mbist and jtag::

   fail port_skew/func/slow_1p08V_125C/core_clk: 0.50194 ns (at most 0.5),
   u_aln.u_loader.g_queue[2].entry[31]$_DFF_P_/CLK at 4.297, mean 3.795; 4 of 824 port registers over

The four registers are entries of the loader's job queue 2, behind its clock
gate. The ECO's skew step names every leaf it buffers in its log, and no
loader register is among them. To be sure, the step was run again by hand on
this run's ``8_eco.odb`` with a rule that left every register on a data port
alone (943 registers, found by ``get_fanout`` from the input ports and a
walk back from the output ports; ``get_fanin -startpoints_only`` crashed in
that session with signal 11). It placed the same 140, 6 and 1 clock
buffers and ended with the same figures, so the rule was dropped again
(3cfcdbc). The late branch comes from the clock tree or the repair before
the skew step; it was not analysed further in this session. Release 1.0
passed the port skew check on a tree built before the repeated leaf split
of 839f7ef.



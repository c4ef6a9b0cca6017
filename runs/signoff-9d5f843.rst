Sign-off of 9d5f843
===================

Run: ``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` in a new clone of
9d5f843, started on 2026-12-29 at 00:34 and ended at 04:25 (log kept beside
the build folder). The clone's ``build`` was a link to the build folder of
the run of 20e3390 (record *Sign-off of 20e3390 from an empty build
folder*). That folder was empty when the 20e3390 run began; its make built
every stage from committed files, ECO 3's patched bench among them, and the
end of the session stopped it inside the sign-off command. 9d5f843 differs
from 20e3390 in the README, the run records and the removal of a CI-only
check; the Makefile, flow/ and every other stage input are the same files,
so make redid no stage: it reached the sign-off command within a minute,
and its log holds no synthesis, place-and-route or KLayout step. The bench
copy that the sign-off command ran, ``build/bcfe_eco3/tb/bcfe_tb.sv``, is
the one that ``eco3-handoff`` of the 20e3390 run wrote at 21:51:50 on
2026-12-28. No other make ran in the folder.

So this is one ``make signoff`` in a clean checkout of 9d5f843, but not one
uninterrupted run from an empty build folder: the stages it signed off were
built by the make of 20e3390 the day before. On this machine such a run
takes about 10 h (flow 6 h, sign-off command 3 h 33 min), longer than a
session.

The sign-off command
--------------------

``signoff run signoff/bcfe_eco3.toml -j 8 --record`` started at 00:35 and
printed::

    PASS  rebuilt      3 of 3 items passed, 0 s
    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 3 s
    PASS  size         2 of 2 items passed, 35 s
    PASS  structure    7 of 7 items passed, 119 s
    PASS  bench        17 of 17 items passed, 176 s
    PASS  equiv        6 of 6 items passed, 488 s
    PASS  antenna      1 of 1 items passed, 554 s
    PASS  coverage     3 of 3 items passed, 558 s
    PASS  crossings    15 of 15 items passed, 1242 s
    PASS  frozen       9 of 9 items passed, 1249 s
    PASS  placement    3 of 3 items passed, 1317 s
    PASS  power        5 of 5 items passed, 1497 s
    PASS  gatesim      24 of 24 items passed, 1548 s
    PASS  grid         7 of 7 items passed, 1628 s
    PASS  parasitics   3 of 3 items passed, 1722 s
    PASS  electrical   46 of 46 items passed, 1722 s
    PASS  slack        99 of 99 items passed, 1740 s
    PASS  corners      21 of 21 items passed, 1744 s
    PASS  ir           2 of 2 items passed, 1902 s
    PASS  macros       11 of 11 items passed, 2147 s
    PASS  lvs          11 of 11 items passed, 2658 s
    PASS  exceptions   3 of 3 items passed, 2768 s
    PASS  constrained  40 of 40 items passed, 2768 s
    PASS  clocks       55 of 55 items passed, 2769 s
    PASS  sdc          54 of 54 items passed, 2772 s
    PASS  routing      6 of 6 items passed, 2893 s
    PASS  rtl          6 of 6 items passed, 2910 s
    PASS  mutants      2 of 2 items passed, 2960 s
    PASS  drc          3 of 3 items passed, 12764 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        6 of 6 items passed, 0 s
    PASS  faults       2 of 2 items passed, 150 s
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS bcfe_eco3: 32 passed; not applicable: levels, record

(notes left out, each as on release 1.6: the structure check's listed
latches, constant outputs and unread inputs, the equivalence check's scan
notes, coverage's 61 uncounted points, the frozen check's allowed changes,
the crossing check's notes, power's activity note, electrical's
antenna-diode note, the corners' RC scale note, the black-box notes of LVS
and DRC, and the faults check's note on copies without built files over 1
MB.) The DRC ran 862 KLayout rules, and each of its nine marker databases
(front, back, wells, extra0 to extra5) holds 0 items. It printed "density
was not checked": the configuration does not ask for the kit's density
rules, and the block has no metal fill.

Figures (report.json): setup slack +0.0419 ns, hold slack +0.0908 ns,
power 67.98 mW, IR drop 0.34% (3.68 mV, VSS; VDD 0.30%, 3.27 mV), cell area
2.272 mm2, 101,932 cells after synthesis, wire length 8.97 m, bench job
3101 cycles; lines 97.99%, branches 96.12%, mutants 96.7% (29 of 30) and
control mutants 90.0% (18 of 20), survivors 25, 96 and 107 as before;
frozen: 3 cells added, 2 removed, 0 moved, 0 resized, 13 nets rerouted.
The 16 figures that ``--record`` wrote to ``runs/signoff.csv`` equal the
committed ones, so the file is unchanged.

All six items of the fault report pass here: ``design:bench``,
``bench:run``, ``coverage:run``, ``gatesim:run``, ``power:run`` and
``ir:run``.

Final checks
------------

``make eco3-final-checks`` then ran from 04:10 to 04:25 and passed, and
make ended without an error:

- floorplan check: pass (60.4%), and its self-test's three damaged
  databases each failed as they must;
- ``check_scan``: 64 chains of 233 to 234 flops, 14,949 flops, 2 lockup
  latches, PASS; with a lockup latch bypassed it fails;
- scan shift simulation: 936 shift cycles through every chain, PASS; with
  two flops swapped it fails;
- four-state reset check: FOUR-STATE PASS on the RTL and on each netlist
  (20 assertion errors before the release of the last reset, not counted,
  as on release 1.6);
- ``check_targets``: utilization 60.45% (limit 65%), hold buffers 3,699,
  60,385 um2, 2.66% of the standard-cell area (limit 10%), target check
  pass; its self-tests fail on a 45% limit, a dropped VSS tap and a wire on
  TopMetal1;
- abstract check: PASS at both corners, every interface within 0.030 ns
  (``tap_in`` setup -0.0223 ns and ``tap_out`` hold -0.0018 ns at slow;
  0.0065 ns at most at fast); its self-test fails on the damaged view;
- ECO 3 timing self-test: with capacitance scaled by 3 the timing check
  fails (func at slow: setup -6.3150 ns).

Not run here: ``.ci/run`` (CI runs it on the landed commit). A second
``make signoff`` of 9d5f843 in another clone, with an empty build folder of
its own, started at 00:39 beside this one; it had written release 1.3's
final database at 04:44 and cannot finish the sign-off command before the
end of this session.

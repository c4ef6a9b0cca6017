Sign-off of 20e3390 from an empty build folder (not finished)
=============================================================

Run: ``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` in a new clone of
20e3390, whose ``build`` was a link to an empty folder, started on
2026-12-28 at 16:05 on a new machine. Beside it, 20 s later, a second make
ran only the three ECO syntheses, ``make -j3 THREADS=8 eco1-synth
eco2-synth eco3-synth`` (2 min 18 s each); they make the patched RTL copies
and their netlists, not the benches. 20e3390 differs from 3bb9d2b, release
1.6's signing run, only in make rules: each ECO's hand-off target now
depends on its patched bench. The later commit 826d51a adds the CI check
``make check-signoff-inputs`` and changes nothing that ``make signoff``
runs.

This is not a whole sign-off: the session ended while the sign-off command
ran, so there is no verdict line. What it had printed is below. The build
folder of the run was kept outside the checkout; where it survives, the
same ``make signoff`` in a clone of a later commit redoes only the stages
whose inputs' content changed, and the sign-off command runs on it.

The flow
--------

Make built every stage from committed files from 16:05 to 22:07 (the
times at which the databases were written): release 1.3's synthesis to
power grid 16:08, placement 17:08, clock tree 17:19, global route 17:32,
detailed route 18:54 (82 min), timing ECO 20:09, skew repair and final
database 20:27; ECO 1's final database 20:53, ECO 2's 21:23, ECO 3's 21:51,
and ECO 3's views 22:07. On release 1.6's machine the same flow took 2 h 50
min; here it took 6 h 2 min.

ECO 3's timing check gave the slacks of release 1.6 in all five modes at
both corners: worst setup +0.0419 ns (slow; func, capture, mbist, jtag) and
worst hold +0.0908 ns (fast, every mode), as in ``release-1.6.rst``.

In ``eco3-handoff``, make copied and patched the bench
(``cp tb/bcfe_tb.sv build/bcfe_eco3/tb/``, then the bench patches) at
21:51:50, before the views and the sign-off command; no other make in the
folder made it.

The sign-off command
--------------------

``signoff run signoff/bcfe_eco3.toml -j 8 --record`` started at 22:07 and
printed::

    PASS  rebuilt      3 of 3 items passed, 0 s
    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 3 s
    PASS  size         2 of 2 items passed, 36 s
    PASS  structure    7 of 7 items passed, 98 s
    PASS  bench        17 of 17 items passed, 164 s
    PASS  equiv        6 of 6 items passed, 468 s
    PASS  coverage     3 of 3 items passed, 518 s
    PASS  placement    3 of 3 items passed, 558 s
    PASS  grid         7 of 7 items passed, 596 s
    PASS  frozen       9 of 9 items passed, 1048 s
    PASS  antenna      1 of 1 items passed, 1082 s
    PASS  macros       11 of 11 items passed, 1645 s
    PASS  crossings    15 of 15 items passed, 1664 s
    PASS  gatesim      24 of 24 items passed, 1680 s
    PASS  power        5 of 5 items passed, 1793 s
    PASS  parasitics   3 of 3 items passed, 1910 s
    PASS  electrical   46 of 46 items passed, 1912 s
    PASS  slack        99 of 99 items passed, 1927 s
    PASS  corners      21 of 21 items passed, 1931 s
    PASS  ir           2 of 2 items passed, 2637 s
    PASS  lvs          11 of 11 items passed, 2903 s

(notes left out: the structure check's listed latches, constant outputs
and unread inputs, the equivalence check's scan notes, coverage's 61
uncounted points, the frozen check's allowed changes, the crossing check's
notes, power's activity note, electrical's antenna-diode note and the
corners' RC scale note, all as on release 1.6.)

Of the six items that failed for want of ``build/bcfe_eco3/tb/bcfe_tb.sv``
on 20e3390's parent, all six passed here: ``design:bench``, ``bench:run``,
``coverage:run``, ``gatesim:run`` (24 of 24), ``power:run`` (5 of 5) and
``ir:run`` (2 of 2). The end of the session stopped the run after 22:55,
some 48 minutes into the command; the log, kept beside the build folder,
ends with the LVS line.

Not finished: the rest of the sign-off command (DRC, mutants, faults,
goals and the other checks that had not printed), its verdict, the record
of ``runs/signoff.csv`` and ``make eco3-final-checks``. ``runs/signoff.csv``
is unchanged.

This run's build folder was kept. ``make signoff`` of 9d5f843 in a clean
checkout then ran on it, redid no stage, and gave SIGNOFF PASS with its
final checks passing (record *Sign-off of 9d5f843*).

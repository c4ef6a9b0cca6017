Release 1.3: sign-off of 5beb6c4 with the decks' patience doubled
=================================================================

Run: ``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` in a new checkout of
5beb6c4 on 2026-12-25, started at 20:20. The commits after 531f197 change
records, notes, the README and one line of the sign-off configuration
(``patience = 2``); no input of any flow stage. The checkout's ``build/``
was a copy of the build that release 1.2 (``release-1.2.rst``) had rebuilt
from an empty folder at 531f197 on the same day. ``make handoff`` ran first
and found every stage's inputs unchanged by content (``scripts/stamp.py``),
so it rebuilt nothing and took 11 s; the stage figures are those of release
1.2. The sign-off command started at 20:20 and read that build's
``9_final.gds``, ``9_final.odb`` and hand-off views.

A first start in the same checkout at about 20:05 came from ``make -n
signoff``, which runs the recipe line that calls ``make final-checks`` and
so started the sign-off command for real; it was stopped at 20:19, before
any verdict, and the run above emptied its folder.

Verdict lines
-------------

The command ended at 23:47 with SIGNOFF PASS, and ``make final-checks``
then passed (the ``make signoff`` target ended at 23:59 with no error)::

   PASS  drc          3 of 3 items passed, 12452 s
           note: black boxes, not checked inside: RM_IHPSG13_1P_512x16_c2_bm_bist, RM_IHPSG13_1P_512x64_c2_bm_bist (the kit's)
           note: density was not checked
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS bcfe: 30 passed; not applicable: frozen, levels, faults, record

``--record`` wrote ``runs/signoff.csv`` again, and it came out the same as
the committed copy from release 1.2 (``git status`` showed no change in the
run's checkout): setup slack +0.042 ns, hold slack +0.091 ns, power
67.985 mW, 102,053 synthesized cells, die 7,005,643 um2.

Every check but ``drc`` ended by 21:13 and passed, with the same items as
release 1.2::

   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed
   PASS  rebuilt      3 of 3 items passed
   PASS  design       14 of 14 items passed
   PASS  size         2 of 2 items passed
   PASS  bench        17 of 17 items passed
   PASS  structure    7 of 7 items passed
   PASS  coverage     3 of 3 items passed
   PASS  equiv        6 of 6 items passed
   PASS  antenna      1 of 1 items passed
   PASS  grid         7 of 7 items passed
   PASS  placement    3 of 3 items passed
   PASS  crossings    15 of 15 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  parasitics   3 of 3 items passed
   PASS  electrical   46 of 46 items passed
   PASS  slack        99 of 99 items passed
   PASS  corners      21 of 21 items passed
   PASS  power        5 of 5 items passed
   PASS  macros       11 of 11 items passed
   PASS  lvs          11 of 11 items passed
   PASS  ir           2 of 2 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  constrained  40 of 40 items passed
   PASS  clocks       55 of 55 items passed
   PASS  sdc          54 of 54 items passed
   PASS  mutants      2 of 2 items passed (survivors 24, 96 and 107)
   PASS  routing      6 of 6 items passed
   PASS  rtl          6 of 6 items passed

DRC
---

The DRC's items: the GDS holds every wire of the database (0 shapes
missing) and the same cells (0 differ), and the kit's decks ran 862 KLayout
rules with 0 markers. The decks started at 20:41 in four lanes on the
7.0 mm2 die; every deck ended with no marker. Times from each deck's log:

==========  ===============================================  ==========  ========
deck        rules                                            ended       seconds
==========  ===============================================  ==========  ========
extra1      extra rules, LU.a                                21:06       1,393
back        main deck, metals and vias                       21:25       1,138
extra2      extra rules, LU.d                                21:26       2,692
wells       main deck, nwell and nbulay tables               21:42       934
extra5      extra rules, metal, via and slot rules           21:51       1,503
front       main deck, front-end tables                      22:03       1,285
extra3      extra rules, LU.d1                               22:35       2,659
extra4      extra rules, LU.c and LU.c1                      22:58       8,163
extra0      extra rules, every other rule (wells, implants,  23:47       11,145
            devices, pads, seal ring, MIM)
==========  ===============================================  ==========  ========

Part 0 took 3 h 6 min, past the 180 minutes at which release 1.2's run
stopped it, and within the 360 that ``patience = 2`` gives. The kit's
density rules were not run: the configuration does not ask for them, and the
block has no metal fill (see the integration notes, Outline and pins).
The two SRAM macros are the kit's black boxes: their pins, spacing and
shorts to their metal are checked, not their inside.

Final checks
------------

The ``make signoff`` target ran ``make final-checks`` after the command, on
the same build, and every check and self-test passed as in release 1.2:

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
- ``check_targets.py``: pass, utilization 60.44%, hold buffers 3,699
  (60,385 um2, 2.66% of the cell area), no signal wire above Metal5, three
  supply taps of each net on the north and south edges; each self-test
  fails.
- Abstract check: passes at both corners, every interface within 0.025 ns
  but ``tap_out`` hold at the slow corner (+0.0560 ns, design review case
  33; limit 0.120 ns); the self-test rejects the damaged slow view.

Static drop (own reading of the command's ``ir/VDD.voltage.csv`` and
``ir/VSS.voltage.csv``): 3.27 mV on VDD (0.30%) and 3.68 mV on VSS (0.34%),
as on releases 1.1 and 1.2.

Hand-off set
------------

``make handoff`` found every view current in ``build/bcfe/handoff/`` (built
by release 1.2's run at 15:00 to 15:12): GDS, the final netlist with and
without supply pins, SPEF and Liberty at both corners, the SDC of each of
the five modes, the LEF abstract, the pin order, the chain order and the
codec equations; ``rebuilt`` passes on the three text views. The layout
picture and the clock table of the integration notes are release 1.2's,
from this same database.

Clean rebuild of 5beb6c4
------------------------

To show that the signed-off build is what 5beb6c4 makes, ``make handoff
THREADS=8`` ran in a second new checkout of 5beb6c4 with an empty
``build/``, from 21:28 (at the lowest priority, beside the DRC); its final
database and GDS were written at 01:28, and its hand-off views were still
being written when this was recorded. Its stage databases and netlists are byte for byte those of the
signed-off build (md5 of ``1_synth.v``, ``2_floorplan.odb`` to
``8_droute.odb``, ``8_eco.odb``, ``8_skew.odb``, ``9_final.odb``,
``9_final.def`` and ``9_final.v``), and its stage figures equal release
1.2's (ECO repair before routing +0.152 ns, hold +0.100 ns). Its
``9_final.gds`` differs only in the write dates of the library and cell
headers: ``scripts/gds_compare.py`` found 2,296 bytes differing, all of
them inside BGNLIB and BGNSTR date fields, and it fails on a copy with one
byte changed elsewhere. The sign-off command was not run on this second
build.

Open
----

- Density rules not run, and no metal fill (above).
- Design review cases 33 (TDO hold optimism of the Liberty view, inside the
  abstract check's tolerance) and 34 (a second ECO repair round stops with
  RSZ-0074) stay open; neither is a sign-off item.

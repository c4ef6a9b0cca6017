Release 1.2: sign-off from a clean checkout of 531f197
======================================================

Run: ``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` in a new checkout of
531f197 with an empty ``build/``, on 2026-12-25, started at 10:55. The
machine of the session before had been replaced, and with it every build
folder, so every stage was rebuilt. Stage ends: synthesis, floorplan, scan
and power grid 10:59, global placement 11:50, placement 11:59, clock tree
12:10, global routes 12:22, detailed routes 13:31 (two antenna rounds, 50
nets then 1), the ECO repair step 14:42 (four antenna rounds, 108, 8, 1
and 0 nets), the skew step 14:59, the final database and GDS 15:00, the
hand-off views 15:11. The sign-off command started at 15:12.

The stage inputs of 531f197 are those of 74b1e2f: the commits between them
change the pending list, the records and the GDS rule of
``flow/finish.mk``. The figures that each stage printed equal those of the
earlier clean run of 74b1e2f (below) at every stage, and those of release
1.1 up to the detailed routes. The databases of the two runs were not
compared, since the earlier one's build went with its machine.

=============  ========  ===========  ========  ==========================================
stage          WNS (ns)  TNS (ns)     hold      other
=============  ========  ===========  ========  ==========================================
placement      +0.108    0                      56% utilization
clock tree     -0.018    -0.018       +0.075
global route   -0.092    -0.596       -0.058    overflow 0
detail route   -0.993    -85.388      -0.181    the ECO's timing of its extraction
ECO repair     +0.152    0            +0.100    before routing; 3 port clock buffers, 7
                                                skew buffers, 882 cells added, 3,301 nets
                                                rerouted
ECO, routed    -0.192    -4.100       +0.039    the repair step's routes, extracted
ECO skew       +0.095    0            +0.100    before routing; 163 clock buffers, 251 cells
                                                added, 429 nets rerouted
final                                           60.44% utilization, 3,699 hold buffers
                                                (60,385 um2, 2.66%)
=============  ========  ===========  ========  ==========================================

The flow's figures are its own: func setup at the slow corner under the
flow constraints, nominal wire estimates before routing and the nominal
extraction after it, as each stage prints them. Sign-off's are below.

Verdict lines
-------------

The command ended at 18:35 with SIGNOFF FAIL on one check, ``drc``, by a
time-out and not by a marker. Its KLayout decks started at 15:34 in four
lanes. Eight of the nine (the main deck's ``front``, ``back`` and
``wells``, and parts 1 to 5 of the extra rules) ended with no item in their
reports, part 4 (LU.c) after 2 h 16 min. Part 0 of the extra rules (the
rules that no other part holds) had not ended after the decks' 180 minutes::

   ERROR drc          2 of 3 items passed, 12154 s
           error run: klayout had not finished after 180 minutes (patience = 3 triples every time-out); see .../drc/extra0.log
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL bcfe (not signed off): 29 passed; failed: drc; not applicable: frozen, levels, faults, record

Every other check passed::

   PASS  lock, rebuilt, design, size, bench (17 of 17), structure, coverage,
         crossings, grid, equiv, placement, antenna, power, gatesim (24 of 24),
         parasitics, electrical (46 of 46), slack (99 of 99), corners, macros,
         ir, lvs (11 of 11), routing, exceptions, constrained, clocks (55 of 55),
         sdc, mutants (survivors 24, 96 and 107), rtl, goals

``runs/signoff.csv`` is renewed from this whole run (``--record``). The
configuration now sets ``patience = 2`` (5b55d57), so the next run's decks
get six hours; part 0 was not seen to end, so its own result is unknown.

Static drop (own reading of ``ir/VDD.voltage.csv`` and ``ir/VSS.voltage.csv``
in the command's log folder): 3.27 mV on VDD (0.30%) and 3.68 mV on VSS
(0.34%), as on release 1.1.

Final checks
------------

``make final-checks THREADS=8`` was started by hand at 15:16 in the same
checkout on the same build, beside the sign-off command, and passed by
15:27 (the ``make signoff`` target runs it again after the command):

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
- Abstract check: passes at both corners, and its self-test rejects the
  damaged slow view (``raw_out`` setup 0.6307 ns in the top against the
  block's 2.5866 ns). Every interface agrees within 0.025 ns at both corners
  but ``tap_out`` hold at the slow corner (+0.0560 ns, the TAP's xnor clock
  inverter, design review case 33)::

     interface check       block        top difference
     dma_in    hold       1.1366     1.1615    +0.0249
     tap_out   hold       1.0503     1.1063    +0.0560
     check_abstract: PASS at the slow corner, every interface within 0.120 ns

Hand-off set
------------

``make handoff`` built every view into ``build/bcfe/handoff/``: GDS, the
final netlist with and without supply pins, SPEF and Liberty at both
corners (each Liberty view in a session of its own), the SDC of each of the
five modes, the LEF abstract, the pin order, the chain order and the codec
equations. The three text views equal the committed copies (``rebuilt``
passes). The clock table of the integration notes is taken from this run's
``reports/clocks_slow.txt`` and ``clocks_fast.txt``; the layout picture in
the README was drawn again from this run's final database
(``scripts/layout_dump.py``, ``scripts/layout_png.py``) and came out byte
for byte the same as release 1.1's.

Earlier clean run of 74b1e2f
----------------------------

A clean ``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` of 74b1e2f
(checkout moved to 8e2019b during its ECO, which changes no stage input)
ran on 2026-12-25 from 03:04. Its stages up to the detailed routes were
byte-identical to release 1.1's, and its ``9_final.odb`` byte-identical to
the trial's of ``closure-4.rst``. Its sign-off had printed 29 checks, all
passing, when that session ended at 10:02 with the DRC still running, so it
left no verdict. ``make final-checks`` passed on it with the figures above.

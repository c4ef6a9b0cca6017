ECO 1: one-slew TAP clock inverter, release 1.4
===============================================

The TAP's falling-edge flops (TDO, the instruction latch and the MBIST run
bit) take TCK through ``bcfe_clock_invert``. In release 1.3 that wrapper
held one ``sg13g2_xnor2_1`` of TCK and ``test_mode``. OpenSTA gives the
xnor's output about twice the slew on the latest path as on the earliest
(0.271 against 0.131 ns at the slow corner), the clock buffer, the TDO flop
and the output buffers carry the difference on, and the Liberty view, which
keeps one TDO arrival, read ``jtag_tdo`` hold 0.056 ns better than the
block's own timing at the slow corner and 0.021 ns at the fast corner
(design review case 33, run record *Abstract check on the clock-tree
database of e2f4af8*, TAP clock inverter). An inverter and an
``sg13g2_mux2_1`` with ``test_mode`` on the select give one slew at the same
arrival (``tests/cases/clock_invert_slew.tcl``).

The change is made on release 1.3's final database, which stays as it is.
The RTL and the bench change only as patches on copies.

Change
------

============================  ===============================================
part                          what it does
============================  ===============================================
``eco/clock_invert.patch``    ``bcfe_clock_invert`` as ``u_inv``
                              (``sg13g2_inv_1``) and ``u_mux``
                              (``sg13g2_mux2_1``: A0 inverted TCK, A1 TCK,
                              S ``test_mode``), on a copy of the RTL in
                              ``build/bcfe_eco1/rtl/``
``eco/tap_test_mode.patch``   the ``tap`` test reads IDCODE with
                              ``test_mode`` high and checks that TDO then
                              moves on the rising edge of TCK, on a copy of
                              the bench
``flow/eco1.tcl``             route step: the xnor out, the two cells in,
                              placed by query, four nets rerouted; final
                              step: fill, antenna check, database, netlists
                              and LEF
``flow/eco1_timing.tcl``      every mode at both corners on the extracted
                              routes; fails on any negative slack
``flow/eco1.mk``              the stages, and the release's view rules on
                              the ECO's build folder
``signoff/bcfe_eco1.toml``    the same locked limits, ``[frozen]`` on the
                              release's final database, goals on the frozen
                              figures
============================  ===============================================

The patched copy was synthesized by the release's own script
(``flow/synth.tcl``, 2 min 51 s). Its netlist names the new cells
``u_tap.u_tck_invert.u_inv`` and ``u_tap.u_tck_invert.u_mux`` and the net
between them ``u_tap.u_tck_invert.clk_n``, and the ECO uses the same names,
so ``equiv`` compares the ECO's database with it. ABC maps the rest of the
design a little differently from the release's netlist (102,218 cells
against 102,067 in the synthesis report), which changes nothing in the
layout: the ECO keeps every other cell of the release.

Placement and routing
---------------------

``make eco1-route THREADS=8`` (15 min, nearly all of it the detailed
router's pass over the whole block)::

   ECO: u_tap.u_tck_invert.u_xnor at 3021120 1651860, TCK from clkbuf_1_0__f_jtag_tck at 3018240 1663200
   ECO: clock clknet_1_0__leaf_jtag_tck, bypass net9216, output u_tap.tck_fall
   ECO: u_tap.u_tck_invert.u_mux (sg13g2_mux2_1) at 3021.12 1651.86 um R0, 0.00 um from its target, in place of FILLER_434_6281
   ECO: u_tap.u_tck_invert.u_inv (sg13g2_inv_1) at 3021.60 1648.08 um MX, 4.26 um from its target, in place of FILLER_433_6274
   ECO: removed u_tap.u_tck_invert.u_xnor and 2 filler cells (FILLER_434_6281 FILLER_433_6274), added 2 cells, moved none
   ECO: 4 nets to route: clknet_1_0__leaf_jtag_tck net9216 u_tap.tck_fall u_tap.u_tck_invert.clk_n
   [INFO DRT-0199]   Number of violations = 0.
   ECO: antenna violations after routing: 0

The mux takes the xnor's sites and one filler beside them, next to the
inverted tree's first buffer (``clkbuf_0_u_tap.tck_fall``) and one row below
the TCK buffer that feeds it. The inverter goes into the row below, under
the mux. Every other cell was locked around the legalization, and the
script compares every instance's place before and after and stops if one
moved. The final step filled the one site left over with an
``sg13g2_fill_1`` (``ECO1_FILLER_*``), found 0 antenna violations, and
wrote the final database (design area 4,163,498 um2 against 4,163,489).

Frozen figures
--------------

The goals were set from the plan: the xnor out, the inverter and the mux
in, nothing else moved, and the four nets whose pins change plus room for
the router to rip up a few neighbours. The first goals counted the two
fillers out and one in as well; the check leaves filler cells out, so they
were restated in its terms before the sign-off run. A trial of the frozen
check on the ECO's database (``signoff run signoff/bcfe_eco1.toml --only
frozen``) gave::

   PASS  frozen       ports, pins, pin_order, outline, placement, clock_tree, logic, netlist: 0 changes
   figures: cells_added=2 cells_removed=1 cells_resized=0 cells_moved=0 nets_rerouted=6

==================  ====  ======
figure              goal  trial
==================  ====  ======
``cells_added``     2     2
``cells_removed``   1     1
``cells_moved``     0     0
``nets_rerouted``   12    6
==================  ====  ======

Two exceptions are listed: ``u_tap.u_tck_invert.*`` (the cells of the
change) and ``clkbuf_0_u_tap.tck_fall``, the first buffer of the inverted
tree, whose cell and place are unchanged but whose driver is now the mux.
The first trial named the two filler cells as well, and the check failed
them as names that match no change.

Timing
------

``flow/eco1_timing.tcl`` timed the routed ECO in each mode at both corners
on its own extraction (``flow/extract.tcl``, capacitance scaled by 1.12 at
slow and 0.88 at fast, as the release's ECO does). Before is release 1.3's
sign-off (``runs/release-1.3.rst``); after is the ECO's own check. Setup
and hold are the worst of each mode, in ns.

=======  ======  ==============  ==============  ==============  ==============
mode     corner  setup before    setup after     hold before     hold after
=======  ======  ==============  ==============  ==============  ==============
func     slow    +0.0419         +0.0419         +0.2152         +0.2152
func     fast    +2.4370         +2.4370         +0.0908         +0.0908
shift    slow    +3.6341         +3.6341         +0.2152         +0.2152
shift    fast    +6.0062         +6.0062         +0.0908         +0.0908
capture  slow    +0.0419         +0.0419         +0.2152         +0.2152
capture  fast    +2.4370         +2.4370         +0.0908         +0.0908
mbist    slow    +0.0419         +0.0419         +0.2152         +0.2152
mbist    fast    +2.4370         +2.4370         +0.0908         +0.0908
jtag     slow    +0.0419         +0.0419         +0.2152         +0.2152
jtag     fast    +2.4370         +2.4370         +0.0908         +0.0908
=======  ======  ==============  ==============  ==============  ==============

No repair was needed, and none was run. The clock at the mux output has one
slew for each edge at the slow corner (rise 0.1348 and 0.1353 ns, fall 0.1188
and 0.1286 ns, earliest and latest), where the xnor gave 0.131 and 0.271 ns.
The six registers on the inverted clock keep at least 0.759 ns of hold and
7.6 ns of setup at slow.

``jtag_tdo`` hold
-----------------

Block figures are the port slack of ``make handoff`` (no derates), view
figures those of the abstract check, which times the Liberty view in a
one-instance top. Release 1.3 is its final check on ``build/bcfe``; the
ECO is ``make check-abstract`` on ``build/bcfe_eco1`` (ns).

======  ===========  ==========  ============  ===========  ==========  ============
corner  1.3 block    1.3 view    1.3 apart     ECO block    ECO view    ECO apart
======  ===========  ==========  ============  ===========  ==========  ============
slow    1.0503       1.1063      +0.0560       1.0522       1.0507      -0.0015
fast    0.3946       0.4155      +0.0209       0.3943       0.3934      -0.0009
======  ===========  ==========  ============  ===========  ==========  ============

Every other interface of the ECO's views agrees with the block within
0.025 ns at both corners (largest ``dma_in`` hold, +0.0249 ns at slow), so
the abstract check's tolerance is now 0.030 ns. At that figure release 1.3's
views fail on ``tap_out`` hold at the slow corner, as they should, and the
self-test's damaged slow view fails on ``raw_out`` setup (0.6307 against
2.5866 ns).

Bench
-----

The mutation check on the patched RTL with the release's bench passed
(29 of 30 and 18 of 20) but drew a new survivor in the new wrapper::

   note: survivor 4 (all): build/bcfe_eco1/rtl/bcfe_clock_invert.sv:18: u_tap.u_status_sync.clk inverted at pin A1 of u_tap.u_tck_invert.u_mux

It changes the TAP's clock only in test mode, where no test had used the
TAP. The bench patch adds a segment to the ``tap`` test: BYPASS is loaded,
``test_mode`` rises with TCK low, IDCODE is loaded and read (instruction
capture 0001, then 0x1BCFE001), ``test_mode`` falls with TCK high, and
IDCODE and BYPASS are read again. A second TDO monitor fails any change of
TDO in test mode that does not fall on a rising edge of TCK, and in test
mode the driver takes TDO 1 ns before the falling edge. On a copy of the
patched RTL with the mutation planted by hand, the ``tap`` run failed with
the new bench (``jtag_tdo changed 25.0 ns after the rising edge of jtag_tck
in test_mode``) and passed with the old one; every run passed with the new
bench on the patched RTL and on the released RTL. With the new bench the
mutation check caught survivor 4 (``4,all,caught,test=tap``) and left the
known survivors 25, 96 and 107 (24, 96 and 107 in release 1.3's numbering,
analysed in ``runs/bench-mutants.rst``). The ``tap`` run grew from 20 to
26 us of simulated time.

The documents leave open where a tester strobes TDO in test mode, and what
a change of ``test_mode`` with TCK on the other level does; the bench
switches it only where it clocks nothing and strobes before the falling
edge, and checks nothing else there.

Build folder
------------

The build folder was a copy of release 1.3's signed-off build. In this
session's new checkout every committed file was newer than that build, and
the first ``make handoff`` reran the extraction of the detailed routes,
since that rule named ``flow/extract.tcl`` and ``flow/spef_corner.py`` by
date. It was stopped before the release's timing ECO wrote anything; the
three SPEF files it had written differed from the release's only in their
``*DATE`` line and were put back. The rules that named committed scripts by
date (extraction, corner scaling, the views, the pin order and the GDS) now
name a content stamp of those scripts, as the stages do. The new stamps were
written once into the kept build and dated before its outputs. A scratch
worktree of the commit, whose files all carried the current date, beside a
copy of that build, then ran ``make handoff THREADS=8`` in 12 s and
rebuilt nothing. No input of a flow stage of release 1.3 changed, so its
stamps are the same and make rebuilds nothing of it.

Rebuild of the ECO
------------------

A scratch worktree of bbb46d9, with a copy of release 1.3's build and no
ECO folder, ran ``make eco1-handoff THREADS=8`` from the patched copies to
the hand-off views in 42 min 39 s, one stage after another (synthesis
2 min 9 s, route 11 min 6 s, the ten timing sessions about 1 min 20 s each).
Against the build that the sign-off read, the synthesized netlist, the
routed and final databases, the DEF, both final netlists, the LEF, both
Liberty views, the port and clock reports and the three text views came out
byte for byte the same. The SPEF and SDC files differ only in their date
lines, and the GDS only in its BGNLIB/BGNSTR date fields
(``scripts/gds_compare.py``: 17,290,137 records, 1,722 bytes differ, 0
outside the date fields).

Sign-off
--------

Run: ``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` in the checkout of
8359dfb on 2026-12-26, started at 08:30 on the build that the stages above
made. ``make eco1-handoff`` found every stage current and rebuilt nothing,
and the command read ``build/bcfe_eco1``'s synthesized netlist, final
database, GDS and views, with ``build/bcfe/9_final.odb`` as the start of
``[frozen]``. The later commits of this release change records, documents
and two recipes of ``flow/eco1.mk`` (the self-test target, and the
synthesis call, which now passes the ECO's make settings), and no stage
input. The command ended at 12:05 (3 h 35 min)::

   PASS  rebuilt      3 of 3 items passed
   PASS  lock         2 of 2 items passed
   PASS  design       14 of 14 items passed
   PASS  size         2 of 2 items passed
   PASS  bench        17 of 17 items passed
   PASS  structure    7 of 7 items passed
   PASS  grid         7 of 7 items passed
   PASS  antenna      1 of 1 items passed
   PASS  placement    3 of 3 items passed
   PASS  equiv        6 of 6 items passed
   PASS  crossings    15 of 15 items passed
   PASS  coverage     3 of 3 items passed
   PASS  macros       11 of 11 items passed
   PASS  frozen       9 of 9 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  power        5 of 5 items passed
   PASS  parasitics   3 of 3 items passed
   PASS  electrical   46 of 46 items passed
   PASS  slack        99 of 99 items passed
   PASS  corners      21 of 21 items passed
   PASS  ir           2 of 2 items passed
   PASS  lvs          11 of 11 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  constrained  40 of 40 items passed
   PASS  clocks       55 of 55 items passed
   PASS  sdc          54 of 54 items passed
   PASS  routing      6 of 6 items passed
   PASS  rtl          6 of 6 items passed
   PASS  mutants      2 of 2 items passed (survivors 25, 96 and 107)
   PASS  drc          3 of 3 items passed, 12863 s
           note: density was not checked
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        6 of 6 items passed
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS bcfe_eco1: 31 passed; not applicable: levels, faults, record

The goals read ``cells_added`` 2 (at most 2), ``cells_removed`` 1 (at most
1), ``cells_moved`` 0 (at most 0) and ``nets_rerouted`` 6 (at most 12),
with ``bench_job_cycles`` 3,101 and the die at 7,005,643 um2. ``frozen``
kept ports, pins, pin order, outline, placement, clock tree, logic and
netlist with the two exceptions above. Every setup and hold figure of the
15 modes and corners (typical included) equals release 1.3's to the
picosecond: setup +0.0419 ns and hold +0.0908 ns at worst. Power is
67.9852 mW (67.9850 in release 1.3), the drop 3.27 mV on VDD (0.30%) and
3.68 mV on VSS (0.34%). The mean TCK arrival at its registers moved by
2.5 ps at slow (0.8236 to 0.8211 ns in func), the only clock figure that
the change touched beyond the fifth decimal. The DRC ran
862 KLayout rules with 0 markers, and the GDS holds every wire and cell of
the database. Part 0 of the extra rules ended at 12:04, 3 h 7 min after it
started, within the six hours of ``patience = 2``; part 4 (LU.c) ended at
11:20. The kit's density rules were not run, as in release 1.3, and the
block has no metal fill. ``--record`` added 16 rows under ``bcfe_eco1`` to
``runs/signoff.csv`` (``synth_cells`` 102,204, the patched copy's
netlist) and left release 1.3's rows as they were.

Final checks
------------

The ``make signoff`` target then ran ``make eco1-final-checks`` on the same
build, and every check and self-test passed; the target ended at 12:21 with
no error (3 h 51 min in all):

- ``check_floorplan.py``: pass on the ECO's final database (60.4%); its
  self-tests on release 1.3's placed database fail as they must.
- ``check_scan.py``: pass, 64 chains of 233 to 234 flops, 14,949 flops, 2
  lockup latches, now tracing the mux inverter in shift (it had failed six
  TAP flops as untraceable before it knew the mux); fails with a lockup
  latch bypassed.
- Scan shift simulation through the spreader, every chain and the
  compactor: pass (936 shift cycles); fails with two flops of chain 0
  swapped in its expectation.
- Four-state reset: passes on the patched RTL, the ECO's synthesized netlist
  (102,204 cells) and its final netlist; fails with the reset of
  ``res_last`` removed.
- ``check_targets.py``: pass, utilization 60.45%, hold buffers 3,699
  (60,385 um2, 2.66%), no signal wire above Metal5, three supply taps of
  each net on the north and south edges; each self-test fails.
- Abstract check: passes at both corners within 0.030 ns (``tap_out`` hold
  -0.0015 ns at slow, -0.0009 ns at fast); the self-test rejects the
  damaged slow view.
- The ECO's timing check fails, as it must, on the routed ECO with three
  times its extracted capacitance (``func at slow: setup -6.3149 ns, hold
  -1.0793 ns``).

Not run
-------

The release's own flow stages were not rebuilt from an empty folder in this
session. They are release 1.3's, whose second build from an empty folder
matched byte for byte (run record *Release 1.3: sign-off of 5beb6c4 with
the decks' patience doubled*), and none of their inputs changed. The ECO's
timing check and the sign-off time the slow and fast corners; the typical
corner is timed by the sign-off only. No chip-level timing with the new
views was run beyond the abstract check's one-instance top.

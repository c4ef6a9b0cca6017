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

==========================  ===============================================
part                        what it does
==========================  ===============================================
``eco/clock_invert.patch``  ``bcfe_clock_invert`` as ``u_inv``
                            (``sg13g2_inv_1``) and ``u_mux``
                            (``sg13g2_mux2_1``: A0 inverted TCK, A1 TCK,
                            S ``test_mode``), on a copy of the RTL in
                            ``build/bcfe_eco1/rtl/``
``eco/tap_test_mode.patch`` the ``tap`` test reads IDCODE with
                            ``test_mode`` high and checks that TDO then
                            moves on the rising edge of TCK, on a copy of
                            the bench
``flow/eco1.tcl``           route step: the xnor out, the two cells in,
                            placed by query, four nets rerouted; final
                            step: fill, antenna check, database, netlists
                            and LEF
``flow/eco1_timing.tcl``    every mode at both corners on the extracted
                            routes; fails on any negative slack
``flow/eco1.mk``            the stages, and the release's view rules on
                            the ECO's build folder
``signoff/bcfe_eco1.toml``  the same locked limits, ``[frozen]`` on the
                            release's final database, goals on the frozen
                            figures
==========================  ===============================================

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

To be filled in from the run of ``make signoff THREADS=8
SIGNOFF_FLAGS=--record``.

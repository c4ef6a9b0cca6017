Integration notes
=================

The chip places bcfe as a hard block, four times, between the sensor readout
on the west and the DMA on the east. Each slice is placed, routed, clocked,
reset and powered as below, and the block's own constraints assume these
rules. The views come from ``make handoff`` and are listed in the README, and
test access is described in *Production test*.

Outline and pins
----------------

The block is a rectangle of 3340.80 by 2097.90 um, with its origin at the
south-west corner. Signal pins are 0.2 by 1.0 um shapes at the die edge, and
the pin order file gives every pin with its edge, layer and centre, in order
along each edge.

=====  =========  ====  =================================  =====================================
edge   layer      pins  position along the edge (um)       interfaces, in order
=====  =========  ====  =================================  =====================================
west   Metal3     151   y 512.40 to 1583.40                sample stream, raw capture in
east   Metal3     329   y 496.86 to 1598.94                raw capture out, events, jobs, results
north  Metal4     1     x 1979.04                          ``core_clk``
north  Metal4     132   x 3253.92 to 3316.80               resets, ``axi_clk``, TAP, scan, AXI4-Lite
south             0                                        supply taps only
=====  =========  ====  =================================  =====================================

The west and east pins face the middle band between the SRAM rows, so the
raw bus and the streams run straight through to the neighbours. The chip
should route them on Metal3 or above and keep each neighbour's register
stage close to the edge, because the port budgets below give the outside
only what the block leaves.

The LEF abstract obstructs Metal1 to TopMetal1 over the whole outline. In the
abstracts of the power-grid and clock-tree databases of e2f4af8 it leaves out
a strip 10.71 um high along the south edge, which holds no shape of the block
there; the final abstract decides whether that strip stays free. TopMetal2 is free, so the chip's supply mesh and any over-the-block
signals on TopMetal2 can cross the block. The SRAMs inside block Metal1 to
Metal4 in any case, and the block's own signals already fill Metal5.

The block carries no metal fill, and its sign-off DRC did not run the kit's
density rules (release 1.3 prints "density was not checked"). Since the
abstract obstructs every metal, a chip fill that honours it leaves the
outline empty: where the chip's density check runs in windows over the
block, the block needs a fill step of its own first. That step is not built.

.. figure:: abstract.png
   :width: 100%

   The LEF abstract: obstruction grey, Metal3 pins blue, Metal4 pins green,
   VDD taps red and VSS taps black. Pins are drawn as marks several microns
   wide. Drawn by ``scripts/abstract_png.py`` from the abstract that the
   flow of e2f4af8 wrote on its power-grid database. Pins and taps do not
   move after that stage.

Supply pins
~~~~~~~~~~~

Each rail has six taps, three on the north edge and three on the south edge.
Every tap is a TopMetal1 shape 20 um wide and 10 um deep, on the block's
TopMetal1 stripe nearest each sixth of the core width. The chip joins them
from its TopMetal2 mesh with TopVia2 arrays.

====  ===============================  ===========================
net   tap centres, x (um)              tap centres, y (um)
====  ===============================  ===========================
VDD   897.58, 1897.58, 2897.58         19.49 (south), 2082.19 (north)
VSS   572.58, 1672.58, 2772.58         22.34 (south), 2078.78 (north)
====  ===============================  ===========================

Clocks
------

==========  ======================  =========  ===============================
clock       pin                     period     relation
==========  ======================  =========  ===============================
core_clk    north, x 1979.04 um     8.696 ns   main clock
axi_clk     north, x 3254.40 um     17.391 ns  half of ``core_clk``, in phase
jtag_tck    north, x 3255.36 um     50 ns      independent
==========  ======================  =========  ===============================

``core_clk`` and ``axi_clk`` must come from one source. ``axi_clk`` runs at
half the rate, and each of its rising edges falls on a rising edge of
``core_clk``. The register crossing between them has no synchronizers, so
the skew between the two clock pins, as the chip's tree delivers them, must
stay within 100 ps at every corner. The block's constraints add these 100 ps
to the setup and hold uncertainty of every crossing path in both directions.
Chip timing with the Liberty view does not see those paths, so this bound is
the only check on them.

``jtag_tck`` needs no relation to the other two. The MBIST run bit and status
cross between TCK and ``core_clk`` through two-flop synchronizers.

Port budgets count from the mean arrival of the port's clock at the block's
registers, not from the pin. The Liberty view already holds the insertion
delay in its arcs, so chip timing against the view needs no latency of its
own. A chip that balances its trees by hand needs the insertion delay and the
skew of each tree inside the block:

.. The table below is filled from the final stage's reports/clocks_slow.txt and
   clocks_fast.txt by scripts/clock_table.py.

Measured on the final database of release 1.6 (ECO 3, ``make
eco3-handoff`` at 8 threads in ``make signoff`` of 3bb9d2b, ``runs/release-1.6.rst``;
release 1.5's table was the same), with each corner's
parasitics at its sign-off scale (the nominal extraction times 1.12 at the
slow corner and 0.88 at the fast corner), without derates:

============  =========  ====================  ===============  ====================  ===============  ==========================
clock         registers  insertion, slow (ns)  skew, slow (ns)  insertion, fast (ns)  skew, fast (ns)  SRAM clock pins, slow (ns)
============  =========  ====================  ===============  ====================  ===============  ==========================
``core_clk``  14,780     3.599                 1.240            1.553                 0.531            2.408 to 3.533
``axi_clk``   91         3.868                 0.050            1.621                 0.022            none
``jtag_tck``  72         0.683                 0.033            0.319                 0.019            none
============  =========  ====================  ===============  ====================  ===============  ==========================

Insertion is the mean over the registers of each clock's rising edge, midway
between the early and late arrival. Skew is the spread of those arrivals. The
SRAM clocks are placed 0.5 to 0.8 ns ahead of the registers around them on
purpose, and the release flow's skew step delays the capture clocks of its
last setup misses behind clock buffers (163 buffers on the final database of
release 1.2, which releases 1.3 to 1.5 keep), which widens the ``core_clk``
spread.

Timing views
~~~~~~~~~~~~

The Liberty views describe func mode at the slow and the fast corner, one
corner a session. They are written from the routed block with its extracted
parasitics and built trees, so every arc holds the insertion delay from the
clock pin, and they are written without a driver on the clock pins, so the
chip's own tree is counted once. They hold no derates, because
``write_timing_model`` sets them aside, and on-chip variation on the block's
arcs is the chip's to apply. Input checks are single values taken at the slew
of an ``sg13g2_buf_4`` driver. Each clock-to-output arc is a table in load
built from the latest arrival at the port, so the view has no earliest
arrival, and a hold check against the view's outputs sees the latest one.
The views are written without the constraints' 20 fF output load, since
``write_timing_model`` otherwise counts it into every clock-to-output arc
under the chip's own load (0.07 to 0.10 ns at the slow corner, d94dbfb).

Each corner's view and SPEF hold the parasitics at that corner's sign-off
scale: the kit's extraction rules are nominal only, and sign-off times the
slow corner with 1.12 times their capacitance and the fast corner with 0.88.
Releases 1.4 and earlier wrote both SPEF files and both views at nominal RC,
which made the slow view early for setup and the fast view late for hold.

The abstract check reads the LEF and the Liberty views into a top that holds
only the block, sets the port budgets below and compares each interface's
worst slack with the block's own timing at the same corner, on the same
SPEF. The top's clocks must be propagated, because OpenSTA takes the view's
insertion off again for an ideal clock. On the hand-off database of release
1.6, every interface agrees within 23 ps at both corners (22.3 ps at
``tap_in`` setup, slow), and the check's tolerance is 30 ps. ``jtag_tdo``
hold reads 1.0902 ns in the view against the block's 1.0920 ns at the slow
corner, and 0.3787 against 0.3795 ns at the fast corner (``make
eco3-final-checks`` in ``make signoff`` of 3bb9d2b, run record *Release
1.6*).
Releases 1.2 and 1.3 had an xnor as the TAP's clock inverter, which gave the
latest TDO path more slew than the earliest, and their views read TDO hold 56
ps better than the block at the slow corner and 21 ps at the fast. A chip
built on those views should keep that much hold margin at TDO.

Resets
------

Each reset is active low. ``core_rst_n`` and ``axi_rst_n`` each pass a
two-flop synchronizer of both edges in their own clock, so their clocks must
run while they are low, and ``jtag_trst_n`` clears the TAP directly.

===============  ===================================  ============================================
reset            minimum length                       what it clears alone
===============  ===================================  ============================================
``core_rst_n``   4 ``core_clk`` cycles, then 512      segmenter, aligner, registers, raw bus and
                 cycles of channel-state sweep        MBIST control. The pore model is no longer
                 after release                        loaded, the event chunk is invalid, jobs
                                                      and results in flight are cut, and open AXI
                                                      transfers end with SLVERR.
``axi_rst_n``    4 ``axi_clk`` cycles                 the AXI slave, which drops any response it
                                                      owes. A register access that has already
                                                      reached the core completes there whole.
``jtag_trst_n``  50 ns, with TMS held at 1 across     the TAP, with IDCODE selected, and the
                 the release                          MBIST run bit, which ends a run as its
                                                      normal exit does.
===============  ===================================  ============================================

The slice's three DMA channels (events, jobs and results) must be reset
together with ``core_rst_n``. A core reset alone cuts any job or result in
flight, and the block cannot find a job boundary in the middle of the job
stream. After the release the loader expects a job header, and samples are
dropped and counted for the 512 cycles of the sweep.

No port accepts a transfer while the logic behind it is in reset.
``job_ready``, ``evt_valid`` and ``res_valid`` are low while the core's units
are in reset, from just after the fourth rising edge of ``core_clk`` after
``core_rst_n`` falls, and every unit leaves reset at the sixth rising edge
after it rises. The AXI ready outputs fall at the second rising edge of
``axi_clk`` after ``core_rst_n`` falls, no later than the units clear, and at
the third after ``axi_rst_n`` falls, one edge later if the reset falls
within an edge's setup and hold window. They stay low until the release has
passed the synchronizer and, after a core reset, until the units have left
reset. The response valid outputs fall with the ready outputs at an AXI
reset.

Streams
-------

Every stream runs on ``core_clk`` and follows the usual valid/ready rule. The
budgets are the outside's share of the cycle, counted from the mean clock
arrival at the block's port registers.

===================  =====  ===========  ===============================================
stream               edge   budget (ns)  latency and backpressure
===================  =====  ===========  ===============================================
samples in           west   3.5          No ready. At most one sample every two cycles,
                                         and samples that break this, or that arrive
                                         during the sweep or an MBIST run, are dropped
                                         and counted.
raw capture,         west,  3.9 in,      Exactly two register stages, so ``raw_out_*``
in to out            east   3.9 out      is ``raw_in_*`` two cycles later. No ready.
                                         ``raw_out_data`` holds while
                                         ``raw_out_valid`` is low.
events out           east   4.35         An event leaves once its closing sample has
                                         passed the state pipeline and the shared divide
                                         and square-root unit, which starts one event
                                         every 12 cycles. While ``evt_ready`` is low the
                                         16-entry queue fills, and events that close
                                         while it is full are dropped and counted.
jobs in              east   4.35         A header is taken once the last job's words
                                         are all in, event words at most one every four
                                         cycles, and reference words while the 128-base
                                         queue has room, which lets the next job in near
                                         the end of the current one. ``job_ready`` stays
                                         low at a header while ``CTRL.model_load`` is set
                                         or MBIST holds the block.
results out          east   4.35         A result leaves after its job's last band, as
                                         the traceback reads the finished buffer back,
                                         one word a cycle. Results leave in job order.
                                         A low ``res_ready`` stalls the traceback, and
                                         then the next job once both traceback buffers
                                         are in use.
===================  =====  ===========  ===============================================

The AXI4-Lite slave on ``axi_clk`` has a budget of 9.5 ns each way, and the
TAP 25 ns. ``jtag_tdo`` changes on the falling edge of TCK, and its budget is
timed from one falling edge to the next, so the chip must retime the block's
TDO on the falling edge, as a chip-level TAP that selects among block TDOs
does.

Power
-----

The block's limit is a static drop of 2% per rail at 1.25 times the power of
the sustained workload. That limit covers the whole path from the chip's
supply to the cells, since the chip mesh's drop to the taps and the block's
own drop add. The block's share is its measured drop scaled to 1.25 times the
workload power, and the rest is the chip mesh's.

=====================================  ==========================================================
figure                                 value
=====================================  ==========================================================
workload power, slow corner            68.0 mW, with the activity of the bench's workload run
                                       (all channels streaming, aligner saturated) on the final
                                       netlist. Measured by the sign-off power check on the first
                                       whole run (e73de41); 67.7 mW on release 1.0 (86a8edc) and
                                       67.9 mW on release 1.1 (69997fb); 67.985 mW on the
                                       signed-off releases 1.3 (5beb6c4) and 1.4 (8359dfb),
                                       67.986 mW on release 1.5 (a1398b5),
                                       67.980 mW on release 1.6 (3bb9d2b).
1.25 times the workload power          85.0 mW
block's own static drop                0.34% on VSS (3.68 mV) and 0.30% on VDD (3.27 mV) at the
                                       workload's power, from the six supply taps of each net with
                                       ideal supplies: the sign-off drop check of releases 1.3
                                       to 1.5, the same as release 1.1 (69997fb), whose limit
                                       there is 1.6%. Scaled to 1.25 times
                                       the workload (static drop goes with the current), 0.43%.
share left for the chip mesh           about 1.57%: 2% less the block's 0.43% at 1.25 times the
                                       workload
=====================================  ==========================================================

The worst points sit on the ``u_raw`` stage-1 clock buffers along the east
edge, between taps.

Scan and TAP
------------

- The eight ``scan_in`` pins feed the spreader and the eight ``scan_out`` pins
  come from the compactor. Both are active only while ``scan_en`` is high.
- A capture cycle pulses ``core_clk`` and ``axi_clk`` together, at their
  functional rates. ``jtag_tck`` is pulsed only in shift and in capture
  cycles of its own, with the other two clocks held low. The chip's test
  clock control must keep this rule, so that the two synchronizers between
  TCK and ``core_clk`` never capture on an edge that their source clock
  shares.
- TMS must be held at 1 across the release of ``jtag_trst_n``.

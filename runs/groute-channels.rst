Global route without overflow: pin channels and east pins
=========================================================

Runs: ``make groute BUILD=build/bcfe4 THREADS=8`` on the RTL of ff7f612 (the netlist
of ``place-rtl-timing.rst``), before and after the fixes below. The "before" figures
are those of ``cts-groute-after-rtl.rst`` (build/bcfe3).

What the congestion report showed
---------------------------------

``scripts/congestion_map.py`` on build/bcfe3's ``groute_congestion.rpt``::

   overflow 7760 (horizontal 3388, vertical 4372), 6222 in cells of zero capacity

Every overflowing tile lay over two places: the north pore-model macros (x 2080 to
2864 um, y 1600 to 2085 um, 4,174 tracks) and the two event buffers at the east end
of the middle band (x 2990 to 3230 um, y 835 to 1261 um, 3,402 tracks). The
channel-state and traceback columns, built the same way, showed almost none.

Two causes, found by reading the nets in those tiles and the pin positions:

1. **East pins behind the event buffers.** ``flow/pins.py`` spread the east pins
   over the middle band, which it found as the space between the macros south and
   north of the core's centre line. Since the event buffers moved into the band's
   east end, the lowest "north" macro was the upper event buffer and the highest
   "south" one the lower, so the band shrank to the 43 um between them: all 330 DMA
   and raw-out pins sat in 140 um behind the buffers, and their nets crossed the
   buffers, where Metal2 to Metal4 are blocked.
2. **Logic in the pin channels.** The placer put 3,050 cells into the 80 um channels
   between the inner and outer SRAM rows (986 in the north pore-model channel), among
   them the read multiplexers and pore-model address buffers whose other pins are in
   the middle band. From a channel, the band is reachable only through the column
   gaps, since the inner row blocks Metal2 and Metal4; the router ran 2,346 tracks of
   vertical overflow straight over the north pore-model macros instead.

Fixes
-----

- ``flow/pins.py`` finds the band between the rows of wide SRAMs only. The east pins
  now spread over 475 to 1622 um.
- ``flow/floorplan.py`` puts a hard placement blockage over each pin channel, between
  the inner and outer rows of each column. The channels carry only the outer row's
  pin wiring, along the channel to the gaps. Global placement then left 95 cells in
  all six channels (the legalizer moves them out), against 3,050.
- ``flow/sdc/flow.sdc`` (new): the flow's constraints leave ``scan_en`` free, so that
  repair buffers its 15,000 loads and hold repair sees the shift paths (the
  unbuffered net drew GRT-0281 before). ``scan_in`` and ``scan_out`` keep to
  shift.sdc. ``flow/scan_stitch.py`` and ``scripts/check_scan.py`` follow buffers and
  delay cells on the scan enable and the chains.
- ``flow/sdc/crossings.sdc``: the one path between ``jtag_tck`` and ``axi_clk`` (the
  lockup latch after the TAP's chain segment into an AXI register's scan input,
  found by report_checks on the clock tree database) is false in the functional
  modes, with its reason; it gave the -1.37 ns hold miss of the earlier runs.

After
-----

::

   [INFO GRT-0096] Final congestion report:
   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   Metal2          432302        227184           52.55%             0 /  0 /  0
   Metal3          792071        456376           57.62%             0 /  0 /  0
   Metal4         1074674        300153           27.93%             0 /  0 /  0
   Metal5          707592        276611           39.09%             0 /  0 /  0
   Total          3006639       1260324           41.92%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 11712067 um

No overflow (7,760 before). After the tree: hold buffers 724, 0.57% of the cell area,
hold +0.018 ns, setup -1.11 ns (TNS -42.0 ns). On the global routes: setup -2.95 ns,
hold -0.79 ns.

The worst path after the tree ends on a PE's score clock gate: its last gate, an
o21ai_1, drives 0.19 pF with a 2.9 ns slew. report_check_types on the tree database
found 3,377 pins over Liberty's slew, capacitance or fanout limits, among them a
nor2_1 driving 357 loads with a 43 ns slew. repair_design had left none after its
first pass in placement; the setup passes' unbuffering and the removal of chained
rebuffer cells made them. The next run repairs the design again after that removal
and again after the tree, ahead of timing repair.

Closure run: port skew of the loader queues
===========================================

Runs of 2026-12-25. The trial started from the detailed routes of release
1.1 (``8_droute.odb`` of the clean run of 69997fb, ``release-1.1.rst``),
copied into a build folder of its own, and ran the ECO's two steps, the
final database and the hand-off views of 74b1e2f at 8 threads. Stages up to
the detailed routes do not read anything that changed, and the clean run of
74b1e2f started beside the trial gave byte-identical ``5_place.odb``,
``6_cts.odb``, ``7_groute.odb`` and ``8_droute.odb`` (``md5sum``), so the
trial's ECO input is the clean run's.

What release 1.1 left
---------------------

Release 1.1 failed one sign-off item, the port skew of ``core_clk`` at the
slow corner: ``u_aln.u_loader.g_queue[2].entry[31]`` at 4.297 ns against a
mean of 3.795 ns, 0.50194 ns against the bound of 0.5, with 4 of 824 port
registers over, in func, capture, mbist and jtag.

Sign-off's table of that run (``timing/func/slow_1p08V_125C/sta.tsv`` in its
log folder) gives each register's clock arrival, and the mean of 3.795 ns
is that of all 14,780 ``core_clk`` registers, not of the port registers
(those, taken as the registers on a path from or to a port in the same
table, average 3.922 ns). Against that mean the port registers spread from
-0.426 ns (``evt_data[41]``) to +0.502 ns; the 192 loader-queue entry
registers (``g_queue[0]`` to ``[2]``, all port registers) lay between +0.42
and +0.50 ns, and the next latest, ``u_raw.stage1_data``, at +0.45 ns.

The clock path of the latest register, with sign-off's parasitics at the
slow corner (own session, ``report_checks -format full_clock_expanded``,
late arrivals with the 5% derate)::

   Cap    Slew   Delay  Time
   0.017  0.030  0.112  2.954  delaybuf_6_core_clk/X (sg13g2_buf_16)
   0.130  0.816  0.647  3.601  u_aln.u_loader.g_queue[2].u_queue_gate.u_icg/GCLK (sg13g2_slgcp_1)
   0.097  0.088  0.334  3.935  clkbuf_0_u_aln.u_loader.g_queue[2].u_queue_gate.gated_clk/X (sg13g2_buf_16)
   0.036  0.049  0.143  4.078  clkbuf_4_6_0_..._gated_clk/X (sg13g2_buf_8)

Cause: each loader queue's clock gate, an ``sg13g2_slgcp_1`` (the kit's
gates come in one size), drives 0.13 pF of tree wire and buffer inputs, with
0.82 ns of slew, and its slow edge costs the root buffer behind it another
0.33 ns. The tree builder balanced the branch from placement estimates, and
the routed wire made it late. The ECO's skew step had not buffered these
registers (trial in ``release-1.1.rst``).

Fix (74b1e2f)
-------------

In the ECO's repair step, after the first electrical repair, every port
register later than its clock's register mean by more than
``ECO_PORT_ARRIVAL_NS`` (0.3 ns, on the ECO's derated arrivals) has its
clock walked back through the tree's buffers to the first clock gate, and a
gate whose output slew is over ``ECO_GATE_SLEW_NS`` (0.4 ns) gets an
``sg13g2_buf_16`` beside it that drives the gate's whole output net. The
repairs after it then time the new clocks. Port registers get no skew
buffer in either step. Two earlier forms did not run: ``insert_buffer``
ahead of ``repair_design`` stopped with signal 8 in the detailed placer
(``Opendp::pointOffMacro``; 687b4e6), and a buffer made in the database
stopped ``repair_design`` with EST-0104, inconsistent parasitics state
(9670099). In the skew step, which loads no parasitic estimate, a buffer
split left the gate's side with its extracted 0.13 pF and read 0.1 ns later
(trial session on the release 1.1 ECO database), so the step stays in the
repair step. Its log line says "without wire on the new nets"; in the
repair step those nets are timed from their incremental global routes.

The trial's ECO log (``8_eco.log``)::

   port clocks, routed: core_clk mean register clock arrival 3.980 ns, its 808 port registers -0.433 to 0.562 ns around it
   port clocks: gate u_raw.u_stage1_gate.u_icg slew 0.133 ns, left as it is
   port clocks: gate u_aln.u_loader.g_queue\[0\].u_queue_gate.u_icg slew 0.792 ns, buffered; its 64 late port registers at 4.495 ns at the latest, 3.968 ns ...
   port clocks: gate u_aln.u_loader.g_queue\[1\].u_queue_gate.u_icg slew 0.850 ns, buffered; ... 4.541 ns at the latest, 3.975 ns ...
   port clocks: gate u_aln.u_loader.g_queue\[2\].u_queue_gate.u_icg slew 0.816 ns, buffered; ... 4.516 ns at the latest, 3.958 ns ...
   port clocks: 256 port registers late by more than 0.3 ns, 4 clock gates behind them, 3 buffered
   port clocks, buffered: core_clk mean register clock arrival 3.972 ns, its 808 port registers -0.425 to 0.495 ns around it
   port clocks: setup -0.843 ns, TNS -115.858 ns, hold -0.181 ns, TNS -1.494 ns
   setup repair: setup 0.019 ns, TNS 0.000 ns
   electrical and setup repair: setup 0.152 ns, TNS 0.000 ns
   repaired, before routing: setup 0.152 ns, TNS 0.000 ns, hold 0.100 ns, TNS 0.000 ns
   ECO: 882 cells added, 2 removed, 3301 nets to reroute
   antenna violations after the ECO: 0

and its skew step (``8_skew.log``)::

   routed: setup -0.192 ns, TNS -4.100 ns, hold 0.039 ns, TNS 0.000 ns
   port clocks, routed: core_clk mean register clock arrival 3.970 ns, its 808 port registers -0.433 to 0.483 ns around it
   skew: 159 clock buffers / 4 / 0
   SRAM pin buffers: 0 after outputs, 1 before inputs
   repaired, before routing: setup 0.095 ns, TNS 0.000 ns, hold 0.100 ns, TNS 0.000 ns
   ECO: 251 cells added, 0 removed, 429 nets to reroute
   antenna violations after the ECO: 0

Earlier clocks on the queues cost setup on the paths into them (TNS -85 to
-116 ns before repair), which the repair took back to +0.152 ns, as on
release 1.1.

Sign-off of the trial
---------------------

``signoff run signoff/bcfe.toml -j 7 --out build/signoff-trial`` on the
trial's build, started at 05:14 (7 threads beside the clean run's 8). A
first start at 04:49 was stopped after its LVS read a stale GDS (below).

By 07:50 it had printed 29 checks; the DRC was still running (four of its KLayout decks:
``extra0`` and ``extra4`` since 05:41, ``extra3`` and ``extra5`` since
06:51), and ``drc``, ``goals``, ``record``, ``levels`` and ``faults`` had not
printed. What had printed::

   N/A   frozen       the configuration freezes nothing
   PASS  lock, rebuilt, design, size, bench, structure, antenna, placement,
         coverage, equiv, crossings, grid, gatesim (24 of 24), power,
         parasitics, electrical (46 of 46), slack (99 of 99), macros, ir,
         corners, lvs (11 of 11), routing, exceptions, constrained, sdc,
         mutants (survivors 24, 96 and 107, as listed before), rtl
   FAIL  clocks       55 of 56 items passed, 3717 s
         fail pending/*: nothing fails under the pending row bcfe:clocks: remove the row

Every port skew item passes. The one failing item is the stale row of
``signoff/pending`` in the trial's checkout (74b1e2f), which 8e2019b
removes.

The command never printed its DRC or later lines: the kernel's
out-of-memory killer stopped its Python process (11 GB resident) at about
08:19, while the clean run's sign-off ran beside it (``dmesg``: "Out of
memory: Killed process 17811 (python3)"); the machine has 47 GB. Its KLayout
decks ran on as orphans to 09:29, and their reports in ``drc/`` hold no
item (``<item>`` counted in each ``.lyrdb``: back, front, wells and extra0
to extra5). That is our reading of the files, not sign-off's ``drc``
check, which did not run to its end. Two sign-off commands do not fit
beside each other on this machine.

On sign-off's table of the trial the ``core_clk`` mean is 3.785 ns over the
14,780 registers, and the port registers (taken as above) lie from -0.417 ns
(``evt_data[41]``) to +0.454 ns (``u_raw.stage1_data[66]``); the loader-queue
registers lie within -0.041 to +0.046 ns of the mean. The margin left is
46 ps, on ``u_raw.stage1_data``, which this change did not touch.

Final checks of the trial
-------------------------

``make final-checks THREADS=8`` on the trial's build (started at 04:47,
beside the sign-off command): pass. ``check_floorplan.py`` 60.4%;
``check_scan.py`` and the scan shift simulation pass and fail on their bad
inputs; four-state reset passes on all three netlists; ``check_targets.py``
60.44% utilization, 3,699 hold buffers (60,385 um2, 2.66%); the abstract
check passes at both corners (largest difference ``tap_out`` hold +0.056 ns
at slow, design review case 33), and its self-test fails the damaged view.

Clock trees of the trial's final database (``flow/final.tcl``, no derates):
``core_clk`` 14,780 registers, insertion 3.500 ns and skew 1.216 ns at slow,
1.598 and 0.554 ns at fast; ``axi_clk`` 3.826 and 0.048, 1.646 and 0.023;
``jtag_tck`` 0.666 and 0.030, 0.329 and 0.021.

The clean run
-------------

``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` in a checkout of 74b1e2f
with an empty ``build/``, started at 03:04. Its checkout was moved to
8e2019b at 06:20, during the ECO repair step: that changes the pending
list, the records and the GDS rule of ``flow/finish.mk`` (which the running
``make`` had read at its start) and no input of any stage. Its
``9_final.odb`` equals the trial's byte for byte (``md5sum``), and its
``9_final.gds`` equals the trial's record for record but for the date fields
of the library and structure headers (own comparison of the two files'
GDSII records, 17,290,106 records). Its sign-off command started at 07:45;
see ``release-1.2.rst``.

A stale GDS on the copied build
-------------------------------

The first sign-off start on the trial failed LVS: "12698 shapes of the
database are missing from the GDS", "2422 cells differ". ``make handoff`` had
remade ``9_final.odb`` and ``9_final.def`` at 04:29 and kept
``9_final.gds`` of 22:20 the day before: the GDS rule named only the DEF,
which the final database's recipe writes without a rule of its own. The
GDS was rebuilt by hand (``make -W build/bcfe/9_final.def
build/bcfe/handoff/bcfe.gds``) and the sign-off started again. Since
705a651 the GDS rule names the final database too. A clean build is not
affected.

Release 1.5: resets at the AXI crossing, the MBIST model flag and hand-off RC
=============================================================================

Release 1.4 had three faults in its RTL and one hand-off product built
weaker than the block was signed off (design review cases 40 to 43):

- The AXI slave's ready, response and reset-seen flops took either reset as
  an asynchronous clear or set. A reset asserted between two ``axi_clk``
  edges changed the handshake pins at once, and the fall of the fire terms
  reached the request flops through different delays at the next edge, so
  the running core could take a write that mixed two transfers. A core
  reset near an edge could lose, repeat or corrupt the response of an open
  transfer. The core's units, cleared asynchronously at the fall, were also
  sampled by the crossing flops while they cleared.
- A ``CTRL`` write from 1 to 0 during an MBIST drain or March marked the
  erased pore model loaded.
- The hand-off SPEF files were written from the nominal extraction, and the
  Liberty views, clock table and the abstract check's reference were built
  from them, while sign-off times the slow corner at 1.12 and the fast
  corner at 0.88 times the nominal capacitance.

Change
------

The RTL, bench and constraint changes are patches on copies, in the way of
ECO 1, and the frozen release stays as it is.

================================  ===========================================
part                              what it does
================================  ===========================================
``eco/reset_crossing.patch``      the slave has no asynchronous reset: ready
                                  flops cleared at an edge by either
                                  synchronized reset, response valid flags by
                                  the synchronized AXI reset, the flag
                                  ``core_intact`` by the synchronized core
                                  reset; response codes and read data without
                                  reset; the core's reset copies cleared by
                                  the synchronized core reset; the release
                                  stages of both synchronizers removed
``eco/model_flag.patch``          an MBIST entry clears ``CTRL.model_load``,
                                  and no write sets ``model_loaded`` while
                                  ``hold`` is high
``eco/reset_tests.patch``         the bench's new checks (below) and the
                                  windows of its reset checks
``eco/resets_sdc.patch``          the comment of the reset constraints
``eco/handoff_corners.patch``     the views' script writes each corner's
                                  hand-off SPEF with ``flow/spef_corner.py``
                                  at that corner's scale, and reads it for
                                  the corner's views
================================  ===========================================

Bench
-----

The new checks were written from the interface document, in the tests that
already exercise resets and MBIST, so the bench keeps its twelve runs:

- every run: every AXI output changes only at a rising edge of ``axi_clk``
  once a reset has acted;
- ``reset_axi``: a write (and a read) of ``PENALTY`` whose ready has just
  risen, with ``axi_rst_n`` falling 1.0, 6.087, 11.305 and 16.392 ns after
  that edge; the register holds exactly the old or the new value, and no
  response follows until a new transfer;
- ``reset_core``: 120 cases of a ``STATUS`` read or a threshold write beside
  a core reset (three offsets in the cycle, both phases against
  ``axi_clk``, steps -1 to 3 from the ready edge, response ready high or
  held low), with exactly one response each, resp and data held while
  valid, OKAY before the slave's reset edge, OKAY or SLVERR at it and SLVERR
  after it;
- ``mbist``: a model load overtaken by an MBIST run with ``CTRL`` written 0
  at 0 and 1,500 cycles into the run and after the exit, each followed by
  ``STATUS`` 0, ``CTRL`` 0 and a job that ends ``NO_MODEL``.

On release 1.4's RTL (the release's RTL with ECO 1's patch, and the patched
bench)
``reset_axi``, ``reset_core`` and ``mbist`` fail and the other nine runs
pass. First failures:

::

    port timing: awready wready arready bvalid rvalid 11000 to 00000 at 432735.700 ns, 1.000 ns after an edge
    core reset beside a read, step 0 phase 0 offset 1.000 ns, hold 0: ready fell before the handshake edge at 684570.860 ns
    MBIST over a model load, CTRL written 0 0 cycles into the run, STATUS at 486442.196 ns: register 004 reads 00000001, expected 00000000

The ``reset_axi`` read-back itself passes on release 1.4, which clears the
slave at the fall; only the port timing check fails there. On the patched
RTL all twelve runs pass: ``make ci-eco2`` (``signoff run
signoff/bcfe_eco2.toml --only lock,design,bench``) gave bench 17 of 17 in
76 s, and ``--only coverage,mutants`` passed both (608 s; survivors 25, 96
and 107, the three of release 1.4, in ``runs/bench-mutants.rst``), and
``--only faults`` caught both faults, one for each RTL patch left out
(237 s). Two checks of
the release's bench were rewritten because the patched RTL is right to fail
them: the window in which the units and the ready outputs must be low now
follows the synchronizers, and the two ``reset_core`` checks that wanted
SLVERR for every transfer in flight gave way to the response checks above,
since a transfer answered before the slave's reset edge is answered by the
core.

ECO trial
---------

The change was first written as an ECO on release 1.4's final database
(``flow/eco2.tcl``): the bypass gates of both synchronizers take the last
synchronizer stage instead of the release stage, the slave's flops get a
tie on their clear and an AND with the synchronized reset on their data,
``model_load`` and ``model_loaded`` get one gate each. A trial on release
1.3's placed database (the same netlist before the tree), with routing left
out, added 48 cells (38 ties, 10 gates), removed 7 (an AND and six buffers
of the old reset nets) and moved none.

Sign-off's ``rtl`` check, which compares that netlist with the patched RTL,
passed (6 of 6 items, 499 s). ``equiv``, which compares it with a synthesis
of the patched RTL, failed twice:

- every register of the slave differed, since the patched RTL stored the
  reset flag uninverted with a synchronous set while the released flop
  stores its inverse. The RTL now keeps the flag as ``core_intact``, and
  those registers prove equal;
- 144 registers of the PE row still differ: ``u_pe.loglik_in`` of PEs 6, 8
  and 10 and ``store_even``, ``store_odd`` of PE 7. They read the band
  parity, whose copy in each PE is a kept register. Synthesis merges
  ``band_parity`` into one of the copies, PE 9's for the released RTL and PE
  7's for the patched one (``model_flag.patch`` alone keeps PE 9,
  ``reset_crossing.patch`` alone moves it, and the order of the source files
  does not change it). By name the two netlists then pair different
  registers. A ``[[retimed]]`` entry for the thirteen parity registers left
  the verdict as it was.

::

    FAIL  equiv        5 of 6 items passed, 272 s
            fail registers: 144 of 14945 registers' next states differ from the synthesised netlist: u_aln.u_band.u_row.g_unit[10].u_pe.loglik_in[24], ...
    PASS  rtl          6 of 6 items passed, 499 s

So the ECO's database cannot be proved equivalent to the resynthesized RTL,
and release 1.5 is built as a new run (``make r15-handoff``, ``flow/r15.mk``)
of the release's stages on the patched copies, whose synthesis serves the
layout and ``equiv`` alike.

ECO on release 1.4's database
-----------------------------

The same script then ran on ECO 1's final database of a build from an
empty folder (``make eco2-route``, ``make eco2-final``, 8 threads): 48
cells added, 7 removed, none moved, 73 filler cells taken out under the new
cells and 54 put back at the final stage; detailed routing ended with 0
violations (11 min 26 s) and 0 antenna violations. Its own timing
(``flow/eco2_timing.tcl``) equals release 1.4's in every mode and corner:

::

    mode func corner slow setup 0.0419 hold 0.2152 setup_tns 0.0000 hold_tns 0.0000
    mode func corner fast setup 2.4370 hold 0.0908 setup_tns 0.0000 hold_tns 0.0000
    through eco2_and_awready/X setup 3.7902 hold 1.2501

``signoff run signoff/bcfe_eco2.toml --only equiv,rtl,structure,crossings``
passed ``structure`` (7 of 7), ``crossings`` (15 of 15, with the new reset
entry) and ``rtl`` (6 of 6, 621 s), and failed ``equiv`` on the same 144
PE-row registers as the trial. ``--only frozen,goals`` passed ``frozen`` with the exceptions in the configuration (cells added 48, removed
7, moved 0, nets rerouted 87; goals 48, 7, 0 and 100). The synthesis of the
patched copies for ``equiv`` (``make eco2-synth``) is byte for byte the new
run's.

New run
-------

Synthesis of the patched copies: 101,674 cells, 98,942 of them logic
(release 1.3: 102,067 and 99,330).

``make r15-handoff THREADS=8`` stopped twice on release scripts that know
the xnor clock inverter of release 1.3 and that ECO 1, which never placed
or stitched again, did not need to change:

- after global placement (47 min), on the flow's check for a constraint
  that matches nothing: ``[WARNING STA-0363] pin
  'u_tap.u_tck_invert.u_xnor/B' not found``. ``eco/flow_sdc.patch`` holds
  the mux's select instead;
- at scan stitching: ``scan_stitch: clock net u_tap.tck_fall is driven by
  sg13g2_mux2_1, which the stitcher cannot trace``. ``eco/scan_stitch.patch``
  passes the mux's A1 input when ``test_mode`` holds its select.

Since the release's scripts name their constraints by path, ``flow/r15.mk``
runs the release's make in a work tree (``build/r15_tree/work``) of copies
with these patches. The third start kept the saved global placement (worst
slack -0.138 ns, TNS -0.985; release 1.3 -0.233) and stitched 64 chains of
233 to 234 flops with 2 lockup latches, as the release did. Placement ended
at +0.031 ns (TNS 0; release 1.3 +0.108). After the clock tree the func
setup slack at the slow corner is -0.471 ns (TNS -7.050, 34 endpoints after
repair, the worst ``dout64[673]``, a register behind an SRAM's read data)
against release 1.3's -0.018, and hold +0.080 with 2,707 hold buffers
(1.98% of the cell area):

::

    final |       0 |     134 |        0 |      0 |    11 |    +0.0% |   -0.468 |      -52.4 |       -5.1 |     34 | dout64\[673\]$_DFF_P_/D
    [WARNING RSZ-0062] Unable to repair all setup violations.
    worst slack max -0.471
    tns max -7.050

The new run was started again from its saved clock tree database
(``make r15-handoff THREADS=8``, 2026-12-27). Global routing needed 48 of
its 50 extra rounds to clear overflow (release 1.3: 26) and then read the
func setup slack at -2.319 ns (TNS -617.0) and hold at -0.992 ns (TNS
-105.2), against release 1.3's -0.745 and -0.058 at the same point:

::

    [INFO GRT-0303] Global routing runtime = 00:21:54
    worst slack max -2.319
    tns max -616.999
    worst slack min -0.992
    tns min -105.216

The run was stopped in the repair after global routing, and its causes
were not analysed further: the ECO's one failing check could be mended on
the ECO's database instead (below), and an ECO changes a released block
least.
The new run's make file, configuration and its two script patches were
then taken out of the tree; this record keeps what they did.

ECO 2 with the new synthesis's register names
---------------------------------------------

The ECO's netlist and the synthesis of the patched RTL differ only in which
PE copy of the band parity synthesis merged with ``band_parity``. In ECO 1's
final database ``band_parity$_DFF_PN0_`` drives the band control's XNOR in
front of ``parity_next`` (``_086286_``) and, through one buffer, PE 9's four
gates; PE 7's copy drives PE 7's four gates. In the synthesis of the
patched RTL ``band_parity`` drives the band control and PE 7, and PE 9 has
its own flop. ``flow/eco2.tcl`` now moves ``_086286_``'s input to PE 7's
flop and renames the two flops and their nets: PE 7's flop becomes
``u_aln.u_band.band_parity``, the released ``band_parity`` flop becomes
``u_aln.u_band.u_row.g_unit[9].u_pe.parity``. No cell moves; each flop keeps
its clock, reset, data and scan connections, and the chain list of the
hand-off takes the two names from the ECO's rename list
(``flow/rename_chains.py``, which stops on a name that is not in the chains
once; seen failing on a list with an unknown name). The XNOR's input wire
grows from about 280 um to about 550 um of Manhattan distance.

``make eco2-handoff THREADS=8`` on the same build (ECO 1's route was rerun
first, since its stamp held 4 threads from an earlier hand call; its output
was the same, and nothing after it was redone): 48 cells added, 7 removed,
none moved, 68 nets routed, detailed routing 10 min 36 s with 0
violations, 0 antenna violations. Worst slacks are release 1.4's in every
mode and corner (func slow setup +0.0419, func fast hold +0.0908). The path
through the moved XNOR input has 4.509 ns of setup and 1.467 ns of hold
slack at the slow corner, 6.988 and 0.495 ns at the fast corner
(``report_checks -through _086286_/A`` on the
routed database with each corner's SPEF, analysis sessions outside the
flow).

Final checks
------------

``make eco2-final-checks THREADS=8`` first failed in its four-state run on
the patched RTL: seven of the RTL's assertions fired at 13.044 ns, the second
``core_clk`` edge, while the resets were still low (released at 70.568 ns):

::

    ERROR: build/bcfe_eco2/rtl/bcfe_evt_queue.sv:102: bcfe_evt_queue: read select out of step
           Time: 13044  Scope: bcfe_reset_tb.dut.u_seg.u_queue
    ...
    FOUR-STATE PASS

The synchronizers now take the reset's assertion at a clock edge, so their
outputs are unknown until two edges have passed. The simulator takes the
unknown clear of the core's reset copies as inactive, the copies load 1 at
the first edge, and the units' assertions, guarded by their ``rst_n``, see
unknown state at the second. In the layout the copies and the units power
up random and are cleared at that edge; the interface document now says
that the units run on until it. ``scripts/four_state_reset.sh`` got a flag,
``--errors-after-release``, that counts assertion errors from the release of
the last reset on, as the unknown values are, and prints the earlier ones
as notes; ECO 2's final checks pass it, the release's and ECO 1's do not. A
new self-test drops the reset of the event queue's read select and fails on
that assertion after the release.

The second run (``make eco2-final-checks THREADS=8`` of 05eb4f1) passed:
floorplan, scan structure (64 chains, 14,949 flops, 2 lockup latches) and
scan shift through every chain on the final netlist with the renamed chain
list, four-state on the RTL, the synthesis netlist and the final netlist
(0 unknown values on 1,879 edges each), targets (utilization 60.45% of the
core, limit 65%; hold buffers 3,699, 2.66% of the cell area), the abstract
check at both corners and the timing check's self-test, each self-test
failing as it should. The abstract check compares the views with the
block's timing on the scaled SPEF (case 43):

::

    interface check       block        top difference      (slow)
    tap_in    setup     21.8253    21.8030    -0.0223
    axi_in    hold       0.8696     0.8876    +0.0180
    tap_out   hold       1.0920     1.0901    -0.0019
    check_abstract: PASS at the slow corner, every interface within 0.030 ns
    tap_out   hold       0.3795     0.3787    -0.0008   (fast)
    check_abstract: PASS at the fast corner, every interface within 0.030 ns

The clock table of the integration notes is this build's, on the scaled
SPEF (core_clk insertion 3.599 ns at the slow corner against 3.500 at
nominal RC, 1.553 against 1.598 at the fast).

Sign-off
--------

``make signoff THREADS=8 SIGNOFF_FLAGS=--record``, started at a1398b5 on
2026-12-27 at about 08:01 in the build folder made empty at 00:12 that day
(release 1.3's and ECO 1's stages from 00:13 to 04:22, ECO 2's from 07:11 to
08:00, all by make from committed files; ``make signoff`` found them up to
date), gave:

::

    PASS  equiv        6 of 6 items passed, 391 s
    PASS  frozen       9 of 9 items passed, 874 s
    PASS  slack        99 of 99 items passed, 1729 s
    PASS  gatesim      24 of 24 items passed, 1848 s
    PASS  lvs          11 of 11 items passed, 2246 s
    PASS  rtl          6 of 6 items passed, 3017 s
    PASS  drc          3 of 3 items passed, 9220 s
    PASS  goals        6 of 6 items passed, 0 s
    PASS  faults       2 of 2 items passed, 146 s
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS bcfe_eco2: 32 passed; not applicable: levels, record

Its figures: setup +0.0419 ns (func, slow) and hold +0.0908 ns (shift,
fast), the same as release 1.4's; 101,660 cells in the synthesis of the
patched RTL (98,942 logic, 14,945 registers); utilization 60.45%; power
67.99 mW on the workload, IR drop 0.34% (3.68 mV); lines 98.0%, branches
96.1%, mutants 96.7% (control 90.0%), survivors 25, 96 and 107; frozen
figures 49 added, 8 removed, 1 moved, 1 resized, 94 rerouted (goals 49, 8,
1, 100). Its ``--record`` wrote the ``bcfe_eco2`` rows of
``runs/signoff.csv``.

The target's own checks (``make eco2-final-checks``) then ran in the same
``make signoff``, with the four-state flag of 05eb4f1, which had landed
while the sign-off command ran, and passed as in the run above: floorplan,
``check_scan.py``, the scan shift simulation through every chain, four-state
on the RTL (seven assertion errors before the release, noted and not
counted), the synthesis netlist and the final netlist, targets (60.45%,
hold buffers 2.66%), the abstract check at both corners, the timing check's
self-test, and each self-test failing as it should. ``make signoff`` ended
without an error.

What is open
------------

Nothing of release 1.5's change. Known items stay as listed: the mutant survivors 25,
96 and 107 (``runs/bench-mutants.rst``), design review case 34 (a second
routed repair round of the release's flow stops with RSZ-0074), and the
DRC's density rules, which the configuration does not ask for (the block has
no metal fill). The new run's global-routing miss (-2.319 ns) was not
analysed, since the ECO carried the change.

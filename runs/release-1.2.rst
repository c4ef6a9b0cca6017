Release 1.2 candidate: sign-off from a clean checkout of 74b1e2f
================================================================

Run: ``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` in a checkout of
74b1e2f with an empty ``build/``, on 2026-12-25, started at 03:04. The
checkout was moved to 8e2019b at 06:20, during the ECO repair step; that
commit changes only the pending list (the port skew row goes), the records
and the GDS rule of ``flow/finish.mk``, which the running ``make`` had read
at its start, and no input of any stage. Stage ends: placement 04:05, clock
tree 04:16, global routes 04:29, detailed routes 05:53, ECO repair step
07:06, skew step and final database 07:28; the sign-off command started at
07:45.

Every stage up to the detailed routes gave a database byte-identical to
release 1.1's (``md5sum`` of ``5_place.odb``, ``6_cts.odb``,
``7_groute.odb``, ``8_droute.odb``), so the stage figures to there are
those of ``release-1.1.rst``. The ECO steps and the final database are
those of the trial in ``closure-4.rst``: ``9_final.odb`` is byte-identical
to the trial's, and ``9_final.gds`` equal to it but for the date fields.

=============  ========  ===========  ========  ==========================================
stage          WNS (ns)  TNS (ns)     hold      other
=============  ========  ===========  ========  ==========================================
placement      +0.108    0                      as release 1.1
clock tree     -0.018    -0.018       +0.075    as release 1.1
global route   -0.092    -0.596       -0.058    overflow 0, as release 1.1
detail route   -0.993    -85.388      -0.181    the ECO's timing of its extraction
ECO repair     +0.152    0            +0.100    before routing; 3 port clock buffers, 882
                                                cells added, 3,301 nets rerouted
ECO, routed    -0.192    -4.100       +0.039    the repair step's routes, extracted
ECO skew       +0.095    0            +0.100    before routing; 163 clock buffers, 251 cells
                                                added, 429 nets rerouted
final                                           60.44% utilization, 3,699 hold buffers
                                                (60,385 um2, 2.66%)
=============  ========  ===========  ========  ==========================================

Verdict lines
-------------

By 09:35, when the session had to land, the command had printed 29
checks, every one passing, and the DRC was still running (its KLayout decks
``extra0``, ``extra4`` and ``extra5`` and the kit's main deck for
``wells``); ``drc``, ``goals``, ``record``, ``levels`` and ``faults`` had
not printed. The session ends before the command can, so this run has no
verdict, and ``runs/signoff.csv`` is not renewed from it. What had
printed::

   N/A   frozen       the configuration freezes nothing
   PASS  lock, rebuilt, design, size, bench (17 of 17), structure, placement,
         antenna, coverage, equiv, crossings, grid, gatesim (24 of 24), macros,
         parasitics, electrical (46 of 46), slack (99 of 99), corners, power,
         lvs (11 of 11), ir, exceptions, constrained, clocks (55 of 55), sdc,
         routing, mutants (survivors 24, 96 and 107, as listed before), rtl

Port skew on sign-off's table of this run (own reading of
``timing/func/slow_1p08V_125C/sta.tsv`` in its log folder): ``core_clk``
mean 3.785 ns over its 14,780 registers, port registers from -0.417 ns
(``evt_data[41]``) to +0.454 ns (``u_raw.stage1_data[66]``). Static drop
(``ir/VDD.voltage.csv`` and ``ir/VSS.voltage.csv``): 3.27 mV on VDD (0.30%)
and 3.68 mV on VSS (0.34%), as on release 1.1.

Final checks
------------

``make final-checks THREADS=8`` was started by hand at 09:08 in the same
checkout on the same build, beside the sign-off command (the ``make
signoff`` target runs it again after the command), and passed by 09:30:
``check_floorplan.py`` 60.4% with its three self-tests failing as they
must; ``check_scan.py`` and the scan shift simulation through every chain
pass and fail on their bad inputs; four-state reset passes on the RTL, the
synthesized and the final netlist; ``check_targets.py`` 60.44%, 3,699 hold
buffers (60,385 um2, 2.66%); the abstract check passes at both corners, and
its self-test rejects the damaged view.

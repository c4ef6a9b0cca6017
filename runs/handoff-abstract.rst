Abstract check on the clock-tree database of e2f4af8
====================================================

No final database of the current flow existed, so the hand-off steps were
tried on the clock-tree database of e2f4af8, built with ``make cts
THREADS=4``. The final stage's corner and Liberty sessions ran on a copy of
it with ``estimate_parasitics -placement`` in place of the extracted SPEF,
and ``scripts/check_abstract.tcl`` compared the views with the block at both
corners. Every figure here rests on placement parasitics and is an estimate
for the routed block.

The flow's own figures at that stage::

   worst slack max -0.446
   tns max -18.778
   worst slack min -0.042

The stitch of that run wrote a chain order and codec equal, byte for byte, to
the ones committed under ``handoff/``, and ``flow/pin_order.py`` on its
database gave the committed pin order. ``signoff run signoff/bcfe.toml --only
rebuilt`` against these built copies passed 3 of 3, and failed on a built pin
order with two lines swapped::

   FAIL  rebuilt      2 of 3 items passed, 0 s
           fail handoff/pin_order.txt: differs from build/bcfe/handoff/pin_order.txt

What the first check showed
---------------------------

The first version of the check failed on every interface, by 3 to 4 ns. The
worst ``smp_valid`` path in the top showed the cause::

   8.4345 ^ u_bcfe/core_clk (bcfe)
  -2.9532    5.4813   macro clock tree delay
   2.2197    7.7010   library setup time

The view gives each clock pin its tree as ``min_clock_tree_path`` and
``max_clock_tree_path``, and OpenSTA takes that insertion off again for an
ideal clock. With the top's clocks propagated, as on a chip, two smaller
faults remained. ``write_timing_model`` sets the derates aside, so the view is
nominal while the block's figures were derated. And the view's trees start at
undriven clock pins, while the block's reference registers were measured with
the SDC's ``sg13g2_buf_8`` on the clock ports, which put every ``core_clk``
interface 0.10 to 0.14 ns off. The final stage now takes the port slack
without derates and writes the reference registers from the Liberty session.
Inputs that reach no endpoint (``s_axi_araddr[1:0]``, ``scan_in`` in func)
read as none on both sides, because OpenSTA gives them a slack of minus their
arrival.

Result
------

Worst slack per interface, block against top, in ns (slow corner):

=========  =====  ======  ======  ==========
interface  check  block   top     difference
=========  =====  ======  ======  ==========
sample     setup  3.2855  3.2804  -0.0051
raw_in     setup  0.9946  0.9756  -0.0190
raw_out    setup  3.5389  3.5269  -0.0120
dma_out    setup  1.7652  1.7470  -0.0182
axi_out    setup  6.4268  6.3475  -0.0793
tap_out    hold   0.9668  1.0704  +0.1036
=========  =====  ======  ======  ==========

The ``core_clk`` interfaces agreed within 19 ps at the slow corner and 30 ps
at the fast corner. The small ``axi_clk`` and ``jtag_tck`` trees differed by
up to 104 ps, the largest at TDO's hold, where the view keeps only the latest
clock-to-output arrival. Why ``axi_out`` setup reads 79 ps worse in the top
was not found. The tolerance is 120 ps, and both corners pass.

The self-test's copy of the slow view, with the clock-to-output tables of
``raw_out_valid`` scaled by 1.5, failed as it must::

   raw_out   setup      3.5389     1.5964    -1.9425
   FAIL raw_out setup slack in the top is 1.5964 ns against the block's 3.5389 ns at the slow corner

A clock file without ``axi_clk``, a port file without ``job_last`` and a
missing view each stopped the check with status 2, and a LEF without its
Metal5 obstruction failed it. The func SDC written by the mode step keeps the
``-reference_pin`` of every port budget.

Not run
-------

The GDS, netlists, SPEF and ``make handoff`` as a whole, which need a routed
final database. The figures above must be taken again on the next whole run.

Causes of the ``tap_out`` hold difference
-----------------------------------------

Release 1.0 failed the check at the slow corner on ``tap_out`` hold only:
1.176 ns in the top against the block's 1.040 ns. The final-checks of
release 1.1 (clean run of 69997fb, ``release-1.1.rst``) failed the same way,
1.1897 ns against 1.0503 ns, and their table showed that every output
interface, not only TDO, read late in the top, at both corners::

   interface check       block        top difference     (slow)
   raw_out   setup      2.5853     2.4880    -0.0973
   raw_out   hold       0.4740     0.5618    +0.0878
   dma_out   setup      1.9079     1.8427    -0.0652
   axi_out   setup      6.0977     6.0105    -0.0872
   tap_out   setup     22.2871    22.1943    -0.0928
   tap_out   hold       1.0503     1.1897    +0.1394

The inputs agreed within 21 ps. Two causes were found.

Output load counted twice
~~~~~~~~~~~~~~~~~~~~~~~~~

On ``raw_out_data[23]`` the block's latest rise arrives at 4.0463 ns with
22.6 fF on the pin (the constraints' 20 fF and 2.6 fF of wire), while the
view's table gives 4.0391 ns at its first index, 1 fF: the view already holds
the constraints' load, and the top adds its own 20 fF to it. A two-cell block
in ``sta`` (a flop and a ``buf_1`` into an output with a hand-written SPEF of
2.6 fF) did the same: with the 20 fF ``set_load`` in the session the top's
setup slack was 49.4379 ns against the block's 49.5292 ns; a ``set_load 0``
just before ``write_timing_model`` changed nothing in the view, and with no
output load in the session the top read 49.5293 ns. Without the SPEF, block
and top agreed. The final stage's Liberty session now reads the functional
constraints with ``set_load`` left out, as it leaves out the clock ports'
drivers.

Tried on the final database of release 1.1 (the fixed Liberty session of
``flow/final.tcl``, run by hand on that database and its SPEF for each corner,
and ``scripts/check_abstract.tcl`` against the run's own port figures), the
check passes at both corners; the largest differences left are ``tap_out``
hold, +0.0559 ns at slow and +0.0209 ns at fast, and every other interface is
within 0.021 ns. The self-test's damaged copy of the new slow view fails on
``raw_out`` setup (0.6638 ns against 2.5853 ns), as it must.

TAP clock inverter
~~~~~~~~~~~~~~~~~~

What is left at ``tap_out`` hold comes from the TAP's clock inverter,
``u_tap.u_tck_invert.u_xnor`` (``sg13g2_xnor2_1``, with ``test_mode`` at 0 by
case analysis). It was looked for on the clock-tree database of the same run,
in two sessions built as the final stage's corner and Liberty sessions, with
``estimate_parasitics -placement`` in place of the SPEF and no derates, at
the slow corner. The earliest and latest paths from TCK's falling edge to
``jtag_tdo`` are the same cells; they part at the xnor::

   early: 0.1313 ns slew  u_tck_invert.u_xnor/Y ... 1.8768 v jtag_tdo (in the Liberty session)
   late:  0.2712 ns slew  u_tck_invert.u_xnor/Y ... 1.9790 ^ jtag_tdo

The delay through the xnor is 0.2419 ns on both paths, but OpenSTA gives its
output twice the slew on the late path, and the clock buffer, the TDO flop
and the output buffers behind it carry the difference on. The view keeps the
latest arrival only, so the top's TDO hold reads the late path. Disabling the
xnor's default (unconditional) arcs with ``sta_cond_default_arcs_enabled 0``
changed nothing (late slew 0.2706 ns). The probe
``tests/cases/clock_invert_slew.tcl`` shows it on two kit cells alone
(``sta``, slow corner, 18 fF on the clock net)::

   clock_invert_xnor  clock pin slew rise min 0.1501 max 0.3070 ns, arrival rise min 25.3507 max 25.3507 ns
   clock_invert_mux   clock pin slew rise min 0.1494 max 0.1496 ns, arrival rise min 25.3442 max 25.3442 ns

An inverter with a ``sg13g2_mux2_1`` (test mode on the select) gives the same
arrival with one slew. Changing the cells of ``bcfe_clock_invert`` changes
the netlist and needs a whole run; it was not made, and the 0.056 ns it
leaves is within the tolerance.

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

Cause of the ``tap_out`` hold difference
----------------------------------------

Release 1.0 failed the check at the slow corner on ``tap_out`` hold only:
1.176 ns in the top against the block's 1.040 ns. The cause was looked for on
the clock-tree database of the clean run of 69997fb (8 threads, 2026-12-24),
in two sessions built as the final stage's corner and Liberty sessions, with
``estimate_parasitics -placement`` in place of the extracted SPEF and no
derates, at the slow corner. Both gave ``jtag_tdo`` a hold slack of 1.037 ns.
The earliest and latest paths from TCK's falling edge to the pin are the same
cells; they part at the TAP's clock inverter, ``u_tap.u_tck_invert.u_xnor``
(``sg13g2_xnor2_1``, with ``test_mode`` at 0 by case analysis)::

   early: 0.1313 ns slew  u_tck_invert.u_xnor/Y ... 1.8768 v jtag_tdo (in the Liberty session)
   late:  0.2712 ns slew  u_tck_invert.u_xnor/Y ... 1.9790 ^ jtag_tdo

The delay through the xnor is 0.2419 ns on both paths, but OpenSTA gives its
output twice the slew on the late path, and the clock buffer, the TDO flop
and the output buffers behind it add the difference up. ``write_timing_model``
keeps the latest arrival, so the view's fall arc at the top's 20 fF load reads
about 1.96 ns against the earliest 1.877 ns: the top's hold is 0.085 ns too
good at this stage, and it was 0.136 ns on the routed database of release 1.0,
over the tolerance of 0.12 ns. Disabling the xnor's default (unconditional)
arcs with ``sta_cond_default_arcs_enabled 0`` in the Liberty session changed
nothing (late slew 0.2706 ns).

The probe ``tests/cases/clock_invert_slew.tcl`` shows it on two kit cells
alone (``sta``, slow corner, 18 fF on the clock net)::

   clock_invert_xnor  clock pin slew rise min 0.1501 max 0.3070 ns, arrival rise min 25.3507 max 25.3507 ns
   clock_invert_mux   clock pin slew rise min 0.1494 max 0.1496 ns, arrival rise min 25.3442 max 25.3442 ns

An inverter with a ``sg13g2_mux2_1`` (test mode on the select) gives the
same clock arrival with one slew, so the earliest and latest TDO arrivals
meet and the view's single arc serves both checks. That is the fix: a
change of the kit cells in ``bcfe_clock_invert`` and of the case-analysis pin
in the flow constraints. It changes the netlist and needs a whole run; it
was not made in the run of 69997fb.

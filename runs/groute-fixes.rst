Global routing after the sign-off fixes: TAP clock, MBIST pattern, slew limit
=============================================================================

The clean sign-off run of bc47aa7 (``signoff-clean.rst``) failed shift setup
at the TAP's falling-edge chain heads and func setup on paths into the SRAMs,
where the input slew also broke the macros' 0.595 ns limit. Three changes
followed, and each was judged on placement or global routing before any
further routing.

Changes
-------

1. **TAP clock (264c678).** TDO, the instruction latch and the MBIST run bit
   are clocked through an XNOR with ``test_mode``, so in test mode they take
   the rising edge of TCK. The stitcher and ``check_scan.py`` trace the clock
   through that XNOR as a buffer when its other input is ``test_mode``.
2. **MBIST pattern (9911466).** Fourteen copies of the write-pattern flop, one
   per macro, in place of one flop driving all 800 ``A_BIST_DIN`` pins.
   Pipelining every BIST input in the wrappers instead passed the bench but
   added about 930 cells, and the synthesized netlist has room for only 451
   under the size check's 96,000. The copies give 95,875 cells.
3. **Slew limit (3def089, then 0ab5727).** The flow SDC sets a maximum
   transition for repair, first 1.0 ns and then 0.55 ns.

Runs
----

All from the synthesized netlist of 9911466. Figures are func setup at the
slow corner with the flow constraints, from each stage's log. The clean run's
figures are at 8 threads, the others at the count given.

==========================  =======  =============  ============  ==========  ========  =========
run                         threads  placement      clock tree    global      overflow  hold
                                     WNS / TNS      WNS / TNS     WNS / TNS             (groute)
==========================  =======  =============  ============  ==========  ========  =========
bc47aa7 (clean run)         8        -0.439 / -3.3  -0.740 / -28  -1.89 / -903  0       -0.203
fixes 1, 2 and 1.0 ns       6        -0.797 / -8.1  -1.019 / -26  stopped      69
fixes 1 and 2               4        -0.061 / -0.4  -0.847 / -21  -1.71 / -585  0       -0.081
fixes 1, 2 and 0.55 ns      4        +0.068 / 0     -0.446 / -19  -1.29 / -483  0       -0.315
==========================  =======  =============  ============  ==========  ========  =========

The run with the 1.0 ns limit stopped in global routing with 69 overflows in
45 gcells near the event-queue macros at the east edge (x 2990 to 3230 um, y
1000 to 1100 um). The run without a limit, from the same netlist at another
thread count, routed without overflow, so the cause is not shown to be the
limit. The 0.55 ns run also routed without overflow.

On the global routes, timed with OpenSTA by a short script of ours in the
func mode of sign-off (propagated clocks, global-route parasitics):

- Shift setup is +2.923 ns with no failing endpoint on the run with fixes 1
  and 2 (the clean run's sign-off: -3.113 ns at 7 pins).
- No path to ``A_BIST_DIN`` fails any more. With the slew limit, no SRAM input
  path is among the worst groups either. What is left is logic depth: the
  band's add-compare-select (552 endpoints, to -1.29 ns), the segmenter's
  window (211, to -1.25 ns) and the divider and square root (to -0.92 ns).
- Slew, capacitance and fanout misses at the slow corner: 821 pins with fixes
  1 and 2 (all but 12 at SRAM pins, 215 of them ``A_DOUT`` capacitance), 580
  with the 0.55 ns limit (570 at SRAM pins, 198 ``A_DOUT``).

The 0.55 ns limit stays. Outer-row ``A_DOUT`` capacitance is not touched by
any of these changes and stays open. The detailed route, ECO and sign-off of
this configuration are the next run; see ``runs.rst`` for how far it got.

First whole sign-off run
========================

Run: ``signoff run signoff/bcfe.toml -j 8 --record`` on build/bcfe4 (flow of
commit 99e2390 through detailed routing, then flow/eco.tcl of 7274ccd run by
hand, which also cut back 78 Metal5 straps that touched the other supply).
Verdict line::

   SIGNOFF FAIL bcfe (not signed off): 21 passed; failed: crossings, antenna, drc, slack, clocks, electrical, constrained, exceptions

Passed: lock, design, size, structure, bench, placement, coverage, equiv, grid,
parasitics, corners, power, macros, lvs, gatesim (24 of 24, MBIST run included,
on the synthesized and final netlists), sdc, ir, routing, rtl, mutants. Each
failure is a row in signoff/pending with its figure and cause. Own checks on
the final database: floorplan pass, targets pass (58.0% utilization, hold
buffers 0.78%), scan shift simulation pass, four-state pass, check_scan fail
(first stage ahead of a lockup). Detailed routing: 0 markers. build/bcfe5
(the committed flow with the grid, stitch and ECO fixes) reached a final
database with 0 antenna violations after its ECO; it was not signed off in
this session.

First detailed route and sign-off run (trial database)
======================================================

Run: ``flow/droute.tcl`` on the first global route without overflow
(``groute-channels.rst``, build/bcfe4 at that time, copied to build/trial), 7
threads, then the database and GDS steps of ``flow/final.tcl`` and
``flow/gds.py``, and ``signoff run`` on a copy of ``signoff/bcfe.toml`` that
points at build/trial, with ``-j 3``. This database predates the second
``repair_design`` in placement and after the tree (``groute-channels.rst``),
so its timing is not representative. We ran it to learn the router's time and
the sign-off findings while the next placement ran.

Detailed route
--------------

::

   [INFO DRT-0199]   Number of violations = 45305.
   [INFO DRT-0199]   Number of violations = 8303.
   [INFO DRT-0199]   Number of violations = 6913.
   [INFO DRT-0199]   Number of violations = 149.
   [INFO DRT-0199]   Number of violations = 13.
   [INFO DRT-0199]   Number of violations = 0.
   antenna violations after detailed routing, round 1: 76
   antenna violations after detailed routing, round 2: 25
   antenna violations: 12
   antenna diodes: 2116
   real	59m4.158s

The router converged in six iterations (about 30 minutes); the two antenna
rounds took the rest.

Sign-off findings
-----------------

lock, design, size, structure, equiv (6 minutes), placement, bench, grid and
power passed. Three checks failed:

- antenna: the 12 nets that the flow's last check_antennas also reported, up
  to a ratio of 449 on an SRAM address input (limit 200).
- crossings: ``u_tap.u_status_sync.meta[2]`` (a synchronizer's first stage)
  fed the lockup latch at the end of its chain segment as well as its second
  stage. Stitching kept first stages off a chain's end but not off a
  segment's end. ``flow/scan_stitch.py`` now swaps them away from both, and
  ``scripts/check_scan.py`` reports the case (it fails on this database).
- lvs: one short between VDD and VSS. The point printed is only where the two
  nets meet. A search of the database's supply shapes found 45 places where
  Metal5 shapes of VDD and VSS overlap: the straps that ``flow/pdn.tcl``
  draws over the cells kept 4 um clear of the macro boxes, but each SRAM
  grid's Metal5 straps run on past the macro to the far edge of the nearest
  TopMetal1 stripe of their net (16.8 and 18.7 um on either side of a
  pore-model macro). check_power_grid follows each net's own connections and
  did not see it. The straps now keep clear of the other net's Metal5 straps,
  and the stage fails on any overlap (0 on the new grid, 45 on the old). The
  ECO stage cuts such straps back on a database routed before the fix.

The trial ECO (``flow/eco.tcl`` on this database, 4 threads) went from setup
-2.76 ns, hold -0.55 ns on the extracted parasitics to -1.45 ns and +0.03 ns
before routing, adding 495 cells and rerouting 2,828 nets. Its first try
stopped in detailed routing on non-orthogonal wires (DRT-1010) because it had
run extract_parasitics in the same session, which rewrites the routed wires;
extraction now runs in a session of its own (``flow/extract.tcl``).

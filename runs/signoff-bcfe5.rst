Partial sign-off of build/bcfe5: test-mode nets, channel buffers, TopVia1
==========================================================================

Run: ``signoff run build/bcfe5.toml --only
antenna,crossings,lvs,electrical,slack,constrained,exceptions,clocks -j 6`` on
build/bcfe5, which the committed flow of e73de41 built through detailed routing,
the timing ECO (``flow/eco.tcl``), the final database and the hand-off views. The
configuration differs from ``signoff/bcfe.toml`` only in its build folder. The
other checks (drc among them) were not run on this database.

Verdict lines::

   PASS  antenna, crossings, lvs, exceptions, constrained
   FAIL  slack        85 of 99 items passed
   FAIL  electrical   slew and capacitance in every mode and corner
   FAIL  clocks       50 of 55 items passed

Against build/bcfe4 (``signoff-first.rst``): antennas went from 34 nets to none
(the ECO's diode rounds with the pin channels soft), and the synchronizer ahead of a
lockup latch is gone (``flow/scan_stitch.py``), so crossings passes. constrained and
exceptions pass with the crossing constraints of e73de41.

What the failures showed
------------------------

Read from ``max_slew.rpt``, ``max_capacitance.rpt`` and ``setup.rpt`` of each mode,
and from the final database (nets of the worst pins):

1. **Test-mode nets unbuffered.** The worst slews (21.5 ns at slow, limit 2.507) are
   all on two nets: the ``test_mode`` port itself, which drives 1,119 pins directly,
   and the output of an inverter ``_098635_`` (inv_1) on 463 pins. The flow's SDC held
   ``test_mode`` at 0 by case analysis, so repair_design saw both nets as constants
   at every stage; the ECO's extra pass with ``test_mode`` at 1 held them constant too.
   In capture mode these nets are live: capture setup -16.896 ns at slow (2,198
   endpoints), worst path ``mbist_active`` to ``dout64[283]`` through them.
2. **Outer-row SRAM outputs unbuffered.** Capacitance misses lead with the outer rows'
   ``A_DOUT`` pins: 380.5 fF on ``u_pm3`` ``A_DOUT[34]``, 312 fF on ``u_tb3``,
   against the macro's 64 fF. These nets run along the 80 um pin channels to the
   column gaps, and the channels were hard blockages, so no buffer could sit near
   the pin.
3. **Falling-edge chain heads in shift.** Shift setup -5.744 ns at slow on 7
   endpoints: ``scan_en`` (and the scan inputs) through the spreader into the TAP's
   falling-edge flops at the chain heads (``jtag_tdo`` first). The scan pins' 16 ns
   budget leaves half a 40 ns shift cycle less 16 ns, less the 1.2 ns uncertainty and
   the setup time, for the spreader: negative before any logic, since the input delay
   counts from the core clock's arrival at its reference flop (3.9 ns). A buf_1 on
   595.8 fF in that path (2.67 ns) made it worse. Not fixed; see ``signoff/pending``.
4. **Functional setup.** -2.124 ns at slow, 1,442 endpoints. Grouped by start and end
   (``sta.tsv``): MBIST address broadcast to the SRAMs' ``A_BIST_ADDR`` (to -2.12),
   the band's add-compare-select into ``cell_b1`` (474 endpoints, to -1.65), MBIST
   pattern to ``A_BIST_DIN`` (to -1.47), SRAM control from ``u_event_read`` and
   ``u_traceback`` (to -1.83), ``read_select`` to ``core_rdata`` (-0.88).
5. **Clock slew.** Two pins of one PE leaf at 161.5 ps at typical (limit 150).

TopVia1 arrays (build/bcfe4's 904 TV1 markers)
----------------------------------------------

An OpenDB scan of build/bcfe5's power-grid database for Metal5-to-TopMetal1 via
arrays of one net whose boxes overlap found 56 pairs (16 VDD, 40 VSS), all beside
the SRAM columns at x 887 to 908 um and 2062 to 2083 um, the places of bcfe4's
markers: each a macro grid strap's 20 x 4 um array over a TopMetal1 stripe and the
top array (2.78 or 6.7 x 0.44 um box) of a Metal1 rail's via stack under the same
stripe. The two arrays overlap in part.

Fixes (commit bc47aa7)
----------------------

- ``flow/sdc/flow.sdc`` leaves ``test_mode`` free (with a false path from the
  static port), so repair_design buffers every test-mode net at placement, after the
  tree and in the ECO, and setup and hold repair see the capture and shift paths
  that exist only in test mode. The ECO's passes with ``test_mode`` at 1 are gone.
- ``flow/place.tcl`` makes the pin channels soft blockages after global placement,
  so that repair_design can buffer the outer rows' SRAM pins near the pins.
- ``flow/pdn.tcl`` removes the smaller of any two overlapping TopVia1 arrays of one
  net after the second pdngen pass (56 on this floorplan, tried on bcfe5's
  ``4_pdn.odb``) and stops if any overlap is left.

Their effect is measured by the next whole run (``signoff-clean.rst``).

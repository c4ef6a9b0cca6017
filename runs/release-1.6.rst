Release 1.6: the AXI slave stops accepting before the units clear
=================================================================

Release 1.5 cleared the core's units, the register file among them, just
after the second ``core_clk`` edge after ``core_rst_n`` fell, from the last
stage of the core synchronizer. The AXI slave samples that stage only at
``axi_clk`` edges, so it took the reset at the next even edge, one or two
``core_clk`` cycles later. A ready flop set at the ``axi_clk`` edge before,
while ``core_up`` was still 1, completed its handshake at the edge at which
the slave took the reset, and the register file had been in reset since the
edge before. The transfer was answered SLVERR and performed nowhere (design
review case 44).

Change
------

We kept the slave as it was and moved the units later. The core
synchronizer gets two more flops, and the reset copies and the register
file's synchronous clear of ``core_up`` and its handshake flops take the
reset from the second of them. The slave takes the reset at the first
``axi_clk`` edge after the synchronizer's output falls, which is at most two
``core_clk`` edges later, so it is never later than the edge after which the
units clear. On release the units and ``core_up`` rise two edges later than
before, and the slave accepts nothing until ``core_up`` is 1.

The minimum length of ``core_rst_n`` stays 4 ``core_clk`` cycles. A reset
of that length is low at the synchronizer's output for at least three
edges, also when both of its edges fall inside setup and hold windows. The
slave then sees it at one ``axi_clk`` edge or more, and ``core_up`` falls
(at the edge after the units clear) no later than the edge after which the
synchronizer's output rises again, so the slave's ready outputs stay low from its reset edge until the
units have left reset. A shorter reset could open a gap between the two.

================================  ===========================================
part                              what it does
================================  ===========================================
``eco/reset_order.patch``         ``bcfe_reset_sync`` gets ``late_stage`` and
                                  the output ``rst_n_late_out``; the reset
                                  copies and ``u_regs.rst_sync_n`` take the
                                  core's
``eco/reset_order_tests.patch``   the ``reset_order`` test and the new
                                  windows of the bench's reset checks
``eco/reset_order_sdc.patch``     the comment of the reset constraints
``flow/eco3.tcl``                 the change on release 1.5's final database
``flow/eco_timing.tcl``           the timing check of the routed change, each
                                  mode and corner in its own session
``flow/eco3.mk``                  make stages from the patched copies to the
                                  hand-off views
``signoff/bcfe_eco3.toml``        sign-off configuration with ``[frozen]``
================================  ===========================================

ECO
---

The synchronizer's two release stages have had no function load since
ECO 2 but stayed in the scan chains (positions 170 and 173 of chain 0),
placed beside the synchronizer. They become the late stages: the first
takes ``sync_stage[1]`` in place of its tie-high, both lose their
asynchronous clear from ``core_rst_n`` to that tie, and both take the names
of the new synthesis (``u_core_reset.late_stage[0]`` and ``[1]``), which the
chain list follows. The two bypass gates that read ``sync_stage[1]``,
``_172674_`` (reset copies) and ``_161981_`` (register file), move to
``late_stage[1]``. The slave's two clear gates get a new ``sg13g2_a21o_1``,
``eco3_bypass_slave_reset``, with the same ``test_mode`` bypass on
``sync_stage[1]``.

::

    ECO: _172674_/A2 from u_core_reset.sync_stage\[1\] to u_core_reset.release_stage\[1\]
    ECO: _161981_/A2 from u_core_reset.sync_stage\[1\] to u_core_reset.release_stage\[1\]
    ECO: eco3_bypass_slave_reset (sg13g2_a21o_1) at 3128.64 2026.08 um MX, 2.54 um from its target, in place of FILLER_533_6503 FILLER_533_6499 FILLER_533_6491
    ECO: added 1 cells and removed 3 filler cells, moved none
    ECO: 9 nets to route: _074407_ core_rst_sync eco3_core_rst_sync net43922 net48176 net56831 u_core_reset.late_stage\[0\] u_core_reset.late_stage\[1\] u_core_reset.sync_stage\[1\]

Detailed routing ended with 0 violations (12, 3, 3, 0 over its
iterations) and 0 antenna violations; the route stage took 8 min 49 s at 8
threads on the first build and 4 min 59 s in the sign-off's build (below),
which printed the same ECO lines, the same violation counts and the same
slacks. The synthesis
of the patched RTL has release 1.5's 14,945 registers under the same names,
the band parity merged with PE 7's copy again, and the two late stages, so
no other flop needs a new name.

========================  ==================  ==================
func, worst slack (ns)    release 1.5         release 1.6
========================  ==================  ==================
setup, slow               +0.0419             +0.0419
hold, slow                +0.2152             +0.2152
setup, fast               +2.4370             +2.4370
hold, fast                +0.0908             +0.0908
========================  ==================  ==================

The other four modes are unchanged too. The worst paths through the ECO's
gates at the fast corner have hold slack 0.0987 ns
(``eco3_bypass_slave_reset``), 0.2456 ns (``_161981_``) and 0.2656 ns
(``_172674_``).

Bench
-----

The test was written from the interface document. It runs inside the
``reset_core`` run, so the bench keeps its twelve runs (37.2 s together on
this machine, against the 40 s that sign-off allows).

- ``reset_order``: 252 cases of a read, a write or both of ``SEG_TH_SHORT``
  presented 1 ns after an ``axi_clk`` edge, with ``core_rst_n`` falling 1 ns
  after each ``core_clk`` edge from 7 before the request to 13 after (both
  parities) and held 4 to 7 cycles. Each request stays valid until it is
  taken and is taken once, within 40 ``axi_clk`` edges of the release, with
  one response, OKAY before the slave's reset edge, OKAY or SLVERR at it and
  SLVERR after it, and read data and the register's value after the release
  as the interface gives them. It fails if fewer handshakes than requests
  are seen, or none beside the fall for either parity.
- every run: a handshake fails while ``raw_out_valid`` is low behind at
  least three edges of ``raw_in_valid`` high. The bench must not look inside
  the block (the same bench runs on the netlists), and the raw bus clears
  and leaves reset with every other unit, so this is the register file's
  reset seen from the ports. A second check fails a handshake inside the
  reset window that the interface's edges give.
- the windows of the port monitors follow the new edges: the units are
  held from the fourth edge after the fall to the sixth after the rise, and
  the AXI ready outputs stay low until the units have left reset.

On the patched RTL the mended design gave 840 handshakes for 336 requests
in ``reset_order``, 32 of them beside the fall for each parity, and every
run passes at 12 PEs and at 16 PEs (all twelve at each;
``BENCH_RTL=build/bcfe_eco3/rtl BENCH_TB=build/bcfe_eco3/tb/bcfe_tb.sv
BENCH_DESIGN=eco/bcfe_eco3.json scripts/bench_num_pe.sh 16`` on 2026-12-27,
``workload`` at 2,083 cycles per job).
``signoff run signoff/bcfe_eco3.toml --only lock,design,bench`` gave bench
17 of 17. On release 1.5's RTL every run fails on the new windows at power
on::

    BENCH FAIL 201 errors, first: job_ready, evt_valid or res_valid high during core reset at 126.092 ns

A scratch copy of the bench that does not stop on that monitor shows the
new handshake check itself on release 1.5 (38 errors in ``reset_core``, at
edges 3 and 4 after the fall)::

    ERROR cycle 87856: read handshake with raw_out_valid low at 764000.124 ns, core_clk edge 4 after the fall

Not tested: a fall of ``core_rst_n`` inside an edge's setup and hold window
(the fifth-edge case), which RTL simulation cannot make, and the response
ready held low in ``reset_order``. On the patched RTL a handshake can fall on
the fourth edge after the fall, the edge after which the units clear, so
the raw-bus check there has no margin in a zero-delay gate simulation; it
passes in sign-off's gate-level runs (below).

Sign-off
--------

``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` ran in a checkout of
3bb9d2b on 2026-12-27 on a new machine whose build folder was empty. At
3bb9d2b, ``make signoff`` does not build the ECOs' patched benches, which the
sign-off command's bench, gatesim, coverage, power and ir checks run; ECO 3's
copy, ``build/bcfe_eco3/tb/bcfe_tb.sv``, was made in that build folder by
another make of ``eco3-rtl`` (by itself or through ``make ci-eco3``), which this record
does not name. From 20e3390 on, each ECO's hand-off target builds its
patched bench. Make built every stage from committed files from 15:21 to 18:11 (release 1.3's
stages 2 h 4 min, ECO 3's 20 min; the three ECO syntheses in a second make
beside it, ``make -j3 THREADS=8 eco1-synth eco2-synth eco3-synth``). ECO 3
printed the ECO lines above, the route the same violation counts, and the
timing check the same slacks as the first build. The sign-off command ran
from 18:11 to 20:01 and gave:

::

    PASS  bench        17 of 17 items passed, 60 s
    PASS  equiv        6 of 6 items passed, 198 s
    PASS  frozen       9 of 9 items passed, 478 s
    PASS  slack        99 of 99 items passed, 1124 s
    PASS  gatesim      24 of 24 items passed, 1178 s
    PASS  lvs          11 of 11 items passed, 1276 s
    PASS  mutants      2 of 2 items passed, 1827 s
    PASS  rtl          6 of 6 items passed, 1835 s
    PASS  drc          3 of 3 items passed, 6469 s
            note: density was not checked
    PASS  goals        6 of 6 items passed, 0 s
    PASS  faults       2 of 2 items passed, 81 s
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS bcfe_eco3: 32 passed; not applicable: levels, record

Its figures: setup +0.0419 ns (func, slow) and hold +0.0908 ns (shift,
fast), as release 1.5; 101,932 cells in the synthesis of the patched RTL
(99,207 logic, 14,947 registers); utilization 60.45%; power 67.98 mW on the
workload, IR drop 0.34% (3.68 mV); lines 98.0%, branches 96.1%, mutants
96.7% (control 90.0%), survivors 25, 96 and 107; frozen figures 3 added, 2
removed, 0 moved, 0 resized, 13 rerouted (goals 3, 2, 0, 15). The
``faults`` check rebuilt the RTL without ``reset_order.patch`` (release
1.5's RTL under the patched bench) and without ``model_flag.patch``, and the
bench failed on each. Its ``--record`` wrote the ``bcfe_eco3`` rows of
``runs/signoff.csv``.

The target's own checks (``make eco3-final-checks``) then ran in the same
``make signoff`` and passed: floorplan, ``check_scan.py``, the scan shift
simulation through every chain, four-state on the RTL (20 assertion errors
before the release of the last reset, noted and not counted; release 1.5
had 7, and the units' clear two edges later at power on is the likely
cause, not analysed further), the synthesis netlist and the final netlist,
targets (60.45%, hold buffers 2.66%), the abstract check at both corners
(``tap_in`` setup -0.0223 ns at slow, at most 0.008 ns at fast), the timing
check's self-test, and each self-test failing as it should. ``make
signoff`` ended without an error. CI (``.ci/run`` with an empty HOME, in a
separate clone of 3bb9d2b, at ``THREADS=2 CI_FUNCTION_THREADS=4`` since it
shared the machine with this run) ended with exit 0.

What is open
------------

Nothing of release 1.6's change. Known items stay as listed: the mutant
survivors 25, 96 and 107 (``runs/bench-mutants.rst``), design review case
34 (a second routed repair round of the release's flow stops with
RSZ-0074), the DRC's density rules, which the configuration does not ask
for (the block has no metal fill), and the fifth-edge case and the held
response ready named under Bench, which the bench does not make.

Bench, coverage and mutants
===========================

Run: ``signoff run signoff/bcfe.toml --only bench,coverage,mutants -j 6`` on
commit db14d43, then again with ``-j 4`` after the bench's new checks (commit
of the bench change that follows it).

First run
---------

::

   PASS  bench        17 of 17 items passed, 35 s
   PASS  coverage     3 of 3 items passed, 36 s
   FAIL  mutants      1 of 2 items passed, 318 s
           fail all: 80 % (at least 85), 24 of 30 caught (0 others proved equivalent)

A run before that one failed differently: with no mutant on, the mutant
flow's copy of the RTL (as Yosys reads and writes it) lost every move after
the first in each result word. Yosys writes the result packer's variable
part-select on the left-hand side as a select with a negative index, which
Verilator reads differently from Yosys. The packer now writes each two-bit
slot under a constant index, and both readings agree.

The six survivors of the whole draw: a bit of one log-likelihood unit's
square (PE 0), the address decode of the ``PENALTY`` read, channel bit 8 of
the oldest same-channel slot, one bit of the ``msq`` divider, the MBIST
all-zeros compare of ``u_cs0``, and an inverted clock on one PE's score
register gate.

Fix and second run
------------------

The bench gained a directed check for each survivor but the last (the RTL
was not changed): jobs with every k-mer equal and events placed where the
lowest bit of the squared distance decides a cost, every unmapped address
one bit away from a register read as 0, pairs of samples differing only in
channel bit 8 at every slot of the window, long flat levels giving dwell
above 256, a second MBIST run with ``test_mode`` raised during the March so
that every fail flag must set, read and write together after idle cycles, a
``PENALTY`` write during a job, and a job whose path follows skip pointers in
band cells 1 and 2. Each was checked by planting the mutation in a copy of
the RTL.

::

   PASS  bench
   PASS  coverage
   PASS  mutants      all: 29 of 30 caught; control: 18 of 20 caught

Survivors left, with the reason they stay:

- The inverted clock on one score register's clock gate makes that register
  load the same data half a cycle early. Every reader samples it a cycle
  later, so no output changes in a zero-delay simulation; timing analysis is
  what sees it.
- ``~band_active`` stuck at 1 in the aligner's front-idle term (control
  draw). Not analysed beyond reading: it appears to move one idle cycle.
- ``in_matrix`` stuck at 1 in one PE (control draw): cells outside the matrix
  then compute a score. Not proved harmless.

MBIST pattern hold and TDO edge
-------------------------------

Run: ``signoff run signoff/bcfe.toml --only bench,mutants -j 4`` on a023654
(release 1.0) and again on b62763c, which holds the new checks. The mutant
check passed on a023654 but printed two survivors that the draw of release
1.0 had added:

::

   PASS  mutants      2 of 2 items passed, 376 s
           note: survivor 17 (all): rtl/bcfe_mbist.sv:267: u_mbist.pattern_q[6] stuck at 1 in 'pattern_q <= {MACROS{write_next ? element_next[0] : !element_next[0]}};', in the logic of u_mbist.pattern_q (Yosys's $mux, pin A, bit 6 of 14)
           note: survivor 27 (all): rtl/bcfe_clock_invert.sv:9: u_tap.u_tck_invert.bypass stuck at 1 at pin B of u_tap.u_tck_invert.u_xnor

Mutant 17 sits on the hold arm of the pattern register's load enable, so
``u_pm2`` gets all ones on ``A_BIST_DIN`` whenever the register does not
load. During the March it loads in every cycle, so the change first shows in
the idle cycle after the last read (element 5, address 0). The macro ignores
its write data there, and the mutant can only be seen in ``test_mode``, where
the wrapper's output register takes the write data and the compare of the
last read sees that idle cycle. The bench's ``test_mode`` run covered
element 1 only, where each read is followed by a write and every flag sets
anyway.

Mutant 27 makes TDO, the instruction latch and the run bit change on the
rising edge of TCK. The bench sampled TDO at the falling edge, ahead of that
edge's update, and a rising-edge TDO shows the same bits there, so no data
changed. A tester strobes TDO before the rising edge, where the bits are one
shift late.

We added two checks (the RTL is unchanged):

- ``tap_cycle`` takes TDO 1 ns before the rising edge of TCK, and a monitor
  fails every change of ``jtag_tdo`` that does not fall on a falling edge of
  TCK, with TRST and ``test_mode`` excepted.
- A third MBIST run in the ``mbist`` test raises ``test_mode`` 4,700 cycles
  after the run bit (inside element 5, which only reads) and drops it 600
  cycles later, after the March has ended, and expects every flag at 0.

The second check needs a rule that the interface did not give, so
``doc/interface.rst`` now says that the BIST write data carries the word of
each operation, the expected word for a read, and keeps it until the next
operation.

Each check was proved on a copy of the RTL with the mutation planted, built
with the mutant flow's Verilator command and run alone:

::

   bcfe_mbist.sv, pattern_q:   end else begin pattern_q[6] <= 1'b1; end    (after the load branch)
   bcfe_tap.sv, u_tck_invert:  .bypass (1'b1)

   +test=mbist  ERROR cycle 125121: MBIST fail flags 00000001000000, expected 00000000000000
                BENCH FAIL 1 errors, first: MBIST fail flags 00000001000000, expected 00000000000000
   +test=tap    ERROR cycle 37: jtag_tdo changed 25.0 ns after the falling edge of jtag_tck
                ERROR cycle 231: after TRST: IDCODE 379fc002
                BENCH FAIL 122 errors, first: jtag_tdo changed 25.0 ns after the falling edge of jtag_tck

Both runs pass with the bench of a023654 on the same copies, and every one of
the 12 runs passes with the new bench on the unchanged RTL. Our first plant
of mutant 17 put the stuck bit on the read operations' data instead of the
hold arm. A ``test_mode`` window that ended inside element 5 caught that one
but not the real mutant, which survived the first run of the new bench. The
window now runs past the end of the March and catches both.

::

   PASS  bench        17 of 17 items passed, 40 s
   PASS  mutants      2 of 2 items passed, 322 s
           note: survivor 24 (all): rtl/bcfe_clock_gate.sv:10: u_aln.u_band.u_row.g_unit[0].u_pe.g_cell[0].g_used.u_event_gate.clk inverted at pin CLK of u_aln.u_band.u_row.g_unit[7].u_pe.g_cell[1].g_used.u_score_gate.u_icg
           note: survivor 96 (control): rtl/bcfe_aligner.sv:457: '~band_active' stuck at 1, in the logic of u_aln.front_idle
           note: survivor 107 (control): rtl/bcfe_pe.sv:160: u_aln.u_band.u_row.g_unit[7].u_pe.in_matrix stuck at 1
   SIGNOFF PARTIAL bcfe (not signed off): 2 passed; not run: lock, design, coverage, gatesim, ...

==================  ================  ================
commit              all (bar 85%)     control (bar 70%)
==================  ================  ================
a023654             27 of 30, 90%     18 of 20, 90%
b62763c             29 of 30, 96.7%   18 of 20, 90%
==================  ================  ================

The three survivors left are the ones listed above for the earlier draw, and
96 and 107 are still not analysed beyond reading. The RTL simulation time of
the 12 runs went from 15.3 s to 16.5 s. The gate-level runs of the new bench
on the netlists of release 1.0 pass (``signoff run signoff/bcfe.toml --only
gatesim -j 2``, bench of b62763c, ``PASS gatesim 24 of 24 items passed,
1876 s``), so the TDO monitor holds with the netlists' clock trees.
Coverage was not run on b62763c, and the bench has not run from a random
start.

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

Survivors 24, 96 and 107
------------------------

Run: ``signoff run signoff/bcfe.toml --only bench,mutants -j 4 --out
build/signoff-mut0`` on 531f197, and after the analysis below ``signoff run
signoff/bcfe.toml --only bench,coverage,mutants -j 4 --out build/signoff-mut1``
on the same commit. No test was added, so the second run saw the same bench
and RTL. Both print the three survivors of the release 1.0 draw:

::

   PASS  mutants      2 of 2 items passed, 539 s
           note: survivor 24 (all): rtl/bcfe_clock_gate.sv:10: u_aln.u_band.u_row.g_unit[0].u_pe.g_cell[0].g_used.u_event_gate.clk inverted at pin CLK of u_aln.u_band.u_row.g_unit[7].u_pe.g_cell[1].g_used.u_score_gate.u_icg
           note: survivor 96 (control): rtl/bcfe_aligner.sv:457: '~band_active' stuck at 1, in the logic of u_aln.front_idle
           note: survivor 107 (control): rtl/bcfe_pe.sv:160: u_aln.u_band.u_row.g_unit[7].u_pe.in_matrix stuck at 1

We planted each mutation by hand in a copy of the RTL outside the checkout
and built it with the bench's Verilator command, beside an unchanged copy.
Both ran under a scratch copy of the bench whose extra runs use hierarchical
references to time their stimulus and print internal words. That copy is not
part of the bench and is not committed. The planted lines (``MUTANT`` is a
parameter that the row sets for PE 7 alone):

::

   bcfe_aligner.sv  assign front_idle = loader_idle & reader_idle & fetch_idle & 1'b1 & ~band_busy;
   bcfe_pe.sv       if (!(in_matrix | MUTANT)) begin
   bcfe_pe.sv       .clk ((MUTANT && t == 1) ? ~clk : clk),      in u_score_gate

Mutant 96
~~~~~~~~~

``front_idle`` opens the pore-model window (``model_access``) and is part of
``drained`` and ``busy``. The band engine drops its ``busy`` in the cycle in
which it pulses ``done``, and ``band_active`` falls one cycle later. Without
the ``band_active`` term the front end therefore reads idle one cycle early,
in the ``done`` cycle. The job's end descriptor is still waiting for the
traceback then, so ``drained`` and ``busy`` do not change. Only
``model_access`` does: with ``CTRL.model_load`` set during a job, a
``PM_DATA`` access or a ``STATUS`` read taken in exactly that cycle is
performed by the mutant and refused by the RTL.

A scratch run showed it. It sent 24 jobs of 40 events and 40 k-mers, set
``model_load`` while each aligned, and issued one ``PM_DATA`` read whose
request reached the register file at a different cycle around the end of
the last band (12 delays in each phase of ``axi_clk``). The copies differ in
exactly the two reads taken in the ``done`` cycle (response 2 is SLVERR):

::

   RTL      W96 d=15 PM_DATA read answered 2      W96 d=17 PM_DATA read answered 2
   mutant   W96 d=15 PM_DATA read answered 0      W96 d=17 PM_DATA read answered 0

So the mutant is not equivalent, but no self-checking test can call its
answer wrong. *Interface* (Registers) defines ``model_access`` by the
aligner's state, high once no job is being loaded or aligned, and nothing at
the ports marks the cycle in which a job stops aligning. In the mutant the
window opens one cycle after the job's last traceback word is written, which
also meets that rule. A check that fails the mutant would have to take the
opening cycle from the RTL. The mutant stays alive. Killing it would need a
rule in *Interface* that places the opening against a port event, and we did
not change the specification.

Mutant 107
~~~~~~~~~~

At 12 PEs, PE 7 holds cells 25, 13 and 14. With ``in_matrix`` stuck at 1 it
scores those cells outside the matrix like any other cell, where *Function
and arithmetic* (Band) gives them ``NEG`` and pointer 0.

While ``test_mode`` is low no result word can change. A cell past the last
event or the last k-mer has every successor outside the matrix too, so its
score never reaches a cell inside. A cell before the first event or k-mer
has only predecessors outside the matrix, and the one exception, score(-1,
-1), is read by cell 16 of band 0 alone. The mutant's scores there start
from ``NEG``, and by the score bound of that section they stay at or below
-3,933,439. Every cell inside the matrix has a predecessor inside the band
that is reached from (0, 0), with a score of at least -2,354,946, so every
compare inside the matrix keeps its winner. The same bound over at most 1023
bands keeps the mutant's own chains from overflowing. Scores and pointers
inside the matrix are therefore unchanged, and so are the end-cell compare
(cells 0 and 31, in PEs 0 and 1) and the final score (cell 16, PE 8). What
changes is the pointer field of cells 13, 14 and 25 in the traceback words of
bands where they lie outside the matrix. The walk reads only the pointers of
cells on the path, which lie inside the matrix, and the March writes every
word before it reads one.

The runs agree with this. The bench's ``aligner`` run wrote 7,736 traceback
words, 1,441 of them different in the mutant, and every port change was
identical in value and time. A scratch set of 96 jobs from the reference
model (8 segments, lopsided shapes up to 300 by 40 and shapes with one side
under 17, penalties from zero to all ones, random event means in 30% of the
jobs) wrote 16,298 words, 2,689 different. Both copies matched the model's
results, and all 56,871 port changes were identical.

The mutant is still not strictly equivalent. In ``test_mode`` every SRAM
wrapper's output register takes the wrapper's write data, so the walk reads
the band engine's write word instead of the buffer. In a scratch run of 24
jobs with ``test_mode`` raised from the end of the last band to the end of
the result, the RTL returned 66 result words and the mutant 88. *Production
test* describes ``test_mode`` for scan and MBIST only, and no document says
what the traceback write data holds between band writes, so such a result
has no expected value. The mutant stays alive. The argument above was
checked by these simulations only, not by a formal proof.

Mutant 24
~~~~~~~~~

The inverted clock makes the score gate of PE 7, slot 1 (cell 13) pass the
falling edge of ``core_clk`` with the enable of the same cycle. Cell 13's
three score registers and its pointer then load the same data half a cycle
early. Their other readers are cells 12 and 14, scored in slot 2 of the next
cycle, and the traceback word, packed in the cycle after the band ends. None
of them captures in the cycle of the write, so no register in the block
takes a different value.

A bench check of when outputs change cannot see this either. A Yosys cone of
the RTL (``read_slang``, ``proc``, ``flatten``) from every register of that
cell, with the fanout stopped at flip-flops and latches, holds 281 objects
and no output port. The flip-flops it reaches are in PEs 6 to 8 and the band
engine's traceback word register. In the scratch bench the ``aligner``,
``workload`` and ``registers`` runs gave the same 96,978 port changes on
both copies, every one after time zero at a rising edge of ``core_clk``. The
plant was active there: in the ``aligner`` run cell 13's score register
changed 6,564 times, every time while ``core_clk`` was low. On the netlists
this register and its gate are renamed, so a gate-level check could only
watch the ports, where nothing moves. Timing analysis is what sees the
mutant, as a half-cycle path into those registers. It stays alive.

Result
~~~~~~

::

   PASS  bench        17 of 17 items passed, 92 s
   PASS  coverage     3 of 3 items passed, 126 s
   PASS  mutants      2 of 2 items passed, 520 s
   SIGNOFF PARTIAL bcfe (not signed off): 3 passed; not run: lock, design, gatesim, ...

==============  ================  =================  ================
run             all (bar 85%)     control (bar 70%)  RTL simulation
==============  ================  =================  ================
signoff-mut0    29 of 30, 96.7%   18 of 20, 90%      29.1 s
signoff-mut1    29 of 30, 96.7%   18 of 20, 90%      25.2 s
==============  ================  =================  ================

Coverage on signoff-mut1 is 97.99% of lines (1,559 of 1,591) and 95.96% of
branches (665 of 693). The simulation time is that of all 12 runs on a
shared machine, against 16.5 s on b62763c, and the bench did not change. No
gate-level run was made, since neither the bench nor the RTL changed.

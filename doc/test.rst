Production test
===============

bcfe is tested by full scan with compression for its logic and by an MBIST
controller for its 14 SRAMs. The scan chains are reached through eight scan
inputs and eight scan outputs on the north edge, and the MBIST through the
TAP. The tester drives both as below, and the evidence behind them is listed
at the end.

Scan
----

Every flop is on one of 64 internal chains of 233 or 234 flops, 14,949 flops
in all, with two lockup latches where a chain changes clock. The chains load
through an XOR spreader from ``scan_in[7:0]`` and unload through an XOR
compactor to ``scan_out[7:0]``, so a pattern takes 234 shift cycles against
the budget of 256. The chain order and the spreader and compactor equations
are the hand-off files ``scan_chains.txt`` and ``scan_codec.txt``.

====================  ==========  ==========  ===================================
pin                   shift       capture     note
====================  ==========  ==========  ===================================
``test_mode``         1           1           held for the whole test
``scan_en``           1           0
``core_clk``          25 MHz      115 MHz     in phase with the other two in shift
``axi_clk``           25 MHz      57.5 MHz    pulses with ``core_clk`` in capture
``jtag_tck``          25 MHz      own cycles  never with the other two in capture
reset pins            1           free        reach the flops directly in test mode
====================  ==========  ==========  ===================================

In shift the tester drives all three clock ports at 25 MHz, in phase. Shift
timing assumes the 16 ns scan pin budget against that 40 ns cycle. A capture
cycle pulses ``core_clk`` and ``axi_clk`` together at their functional rates,
so the crossing between them is tested as it runs. ``jtag_tck`` is pulsed
only in capture cycles of its own, with the other two clocks held low,
because the MBIST run bit and status cross between TCK and ``core_clk``
through synchronizers that must never capture on an edge their source clock
shares.

Test mode changes four things in the block. The reset synchronizers are
bypassed, so the reset pins reach the flops directly and must be held high in
shift. ``scan_en`` opens every clock gate. The TAP's falling-edge flops take
the rising edge of TCK, like every other flop. Every SRAM wrapper's output
register takes the wrapper's write data instead of the macro's output.

Spreader
~~~~~~~~

Chain ``c`` takes at its head the XOR of a set of the gated inputs
``g[i] = scan_in[i] & scan_en``. 56 chains take three inputs and 8 take five,
and every set has an odd weight, so any three chains are independent. The
flops at one position of every chain are loaded in the same shift cycle, so
their care bits form one set of linear equations over the 8 inputs of that
cycle. Any three care bits in one cycle can always be met, up to 8 can be met
when their equations are independent, and never more than 8. The ATPG tool
must solve each shift cycle this way and split a pattern whose care bits in
one cycle cannot be met.

For example, chains 0, 1 and 2 take ``g0 ^ g1 ^ g2``, ``g3 ^ g4 ^ g5`` and
``g0 ^ g6 ^ g7``. To load 1, 0 and 1 at one position of these chains the
tester drives ``scan_in[0]`` to 1 and the other seven to 0 in that cycle.
Every other chain then takes whatever its own set gives.

Compactor
~~~~~~~~~

``scan_out[b]`` is the XOR of the last flops of chains ``b``, ``b + 8``, and so
on to ``b + 56``, gated by ``scan_en``. The compactor has no masking, so an
unknown value in any of its eight chains spoils that output in that cycle.
The block keeps unknowns out of the chains instead:

- The SRAM outputs, which the ATPG model cannot predict, never reach a chain
  in test mode, because each wrapper's output register takes its write data.
- The reset synchronizers are bypassed, so no flop waits on a synchronizer
  that the ATPG does not control.
- The first stages of the two TCK synchronizers capture only when their
  source is still, under the capture rule above, and no chain ends on one.
- The scan outputs and the spreader inputs are gated by ``scan_en``, so they
  are constant outside shift.

The ATPG tool must still treat the SRAMs as black boxes and keep its own
patterns free of unknowns, such as a capture cycle in which ``jtag_tck`` and
``core_clk`` both pulse.

MBIST
-----

The MBIST controller runs March C- on all 14 macros at once through their
BIST ports, at the speed of ``core_clk``. It is started and read through two
TAP data registers.

==============  ====  ======  ==============================================
instruction     code  length  contents
==============  ====  ======  ==============================================
MBIST_CTRL      1000  1       ``run``: 1 starts the MBIST, 0 ends it
MBIST_STATUS    1001  16      [13:0] fail flag per macro, [14] done, [15] busy
==============  ====  ======  ==============================================

A run goes as follows, with ``core_clk`` running at 115 MHz and
``test_mode`` at 0:

1. Load MBIST_CTRL into the instruction register, shift 1 into the data
   register and pass Update-DR. The run bit changes on the falling edge of TCK
   and reaches ``core_clk`` through a two-flop synchronizer.
2. The block drains. It stops taking jobs at the next job boundary, refuses
   pore-model access with SLVERR, and drops and counts samples as busy. Once
   every accepted job has returned its result and the segmenter pipeline is
   empty, every macro is idle for one cycle, the BIST ports are selected, and
   after one more idle cycle the March starts.
3. The March takes 5,120 cycles (512 words, 10 operations a word), about
   44.5 us. On an idle block it starts a few cycles after the run bit arrives.
   With traffic, the drain adds the time to finish every job already
   accepted and send its result.
4. Load MBIST_STATUS and shift out its 16 bits until ``done`` is 1. ``busy``
   is 1 from the start of the drain until the ports have switched back after
   ``run`` falls.
5. Read the fail flags, in the order ``u_cs0`` to ``u_cs3``, ``u_pm0`` to
   ``u_pm3``, ``u_tb0`` to ``u_tb3``, ``u_ev0``, ``u_ev1``. A macro that
   returned a wrong word on any read has its flag set. The flags and
   ``done`` hold until the next run starts or a core reset.
6. Load MBIST_CTRL and shift 0. The ports switch back with an idle cycle on
   each side and ``busy`` falls. The segmenter then clears the channel state
   (512 cycles, shown by ``STATUS.sweep_busy``), and the block resumes. The
   pore model must be loaded again, and the event chunk is invalid. If
   ``run`` falls before the March starts, the drain still completes and the
   exit follows as after a March.

A failing macro changes nothing else in the block: the March still runs to
its end and ``done`` still rises. What to do with a slice whose flags are not
all 0 is the chip's decision. ``jtag_trst_n`` also clears the run bit, which
ends a run as step 6 does.

Evidence
--------

The hand-off is release 1.6, ECO 3 on release 1.5's database, signed off
by ``make signoff`` in a checkout of 3bb9d2b at 8 threads (run record *Release
1.6*). On its final netlist the scan shift simulation and ``check_scan.py``
gave the results below with the chain list under the names of ECO 2's two
parity flops and ECO 3's two late reset stages, the four-state reset
simulation passed on the RTL, the synthesis netlist and the final netlist
(counting the RTL's assertion errors from the release of the resets), and
the sign-off gate-level simulation passed 24 of 24 with the patched
bench, whose ``reset_core`` run also presents AXI transfers beside a core
reset after every ``core_clk`` edge around its fall. Release 1.5, ECO 2 on
release 1.4's database, was signed off by ``make signoff`` started at
a1398b5 at 8 threads (run record *Release 1.5*), with the same scan and
four-state results, and its ``mbist`` run also overtakes a pore-model load
with an MBIST run. Release 1.4, ECO 1 on release 1.3's database, was
signed off by ``make signoff`` of 8359dfb at 8 threads (run record *ECO 1:
one-slew TAP clock inverter, release 1.4*), with the same scan and
four-state results, and its ``tap`` run also reads IDCODE with
``test_mode`` high and checks that TDO then moves on the rising edge of TCK.
Release 1.3 is ``make signoff`` of 5beb6c4 at 8
threads, signed off (run record *Release 1.3: sign-off of 5beb6c4 with the
decks' patience doubled*). Its build is the one that release 1.2, a clean
``make signoff`` of 531f197 (run record *Release 1.2: sign-off from a clean
checkout of 531f197*), rebuilt from an empty folder, with the same RTL as
release 1.0 (86a8edc) and the bench of b62763c, which adds a third MBIST run
and a TDO strobe check. Both runs gave the figures below on its final
database and netlist:

- The scan shift simulation (``scripts/scan_shift_sim.py``) loaded four
  patterns through the spreader, every chain (64 chains of 233 to 234 flops,
  14,949 flops, 2 lockup latches) and the compactor, 936 shift cycles, and
  passed. With two neighbouring flops of chain 0 swapped in its expectation
  it failed, as it must. ``check_scan.py`` passed, and failed with a lockup
  latch bypassed.
- The sign-off gate-level simulation ran every bench run on the synthesized
  and the final netlist, 24 of 24 passing (releases 1.2 and 1.3). Its ``mbist`` run starts the MBIST
  while a job aligns and samples stream, expects every flag at 0, reloads the
  model and runs jobs again, and then forces ``test_mode`` during the second
  March element to see all 14 flags set.
- Hold passed in shift mode at every corner.

The committed chain order (``handoff/scan_chains.txt``) is the one that this
run's stitch wrote and its shift simulation used, and sign-off's ``rebuilt``
check passed on it.

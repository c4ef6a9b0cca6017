bcfe specification
==================

bcfe is one slice of a nanopore basecaller front end. Its segmenter turns 512
channels of 12-bit current samples into events, and its aligner scores read
chunks against candidate reference windows by adaptive banded dynamic
programming. The chip carries four slices, one per 512-channel sensor bank,
each placed between the sensor readout on the west and the DMA on the east.
The block is built in IHP SG13G2 at 115 MHz as one flat hardened block named
``bcfe``.

Three more documents complete this one. *Function and arithmetic* defines the
events and results bit for bit, *Interface* gives the ports, registers,
resets and test access, and *Units and internal interfaces* lists the RTL
modules. The integration notes say what the chip must do around the block,
and *Production test* how a tester reaches the scan chains and the MBIST.

Data flow
---------

Samples arrive on the west at up to one every two cycles. For each sample the
segmenter reads the channel's 256-bit state word from the four channel-state
macros, updates a 12-sample history and the running sums of the open event,
runs two t-tests (windows of 3 and 6 samples) on the boundary six samples
back, and writes the word back. A confirmed peak of either statistic closes
the event. Closed events queue for a shared divide and square-root unit,
which computes mean and spread, and leave east on ``evt_*``.

The DMA sends jobs on ``job_*``. Each job is one read chunk (up to 512 event
means) and one candidate reference window (up to 512 6-mers). The loader
normalizes the events into one of two event buffers; up to 32 candidates can
reuse one chunk. The reference streams through a 128-base queue and a 6-mer
index builder, and the k-mer fetch reads the pore-model entry of each 6-mer.
The PE row scores a 32-cell band that moves along anti-diagonals, down or
right after each band, towards the better of its two end cells. Every band
writes a traceback word. When a job's last band is done, the traceback unit
walks the finished buffer backwards while the next job aligns into the other
buffer, and the result (score and move table) leaves on ``res_*``.

The raw capture bus passes west to east through exactly two register stages
and touches nothing else. Registers on AXI4-Lite hold thresholds, penalties,
counters and a window onto the pore model. A TAP starts and reads the MBIST.

Clocks, resets and modes
------------------------

===========  ===========  =========  =================================================
clock        port         period     relation
===========  ===========  =========  =================================================
core_clk     core_clk     8.696 ns   main clock, 115 MHz
axi_clk      axi_clk      17.391 ns  core_clk / 2, rising edges aligned, timed as related
jtag_tck     jtag_tck     50 ns      asynchronous
===========  ===========  =========  =================================================

In scan shift every clock port runs at 25 MHz (40 ns) from the tester. Setup
uncertainty is 3% of each period and hold uncertainty 50 ps, with 5% early
and late derates on cells and nets. The core and AXI paths cross without
synchronizers because the two clocks come from one source; the integration
notes bound the skew between their ports, and the constraints add that skew
to the uncertainty of the crossing paths. TCK crosses into the core through
two-flop synchronizers only (the MBIST run bit one way, the MBIST status the
other).

Each domain has its own active-low reset. The core and AXI resets pass
two-flop synchronizers of both edges, so that neither reset changes a flop
between clock edges. The AXI slave takes the core reset first, and the
core's units two ``core_clk`` edges later, just after an edge, through their
reset copies, so the slave accepts no transfer while they are in reset. The
register file's crossing flops clear at the edge after the units, so no
crossing flop samples a unit while it clears, and a register write is taken
whole or not at all. The AXI slave has no
asynchronous reset. ``jtag_trst_n`` clears the TAP directly, so the TAP
follows TMS from the first TCK edge after release. In ``test_mode`` all
synchronizers are bypassed and the reset pins drive the flops.

After ``core_rst_n`` is released the segmenter writes zero to every
channel-state word (512 cycles). Without this sweep each channel's first
event would start from an arbitrary word, and in a four-state simulation the
unknown contents would reach ``evt_valid``.

========  ==========  =========  =============================================
mode      test_mode   scan_en    clocks and state
========  ==========  =========  =============================================
func      0           0          functional rates, SRAMs on functional ports
shift     1           free       every clock at 40 ns
capture   1           0          functional rates
mbist     0           0          func with the SRAMs on their BIST ports
jtag      0           0          mbist with the TAP's MBIST register selected
========  ==========  =========  =============================================

Units
-----

Segmenter
~~~~~~~~~

The channel-state macros work in a fixed two-cycle frame: reads in even
cycles, write-backs in odd cycles. A sample that arrives in an odd cycle
waits one cycle in a skid register, and the rule of one sample in two cycles
keeps the skid free. A second sample of one channel within 32 cycles is
dropped and counted, because the read-modify-write pipeline has not written
the first one back yet. With 512 channels a channel's next sample normally
comes 1,024 cycles later, so the rule costs nothing in normal operation.

The state word holds the last 12 samples (144 bits), the open event's sum
(22 bits), sum of squares (34 bits) and dwell (10 bits), two peak detectors
(21 bits each) and a ``warm`` bit. The t-test sums and sums of squares are
recomputed from the history at every sample, since the word has no room for
them. The statistic is the squared t value, computed with one pipelined
divider shared by the two windows.

A peak is only accepted once the channel has twelve real samples (``warm``)
and when its boundary lies after the first sample of the open event. It is
confirmed when the statistic has fallen by the peak height, and at the
latest when twelve samples lie past its boundary. The samples past the
boundary then move to the next event, and all of them are still in the
history. Closed events wait in a 16-entry queue for the divide and
square-root unit, which starts an event at most every 12 cycles.

Aligner
~~~~~~~

The loader checks each job's counts, word count and reuse flag, and answers
a malformed job with an error result after consuming it up to ``job_last``.
A job that reuses events gets them only when the last chunk was loaded whole.

The PE row has ``NUM_PE`` processing elements (12 or 16). It scores a band of
32 cells in ceil(32 / ``NUM_PE``) cycles, one cell per PE per cycle. Cells
are dealt in a fold so that both end cells are scored in the band's first
cycle and every pair of neighbouring cells sits in one PE or in two
neighbours. The end-cell compare runs in the second cycle and its registered
result steers the next band, so it adds no cycle. Scores stay in place from
band to band; a down move shifts events one cell along the row and a right
move shifts model entries the other way, so only the direction is broadcast.
Log-likelihoods are computed ahead of the band that uses them, because the
unit needs three pipeline stages at this clock. Each band computes the 34
pairs of the anti-diagonal two bands on (event ``i0 + 2 - m`` with k-mer
``j0 + m``); whichever two moves follow, the band after next is a 32-pair
window of those 34, and cell ``c`` takes pair ``c + dir(b-1) + dir(b)``, the
same shift that selects its diagonal predecessor. At 16 PEs one extra unit
at the east end covers pairs 32 and 33; at 12 PEs the spare slots of PE 0
do. A cell scored early in a band keeps its previous score one band longer
where a later-slot neighbour still needs it.

The fold at 12 PEs puts cell 0 in PE 0, cells 32 - k, 2k - 1 and 2k in PE k
for k = 1 to 10, and cell 21 in PE 11. At 16 PEs PE 0 holds cells 0 and 1
and PE p holds p + 1 and 32 - p.

Each band writes one traceback word (32 pointers packed three to five bits,
and the direction bit). Reading the finished buffer in order from the last
band back supplies both direction bits that a diagonal step needs, and the
walker never waits for a read that depends on the last one.

Test
~~~~

Every flop is on a scan chain, the TAP's included. The internal chains are
loaded from ``scan_in`` through a combinational XOR spreader and unloaded
through an XOR compactor, as in the scan chain concealment scheme described
in *Test Application Time and Volume Compression through Seed Overlapping*
(section 3). Their number is the smallest multiple of 8 that keeps every
chain at 250 flops or fewer, so a pattern takes at most 256 shift cycles.
Each chain's input is the XOR of a distinct set of three, five or seven scan
inputs, chosen so that any three chains are linearly independent, and each
``scan_out`` bit is the XOR of one eighth of the chains. The spreader inputs
and ``scan_out`` are gated by ``scan_en``, so outside shift they are constant
and case analysis removes their paths. Chains are stitched in placement
order, balanced to within two flops, with a lockup latch
(``sg13g2_dllrq_1``) wherever a chain changes clock domain. The TAP's
falling-edge flops (TDO, the instruction latch and the MBIST run bit) are
clocked through a mux with ``test_mode`` on its select, which passes TCK
inverted in normal operation and TCK itself in test mode. In test mode they
therefore take the rising edge like every other flop and need no place of
their own in a chain. Release 1.3 built the same function from one XNOR of
TCK and ``test_mode``. ECO 1 replaced it by an inverter and a mux, because
the timer gives the XNOR's output two slews for one arrival and the Liberty
view then read TDO hold 56 ps better than the block's own timing. Any flop that still shifts on a falling edge goes at the head of a
chain. No chain ends on a synchronizer's first stage.

The MBIST runs March C- on all 14 macros at once through their BIST ports at
115 MHz. It first drains the block: no new jobs, every accepted job's result
sent, samples dropped and counted, the segmenter pipeline empty. Every
macro is then idle for one cycle on each side of the ``A_BIST_EN`` change,
because the macro allows no access there and no timing arc shows it. March
C- leaves every word at zero, so the pore model must be loaded again and the
event chunk is invalid afterwards. The segmenter sweeps its state again on
exit, which also covers a run that TRST cut short.

Memories
--------

========================  ===============================  =================================
instances                 macro                            contents
========================  ===============================  =================================
u_cs0 to u_cs3            RM_IHPSG13_1P_512x64_c2_bm_bist  channel state, word 0 to 3
u_pm0 to u_pm3            RM_IHPSG13_1P_512x64_c2_bm_bist  pore model, 1,024 entries each
u_tb0 to u_tb3            RM_IHPSG13_1P_512x64_c2_bm_bist  traceback, buffer A in u_tb0 and
                                                           u_tb2, buffer B in u_tb1 and u_tb3
u_ev0, u_ev1              RM_IHPSG13_1P_512x16_c2_bm_bist  event chunk, buffers A and B
========================  ===============================  =================================

Every SRAM wrapper registers ``A_DOUT`` with no logic in front of it, because
the macro's clock-to-output is 6.48 ns at the slow corner. In ``test_mode``
that register takes the wrapper's write data instead, so no unknown from the
macro reaches a scan chain. ``A_DLY`` is tied to 1.

Timing
------

The paths that set the clock are the band's add-compare-select with the
direction select in front of it, the SRAM output path, the segmenter's
squarer and divider stages, the raw bus crossing and the AXI crossing.

The SRAM output path has 8.696 ns less the macro's 6.48 ns plus 5% derate
(6.80 ns), the 0.26 ns setup uncertainty, the capture flop's setup and the
``test_mode`` mux, which leaves about 1.05 ns before clock skew. The macro
inputs need up to about 1.4 ns of hold at the slow corner and 0.6 ns at the
fast corner at the tables' largest slews (about 1.0 and 0.4 ns at ordinary
slews). The SRAM clocks are therefore placed 0.5 to 0.8 ns ahead of the
registers around them, which covers most of that hold and adds the same
amount to the output path.

The raw bus keeps exactly its two stages. Stage 1 sits within 150 um of the
west pins and stage 2 within 150 um of the east pins, so each neighbour keeps
its 3.9 ns and the crossing of the die gets a whole cycle.

Size and rate
-------------

A 512-event job with a 512-k-mer window has 1,023 bands. At 16 PEs a band
takes two cycles and such a job about 2,100 cycles; at 12 PEs three cycles
and about 3,100. The requirement is 512 channels with 32 candidates each per
half-second chunk, which is 32,768 jobs a second, or 3,509 cycles a job at
115 MHz. Both sizes meet it, and 13 to 15 PEs would add cells without adding
rate. The first estimate was about 32,000 cells, and ``NUM_PE`` took the
size whose first synthesis came nearer to it, which was 12. The full design
synthesizes to about 96,000 cells at 12 PEs (RTL freeze), because the
segmenter's dividers and the state that each PE carries were far larger than
the estimate allowed (first synthesis at 12 and 16 PEs, Where the cells are).
The planned size is therefore 128,000 cells, and the size check's ceiling is
1.5 times that. Nothing was padded or cut to move the count.

Floorplan
---------

The die is a rectangle 1.6 times as wide as it is tall, sized so that the
standard cells after scan replacement plus the macros fill 52% of the core.
The twelve 512x64 macros (784.48 by 191.34 um) stand in three columns of
four, two rows against the north edge and two against the south edge. Each
column holds one unit's memories, in data-flow order from west to east:
channel state, traceback, pore model. The inner rows face the middle band
(north row R0, south row MX), and the outer rows face an 80 um pin channel
that holds their wrapper registers. Columns are 80 um apart; soft placement
blockages keep logic out of the mouths of those gaps. The two event buffers
(236.8 by 191.34 um) stand at the east end of the middle band, beside the
loader and PE 0.

::

   north  CS3        TB3        PM3        AXI, TAP, scan pins
          (pin channel)
          CS1        TB1        PM1
   west   segmenter  PE row ... PE 0  EV0 EV1 loader     east
          CS0        TB0        PM0
          (pin channel)
   south  CS2        TB2        PM2

Width: three macros and two gaps need 3 x 784.48 + 2 x 80 = 2,513 um, which
leaves room at the east end for the AXI, TAP and scan corner. Height: four
macro rows and two pin channels need 4 x 191.34 + 2 x 80 = 925 um, which
leaves about 800 um for the middle band at the starting outline of roughly
2,850 by 1,780 um. The exact outline follows from the synthesized area.

The macros block Metal1 to Metal4, so signals cross them on Metal5 only. The
raw bus, the event stream, the DMA streams and the scan chains share Metal5
and the gaps between columns. ``core_clk`` enters on the north edge above the
gap between the middle and east columns, so that the root of its tree lies
near the middle of the band.

Power
-----

The grid uses Metal5 straps (horizontal) and TopMetal1 stripes (vertical),
with the cell rails on Metal1. The SRAMs bring VDD, VDDARRAY and VSS up on
Metal4, and Metal5 straps cross them in a macro grid. The chip's TopMetal2
mesh feeds the block at six taps per rail, three on the north edge and three
on the south edge, evenly spaced; the block's supply pins are TopMetal1
shapes at exactly those taps. The limit is 2% static drop per rail at 1.25
times the sustained workload's power, held as 1.6% at the workload's own
power because static drop scales with current.

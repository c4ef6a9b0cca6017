Closure runs: mapping, SRAM pins, clock tree, global routes
==========================================================

Runs of 2026-12-24 on one new machine, all from one synthesized netlist and,
from placement on, from one global placement at 8 threads (``build/``, commit
6b8eb92 for the stages up to global placement). Each later stage was rerun in
a build folder of its own with the scripts of the commit named in each row.
Thread counts are given where they were not 8.

Mapping
-------

The size limit is now 192,000 cells, so ABC's delay target was judged on
delay alone. ABC's own figure for the worst logic stops falling at about
4.2 ns:

==========  ================  =============  ==================
target      ABC delay         cells          logic area
==========  ================  =============  ==================
6.0 ns      5.79 ns           93,193         1.474 mm2
5.0 ns      4.96 ns           94,418         1.483 mm2
4.5 ns      4.49 ns           95,665         1.492 mm2
4.0 ns      4.22 ns           99,330         1.52 mm2
3.5 ns      4.16 ns           105,410        1.56 mm2
==========  ================  =============  ==================

4.0 ns was taken (6b8eb92). Placement at 8 threads then gave +0.103 ns with
ideal clocks and no failing endpoint, against +0.068 ns for 0ab5727 at 4
threads. That first run (the 6b8eb92 rows in ``runs.rst``) already put
buffers beside the outer-row SRAM pins, from a version of the placement
script that was not committed in that form.

Outer-row SRAM pins
-------------------

The read path binds: the macro's clock-to-output is 6.76 ns at the slow
corner, so about 1.2 ns is left for the wire and the output register. The
outer rows' pins reach the band only along their channel and up a column
gap. Three treatments were tried from the same global placement:

=====================================  =========  ==========  ====================  ========
treatment                              placement  clock tree  global routes         overflow
=====================================  =========  ==========  ====================  ========
output registers moved into the        +0.160     +0.007      not timed             287
channel after stitching
output registers moved before          +0.154     -0.035      not timed             422
stitching (48b4c8f)
buffers beside every pin (cde6438)     +0.102     +0.061      -0.612 (TNS -43.5)    0
no pin buffers (4 and 6 threads)       +0.100     +0.061      -0.620 (TNS -46.0)    0
=====================================  =========  ==========  ====================  ========

The moved registers were best at placement, but global routing stopped with
overflow in the north pore-model channel and over the east end of ``u_pm1``
and ``u_pm3``. The congestion report names the nets that the channel now
needs from the band: clock tree nets (``clknet_7_99_0_core_clk_regs``, from a
buffer at y = 1607 um to leaf buffers at y = 1861 to 1880 um, across
``u_pm1``), buffered test-mode mux controls and scan enable. Lowering the
Metal2 and Metal3 holdback over that region made it worse (2,716 overflows),
which we read as the region adjustment adding to the layer adjustment
instead of replacing it; it was taken out. The buffers route cleanly and were
kept. With no pin buffers the worst global-route paths after repair are the
read paths of ``u_tb2`` into ``dout64[656]`` to ``dout64[687]`` (-0.51 ns).

Clock tree
----------

On the first placement the core tree's mean register insertion delay was
4.20 ns at the slow corner, from buffers every 100 um. The worst path after
the tree ran inside the band's add-compare-select, from a select flop at
4.44 ns of clock latency to a score flop at 3.84 ns behind a clock gate, so
0.6 ns of the loss after placement was skew between gated and free
branches. Level balancing and 200 um between buffers brought the mean to
3.54 ns:

==============================  ================  ===============  ==================
tree                            mean insertion    setup after      hold buffers
                                (core, slow)      the tree stage
==============================  ================  ===============  ==================
100 um, no level balance        4.20 ns           -0.448 (-2.4)    3,409
200 um, level balance (137882c) 3.54 ns           +0.061 (0)       3,229
==============================  ================  ===============  ==================

Both use a hold margin of 0.1 ns (0.03 before), so the hold buffers grew
from 1,136 on the clean run of bc47aa7 to about 3,200 (2.4% of the cell
area, against the 10% target).

Power grid
----------

The ECO used to trim Metal5 straps that came within 1 um across and 4 um
along of the other net. A dry run of that test on a new power grid
(``4_pdn.odb`` of this netlist) found 43 conflicts on 23 straps, every one a
2.34 x 0.62 um via-stack fill patch of the other net's rail, 0.97 um beside
the strap. That is no short and no spacing fault (Metal5 spacing is far
below it), so the power grid script already builds the straps clear, and the
trim was taken out of the ECO (3ce6fe0). DRC and LVS of a run without the
trim are not yet run.

Global routes
-------------

The global-route stage now repairs slew, capacitance and setup on the
global-route parasitics and reroutes what changed (68c4434). On the
buffered-pin run (8 threads) setup went from -0.612 ns (TNS -43.5) to
-0.279 ns (TNS -3.65), inside the 0.3 ns at which detailed routing may start,
with no overflow. Hold read -0.871 ns there, and 39 pins were over slew,
capacitance or fanout, most of them on clock nets that an SRAM had been hung
on: the SRAM's wire of up to 600 um slowed the whole tree net (``u_tb2``
``A_CLK`` 0.90 ns, leaf buffers on the same net 0.96 ns).

Each SRAM clock now comes through a buffer of its own beside the chosen tree
buffer (d0b8665). From the same placement at 6 threads, the clock tree stage
gave +0.067 ns and 3,026 hold buffers, and the global routes after repair
-0.267 ns (TNS -0.68), hold -0.185 ns and 18 misses, the worst ``u_pm3``
``A_CLK`` at 0.65 ns. Eight clock-gate tree roots in the PEs' log-likelihood
units drive 16 loads against the fanout limit of 8; that comes from the tree
builder and is not fixed.

Partial sign-off of 68c4434
---------------------------

The buffered-pin run went on through detailed routing (0 markers, 0 antenna
violations, 357 diodes), the ECO (routed -0.432 ns, TNS -12.75, hold -0.566;
-0.026 ns and hold +0.028 before the reroute; 512 cells, 1,314 nets
rerouted, antennas 7 to 0) and the final database. This is not a clean
``make signoff``: the stages ran in their own build folder, global
placement had the flow constraints of 6b8eb92, and ``signoff run --only``
took every check but ``drc``, which ran in a run of its own. Verdict lines::

   PASS  lock, design, size, bench, structure, placement, equiv, coverage,
         crossings, grid, power, parasitics, corners, ir, macros, gatesim,
         lvs, rtl, mutants, exceptions, constrained, sdc, routing, goals
   FAIL  rebuilt      2 of 3 items passed
         fail handoff/pin_order.txt: differs from build/bcfe/handoff/pin_order.txt
   FAIL  antenna      1 of 2 items passed
         fail pending/*: nothing fails under the pending row bcfe:antenna: remove the row
   OPEN  slack        95 of 99 items passed
         fail setup/func/slow_1p08V_125C: -0.61508 ns (at least 0), u_aln.end_head$_DFFE_PN0P_/Q
         to u_aln.u_traceback.walking$_DFF_PN0_/D; 420 of 32152 endpoints miss, by 68.44 ns in all
   OPEN  electrical   1 of 46 items passed
         fail slew/func/slow_1p08V_125C: 74 pins over; worst u_pm0.g_wide.u_sram/A_DIN[28] 2.102 ns
         fail capacitance/func/slow_1p08V_125C: 4 pins over; worst u_pm1.g_wide.u_sram/A_DOUT[2] 111.8 fF
         fail fanout/func/slow_1p08V_125C: 8 pins over; worst clkbuf_0_u_aln...u_loglik.gated_clk/X 16
   OPEN  clocks       38 of 55 items passed
         fail slew/func/typ_1p20V_25C: 708.89 ps (at most 150), u_mbist.read_d1$_DFF_PN0_/CLK; 28 of 14951 pins over
         fail port_skew/func/slow_1p08V_125C/core_clk: 0.9196 ns (at most 0.5), evt_valid$_DFFE_PN0P_/CLK
   FAIL  record       11 of 17 items passed

The pin order changed with the frozen outline and is committed from this
run. The antenna row is gone. ``record`` compares with the clean run of
bc47aa7 and stays so until a whole run renews it.

=============================  ==================  ==================
figure                         bc47aa7, clean run  68c4434, partial
=============================  ==================  ==================
func setup, slow               -2.833 ns (1,604)   -0.615 ns (420)
func setup TNS                 -558 ns             -68.4 ns
hold, every mode               -0.041 ns           passes
slew misses, func slow         763                 74
capacitance misses, func slow  244                 4
fanout misses                  4                   8
clock pins over 150 ps, typ    17                  28
antenna nets                   2                   0
synthesized cells              95,549              102,053
cell area                      2.105 mm2           2.256 mm2
utilization (core)             58%                 60.2%
=============================  ==================  ==================

The worst setup path runs from ``u_aln.end_head`` to the traceback, and a
``buf_1`` that the repair put on a 217 fF wire takes 1.0 ns of it
(``wire67930``). The ECO repaired against the kit's nominal extraction,
while sign-off times the slow corner with 1.12 times that capacitance; so
the ECO now reads scaled copies of the extraction, 1.12 at slow and 0.88 at
fast, and keeps a 0.15 ns margin. The slew misses left are mostly
inner-row ``A_DIN`` pins. The worst clock slew is at ``u_mbist.read_d1``,
whose clock net was not looked into; this run still hung the SRAM clocks on
the tree directly (d0b8665 came later). The port-register skew check is new
on this run: ``evt_valid`` is clocked 0.92 ns after the mean of the port
registers.

Own checks on the final database of 68c4434
-------------------------------------------

Run by hand with each command of ``make final-checks`` on that run's build
(the target itself, run with stages held old by ``make -o``, started the
flow over in a sub-make and was stopped):

- ``check_floorplan.py``: pass (die 3339.36 x 2097.90 um, 7,005,643 um2);
  fails as it should with one site more (``--widen``, run on the placed
  database).
- ``check_scan.py``: pass; fails with a lockup latch bypassed.
- Scan shift simulation through every chain: pass; fails with two flops
  swapped.
- Four-state reset: passes on the RTL, the synthesized and the final
  netlist; the self-test fails as it should.
- ``check_targets.py``: pass, utilization 60.22%, hold buffers 3,684
  (60,035 um2, 2.66% of the cell area), no signal wire above Metal5; each
  self-test fails as it should.
- Abstract check: passes at the fast corner, every interface within 0.12 ns;
  fails at the slow corner on ``tap_out`` hold (1.156 ns in the top against
  the block's 1.018 ns). The Liberty view keeps one clock-to-output arrival
  per output, so output hold in the abstract reads optimistic. Listed in
  ``signoff/pending``; not fixed.

ECO against the sign-off capacitance
------------------------------------

The run with the SRAM clock buffers (d0b8665, clock tree and global routes
at 6 threads, 389 diodes and 1 antenna violation after detailed routing) went
through the ECO of da36f40, which reads the extraction scaled by 1.12 at the
slow corner and 0.88 at the fast one. The routed setup then read -0.823 ns
(TNS -120.7) where the nominal file had read -0.411 ns (TNS -7.4) on the same
routes, which is the gap that the earlier ECO left to sign-off. Repair
reached -0.355 ns (TNS -2.87) and hold +0.100 ns before the reroute (579
cells, 2,092 nets), and the antenna rounds went 22, 5, 1, 1. On its final
database ``signoff run --only slack,electrical,clocks,antenna`` gave::

   FAIL  antenna      0 of 1 items passed
         fail nets: 1 nets break an antenna rule: net41497 on Metal2 at place41493/A (ratio 229.68, at most 200.00)
   OPEN  electrical   1 of 46 items passed
         fail slew/func/slow_1p08V_125C: 75 pins over; worst u_pm1.g_wide.u_sram/A_DIN[30] 2.666 ns
         fail capacitance/func/slow_1p08V_125C: 6 pins over; worst u_pm1.g_wide.u_sram/A_DOUT[2] 94.21 fF
         fail fanout/func/slow_1p08V_125C: 8 pins over (the same clock-gate roots at 16)
   OPEN  slack        95 of 99 items passed
         fail setup/func/slow_1p08V_125C: -0.67695 ns (at least 0), u_aln.end_head$_DFFE_PN0P_/Q
         to u_aln.u_traceback.walking$_DFF_PN0_/D; 89 of 32152 endpoints miss, by 7.866 ns in all

Against 68c4434 the failing endpoints fell from 420 to 89 and the TNS from
-68.4 to -7.9 ns, hold still passes everywhere, and the worst path is the
same traceback path, 0.06 ns worse. The ECO's last antenna round left one
net. The clocks check had not finished when this record was written.

Not run or not finished
-----------------------

- DRC of 68c4434 (``signoff run --only drc``, started at 02:21) had not
  finished when this record was written. DRC and LVS last passed on
  bc47aa7; LVS passes on 68c4434.
- No whole ``make signoff`` from a clean checkout was run on any commit of
  these runs, and ``runs/signoff.csv`` was not renewed.
- The layout picture in the README is still that of bc47aa7, the last whole
  run.

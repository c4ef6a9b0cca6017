Closure runs: ECO parasitics, clock leaves, antenna gates
========================================================

Runs of 2026-12-24 (second session). Every trial below started from a
database of an earlier run and ran in a build folder of its own; only the
release run (``release-1.0.rst``) is a clean ``make signoff``. Thread counts
are given for each trial, since the same commit gives other figures at
another count.

The ECO timed new nets with no wire
-----------------------------------

The partial sign-off of da36f40 left func setup at -0.677 ns on the
traceback path, through ``wire67703``, a ``buf_1`` driving 196 fF
(0.96 ns, slew 1.24 ns), and 75 SRAM input pins over slew, the worst
``u_pm1`` ``A_DIN[30]`` at 2.67 ns behind ``wire67779``, a ``buf_1`` on a
600 um net. Both buffers were made by the ECO's own ``repair_design``. The
ECO's log says why::

   routed: setup -0.823 ns, TNS -120.676 ns, hold -0.349 ns, TNS -8.247 ns
   [WARNING EST-0027] no estimated parasitics. Using wire load models.
   repaired, before routing: setup -0.355 ns, TNS -2.868 ns, ...

The ECO read only the extraction. A net that a repair creates or changes
loses its extracted parasitics, and with no estimate loaded the resizer
timed it with no wire (the kit has no wire-load model), so a ``buf_1`` looked
strong enough for any net. The ECO now loads the global-route estimate first
(layer capacitance scaled by 1.12 at slow and 0.88 at fast, as the
extraction copies) and the extraction after it (59d5bec). A probe on the
routed database of da36f40 showed that the extraction then replaces the
estimate on every net it holds: the slack read -0.823 ns again after it, and
``repair_design`` ran without EST-0027. Loading placement estimates instead
stopped ``repair_design`` with EST-0104 (inconsistent parasitics state).

On that routed database (4 threads) the repaired slack before rerouting
became -0.096 ns (TNS -0.50), against -0.355 ns (TNS -2.87) before; 198
buffers went in against 88. The routed result of this trial was lost: its
``flow/eco.tcl`` was edited while it ran, and OpenROAD, which reads the script
as it goes, stopped at the last lines with an error, after routing, before
writing the database.

Antenna gates that diodes do not mend
-------------------------------------

On da36f40 one net kept a ratio of 229.7 against 200 at ``place41493/A``
(``buf_1``) through all four diode rounds; each round placed a diode that did
not join the long Metal2 segment below the gate. After the rounds the ECO now
reads the antenna report and gives each gate still named the cell of its
family four times its drive (690053f). A trial of that step alone on the
final database of da36f40 (3 threads) changed ``place41493`` from ``buf_1``
to ``buf_4`` (gate area 0.181 to 0.315 um2), rerouted its nets, and
``check_antennas`` then found 0 nets.

Clock leaves
------------

The tree builder left 8 gated clocks on root buffers driving 16 pins (the
PEs' log-likelihood gates, the divider, the loader queues), and the MBIST
datapath clock with a leaf of 8 registers over 2,500 um, whose far pins had
709 ps of slew at typ. A step after the tree now gives such a buffer copies
on its own input net, one for each group of at most 8 loads near each
other, placed at the group's centre, so no level is added (7d11842).

Run of 7d11842 from CTS
-----------------------

From the placement of d0b8665 (6 threads): the tree stage made 100 copies
and ended at setup +0.035 ns, hold +0.081 ns, 3,073 hold buffers (2.24% of
the cell area). Global routes: -0.559 ns before repair, -0.285 ns (TNS -3.28)
after, hold -0.333 ns, no overflow. ECO: routed -0.896 ns (TNS -211.8),
-0.285 ns before the reroute (the setup repair stopped on the band), 623
cells, antennas 83 to 1 in four rounds (this commit had no gate step yet).
Partial sign-off (``--only slack,electrical,clocks,antenna``, 4 cores)::

   OPEN  slack        95 of 99 items passed
         fail setup/func/slow_1p08V_125C: -0.5962 ns, u_aln.u_band.u_row.g_unit[1].u_pe.g_select[0]
         .g_used.side_q[0]$_DFF_PN1_/Q to u_aln.u_band.u_row.cell_b1[727]$_DFF_P_/D; 75 of 32152
         endpoints miss, by 8.596 ns in all
   OPEN  electrical   11 of 46 items passed
         fail slew/func/slow_1p08V_125C: 5 pins over; worst u_cs0.g_wide.u_sram/A_BIST_ADDR[2] 0.6922 ns
         fail capacitance/func/slow_1p08V_125C: 5 pins over; worst u_pm1.g_wide.u_sram/A_DOUT[4] 83.85 fF
         fail fanout/func/slow_1p08V_125C: 4 pins over; worst clkbuf_1_1_0_u_aln...score_clk/X 12
   OPEN  clocks       51 of 55 items passed
         fail port_skew/func/slow_1p08V_125C/core_clk: 0.55945 ns (at most 0.5),
         u_raw.stage1_data[86]$_DFF_P_/CLK at 4.281, mean 3.721; 16 of 824 port registers over
   OPEN  antenna      net48349 on Metal3 at output48349/A (ratio 382.46)

=============================  ===================  ===================
figure                         da36f40, partial     7d11842, partial
=============================  ===================  ===================
func setup, slow               -0.677 ns (89)       -0.596 ns (75)
func setup TNS                 -7.87 ns             -8.60 ns
hold, every mode               passes               passes (fast +0.054)
slew misses, func slow         75                   5
capacitance misses, func slow  6                    5
fanout misses                  8 (16 loads)         4 (12 loads)
clock pin slew at typ          709 ps (68c4434)     125.6 ps, passes
port-register skew, slow       0.92 ns (68c4434)    0.559 ns
antenna nets                   1                    1
=============================  ===================  ===================

What the four misses left come from:

- **Setup.** The worst path is launched at 4.046 ns of clock latency from
  a select register on the free-running tree and captured at 3.467 ns by a
  band cell register behind its score gate: 0.58 ns of the 0.596 ns miss is
  skew between the gated and the free-running branches.
- **Fanout.** The copies join their original's input net, and two parents
  then drove 12 and 9 buffers. The step now repeats until nothing is split,
  and a leaf counts as wide only when its registers span more than twice
  the reach, which no group made by the step can (839f7ef). On the tree of
  7d11842 it settles in three passes (120, 11, 0 copies).
- **Capacitance.** The ECO's first ``repair_design`` reported the 5 SRAM
  ``A_DOUT`` pins over capacitance as repaired, and sign-off found the same
  pins on nets with no buffer; setup repair, which also removes buffers,
  ran in between. The ECO now repairs slew and capacitance with a 10% margin,
  and once more after setup repair (839f7ef).
- **Port skew.** ``u_raw.stage1`` registers sit along the west edge behind
  their gate's tree, which routing made 0.5 ns later than the placement
  estimate had it.

The clock-slew class and the 75 inner-row ``A_DIN`` slew misses are gone.

ECO of 839f7ef on the same routes
---------------------------------

The ECO with both repair passes and the antenna gate step, on the detailed
routes of the 7d11842 run (6 threads): routed -0.896 ns, -0.145 ns (TNS
-0.48) before the reroute, against -0.285 ns with one pass; 773 cells;
antennas 106, 6, 1, 1 in the diode rounds, then the gate step changed
``place41493`` to ``buf_4``. After the rounds the check found 0 antenna nets. Our own timing of this
final database and of the 7d11842 run's, each from a fresh extraction scaled
by 1.12 with func constraints, 5% derates and the slow corner (one script for
both), and then a partial sign-off of this one (``--only
slack,electrical,antenna``, 4 cores, once the release run's sign-off had
left memory free), read:

==============================  =====================  =====================  =====================
figure, func slow               7d11842, sign-off      7d11842, own timing    839f7ef ECO, sign-off
==============================  =====================  =====================  =====================
setup                           -0.596 ns (TNS -8.60)  -0.596 ns (TNS -8.60)  -0.306 ns (TNS -2.40)
endpoints missing setup         75                                            19
hold, every mode                passes                                        passes (fast +0.049)
pins over slew                  5                      5                      4
pins over capacitance           5                      5                      5
clock buffers over fanout       4                                             4 (the same tree)
antenna nets                    1                                             0
==============================  =====================  =====================  =====================

Own timing gave -0.306 ns (TNS -2.40), 4 and 5 for the ECO of 839f7ef, as
sign-off did. The capacitance misses
are the same inner-row ``A_DOUT`` nets: both passes report them repaired,
and each net keeps one load some 350 um away. Why the resizer leaves them is
not known; a buffer beside each inner-row ``A_DOUT`` pin, as the outer rows
have, is the next step.

Trials not taken
----------------

Estimates as sign-off times them. With the nominal extraction rules and
sign-off's 1.12 at slow, every stage before routing repaired against less
capacitance than sign-off sees: on d0b8665 the global routes read -0.267 ns
after repair, the extraction -0.411 ns with nominal capacitance and -0.823 ns
with the slow corner's. A trial scaled every stage's estimate the same way
(4 threads, from the stitched database of d0b8665): placement +0.068 ns
after repair (+0.102 unscaled), tree -0.169 ns (TNS -0.82), global routes
-0.930 ns before repair and -0.471 ns (TNS -8.53) after, hold -0.268 ns. It
was stopped in detailed routing when the machine ran out of memory (below),
so whether it routes better is not known. Not committed.

Gated branches raised to the free-running mean. On the same placement (4
threads) a step put buffers behind each clock gate whose registers arrived
earlier than the free-running registers by more than half a buffer (114
buffers on 56 gates). The tree stage improved from -0.169 ns (TNS -0.82) to
-0.029 ns (TNS -0.04), but global routes after repair were -0.470 ns (TNS
-7.19), no better than -0.471 ns without it, and hold -0.510 ns against
-0.268 ns. It also put two buffers behind each ``u_raw`` gate, whose registers
routing had made late on the run of 7d11842, which adds to the port-register
skew there. Not committed.

Memory
------

The first sign-off of the release run was killed by the kernel for memory
(its own process held 11 GB) while two trials (ECO and detailed routing,
about 17 GB) ran beside it. Its tools were stopped, the detailed-routing
trial was given up, and the sign-off was run again alone with the ECO trial.

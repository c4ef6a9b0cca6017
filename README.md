# bcfe

bcfe is one slice of a nanopore basecaller front end in IHP SG13G2 at
115 MHz. Its segmenter turns 512 channels of 12-bit current samples into
events (mean, spread and dwell, from two t-tests on each channel's history),
and its aligner scores read chunks against candidate reference windows by
adaptive banded dynamic programming, returning a score and a move table per
job. It holds 14 SRAM macros, a register file on AXI4-Lite, a raw capture
bus that crosses the block in two register stages, full scan with XOR
compression and an MBIST controller started through a TAP. The chip carries
four slices between the sensor readout (west) and the DMA (east).

![layout](runs/layout.png)

Final database of release 1.6, the hand-off (ECO 3 on release 1.5, which
is ECO 2 on release 1.4, ECO 1 on release 1.3; at this scale the picture is
release 1.3's pixel for pixel): segmenter green, PE row red, rest of the
aligner blue, other named flops orange, unnamed logic and fill grey, macros
dark grey. The pin channels between the SRAM rows carry wiring only.

**Status: release 1.6 (ECO 3) is the signed-off hand-off.** `make signoff
THREADS=8 SIGNOFF_FLAGS=--record` in a clean checkout of 9d5f843, from
00:34 to 04:25 on 2026-12-29, gave SIGNOFF PASS bcfe_eco3 (32 checks
passed; not applicable: levels, record), and its final checks (`make
eco3-final-checks`) passed (run record *Sign-off of 9d5f843*). Its build
folder held every stage as the `make signoff` of 20e3390 had built them
from an empty folder on 2026-12-28, from the same stage inputs, so make
redid none of them; no single run from an empty build folder has reached a
verdict, since on this machine one takes about 10 h. The DRC leaves out the
kit's density rules, which the configuration does not ask for: the block
has no metal fill, and sign-off prints "density was not checked" (see the
integration notes, Outline and pins). `signoff/pending` is empty.

The hand-off is ECO 3's database, `build/bcfe_eco3/9_final.odb`, and its
views in `build/bcfe_eco3/handoff/`, which `make signoff` builds and signs
off with `signoff/bcfe_eco3.toml`. Each earlier release's database is the
next one's start and stays as it was released: release 1.5's,
`build/bcfe_eco2/9_final.odb` (`make signoff-eco2`, `signoff/bcfe_eco2.toml`),
release 1.4's, `build/bcfe_eco1/9_final.odb` (`make signoff-eco1`,
`signoff/bcfe_eco1.toml`), and release 1.3's, `build/bcfe/9_final.odb`
(`make signoff-release`, `signoff/bcfe.toml`), whose RTL, bench and flow
scripts are frozen, so make rebuilds it unchanged.

The documents describe release 1.6. Release 1.5 differs from them in one
way, design review case 44: its units take a core reset two `core_clk`
edges earlier, so the AXI slave can complete a handshake while they are in
reset.

## Release 1.6: ECO 3

Release 1.6 clears the core's units, the register file among them, two
`core_clk` edges later than release 1.5, after the AXI slave has taken the
core reset, so that no AXI handshake completes while they are in reset
(design review case 44). The change is made as ECOs 1 and 2 were: the RTL,
bench and constraint changes are patches that make applies to copies of
release 1.5's (the released RTL with the patches of ECOs 1 and 2), and a
script changes release 1.5's final database, which stays as it is.

| part | file |
|---|---|
| the core synchronizer's late output, two edges after its output, for the reset copies and the register file's synchronous clear | `eco/reset_order.patch` |
| the bench's `reset_order` test (in the `reset_core` run) and the new edges of its reset checks | `eco/reset_order_tests.patch` |
| the reset constraints' comment, on a copy of the constraints | `eco/reset_order_sdc.patch` |
| ECO script on release 1.5's final database, and the timing check of an ECO | `flow/eco3.tcl`, `flow/eco_timing.tcl` |
| make stages, from the patched copies to the hand-off views | `flow/eco3.mk` |
| the chain list under the late stages' names | `handoff/eco3/scan_chains.txt` |
| sign-off configuration, with `[frozen]` and goals on the frozen figures | `signoff/bcfe_eco3.toml`, `eco/bcfe_eco3.json` |
| run record | `runs/release-1.6.rst` |

The core synchronizer's two release stages, unused since ECO 2 and still in
the scan chains, become the late stages under the new synthesis's names.
The bypass gates of the reset copies and of the register file's clear move
onto the second one, and the slave's two clear gates get a bypass gate of
their own on the synchronizer's output. In sign-off's terms that is 3 cells
added (the gate and the two names), 2 removed (the old names), none moved
and 13 nets rerouted (goals 3, 2, 0 and 15), fill aside. Detailed routing
ended with no violation and no antenna violation, and every mode's worst
setup and hold slack equals release 1.5's at both corners.

On release 1.5's RTL the `reset_core` run fails (sign-off's `faults`), and
on the patched RTL all twelve bench runs pass at 12 PEs (`make ci-eco3`:
bench 17 of 17) and at 16 PEs (`scripts/bench_num_pe.sh 16` with
`BENCH_RTL`, `BENCH_TB` and `BENCH_DESIGN` naming ECO 3's copies).

## Release 1.5: ECO 2

Release 1.5 mends three faults of release 1.4 and the hand-off views' RC
(design review cases 40 to 43). It is made as ECO 1 was: the RTL, bench
and constraint changes are patches that make applies to copies of release
1.4's (with ECO 1's patch), and a script changes release 1.4's final
database, which stays as it is.

| part | file |
|---|---|
| AXI slave without asynchronous reset; the core's reset copies take the reset with both edges synchronized | `eco/reset_crossing.patch` |
| an MBIST entry clears `CTRL.model_load`, and no write marks the model loaded while the MBIST holds the block | `eco/model_flag.patch` |
| bench tests of the three faults, and the reset checks' windows | `eco/reset_tests.patch` |
| the reset constraints' comment, on a copy of the constraints | `eco/resets_sdc.patch` |
| each corner's hand-off SPEF at its sign-off scale, on a copy of the views' script | `eco/handoff_corners.patch` |
| ECO script on release 1.4's final database, and its timing check | `flow/eco2.tcl`, `flow/eco2_timing.tcl` |
| make stages, from the patched copies to the hand-off views | `flow/eco2.mk` |
| the chain list under the two names that the ECO changes | `flow/rename_chains.py`, `handoff/eco2/scan_chains.txt` |
| sign-off configuration, with `[frozen]` and goals on the frozen figures | `signoff/bcfe_eco2.toml`, `eco/bcfe_eco2.json` |
| the four-state check counts the RTL's assertion errors from the resets' release on, since the synchronizers now take a reset's assertion at an edge (`--errors-after-release`) | `scripts/four_state_reset.sh`, `flow/checks.mk` |
| run record | `runs/release-1.5.rst` |

The ECO adds 48 cells (38 ties and 10 gates), removes 7 (the AND of the
two resets and six buffers of the AXI reset) and moves none, fill aside.
Synthesis of the patched RTL merges the band control's `band_parity` with
PE 7's kept copy, where release 1.3's merged it with PE 9's, so the ECO
also renames two flops in place (PE 7's becomes `band_parity`, the released
`band_parity` becomes PE 9's) and moves the band control's one parity input
to PE 7's flop; sign-off's `equiv` then pairs every register with the new
synthesis. In the check's terms that is 49 cells added, 8 removed, 1 moved
(the name `band_parity`), 1 resized and 94 nets rerouted (goals 49, 8, 1
and 100). Detailed routing ended with no violation and no antenna
violation, and every mode's worst setup and hold slack equals release
1.4's at both corners. Release 1.5 was signed off by `make signoff
THREADS=8 SIGNOFF_FLAGS=--record` started at a1398b5 (SIGNOFF PASS
bcfe_eco2, 32 checks passed, 2026-12-27); `make signoff-eco2` runs that
sign-off today.

On release 1.4's RTL the new tests fail (`reset_axi`, `reset_core` and
`mbist`), and on the patched RTL all twelve bench runs pass (`make ci-eco2`:
bench 17 of 17), with coverage and mutants passing (the three known
survivors, 25, 96 and 107) and both faults of the configuration caught.


## Release 1.4: ECO 1

ECO 1 replaces the TAP's clock inverter, an `sg13g2_xnor2_1` of TCK and
`test_mode`, by an `sg13g2_inv_1` and an `sg13g2_mux2_1` with `test_mode`
on the select. OpenSTA gave the xnor's output two slews for one arrival, so
the Liberty view read `jtag_tdo` hold 0.056 ns better than the block's own
timing at the slow corner (design review case 33). With the mux the views
agree with the block within 0.025 ns on every interface at both corners,
`tap_out` hold within 0.002 ns, and the abstract check's tolerance is now
0.030 ns. The change is made the way a frozen design is changed:

| part | file |
|---|---|
| RTL change, applied by make to a copy in `build/bcfe_eco1/rtl/` | `eco/clock_invert.patch` |
| bench change (the `tap` test in test mode), applied to a copy | `eco/tap_test_mode.patch` |
| ECO script on release 1.3's final database, and its timing check | `flow/eco1.tcl`, `flow/eco1_timing.tcl` |
| make stages, from the patched copies to the hand-off views | `flow/eco1.mk` |
| sign-off configuration, with `[frozen]` and goals on the frozen figures | `signoff/bcfe_eco1.toml`, `eco/bcfe_eco1.json` |
| run record | `runs/eco-1.rst` |

Release 1.4 was signed off by `make signoff THREADS=8 SIGNOFF_FLAGS=--record`
of 8359dfb (SIGNOFF PASS bcfe_eco1, 31 checks passed, 2026-12-26); `make
signoff-eco1` runs that sign-off today. The ECO moved no cell, added two and
removed one (fill aside), and rerouted six nets (goals 2, 1, 0 and 12). Setup and hold are unchanged in
every mode and corner. Known minor items stay in the design review: a
second ECO repair round of the release's flow stops with RSZ-0074 (case
34). Mutant survivors 25, 96 and 107 (24, 96 and 107 in release 1.3's
numbering) are analysed in `runs/bench-mutants.rst`.

## Release 1.3

Version 1.3 is commit 5beb6c4, signed off, and `make signoff-release` runs
its sign-off today. It holds the full block (12 PEs, 14 SRAMs, scan with compression, MBIST
through the TAP), the hand-off set that `make handoff` builds into
`build/bcfe/handoff/`, and `runs/signoff.csv` rows under `bcfe` from its
`--record`. `make signoff THREADS=8 SIGNOFF_FLAGS=--record` of 5beb6c4 gave
SIGNOFF PASS (30 checks passed; not applicable: frozen, levels, faults,
record) on 2026-12-25, and its final checks passed (run record *Release
1.3: sign-off of 5beb6c4 with the decks' patience doubled*). Its build was
the one that release 1.2 rebuilt from an empty folder at 531f197, and a
second build from an empty folder gave the same databases and netlists byte
for byte. Its DRC left out the kit's density rules: the block has no metal
fill (see the integration notes, Outline and pins). Its views read TDO hold
0.056 ns optimistic at the slow corner, so at the abstract check's new
tolerance of 0.030 ns they fail; `make signoff-release` holds them to
release 1.3's own 0.120 ns.

## Earlier releases

Release 1.2 (531f197) was the clean rebuild of this database; its sign-off
failed on the DRC time-out alone.

Version 1.1 is commit 69997fb with the Liberty-view fix of d94dbfb, and it
is not signed off. It holds the full block (12 PEs, 14 SRAMs, scan with
compression, MBIST through the TAP), the hand-off set that `make handoff`
builds (listed below; take the Liberty views from a build of d94dbfb or
later), the integration and test notes (`doc/integration.rst`,
`doc/test.rst`) with the clock table and supply drop of that run, and
`runs/signoff.csv` from its `--record`. Its open items are those of
`signoff/pending`: the port skew above. Mutant survivors are listed in
`runs/bench-mutants.rst`. Release 1.0 (86a8edc, `runs/release-1.0.rst`) had
func setup at -0.379 ns and 25 electrical misses.

**RTL freeze** is declared at commit ff7f612. Two RTL changes followed, each
with its report in the commit: the TAP clock inverter (264c678) and the MBIST
pattern copies (9911466). At the freeze, synthesis gave 92,914 logic cells
(1.471 mm2) and 2,635 buffers at 12 PEs, and the outline follows from it: 1.891 mm2 of macros plus
the cells after scan replacement at 52% utilization and 1.6:1, a core of
3319.20 x 2075.22 um. From here on an RTL change needs a reason from a
report, a review or a failing test, written in its commit.

## Targets and results

| target | requirement | measured | commit, run |
|---|---|---|---|
| size | 128,000 cells planned (size check ceiling 192,000), corrected from a first estimate of 32,000 | 101,932 cells in the synthesized netlist of release 1.6 (ECO 3's patched RTL), 99,207 of them logic, 14,947 registers; 101,660 in release 1.5's, 98,942 of them logic; 102,204 in release 1.4's, 102,053 in release 1.3's, 99,330 of them logic, at an ABC delay target of 4.0 ns; 95,549 and 92,914 logic at the freeze; first synthesis 81,276 logic cells at 12 PEs and 90,281 at 16 | a1398b5 release 1.5 (`runs/release-1.5.rst`); 8359dfb release 1.4 (`runs/eco-1.rst`); 69997fb `runs/release-1.1.rst`, 68c4434 `runs/closure-1.rst`; ff7f612 `runs/place-rtl-timing.rst`; a20e14b `runs/synth-sizing.rst`; 9d5f843 release 1.6 (`runs/signoff-9d5f843.rst`; 3bb9d2b `runs/release-1.6.rst`) |
| `NUM_PE` | 12 or 16, nearer 32,000 cells | 12 | `runs/synth-sizing.rst` |
| job rate | at most 3,509 cycles per 512 x 512 job | 3,101 at 12 PEs, 2,082 at 16 | bench `+test=workload`; `scripts/bench_num_pe.sh 16` |
| outline | rectangle 1.6:1, 52% starting utilization; die at most 7,010,000 um2 | core 3319.20 x 2075.22 um frozen in the settings, die 7,005,643 um2; 56% placed, 60.4% final (limit 65%), 60.45% after ECOs 1, 2 and 3 | 9d5f843 release 1.6 (`runs/signoff-9d5f843.rst`; 3bb9d2b `runs/release-1.6.rst`); a1398b5 release 1.5 (`runs/release-1.5.rst`); 8359dfb release 1.4 (`runs/eco-1.rst`); 531f197 release 1.2 (`runs/release-1.2.rst`), the build that releases 1.3 and 1.4 start from |
| placed setup (func, slow, ideal clocks) | no worse than -0.43 ns | +0.108 ns, TNS 0 (8 threads) | 531f197 release 1.2 (`runs/release-1.2.rst`), the build that release 1.3 signed off; 69997fb `runs/release-1.1.rst` |
| global routing | no overflow | 0, setup -0.092 ns after the global-route repair; 422 with the SRAM output registers moved into the pin channels | 531f197 release 1.2 (`runs/release-1.2.rst`), the build that release 1.3 signed off; 48b4c8f `runs/closure-1.rst` |
| detailed routing | no DRC marker | 0 routing markers, also after the reroutes of ECOs 1, 2 and 3; sign-off DRC passes with the main and the extra rules (every deck ended with 0 items; density rules not run), and LVS passes | 9d5f843 release 1.6 (`runs/signoff-9d5f843.rst`; 3bb9d2b `runs/release-1.6.rst`); a1398b5 release 1.5 (`runs/release-1.5.rst`); 8359dfb release 1.4 (`runs/eco-1.rst`); 5beb6c4 release 1.3 (`runs/release-1.3.rst`) |
| setup and hold, routed | 0 at sign-off, every mode and corner | met in every mode and corner, shift included (slack 99 of 99), setup +0.042 ns and hold +0.091 ns at worst, the same after ECOs 1, 2 and 3; -0.379 ns on release 1.0 | 9d5f843 release 1.6 (`runs/signoff-9d5f843.rst`; 3bb9d2b `runs/release-1.6.rst`); a1398b5 release 1.5 (`runs/release-1.5.rst`); 8359dfb release 1.4 (`runs/eco-1.rst`); 5beb6c4 release 1.3, 531f197 release 1.2 (`runs/release-1.3.rst`, `runs/release-1.2.rst`); 86a8edc `runs/release-1.0.rst` |
| clock port skew | sign-off's bound of 0.5 ns between each port register's clock arrival and the mean over all the clock's registers | passes in every mode and corner (clocks 55 of 55), releases 1.3 to 1.6; largest 0.454 ns at slow (`u_raw.stage1_data`) on the trial of the same ECO; `core_clk` 0.502 ns on 4 of 824 port registers (fails) on release 1.1 | 5beb6c4 release 1.3, 531f197 release 1.2 (`runs/release-1.3.rst`, `runs/release-1.2.rst`); 74b1e2f trial `runs/closure-4.rst`; 69997fb `runs/release-1.1.rst` |
| hold buffers | under 10% of cell area | 2.66% (3,699 buffers, 60,385 um2) on the final database, the same after ECOs 1, 2 and 3 | 9d5f843 release 1.6 (`runs/signoff-9d5f843.rst`; 3bb9d2b `runs/release-1.6.rst`); a1398b5 release 1.5 (`runs/release-1.5.rst`); 8359dfb release 1.4 (`runs/eco-1.rst`); 5beb6c4 release 1.3, 531f197 release 1.2 (`runs/release-1.3.rst`, `runs/release-1.2.rst`) (`scripts/check_targets.py`) |
| antennas | none | 0 nets at sign-off | 9d5f843 release 1.6 (`runs/signoff-9d5f843.rst`; 3bb9d2b `runs/release-1.6.rst`); a1398b5 release 1.5 (`runs/release-1.5.rst`); 8359dfb release 1.4 (`runs/eco-1.rst`); 5beb6c4 release 1.3, 531f197 release 1.2 (`runs/release-1.3.rst`, `runs/release-1.2.rst`) |
| scan | 8 in, 8 out, at most 256 shift cycles, balanced within 2 | 64 chains of 233 to 234 flops, 2 lockup latches; `check_scan.py` and the shift simulation through every chain pass on the final netlist (release 1.6 with its chain list under the four names that ECOs 2 and 3 change) | 9d5f843 release 1.6 (`runs/signoff-9d5f843.rst`; 3bb9d2b `runs/release-1.6.rst`); a1398b5 release 1.5 (`runs/release-1.5.rst`); 8359dfb release 1.4 (`runs/eco-1.rst`); 5beb6c4 release 1.3, 531f197 release 1.2 (`runs/release-1.3.rst`, `runs/release-1.2.rst`) |
| four-state reset | no control output unknown after reset | passes on the RTL, the synthesized and the final netlist (releases 1.5 and 1.6 counting the RTL's assertion errors from the resets' release) | 9d5f843 release 1.6 (`runs/signoff-9d5f843.rst`; 3bb9d2b `runs/release-1.6.rst`); a1398b5 release 1.5 (`runs/release-1.5.rst`); 8359dfb release 1.4 (`runs/eco-1.rst`); 5beb6c4 release 1.3, 531f197 release 1.2 (`runs/release-1.3.rst`, `runs/release-1.2.rst`) |
| static IR drop | 2% at 1.25 x workload power (1.6% locked) | 0.34% (3.68 mV, VSS) at the workload's 68.0 mW (sign-off's power figure, 67.985 mW); ir check passes; 0.34% (3.68 mV) at 67.99 mW on release 1.5 and at 67.98 mW on release 1.6 | 9d5f843 release 1.6 (`runs/signoff-9d5f843.rst`; 3bb9d2b `runs/release-1.6.rst`); a1398b5 release 1.5 (`runs/release-1.5.rst`); 8359dfb release 1.4 (`runs/eco-1.rst`); 5beb6c4 release 1.3, 531f197 release 1.2 (`runs/release-1.3.rst`, `runs/release-1.2.rst`); 69997fb `runs/release-1.1.rst` |
| routing layers | signals Metal1 to Metal5 | no signal wire above Metal5 on the final database | 8359dfb release 1.4 (`runs/eco-1.rst`); 5beb6c4 release 1.3, 531f197 release 1.2 (`runs/release-1.3.rst`, `runs/release-1.2.rst`) (`scripts/check_targets.py`) |
| bench, coverage, mutants | every run passes; 90% lines and branches; 85% and 70% of mutants | pass (releases 1.5 and 1.6: lines 98.0%, branches 96.1%, mutants 96.7%, control mutants 90.0%); three survivors printed (25, 96, 107 on releases 1.4 to 1.6; 24, 96, 107 on release 1.3, the same three), each analysed in `runs/bench-mutants.rst`; ECO 1's new survivor 4 is caught by the patched `tap` test | 9d5f843 release 1.6 (`runs/signoff-9d5f843.rst`; 3bb9d2b `runs/release-1.6.rst`); a1398b5 release 1.5 (`runs/release-1.5.rst`); 8359dfb release 1.4 (`runs/eco-1.rst`); 5beb6c4 release 1.3, 531f197 release 1.2 (`runs/release-1.3.rst`, `runs/release-1.2.rst`), `runs/bench-mutants.rst` |
| abstract views | the LEF and Liberty views time each interface as the block does | releases 1.6 and 1.5, on each corner's SPEF at its sign-off scale: every interface within 0.023 ns at both corners (release 1.6: `tap_in` setup -0.0223 ns at slow, 0.008 ns at most at fast), `tap_out` hold -0.0018 ns (1.6) and -0.0019 ns (1.5) at slow (check at 0.030 ns); release 1.4 (nominal SPEF) within 0.025 ns; +0.056 ns on release 1.3 | 9d5f843 release 1.6 (`runs/signoff-9d5f843.rst`; 3bb9d2b `runs/release-1.6.rst`, `make eco3-final-checks`); 05eb4f1 release 1.5 (`runs/release-1.5.rst`, `make eco2-final-checks`); 8359dfb release 1.4 (`runs/eco-1.rst`), `make check-abstract` |
| ECO 1 change | no unchanged cell moved, cells added and removed as the patch needs, rerouted nets bounded | 2 cells added (at most 2), 1 removed (at most 1), 0 moved, 6 nets rerouted (at most 12), fill aside | 8359dfb release 1.4 (`runs/eco-1.rst`), sign-off's `frozen` and `goals` |
| ECO 2 change | no unchanged cell moved, cells added and removed as the patches need, rerouted nets bounded | 49 cells added (at most 49), 8 removed (at most 8), 1 moved and 1 resized (the name `band_parity`, now on PE 7's flop), 94 nets rerouted (at most 100), fill aside, in sign-off's terms, which go by instance name | a1398b5 release 1.5 (`runs/release-1.5.rst`), sign-off's `frozen` and `goals` |
| ECO 3 change | no unchanged cell moved, cells added and removed as the patches need, rerouted nets bounded | 3 cells added (at most 3: the gate `eco3_bypass_slave_reset` and the late stages' two names), 2 removed (at most 2: the release stages' names), 0 moved, 0 resized, 13 nets rerouted (at most 15), fill aside, in sign-off's terms | 9d5f843 release 1.6 (`runs/signoff-9d5f843.rst`; 3bb9d2b `runs/release-1.6.rst`), sign-off's `frozen` and `goals` |

The project's own checks (`scripts/`) stand beside the sign-off command for
what it does not measure: `check_floorplan.py`, `check_targets.py`
(utilization, hold-buffer area, layers, supply taps), `check_scan.py`,
`scan_shift_sim.py` and `four_state_reset.sh`. Each has a make target that
shows it failing on a bad input.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; top `bcfe` |
| `tb/`, `tests/cases/` | top-level testbench and the cases that `model/gen_cases.py` generates |
| `model/` | bit-accurate reference model of the segmenter and aligner, its self-test and a signal generator |
| `doc/` | specification, function and arithmetic, interface, units, integration notes, production test, design review |
| `flow/` | synthesis, floorplan, pins, scan, power grid, placement, clock tree, routing and finish stages, SDC by mode |
| `signoff/` | sign-off configurations (release 1.3, ECO 1 for release 1.4, ECO 2 for release 1.5, ECO 3 for release 1.6, with what they share) and the locked limits |
| `eco/` | the patches of ECOs 1, 2 and 3 (RTL, bench, constraints, flow scripts) and their design JSONs |
| `scripts/` | the project's own checks and utilities |
| `handoff/` | the hand-off text views (pin order, chain order, spreader and compactor equations), copied from a build; `handoff/eco2/` and `handoff/eco3/` hold the chain order of releases 1.5 and 1.6 |
| `runs/` | the table of runs and a record of each run that decided something |

## Hand-off views

`make eco3-handoff` builds every view from ECO 3's final database into
`build/bcfe_eco3/handoff/`, the hand-off set of release 1.6; `make
eco2-handoff`, `make eco1-handoff` and `make handoff` build the same views
of releases 1.5, 1.4 and 1.3 into `build/bcfe_eco2/handoff/`,
`build/bcfe_eco1/handoff/` and `build/bcfe/handoff/`. The chip team's rules for
using them are in `doc/integration.rst`, and scan and MBIST in
`doc/test.rst`.

| file | contents |
|---|---|
| `bcfe.gds` | layout, with the kit's cell and SRAM layouts merged in |
| `bcfe.v`, `bcfe_pg.v` | final netlist with scan, compression and MBIST, without and with supply pins (the second with fill cells, for LVS) |
| `bcfe_slow.spef`, `bcfe_fast.spef` | extracted parasitics at each corner's sign-off scale: the kit's nominal extraction (its rules have one RC corner) times 1.12 for the slow corner and 0.88 for the fast, by `flow/spef_corner.py`; the Liberty view, clock table and port timing of each corner come from its file. Release 1.4 and earlier wrote both at nominal RC |
| `bcfe_func.sdc`, `bcfe_shift.sdc`, `bcfe_capture.sdc`, `bcfe_mbist.sdc`, `bcfe_jtag.sdc` | constraints of each mode as sign-off reads them, with the reference registers of the port budgets (chosen at the slow corner) written out |
| `bcfe.lef` | abstract: pins on Metal3 (west, east) and Metal4 (north), supply taps on TopMetal1, obstruction on Metal1 to TopMetal1 |
| `bcfe_slow.lib`, `bcfe_fast.lib` | timing views of func mode, one corner a session, with the clock insertion in the arcs and no derates |
| `pin_order.txt` | every pin with direction, edge, layer and position, in order along each edge (`flow/pin_order.py`) |
| `scan_chains.txt`, `scan_codec.txt` | chain order, and spreader and compactor equations (`flow/scan_stitch.py`) |

The three text files are also committed under `handoff/`, and sign-off
compares the committed copies with the ones just built. ECO 1 changes none
of them; ECO 2 changes two names in the chain order, whose copy is
`handoff/eco2/scan_chains.txt` (release 1.3's list with the ECO's renames,
by `flow/rename_chains.py`), and ECO 3 two more, in
`handoff/eco3/scan_chains.txt` (with the renames of both ECOs). After a run that changes them, copy them from
the build's `handoff/` folder and commit them with the run. `make
check-abstract` reads the LEF and both Liberty views into a one-instance top
(`tests/cases/bcfe_chip.v`) with the port budgets and compares each
interface's worst slack with the block's own at the same corner, on the
same SPEF, within 0.030 ns; `make check-abstract-selftest` shows it failing
on a damaged copy of the slow view. Both run in `make final-checks`, `make
eco1-final-checks`, `make eco2-final-checks` and `make eco3-final-checks`.

## Tools

Required: the `signoff` command (the project's sign-off), yosys with
`read_slang`, OpenROAD, Verilator 5, Icarus Verilog 13, KLayout with its
Python module, Python 3.11, GNU make, and the IHP SG13G2 kit at
`$PDK_ROOT/ihp-sg13g2` with the OpenROAD flow's platform at
`$FLOW_HOME/platforms/ihp-sg13g2`.

## Building and testing

The test command is `make ci` (what `.ci/run` calls): the bench, coverage and
mutants through `signoff run signoff/bcfe.toml --only
lock,design,bench,coverage,mutants`, and the patched RTL and bench of
releases 1.4, 1.5 and 1.6 through `signoff run signoff/bcfe_eco1.toml`,
`signoff/bcfe_eco2.toml` and `signoff/bcfe_eco3.toml` with `--only
lock,design,bench`, beside the
flow through placement, then `signoff run --early` on the placed database
and the floorplan, scan, target and four-state checks with their self-tests.
Stages are redone when the content of their inputs changes, never for a
file's date alone, so a new checkout beside a kept build folder rebuilds
nothing. `THREADS` (default 4) pins the thread count, since runs repeat
exactly only at a fixed count; the builds here used 8.

`make signoff` signs off the hand-off, release 1.6. It builds every stage of
release 1.3 from synthesis to its final database (detailed route, timing
ECO), then ECO 1 on that database (its patched copies, their synthesis, the
ECO and its final database), then ECO 2 on ECO 1's database and ECO 3 on
ECO 2's in the same way with ECO 3's hand-off views and its patched bench, runs `signoff run
signoff/bcfe_eco3.toml` and then our own checks on ECO 3's final database
and netlist (`make eco3-final-checks`). `make signoff-eco2` does the same
for release 1.5 with `signoff/bcfe_eco2.toml` and `make eco2-final-checks`,
`make signoff-eco1` for release 1.4 with `signoff/bcfe_eco1.toml` and `make
eco1-final-checks`, and `make signoff-release` for release 1.3 alone with
`signoff/bcfe.toml` and `make final-checks`. Each takes `SIGNOFF_FLAGS=--record` to renew its rows of
`runs/signoff.csv`. On 8
threads from a clean checkout of 69997fb the flow took 4 h 20 min on the
machine of release 1.1 (detailed routing and the timing ECO's two steps 2 h
45 min of it); on release 1.2 it took 4 h 17 min. ECO 1 adds about half an
hour on 8 threads (synthesis 3 min, route 15 min, extraction and the timing
check of every mode and corner 5 min with five sessions side by side, final
stage 1 min, views 6 min with four side by side). ECO 2 adds about 45
minutes more in one make without -j (route 11 min, extraction 1 min, the
timing check of five modes at two corners 13 min, final stage 1 min, views
15 min), and ECO 3 about 40 minutes (synthesis 6 min beside a route of 9
min, extraction 2 min, the timing check 11 min, final stage and views 14
min). On the machine of release 1.6 the whole flow of `make signoff`, from
an empty build folder to ECO 3's views, took 2 h 50 min at 8 threads
(release 1.3's stages 2 h 4 min, ECO 3's 20 min). The timing sessions of an ECO must not run side by side: each writes
the corrected SRAM views into the build folder. Sign-off took 3 h 27 min on release 1.3 (20:20 to
23:47), over three hours of it in the DRC, whose slowest deck (part 0 of the
extra rules) ran 3 h 6 min on one core; sign-off holds about 11 GB beside
the DRC's lanes (up to 6 GB each), so leave it the machine's memory. The
build can be made in one session and signed off in the next from the same
build folder.

```
make synth            # build/bcfe/1_synth.v and cell reports
make place            # floorplan, scan replacement, power grid, placement
make early            # signoff run --early on the placed database
make check-floorplan  # outline, macros, pins and layers against the plan
make eco1-route       # ECO 1 on release 1.3's final database, to its routed database
make eco1-handoff     # ECO 1's final database and hand-off views
make eco2-route       # release 1.5 as ECO 2 on release 1.4's final database, to its routed database
make eco2-handoff     # release 1.5: ECO 2's final database and hand-off views
make eco3-route       # release 1.6 as ECO 3 on release 1.5's final database, to its routed database
make eco3-handoff     # release 1.6: ECO 3's final database and hand-off views
scripts/bench_num_pe.sh 16   # every bench run at 16 PEs
```

`build/` is best a link to a folder outside the checkout.

Design review
=============

The plan was reviewed twice by engineers who had no part in it, working
concrete cases through it. The third table lists the cases that the first
sign-off runs raised. Each row gives the failing case, its severity, the
fix, and the test or run that covers it. Bench runs are named by their
``+test=`` argument. The status column says where the covering test stands
at the commit that last changed this table.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 4 28 7 28 21 12

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - 1
     - At 16 PEs with both end cells in one PE, cell 31 falls in the
       band's second cycle, so its compare sits in front of the next band
       or adds a cycle; 33 log-likelihoods need 33 slots.
     - serious
     - Fold the cells so that PE 0 holds cells 0 and 1 and PE p holds
       p + 1 and 32 - p; both end cells are scored in the first cycle. One
       extra log-likelihood unit at 16 PEs. ``NUM_PE`` is 12 or 16.
     - Assertion in ``bcfe_band`` that every band takes ceil(32 /
       ``NUM_PE``) cycles, run at 12 and 16 PEs; ``FIGURE job_cycles``
       in ``workload``.
     - passes: bench at 12 and 16 PEs with the assertion on
   * - 2
     - A diagonal step from band b lands in band b - 2 at a cell that
       depends on both direction bits, and a walk reading one word a step
       never reads word b - 1.
     - serious
     - Read the finished buffer in order from the last band back, one
       word a cycle; the walker takes what it needs from that stream.
     - ``aligner``: paths that step diagonally after each kind of band
       move, move tables against the model.
     - passes
   * - 3
     - The MBIST start changes ``A_BIST_EN`` in an arbitrary cycle while
       the channel-state macros are busy every cycle; a pore-model write
       during the run is lost and March C- clears the model.
     - serious
     - Drain first, then one idle cycle on each side of the change;
       ``model_loaded`` cleared and the model reloaded.
     - Assertion in ``bcfe_sram_wrap`` on the idle cycles; ``mbist``:
       MBIST in mid-traffic, model reload and a job.
     - passes
   * - 4
     - The channel state is never initialized, so each channel's first
       sample reads an arbitrary word and up to 512 false events follow
       power-up.
     - serious
     - Zero sweep of all 512 words after reset, samples dropped and
       counted meanwhile.
     - Four-state reset simulation; ``segmenter`` and ``reset_core``:
       first events after reset against the model from zero state.
     - passes: bench and four-state run on RTL and netlist
   * - 5
     - A core reset alone at word 41 of a job makes the loader read word
       42 as a header; a reset during a result leaves the DMA a cut packet.
     - serious
     - The chip resets the slice's DMA channels with ``core_rst_n``; the
       loader expects a header after release; a reuse job with no chunk
       gets an error.
     - ``reset_core``: reset at every word of a job and of a result, DMA
       model reset alongside, reuse job right after reset.
     - passes
   * - 6
     - The locked cell limit of 64,000 is twice the planned size, and
       nothing declared ``core_clk`` and ``axi_clk`` related.
     - serious
     - No change to the limit, which guards against gross growth; the
       planned size is held by the ``NUM_PE`` rule. ``related_clocks`` in
       the sign-off configuration.
     - Cell counts at 12 and 16 PEs in ``runs/``; the crossings check.
     - counts recorded; crossings check not yet run
   * - 7
     - The spreader feeds chain heads straight from ``scan_in``, whose
       16 ns input delay fails every chain head at 115 MHz.
     - serious
     - Gate the spreader inputs with ``scan_en``, like ``scan_out``.
     - ``signoff run --early`` in every mode; slack in ``capture``.
     - passes: signoff --early on the stitched placement, every mode
   * - 8
     - A pore-model write accepted just before a job starts reaches the
       macro while the job reads it.
     - moderate
     - ``CTRL.model_load`` holds the aligner at a job boundary; access
       only once drained; a job with no model loaded gets ``NO_MODEL``.
     - ``registers``: a model write in the cycle a job header is taken.
     - passes
   * - 9
     - A read and a write-back on the same channel-state macro in one
       cycle for samples 15 cycles apart.
     - moderate
     - Fixed two-cycle frame, reads even and writes odd, with a skid
       register.
     - ``segmenter``: samples at every spacing from 1 to 40 cycles;
       frame assertions in the segmenter and the wrapper.
     - passes
   * - 10
     - ``jtag_tdo`` timed against the rising edge has no time left with a
       25 ns outside budget.
     - moderate
     - Time it falling edge to falling edge; the chip retimes TDO on the
       falling edge.
     - ``jtag`` mode timing; ``tap``: TDO sampled on the falling edge.
     - passes: bench, and on the routed block (clean run of bc47aa7)
       ``jtag_tdo`` output setup slack 22.52 ns at slow, hold 0.79 ns
   * - 11
     - ``axi_rst_n`` just before a register write's core edge clears the
       strobe inside its setup window; a core reset during a pore-model
       read leaves ``s_axi_rvalid`` low for ever.
     - moderate
     - Crossing flops cleared synchronously; the slave answers SLVERR
       while the core is in reset.
     - ``reset_axi``: reset in each cycle of a write; ``reset_core``:
       reset during a pore-model read.
     - passes
   * - 12
     - A falling-edge TAP flop stitched after a rising-edge flop copies its
       predecessor in the same shift cycle.
     - moderate
     - Falling-edge flops at the head of a chain; the stitching script
       checks edge order. At the head, scan_en and the spreader reached
       them half a shift cycle after the 16 ns input budget (shift setup
       -5.744 ns on a routed run), so in test mode they now take the
       rising edge through an XNOR with ``test_mode``.
     - Scan shift simulation through every chain; shift setup in
       ``signoff run``.
     - shift simulation passes through all 64 chains on the final netlist
       of bc47aa7, whose sign-off shift setup failed at the heads (-3.113
       ns); with the fix, shift setup is +2.923 ns on global routes, and
       the routed result is pending
   * - 13
     - A synchronized TRST release makes the TAP miss its first TCK edges.
     - moderate
     - ``jtag_trst_n`` clears the TAP directly; TMS held at 1 across the
       release.
     - ``tap``: TMS sequence from the first TCK edge after release.
     - passes
   * - 14
     - Three 512x64 macros, an event buffer and the gaps do not fit in
       the south rows.
     - moderate
     - The event buffers stand at the east end of the middle band.
     - Floorplan check in CI at the synthesized outline.
     - passes on the placed and on the final database at the real outline
       (3319.20 x 2075.22 um, clean run of bc47aa7)
   * - 15
     - SRAM input hold and output slack were understated.
     - moderate
     - Figures corrected; SRAM clocks run 0.5 to 0.8 ns early.
     - Hold-buffer area check; SRAM paths in the placed and routed
       timing reports.
     - hold buffers 0.88% on the final database; routed SRAM paths fail:
       func setup -2.833 ns into ``A_MEN`` at 2.25 ns input slew, hold
       -0.041 ns at ``A_BM`` (clean run of bc47aa7, listed in
       ``signoff/pending``)

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 4 28 7 28 21 12

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - 16
     - After a reset the history is twelve zeros. A steady input then
       makes the long window peak at a boundary before the first sample,
       and the event closes with dwell 0. A real step confirmed by the
       short detector can be followed by the long detector closing the
       new event at the same boundary.
     - serious
     - No candidate until twelve real samples (``warm``) and only when its
       boundary lies after the first sample of the open event; both
       detectors are cleared at every close.
     - ``segmenter``: steady input after reset gives no event; model
       check of every event; model test of the case.
     - passes
   * - 17
     - Reuse jobs after a malformed job run on the previous chunk, or on a
       half-loaded buffer, with good status.
     - serious
     - The chunk is invalid from a non-reuse header until that job ends
       well; reuse while invalid gets ``NO_CHUNK``.
     - ``job_errors``: reuse after a malformed non-reuse job.
     - passes
   * - 18
     - MBIST started in the middle of a job zeroes the memories that the
       job still needs, and later reuse jobs run on zeroed events.
     - serious
     - MBIST starts only after every accepted job has returned its
       result; the chunk is invalid on entry.
     - ``mbist``: started during a job; the job's result checked; reuse
       afterwards gets ``NO_CHUNK``.
     - passes
   * - 19
     - An asynchronous AXI reset just before a core edge leaves a live
       register partly written.
     - serious
     - Reset assertion synchronized for the crossing flops, which clear
       synchronously; the extra cycles are in the minimum reset length.
     - ``reset_axi``: reset in each cycle of a write of 0x7FF over 0x800.
     - passes
   * - 20
     - Skew between the ``core_clk`` and ``axi_clk`` ports is not
       budgeted, so the crossing can fail hold on the chip.
     - serious
     - The integration notes bound the skew between the two ports, and
       the constraints add it to the uncertainty of both directions of
       the crossing.
     - Timing of the crossing paths in ``func`` at both corners.
     - constraint in place; routed timing not yet run
   * - 21
     - A peak confirmed late on a slow ramp needs more samples past its
       boundary than the twelve in the history.
     - serious
     - Confirm no later than twelve samples past the boundary.
     - ``segmenter``: slow ramp against the model; model test of the case.
     - passes

Third review
------------

These cases come from the clean sign-off run of bc47aa7 and the partial one
of 0ab5727; cases 29 to 31 from the closure runs of ``closure-2.rst``, and
cases 32 to 34 from the closure trials of ``closure-3.rst`` and the release 1.1
run (``release-1.1.rst``, ``handoff-abstract.rst``). The runs named are in
``runs/``.

.. list-table::
   :header-rows: 1
   :widths: 4 28 7 28 21 12

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - 22
     - Func setup misses by about 1 ns inside the band's add-compare-select
       and the segmenter, because ABC's area recovery left long carry
       chains.
     - serious
     - ABC maps to a 4.0 ns delay target, which the new size limit allows.
     - ``closure-1.rst``, Mapping; slack in every mode.
     - passes on release 1.1 (clean ``make signoff`` of 69997fb, ``release-1.1.rst``)
   * - 23
     - Setup passes at placement and is lost on the clock tree and the
       global routes, so repair works against figures that do not hold.
     - serious
     - Level balancing across the clock gates, 200 um between tree
       buffers, and a repair round on the global routes.
     - ``closure-1.rst``, Clock tree and Global routes.
     - passes on release 1.1 (clean ``make signoff`` of 69997fb, ``release-1.1.rst``)
   * - 24
     - Outer-row SRAM pins reach the band through long channel wires:
       slew up to 3.4 ns at ``A_DIN`` and 386 fF at ``A_DOUT``.
     - serious
     - A buffer beside every outer-row pin, placed by query ahead of scan
       stitching, with the stub kept from repair.
     - ``closure-1.rst``, Outer-row SRAM pins; electrical.
     - passes on release 1.1 (clean ``make signoff`` of 69997fb, ``release-1.1.rst``)
   * - 25
     - The MBIST run bit launches on the rising edge of TCK in test mode,
       and shift mode times its capture into the ``core_clk``
       synchronizer as a same-edge path (hold -2.69 ns).
     - serious
     - The test procedure never pulses ``jtag_tck`` with ``core_clk`` in a
       capture cycle (integration notes, Scan and TAP), and shift mode
       has no hold check into the two synchronizers' first stages.
     - slack in ``shift``.
     - passes on the partial sign-off of 68c4434 and on release 1.0
   * - 26
     - Clock pins over 150 ps of slew at the typical corner, and a clock
       buffer over the fanout limit of 8.
     - moderate
     - No ``buf_2`` in the tree, SRAM clocks through a buffer of their
       own, and tree nets chosen for them only with room under the limit.
     - clocks and electrical.
     - clock slew passes on release 1.0 (147 ps at worst) and release 1.1;
       the fanout limit passes on release 1.1, with the repeated leaf split
       of 839f7ef, where ``core_clk`` port skew fails by 2 ps
       (``signoff/pending``)
   * - 27
     - Two nets over the antenna ratio on the clean run.
     - moderate
     - The diode rounds after detailed routing and in the ECO.
     - antenna.
     - passes on the partial sign-off of 68c4434 and on release 1.0
   * - 28
     - The ECO trims Metal5 supply straps on a new power grid.
     - minor
     - The trim's test took fill patches 0.97 um away for conflicts. The
       power grid was already clear, and the trim is gone.
     - ``closure-1.rst``, Power grid; drc and lvs.
     - LVS passes on 68c4434, which has no trim; its DRC had not finished; DRC and
       LVS pass on release 1.0
   * - 29
     - The ECO timed every net it created or changed with no wire
       (EST-0027), so it left ``buf_1`` cells on 200 fF nets and read
       -0.355 ns where sign-off found -0.677 ns.
     - serious
     - The global-route estimate is loaded under the extraction, so changed
       nets are timed from their incremental global routes (59d5bec); slew
       and capacitance are repaired with a margin, and again after setup
       repair (839f7ef).
     - ``closure-2.rst``; slack and electrical.
     - release 1.0 reads -0.379 ns (32 endpoints) and 16 slew misses;
       passes on release 1.1 (clean ``make signoff`` of 69997fb, ``release-1.1.rst``)
   * - 30
     - Band paths from free-running select registers into band cell
       registers behind their score gates lose up to 0.58 ns to skew
       between the branches.
     - serious
     - Raising early gated branches to the free-running mean helped at the
       clock tree but not on the global routes, and was not taken. The
       ECO's skew step now delays the capture clocks of the last misses
       behind leaf buffers, measured on the extracted routes of the repair
       step (b6bd4c3; 147 buffers in release 1.1).
     - ``closure-2.rst``, Trials not taken; ``closure-3.rst``; slack.
     - passes on release 1.1 (clean ``make signoff`` of 69997fb, ``release-1.1.rst``)
   * - 31
     - Inner-row SRAM ``A_DOUT`` nets over their 64 fF limit, which the
       ECO's resizer reports repaired and leaves unbuffered.
     - moderate
     - Every SRAM pin still over 90% of its Liberty slew or capacitance
       limit after repair gets a ``buf_4`` off the pin edge, in the repair
       step and again in the skew step (81d30e7, d5cb782).
     - ``closure-3.rst``; electrical.
     - passes on release 1.1 (clean ``make signoff`` of 69997fb, ``release-1.1.rst``)
   * - 32
     - The Liberty views read every output 0.07 to 0.10 ns late at the slow
       corner (0.035 at fast): with extracted parasitics loaded,
       ``write_timing_model`` counts the constraints' 20 fF output load into
       each clock-to-output arc, and the chip adds its own load on top. It
       made the abstract check fail on ``tap_out`` hold.
     - serious
     - The Liberty session reads the constraints without ``set_load``
       (d94dbfb).
     - ``handoff-abstract.rst``, Output load counted twice;
       ``make check-abstract``.
     - the abstract check passes at both corners on the release 1.1
       database with the fixed views (``make handoff final-checks`` of
       d94dbfb on a copy of that run's build); not yet from a whole run
   * - 33
     - The TAP's clock inverter is an ``sg13g2_xnor2_1``, whose output
       OpenSTA gives about twice the slew on the latest path as on the
       earliest; the view keeps one TDO arrival, so the chip's TDO hold
       reads 0.056 ns better than the block's at slow.
     - minor
     - ECO 1 replaces the xnor by an ``sg13g2_inv_1`` and an
       ``sg13g2_mux2_1`` with ``test_mode`` on the select, which give one
       slew (``tests/cases/clock_invert_slew.tcl``), on release 1.3's
       final database. The abstract check's tolerance is now 0.030 ns.
     - ``handoff-abstract.rst``, TAP clock inverter; ``eco-1.rst``;
       ``make check-abstract``.
     - closed by ECO 1 (release 1.4): ``tap_out`` hold -0.0015 ns apart
       at slow and -0.0009 at fast (``eco-1.rst``)
   * - 34
     - A second ECO repair round on the first one's extracted routes stops
       in ``repair_design`` with RSZ-0074 (83 nets whose pins lie outside
       their stored global routes), also after a fresh global route.
     - minor
     - Not found. The ECO runs one repair round, and the skew step after
       it loads no global-route estimate.
     - ``closure-3.rst``, A second ECO round.
     - open; the skew step closes what the second round was for
   * - 35
     - Loader-queue registers arrive up to 0.502 ns after the mean clock
       arrival of ``core_clk`` at the slow corner (bound 0.5): each queue's
       clock gate, an ``sg13g2_slgcp_1``, drives 0.13 pF of routed tree wire
       with 0.82 ns of slew.
     - serious
     - The ECO's repair step buffers the clock gate of any port register
       more than 0.3 ns after its clock's mean, with an ``sg13g2_buf_16``
       beside the gate, ahead of its timing repairs (74b1e2f).
     - ``closure-4.rst``; clocks.
     - passes on the trial of 74b1e2f (largest port skew 0.454 ns,
       ``closure-4.rst``) and on the clean runs of 74b1e2f and 531f197
       (``release-1.2.rst``)
   * - 36
     - On a build whose final database was remade, ``make`` kept the older
       GDS beside the new DEF; sign-off's LVS found it (12,698 shapes
       missing).
     - moderate
     - The GDS rule names the final database as an input (705a651).
     - ``closure-4.rst``, A stale GDS on the copied build; lvs.
     - fixed; a clean build was never affected
   * - 37
     - Part 0 of the kit's extra DRC rules (every rule that the other parts
       do not hold) runs on one core for over three hours on the 7.0 mm2
       die, past the decks' time-out of 180 minutes, so release 1.2's
       sign-off failed on ``drc`` by time-out with no marker.
     - serious
     - ``patience = 2`` in the sign-off configuration (5b55d57), which gives
       each deck six hours.
     - ``release-1.3.rst``, DRC; drc.
     - passes on release 1.3 (5beb6c4): part 0 ended after 3 h 6 min with
       no marker, as did every other deck
   * - 38
     - ECO 1's mux passes TCK to the TAP's falling-edge stages on its A1
       input only in test mode, and no test used the TAP with
       ``test_mode`` high, so a mutant that inverts the clock there
       survived (survivor 4 on the patched RTL).
     - minor
     - The ``tap`` test reads IDCODE with ``test_mode`` high and fails any
       TDO change in test mode off a rising edge of TCK, as a patch on a
       copy of the bench (``eco/tap_test_mode.patch``).
     - ``eco-1.rst``, Bench; ``tap``; mutants.
     - the planted mutant fails ``tap``; the mutation check catches it
       (``eco-1.rst``)
   * - 39
     - On a new checkout, make compared the dates of committed scripts
       with the build's outputs, and reran the release's extraction and
       timing ECO on a build that was current by content.
     - moderate
     - Rules that named committed scripts (extraction, corner scaling,
       views, pin order, GDS) name a content stamp of them instead.
     - ``eco-1.rst``, Build folder.
     - a new checkout's dates redo nothing (``make handoff``, 15 s)

Release 1.5
-----------

These cases were found on release 1.4 after its hand-off. Each is mended by
ECO 2, release 1.5 (``eco/reset_crossing.patch``, ``eco/model_flag.patch``
and the hand-off views' script), and the tests of cases 40 to 42 are in the
bench's patch ``eco/reset_tests.patch``.

.. list-table::
   :header-rows: 1
   :widths: 4 28 7 28 21 12

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - 40
     - ``axi_rst_n`` falling between two ``axi_clk`` edges while a write's
       ready outputs are high cleared them at once, and the fall of the
       fire terms reached the request flops through different delays at
       the next edge, so the core could take a write whose address and data
       mixed two transfers. A core reset alone dropped the ready outputs
       between edges while the master was not reset.
     - serious
     - The AXI slave has no asynchronous reset. Its ready, valid and
       reset-seen flops are cleared at an edge by the resets with both
       edges synchronized, and the AXI ready outputs fall a fixed number
       of edges after a reset falls.
     - ``reset_axi``: AXI reset at four offsets beside a write and a read
       of ``PENALTY``; every run: AXI outputs change only at ``axi_clk``
       edges.
     - closed by release 1.5: fails on release 1.4's RTL, passes on release 1.5's (``make ci-eco2``, and sign-off's bench in ``make signoff`` started at a1398b5)
   * - 41
     - ``core_rst_n`` falling between two ``axi_clk`` edges with a transfer
       open set the slave's reset-seen flag asynchronously, so the response
       flop and ``req_valid`` could disagree at the next edge: a second
       response, none, or OKAY with data partly forced to 0. The core's
       units, cleared at the fall, were sampled by the crossing flops while
       they cleared.
     - serious
     - The flag is cleared at an edge by the synchronized core reset, and
       the core's reset copies take the synchronized reset too, so the
       units clear just after an edge and the slave takes the reset at a
       later edge.
     - ``reset_core``: a ``STATUS`` read and a threshold write beside a core
       reset at three offsets, both phases and five steps, with exactly one
       response each, held while valid.
     - closed by release 1.5: fails on release 1.4's RTL, passes on release 1.5's (``make ci-eco2``, and sign-off's bench in ``make signoff`` started at a1398b5)
   * - 42
     - A ``CTRL`` write from 1 to 0 during an MBIST drain or March marked
       the erased pore model loaded, so the next job was aligned against
       zeros.
     - serious
     - An MBIST entry clears ``CTRL.model_load``, and no write sets
       ``model_loaded`` while ``hold`` is high.
     - ``mbist``: ``CTRL`` written 0 at 0 and 1,500 cycles into a run, and
       after the exit, each followed by a job that must end ``NO_MODEL``.
     - closed by release 1.5: fails on release 1.4's RTL, passes on release 1.5's (``make ci-eco2``, and sign-off's bench in ``make signoff`` started at a1398b5)
   * - 43
     - The hand-off SPEF files, Liberty views, clock table and the abstract
       check's reference were built from the nominal extraction, while
       sign-off times the slow corner at 1.12 and the fast corner at 0.88
       times its capacitance.
     - moderate
     - Each corner's hand-off SPEF is written at its sign-off scale by the
       flow's corner script, and the views of that corner are built from
       it.
     - The final checks' abstract check, against the block's timing on
       the scaled SPEF.
     - closed by release 1.5: every interface within 0.023 ns at both corners on the scaled SPEF (``make eco2-final-checks`` of 05eb4f1)
   * - 44
     - A core reset cleared the core's units, the register file among
       them, just after the second ``core_clk`` edge after ``core_rst_n``
       fell, while the AXI slave took it only at its second ``axi_clk``
       edge. A ready output set at the ``axi_clk`` edge before completed a
       handshake one or two ``core_clk`` cycles after the register file had
       entered reset, and the transfer was answered SLVERR and performed
       nowhere.
     - serious
     - The units' reset copies and the register file's synchronous clear of
       ``core_up`` take the core reset two ``core_clk`` edges after the
       synchronizer output that the slave takes, so the slave stops
       accepting no later than the edge after which the units clear.
     - ``reset_core`` (its ``reset_order`` part): a read, a write or both
       presented beside a fall of ``core_rst_n`` after each ``core_clk``
       edge from 7 before to 13 after the request, both parities, with one
       response each; every run: no handshake while ``raw_out_valid`` is
       low behind a steady ``raw_in_valid``, or while the interface's edges
       put the register file in reset.
     - closed by release 1.6: fails on release 1.5's RTL, passes on release 1.6's (``make ci-eco3``, and sign-off's bench and faults in ``make signoff`` of 3bb9d2b)

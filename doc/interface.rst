Interface
=========

This is what bcfe shows at its ports and registers. The arithmetic behind
events and results is in the function specification.

Ports
-----

=====================  ====  =====  ============  ===================================
port                   dir   width  clock         meaning
=====================  ====  =====  ============  ===================================
``core_clk``           in    1                    core clock, 115 MHz
``core_rst_n``         in    1                    core reset, active low
``axi_clk``            in    1                    AXI clock, 57.5 MHz, rising edges
                                                  aligned with ``core_clk``
``axi_rst_n``          in    1                    AXI reset, active low
``jtag_tck``           in    1                    TAP clock, up to 20 MHz
``jtag_trst_n``        in    1                    TAP reset, active low
``jtag_tms``           in    1      ``jtag_tck``  TAP mode select
``jtag_tdi``           in    1      ``jtag_tck``  TAP data in
``jtag_tdo``           out   1      ``jtag_tck``  TAP data out, changes on the falling edge
``smp_valid``          in    1      core          sample valid
``smp_channel``        in    9      core          sample channel
``smp_data``           in    12     core          sample value, unsigned
``raw_in_valid``       in    1      core          raw capture valid
``raw_in_data``        in    128    core          raw capture data
``raw_out_valid``      out   1      core          ``raw_in_valid`` two cycles later
``raw_out_data``       out   128    core          ``raw_in_data`` two cycles later
``evt_valid``          out   1      core          event word valid
``evt_ready``          in    1      core          event word taken
``evt_data``           out   64     core          event word
``job_valid``          in    1      core          job word valid
``job_ready``          out   1      core          job word taken
``job_data``           in    64     core          job word
``job_last``           in    1      core          last word of a job
``res_valid``          out   1      core          result word valid
``res_ready``          in    1      core          result word taken
``res_data``           out   64     core          result word
``res_last``           out   1      core          last word of a result
``s_axi_*``            both         ``axi_clk``   AXI4-Lite slave, 12-bit address,
                                                  32-bit data
``scan_in``            in    8      shift         scan inputs
``scan_out``           out   8      shift         scan outputs, 0 unless ``scan_en``
``scan_en``            in    1                    scan shift enable
``test_mode``          in    1                    scan test mode
=====================  ====  =====  ============  ===================================

The streams follow the usual valid/ready rule: a word moves in a cycle in
which both are high, and a source holds its word and valid until then. The
raw bus has no ready and passes every cycle. ``raw_out_data`` holds its last
value while ``raw_out_valid`` is low.

Registers
---------

Byte addresses, 32-bit registers. Address bits 1:0 are ignored. Bits not
listed read 0 and ignore writes.

======  ================  ====  ==========  ====================================
addr    name              type  reset       fields
======  ================  ====  ==========  ====================================
0x000   ``CTRL``          RW    0           [0] ``model_load``: hold the aligner
                                            at the next job boundary, cleared
                                            at an MBIST entry;
                                            [1] ``clear_counters``: write 1 to
                                            clear every counter, reads 0
0x004   ``STATUS``        RO                [0] ``model_loaded``;
                                            [1] ``model_access``: pore-model
                                            access is allowed now;
                                            [2] ``chunk_valid``;
                                            [3] ``sweep_busy``;
                                            [4] ``mbist_active``: the SRAMs
                                            are on their BIST ports;
                                            [5] ``aligner_busy``
0x008   ``ID``            RO    0xBCFE0001  block identifier
0x010   ``SEG_TH_SHORT``  RW    0x0240      [15:0] short window threshold, Q12.4
0x014   ``SEG_TH_LONG``   RW    0x0100      [15:0] long window threshold, Q12.4
0x018   ``SEG_PK_SHORT``  RW    0x0040      [15:0] short window peak height
0x01C   ``SEG_PK_LONG``   RW    0x0020      [15:0] long window peak height
0x020   ``PENALTY``       RW    0x00201000  [7:0] step, [15:8] stay,
                                            [23:16] skip
0x030   ``CNT_SMP_RATE``  RO    0           [15:0] samples dropped by the rate
                                            and same-channel rules
0x034   ``CNT_SMP_BUSY``  RO    0           [15:0] samples dropped during the
                                            zero sweep or MBIST
0x038   ``CNT_EVT_OVF``   RO    0           [15:0] events dropped at a full queue
0x03C   ``CNT_JOB_ERR``   RO    0           [15:0] results with a nonzero status
0x040   ``CNT_JOB_DONE``  RO    0           [15:0] results with status 0
0x050   ``PM_ADDR``       RW    0           [11:0] pore-model entry index
0x054   ``PM_DATA``       RW                [31:0] pore-model entry at
                                            ``PM_ADDR``
======  ================  ====  ==========  ====================================

Counters saturate at 0xFFFF. Writes honour ``s_axi_wstrb`` byte by byte.
The aligner takes ``PENALTY`` when a job's alignment starts.

``model_loaded`` is set when a write changes ``CTRL.model_load`` from 1 to 0,
and cleared by a core reset. An MBIST entry, the cycle in which a rising run
bit reaches ``core_clk``, clears ``CTRL.model_load``, ``model_loaded`` and
``chunk_valid``. Both flags then stay 0 until the MBIST exit ends, since no
``CTRL`` write in that time marks the model loaded, and a job already taken
finishes with the model and chunk as they were. ``model_access`` is high
while ``CTRL.model_load`` is 1 and the aligner has drained: no job is being
loaded or aligned. A ``PM_DATA`` read or write is performed only while
``model_access`` is high; otherwise it is answered with SLVERR and changes
nothing. Every ``PM_DATA`` access that is performed increments ``PM_ADDR``,
wrapping from 4095 to 0. A read returns the entry at ``PM_ADDR`` before the
increment. A core reset keeps the pore-model words.

AXI4-Lite behaviour
-------------------

- The slave accepts a write only when ``s_axi_awvalid`` and ``s_axi_wvalid``
  are both high, and then raises ``s_axi_awready`` and ``s_axi_wready``
  together for one cycle.
- One transfer is handled at a time. The next is accepted after the
  response of the last has been taken.
- When a read and a write are both pending in the same cycle, the write is
  performed first, and the read returns the value after the write.
- Unmapped addresses read 0 with OKAY; writes to them and to read-only
  registers are ignored with OKAY.
- While the core is in reset, no transfer is accepted, and a transfer that
  was accepted before the core reset and is not yet answered is answered
  with SLVERR. A transfer answered SLVERR because of a core reset may have
  been performed.
- A register write is performed whole or not at all, whatever either reset
  does.

Ordering where requests meet
----------------------------

- Pore-model access and the aligner never meet: access is refused until the
  aligner has drained at a job boundary, and ``job_ready`` stays low at a
  job header while ``CTRL.model_load`` is 1.
- Two samples of one channel less than 32 cycles apart: the second is
  dropped. Samples of different channels never collide.
- Event words leave in the order in which events close.
- Results leave in job order, whatever their status.
- A stall on ``evt_ready`` fills the event queue; events that close while it
  is full are dropped and counted. A stall on ``job_valid`` stalls the band
  when its k-mer queue runs dry. A stall on ``res_ready`` stalls the
  traceback, and then the next job's alignment once both traceback buffers
  are in use.

Resets
------

``core_rst_n`` and ``axi_rst_n`` each pass a two-flop synchronizer of both
edges in their own clock, and ``jtag_trst_n`` clears the TAP directly. The
core's units take the synchronized core reset two ``core_clk`` edges later.
They are cleared just after the fourth rising edge of ``core_clk`` after
``core_rst_n`` falls, or the fifth if it falls within an edge's setup and
hold window; until then they run on, and at power-up their state is unknown
until that edge. Every unit leaves reset at the sixth rising edge of
``core_clk`` after ``core_rst_n`` rises. Samples and raw words presented
before that edge are ignored, and the 512 cycles from it are the zero sweep.
The flops on both sides of the AXI crossing are cleared or set only at clock
edges, the register file's at the edge after the units clear, so no crossing
flop changes between edges or samples a unit while it clears.

The AXI slave takes a core reset at the second rising edge of ``axi_clk``
after ``core_rst_n`` falls, or the third if it falls within the setup and
hold window of an ``axi_clk`` edge. That edge is never later than the one
after which the units clear, so no handshake completes while they are in
reset. A response given before that edge is the core's own answer, one
given at that edge is the core's answer or SLVERR, and every transfer not
answered by then is answered once with SLVERR. Every AXI output changes only
at a rising edge of ``axi_clk``. An AXI reset clears the slave at the third rising edge of
``axi_clk`` after ``axi_rst_n`` falls, or the fourth if it falls within an
edge's setup and hold window. Handshakes before that edge complete on both
sides.

===============  =================================  ==================================
reset            minimum length                     what it does alone
===============  =================================  ==================================
``core_rst_n``   4 ``core_clk`` cycles, then 512    Clears the segmenter, aligner,
                 cycles of zero sweep after         registers, raw bus, MBIST control.
                 release                            Registers return to reset values,
                                                    the model is not loaded and the
                                                    chunk is invalid. Jobs and results
                                                    in flight are cut: the DMA channels
                                                    must be reset with it. Open AXI
                                                    transfers end with SLVERR. Clears
                                                    ``raw_out_valid``; ``raw_out_data``
                                                    holds. An MBIST run in progress
                                                    starts again from the drain, since
                                                    the run bit in the TAP stays 1.
``axi_rst_n``    4 ``axi_clk`` cycles               Returns the AXI slave to idle and
                                                    drops any response it owes. A
                                                    register access already passed to
                                                    the core completes there whole.
``jtag_trst_n``  50 ns                              Puts the TAP in Test-Logic-Reset
                                                    with IDCODE selected and clears
                                                    the MBIST run bit, which ends an
                                                    MBIST run as its normal exit does.
===============  =================================  ==================================

A reset held for its minimum length passes its synchronizer, so it reaches
the units and the slave at the edges given above.

No port accepts a transfer while the logic behind it is in reset:
``job_ready``, ``evt_valid``, ``res_valid`` are low while the core's units
are in reset. The AXI ready outputs are low from the edge at which the slave
takes either reset until that reset's release has passed its synchronizer,
and after a core reset until the units have left reset. The response valid
outputs are low from the edge at which the slave takes an AXI reset.

Test access
-----------

The TAP follows IEEE 1149.1 with a 4-bit instruction register and no
boundary register, so EXTEST and SAMPLE are not implemented.

============  ======  ======  ===============================================
instruction   code    length  data register
============  ======  ======  ===============================================
IDCODE        0010    32      0x1BCFE001, selected after Test-Logic-Reset
MBIST_CTRL    1000    1       ``run``: 1 starts the MBIST, 0 ends it;
                              captures ``run``
MBIST_STATUS  1001    16      [13:0] fail flag per macro, [14] done, [15] busy
BYPASS        1111    1       bypass; every unlisted code selects it too
============  ======  ======  ===============================================

The instruction register captures 0001. Fail flags are in the order
``u_cs0`` to ``u_cs3``, ``u_pm0`` to ``u_pm3``, ``u_tb0`` to ``u_tb3``,
``u_ev0``, ``u_ev1``.

When ``run`` rises, the block stops taking jobs at the next job boundary and
refuses pore-model access. Samples are dropped and counted as busy. Once
every accepted job has returned its result and the segmenter pipeline is
empty, every memory is idle for one cycle, the BIST ports are selected, and
after one more idle cycle March C- runs on all 14 macros at once: up (w0);
up (r0, w1); up (r1, w0); down (r0, w1); down (r1, w0); down (r0). It takes
5,120 cycles plus the drain and the switch. ``done`` then rises with the fail
flags valid. When ``run`` falls, the ports switch back with an idle cycle on
each side, the zero sweep runs, and the block resumes. The pore model must be
loaded again, and the chunk is invalid.

In ``test_mode`` the reset synchronizers are bypassed, every SRAM wrapper's
output register takes the wrapper's write data in place of the macro output,
and ``scan_en`` enables every clock gate. During the March the BIST write data
carries the word of each operation, which for a read is the word that it
expects, and keeps it until the next operation.

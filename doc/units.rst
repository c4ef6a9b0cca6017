Units and internal interfaces
=============================

The top module ``bcfe`` (parameter ``NUM_PE``, 12 or 16) holds the SRAM
wrappers, the reset synchronizers and the units below. Every unit runs on
``core_clk`` unless stated, with an active-low reset ``rst_n`` that clears
its flops asynchronously and changes just after a clock edge (the AXI slave
takes its resets as synchronous clears). Multi-bit buses are
named as below; one module per file, file name equal to module name, under
``rtl/``.

Common cells
------------

``bcfe_sram_wrap #(WIDTH)`` (64 or 16) wraps ``RM_IHPSG13_1P_512x<WIDTH>_c2_bm_bist``
as instance ``u_sram``. Functional side: ``men``, ``wen``, ``ren``,
``addr[8:0]``, ``din[WIDTH-1:0]``, ``bm[WIDTH-1:0]``. BIST side: ``bist_en``,
``bist_men``, ``bist_wen``, ``bist_ren``, ``bist_addr[8:0]``,
``bist_din[WIDTH-1:0]``, ``bist_bm[WIDTH-1:0]``. Also ``clk``, ``test_mode``
and ``dout[WIDTH-1:0]``. ``dout`` is a register that takes ``A_DOUT`` every
cycle (the macro's din, selected by bist_en, in ``test_mode``). A read
requested in cycle t (inputs valid in t) shows on ``dout`` in cycle t + 2 and
holds until the register takes a new value, which is every cycle: a consumer
must use ``dout`` in cycle t + 2 exactly. ``A_DLY`` is tied to 1,
``A_BIST_CLK`` is ``clk``. An assertion checks that neither ``men`` nor
``bist_men`` is high in the cycle before or after ``bist_en`` changes.

``bcfe_clock_gate``: ``clk``, ``enable``, ``scan_en``, ``gated_clk``;
instantiates ``sg13g2_slgcp_1`` (GATE = enable, SCE = scan_en).

``bcfe_sync2 #(WIDTH)``: two-flop synchronizer, ``clk``, ``rst_n``, ``d``,
``q``. ``bcfe_reset_sync``: ``clk``, ``rst_n_in``, ``test_mode``,
``rst_n_sync_out`` (both edges through two flops) and ``rst_n_late_out``
(the same reset two edges later), both bypassed in ``test_mode``. The AXI
slave takes the core's ``rst_n_sync_out`` as a synchronous clear. The core's
reset copies, one per unit, are cleared by its ``rst_n_late_out``, and the
register file's crossing flops take that as a synchronous clear, so the
slave stops accepting before the units clear.

Segmenter: ``bcfe_segmenter``
-----------------------------

===================  ====  =====  =========================================
port                 dir   width  meaning
===================  ====  =====  =========================================
clk, rst_n, scan_en  in    1
smp_valid            in    1      sample port
smp_channel          in    9
smp_data             in    12
evt_valid            out   1      event port
evt_ready            in    1
evt_data             out   64
th_short, th_long    in    16     thresholds
pk_short, pk_long    in    16     peak heights
hold                 in    1      MBIST hold: drop samples as busy
sweep_start          in    1      pulse: run the zero sweep (MBIST exit)
drained              out   1      no sample in flight and no sweep running
sweep_busy           out   1
drop_rate            out   1      pulse per sample dropped by rules 2 and 3
drop_busy            out   1      pulse per sample dropped by rule 1
evt_overflow         out   1      pulse per event dropped at a full queue
cs_men, cs_wen,      out   1      channel-state macros, shared by all four
cs_ren                            (bit mask all ones)
cs_addr              out   9
cs_din               out   256    word w to ``u_cs<w>``
cs_dout              in    256    from the wrappers, read latency 2
===================  ====  =====  =========================================

After reset the segmenter starts the zero sweep by itself.

Aligner: ``bcfe_aligner``
-------------------------

===================  ====  =====  =========================================
port                 dir   width  meaning
===================  ====  =====  =========================================
clk, rst_n, scan_en  in    1
job_*                             job port (valid, ready, data 64, last)
res_*                             result port (valid, ready, data 64, last)
pen_step, pen_stay,  in    8      penalties
pen_skip
model_load           in    1      ``CTRL.model_load``
model_loaded         in    1      ``STATUS.model_loaded``
model_access         out   1      drained at a job boundary with model_load
hold                 in    1      MBIST hold: stop at a job boundary
drained              out   1      hold is on and no job is loading,
                                  aligning, tracing back or sending
busy                 out   1      ``STATUS.aligner_busy``
chunk_valid          out   1
job_error            out   1      pulse per result with nonzero status
job_done             out   1      pulse per result with status 0
pm_req               in    1      pore-model access from the registers,
pm_write             in    1      only while model_access; one at a time
pm_index             in    12
pm_wdata             in    32
pm_wstrb             in    4
pm_ack               out   1      pulse, with pm_rdata valid for a read
pm_rdata             out   32
ev_men[1:0] ...      out          event buffers ``u_ev0``, ``u_ev1``:
                                  men, wen, ren, addr[9*2], din[16*2],
                                  bm[16*2]; ev_dout[16*2] in
pm_men[3:0] ...      out          pore-model macros, each its own bundle,
                                  64-bit data; pm_dout[64*4] in
tb_men[3:0] ...      out          traceback macros, each its own bundle,
                                  64-bit data; tb_dout[64*4] in
===================  ====  =====  =========================================

Bundles of several wrappers are packed with wrapper ``k`` in bits
``k*W + W-1 : k*W``.

Inside the aligner, the band engine ``bcfe_band`` (PE row, band control,
log-likelihood units) has this interface:

===================  ====  =====  =========================================
port                 dir   width  meaning
===================  ====  =====  =========================================
clk, rst_n, scan_en  in    1
start                in    1      pulse while idle: begin a job
events, kmers        in    10     ``N`` and ``M``, 1 to 512
pen_step, pen_stay,  in    8      penalties, held for the job
pen_skip
evt_valid            in    1      normalized events in order 0 to N-1
evt_ready            out   1
evt_value            in    16
kmer_valid           in    1      model entries in k-mer order 0 to M-1
kmer_ready           out   1
kmer_entry           in    32
tb_valid             out   1      one word per band, bands in order
tb_band              out   10
tb_word              out   64
done                 out   1      pulse after the last band's word
final_score          out   24     valid with done
busy                 out   1
===================  ====  =====  =========================================

The engine takes exactly ``N`` events and ``M`` entries per job. A band with
its next event and next entry ready takes exactly ceil(32 / ``NUM_PE``)
cycles; a band whose inputs are missing waits with all state held.

Registers and AXI: ``bcfe_axi_slave``, ``bcfe_regs``
----------------------------------------------------

``bcfe_axi_slave`` runs on ``axi_clk`` and passes one request at a time to
``bcfe_regs`` on ``core_clk`` over the synchronous 2:1 relation (no
synchronizers; a request is held until acknowledged). ``bcfe_regs`` holds
the register file, counters and ``model_loaded``, and drives the aligner's
``pm_*`` port.

Test: ``bcfe_tap``, ``bcfe_mbist``
----------------------------------

``bcfe_tap`` runs on ``jtag_tck``, its TDO, instruction latch and run bit
on the falling edge through ``bcfe_clock_invert``, which passes TCK
unchanged when ``test_mode`` is high. Since ECO 1 (releases 1.4 and 1.5) the wrapper
holds an ``sg13g2_inv_1`` and an ``sg13g2_mux2_1`` with ``test_mode`` on the
select. Release 1.3 held one ``sg13g2_xnor2_1``, whose output OpenSTA gives
about twice the slew on the latest path as on the earliest, so the Liberty
view, which keeps one TDO arrival, was optimistic for TDO hold. The change
is the patch ``eco/clock_invert.patch``, applied to a copy of the RTL. ``bcfe_mbist`` runs on ``core_clk``,
takes ``run`` through a ``bcfe_sync2``, drives ``hold`` to the segmenter,
aligner and registers, waits for both ``drained``, drives every wrapper's
BIST side, and returns fail flags, done and busy to the TAP through
``bcfe_sync2``. On entry it pulses ``mbist_enter`` (clears
``CTRL.model_load``, ``model_loaded`` and the chunk), and ``hold`` keeps
``model_loaded`` and the chunk at 0 until the exit ends; on exit it pulses
the segmenter's ``sweep_start``.

Raw bus: ``bcfe_raw_bus``
-------------------------

Two register stages, ``raw_in_*`` to ``raw_out_*``. The valid flops run
every cycle; the data flops of each stage are clock-gated by the valid bit
of their input.

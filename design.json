{
 "top": "bcfe",
 "files": [
  "rtl/bcfe.sv",
  "rtl/bcfe_aligner.sv",
  "rtl/bcfe_axi_slave.sv",
  "rtl/bcfe_band.sv",
  "rtl/bcfe_clock_gate.sv",
  "rtl/bcfe_clock_invert.sv",
  "rtl/bcfe_event_read.sv",
  "rtl/bcfe_evt_divsqrt.sv",
  "rtl/bcfe_evt_queue.sv",
  "rtl/bcfe_kmer_fetch.sv",
  "rtl/bcfe_loader.sv",
  "rtl/bcfe_loglik.sv",
  "rtl/bcfe_mbist.sv",
  "rtl/bcfe_pe.sv",
  "rtl/bcfe_pe_row.sv",
  "rtl/bcfe_raw_bus.sv",
  "rtl/bcfe_regs.sv",
  "rtl/bcfe_reset_sync.sv",
  "rtl/bcfe_result.sv",
  "rtl/bcfe_seg_detector.sv",
  "rtl/bcfe_seg_divider.sv",
  "rtl/bcfe_seg_intake.sv",
  "rtl/bcfe_seg_pipeline.sv",
  "rtl/bcfe_seg_window.sv",
  "rtl/bcfe_segmenter.sv",
  "rtl/bcfe_sram_wrap.sv",
  "rtl/bcfe_sync2.sv",
  "rtl/bcfe_tap.sv",
  "rtl/bcfe_traceback.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "core_clk",
   "period_ns": 8.696,
   "target_ns": 8.696
  },
  {
   "port": "axi_clk",
   "period_ns": 17.391,
   "target_ns": 17.391
  },
  {
   "port": "jtag_tck",
   "period_ns": 50.0,
   "target_ns": 50.0
  }
 ],
 "reset": {
  "port": "core_rst_n",
  "active": "low",
  "sync": false
 },
 "more_resets": [
  {
   "port": "axi_rst_n",
   "active": "low",
   "sync": false
  },
  {
   "port": "jtag_trst_n",
   "active": "low",
   "sync": false
  }
 ],
 "bench": {
  "top": "bcfe_tb",
  "files": [
   "tb/bcfe_tb.sv"
  ],
  "inc": [],
  "data": [
   "tests/cases"
  ],
  "seconds": 25,
  "timescale": "1ns/1ps",
  "plusargs": [
   "+test=workload",
   "+test=segmenter",
   "+test=aligner",
   "+test=job_errors",
   "+test=registers",
   "+test=mbist",
   "+test=tap",
   "+test=reset_core",
   "+test=reset_axi",
   "+test=reset_all",
   "+test=aligner +seed=2",
   "+test=reset_all +seed=2"
  ]
 },
 "spec": "doc/specification.rst",
 "model": "model/bcfe_model.py",
 "macros": [
  "RM_IHPSG13_1P_512x64_c2_bm_bist",
  "RM_IHPSG13_1P_512x16_c2_bm_bist"
 ],
 "platform": "ihp-sg13g2",
 "flow": {
  "config": "flow/settings.mk",
  "sdc": [
   "flow/sdc/func.sdc"
  ]
 },
 "goal": {
  "figure": "bench_job_cycles",
  "claimed": null
 },
 "lineage": {
  "kind": "own",
  "documents": []
 }
}
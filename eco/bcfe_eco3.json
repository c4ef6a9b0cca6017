{
 "top": "bcfe",
 "files": [
  "build/bcfe_eco3/rtl/bcfe.sv",
  "build/bcfe_eco3/rtl/bcfe_aligner.sv",
  "build/bcfe_eco3/rtl/bcfe_axi_slave.sv",
  "build/bcfe_eco3/rtl/bcfe_band.sv",
  "build/bcfe_eco3/rtl/bcfe_clock_gate.sv",
  "build/bcfe_eco3/rtl/bcfe_clock_invert.sv",
  "build/bcfe_eco3/rtl/bcfe_event_read.sv",
  "build/bcfe_eco3/rtl/bcfe_evt_divsqrt.sv",
  "build/bcfe_eco3/rtl/bcfe_evt_queue.sv",
  "build/bcfe_eco3/rtl/bcfe_kmer_fetch.sv",
  "build/bcfe_eco3/rtl/bcfe_loader.sv",
  "build/bcfe_eco3/rtl/bcfe_loglik.sv",
  "build/bcfe_eco3/rtl/bcfe_mbist.sv",
  "build/bcfe_eco3/rtl/bcfe_pe.sv",
  "build/bcfe_eco3/rtl/bcfe_pe_row.sv",
  "build/bcfe_eco3/rtl/bcfe_raw_bus.sv",
  "build/bcfe_eco3/rtl/bcfe_regs.sv",
  "build/bcfe_eco3/rtl/bcfe_reset_sync.sv",
  "build/bcfe_eco3/rtl/bcfe_result.sv",
  "build/bcfe_eco3/rtl/bcfe_seg_detector.sv",
  "build/bcfe_eco3/rtl/bcfe_seg_divider.sv",
  "build/bcfe_eco3/rtl/bcfe_seg_intake.sv",
  "build/bcfe_eco3/rtl/bcfe_seg_pipeline.sv",
  "build/bcfe_eco3/rtl/bcfe_seg_window.sv",
  "build/bcfe_eco3/rtl/bcfe_segmenter.sv",
  "build/bcfe_eco3/rtl/bcfe_sram_wrap.sv",
  "build/bcfe_eco3/rtl/bcfe_sync2.sv",
  "build/bcfe_eco3/rtl/bcfe_tap.sv",
  "build/bcfe_eco3/rtl/bcfe_traceback.sv"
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
   "build/bcfe_eco3/tb/bcfe_tb.sv"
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
   "build/bcfe_eco3/sdc/func.sdc"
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

{
 "top": "sbp_top",
 "files": [
  "rtl/sbp_sync2.sv",
  "rtl/sbp_reset_sync.sv",
  "rtl/sbp_clock_gate.sv",
  "rtl/sbp_sram_256x64.sv",
  "rtl/sbp_regfile_64x64.sv",
  "rtl/sbp_smp_fifo.sv",
  "rtl/sbp_golay_stage.sv",
  "rtl/sbp_golay_corr.sv",
  "rtl/sbp_cir.sv",
  "rtl/sbp_range_window.sv",
  "rtl/sbp_clutter.sv",
  "rtl/sbp_history.sv",
  "rtl/sbp_part.sv",
  "rtl/sbp_cmd_decoder.sv",
  "rtl/sbp_config.sv",
  "rtl/sbp_frame_seq.sv",
  "rtl/sbp_read_sched.sv",
  "rtl/sbp_fft_stage.sv",
  "rtl/sbp_fft_twiddle.sv",
  "rtl/sbp_fft_reorder.sv",
  "rtl/sbp_magnitude.sv",
  "rtl/sbp_doppler_lane.sv",
  "rtl/sbp_report_packer.sv",
  "rtl/sbp_spine.sv",
  "rtl/sbp_top.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "core_clk",
   "period_ns": 0.941,
   "target_ns": 0.941
  },
  {
   "port": "smp0_clk",
   "period_ns": 1.136,
   "target_ns": 1.136
  },
  {
   "port": "smp1_clk",
   "period_ns": 1.136,
   "target_ns": 1.136
  },
  {
   "port": "smp2_clk",
   "period_ns": 1.136,
   "target_ns": 1.136
  },
  {
   "port": "smp3_clk",
   "period_ns": 1.136,
   "target_ns": 1.136
  }
 ],
 "reset": {
  "port": "core_rst_n",
  "active": "low",
  "sync": false
 },
 "more_resets": [
  {
   "port": "smp0_rst_n",
   "active": "low",
   "sync": false
  },
  {
   "port": "smp1_rst_n",
   "active": "low",
   "sync": false
  },
  {
   "port": "smp2_rst_n",
   "active": "low",
   "sync": false
  },
  {
   "port": "smp3_rst_n",
   "active": "low",
   "sync": false
  }
 ],
 "bench": {
  "top": "sbp_tb",
  "files": [
   "tb/models/fakeram_256x64.sv",
   "tb/models/fakeregfile_64x64.sv",
   "tb/sbp_tb.sv"
  ],
  "inc": [],
  "data": [
   "tests/cases"
  ],
  "seconds": 40,
  "plusargs": [
   "+test=workload +case=tests/cases/workload +figures",
   "+test=window_edges +case=tests/cases/window_edges +seed=2",
   "+test=window_lanes +case=tests/cases/window_lanes +seed=3",
   "+test=full_scale +case=tests/cases/full_scale +seed=4",
   "+test=commands +case=tests/cases/commands +gaps=3 +seed=5",
   "+test=quiet_chain +case=tests/cases/quiet_chain +seed=6",
   "+test=continuous +case=tests/cases/continuous +seed=7",
   "+test=backpressure +case=tests/cases/continuous +backpressure=60 +stall=32 +seed=8",
   "+test=reset_core +case=tests/cases/reset_core +seed=9",
   "+test=reset_sample +case=tests/cases/reset_sample +seed=10",
   "+test=reset_all +case=tests/cases/reset_all +seed=11",
   "+test=reload +case=tests/cases/reload +seed=12"
  ]
 },
 "spec": "doc/specification.rst",
 "model": "model/sbp_model.py",
 "macros": [
  "fakeram_256x64",
  "fakeregfile_64x64",
  "sbp_part"
 ],
 "platform": "asap7",
 "flow": {
  "config": "flow/sbp_top/config.mk",
  "sdc": [
   "flow/sbp_top.sdc"
  ]
 },
 "goal": {
  "figure": "frame_lane_cycles",
  "claimed": null
 },
 "lineage": {
  "kind": "own",
  "documents": []
 }
}
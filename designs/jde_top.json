{
 "top": "jde_top",
 "files": [
  "rtl/jde_pkg.sv",
  "rtl/sync_cell.sv",
  "rtl/reset_sync.sv",
  "rtl/clock_gate.sv",
  "rtl/clock_mux.sv",
  "rtl/lane_capture.sv",
  "rtl/lane_delay.sv",
  "rtl/lane_slicer.sv",
  "rtl/lane_timer_select.sv",
  "rtl/lane_interpolator.sv",
  "rtl/lane_tie.sv",
  "rtl/lane_tagger.sv",
  "rtl/lane_queue.sv",
  "rtl/jde_lane.sv",
  "rtl/sum_sign.sv",
  "rtl/cdr_loop.sv",
  "rtl/symbol_context.sv",
  "rtl/east_pipeline.sv",
  "rtl/event_counters.sv",
  "rtl/link_fifo.sv",
  "rtl/link_reset_control.sv",
  "rtl/link_decoder.sv",
  "rtl/link_encoder.sv",
  "rtl/link_registers.sv",
  "rtl/link_port.sv",
  "rtl/bin_ram.sv",
  "rtl/bin_bank.sv",
  "rtl/bin_class_arbiter.sv",
  "rtl/bin_arbiter.sv",
  "rtl/neq_engine.sv",
  "rtl/bin_path.sv",
  "rtl/jde_top.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "core_clk",
   "period_ns": 1.0,
   "target_ns": 1.0
  },
  {
   "port": "adc_clk_0",
   "period_ns": 1.0,
   "target_ns": 1.0
  },
  {
   "port": "adc_clk_1",
   "period_ns": 1.0,
   "target_ns": 1.0
  },
  {
   "port": "adc_clk_2",
   "period_ns": 1.0,
   "target_ns": 1.0
  },
  {
   "port": "adc_clk_3",
   "period_ns": 1.0,
   "target_ns": 1.0
  },
  {
   "port": "adc_clk_4",
   "period_ns": 1.0,
   "target_ns": 1.0
  },
  {
   "port": "adc_clk_5",
   "period_ns": 1.0,
   "target_ns": 1.0
  },
  {
   "port": "adc_clk_6",
   "period_ns": 1.0,
   "target_ns": 1.0
  },
  {
   "port": "adc_clk_7",
   "period_ns": 1.0,
   "target_ns": 1.0
  },
  {
   "port": "ctl_clk",
   "period_ns": 4.0,
   "target_ns": 4.0
  },
  {
   "port": "scan_clk",
   "period_ns": null,
   "target_ns": 10.0
  }
 ],
 "reset": {
  "port": "core_rst_n",
  "active": "low",
  "sync": false
 },
 "more_resets": [
  {
   "port": "ctl_rst_n",
   "active": "low",
   "sync": false
  },
  {
   "port": "adc_rst_n",
   "active": "low",
   "sync": false
  }
 ],
 "bench": {
  "top": "jde_tb",
  "files": [
   "model/jde_model_pkg.sv",
   "tb/jde_signal_pkg.sv",
   "tb/jde_tb.sv"
  ],
  "inc": [
   "tb"
  ],
  "data": [],
  "seconds": 40,
  "plusargs": [
   "+test=workload",
   "+test=slow_rate",
   "+test=cdr_step",
   "+test=bin_path",
   "+test=link",
   "+test=resets",
   "+test=reset_min +ctl_ns=4.013 +verilator+rand+reset+2"
  ],
  "timescale": "1ns/1ps"
 },
 "spec": "doc/spec.rst",
 "model": "model/jde_model_pkg.sv",
 "macros": [
  "fakeregfile_32x46",
  "jde_lane"
 ],
 "platform": "asap7",
 "flow": {
  "config": "flow/jde_top/config.mk",
  "sdc": [
   "constraints/jde_top.sdc"
  ]
 },
 "goal": null,
 "lineage": {
  "kind": "own",
  "documents": []
 }
}
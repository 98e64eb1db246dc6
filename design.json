{
 "top": "oct_processor",
 "files": [
  "rtl/oct_processor.v",
  "rtl/apb_bridge.v",
  "rtl/apb_posted_fifo.v",
  "rtl/capture.v",
  "rtl/clock_gate.v",
  "rtl/control.v",
  "rtl/dispersion.v",
  "rtl/estimator.v",
  "rtl/fft.v",
  "rtl/fft_butterfly.v",
  "rtl/fft_flop_stage.v",
  "rtl/fft_read_queue.v",
  "rtl/fft_rotate_j.v",
  "rtl/fft_rotate_w16.v",
  "rtl/fft_sram_stage.v",
  "rtl/fft_tag_queue.v",
  "rtl/fft_twiddle_fetch.v",
  "rtl/fft_twiddle_multiplier.v",
  "rtl/magnitude.v",
  "rtl/magnitude_drain.v",
  "rtl/magnitude_log.v",
  "rtl/magnitude_output_buffer.v",
  "rtl/octant_fold.v",
  "rtl/octant_map.v",
  "rtl/passthrough.v",
  "rtl/resampler.v",
  "rtl/resampler_coefficients.v",
  "rtl/reset_synchronizer.v",
  "rtl/sram_256x32.v",
  "rtl/sram_512x32.v",
  "rtl/synchronizer.v"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "core_clk",
   "period_ns": 12.0,
   "target_ns": 12.0
  },
  {
   "port": "dig_clk",
   "period_ns": 16.0,
   "target_ns": 16.0
  },
  {
   "port": "apb_clk",
   "period_ns": 20.0,
   "target_ns": 20.0
  },
  {
   "port": "fab_clk",
   "period_ns": 10.0,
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
   "port": "dig_rst_n",
   "active": "low",
   "sync": false
  },
  {
   "port": "apb_rst_n",
   "active": "low",
   "sync": false
  },
  {
   "port": "dma_rst_n",
   "active": "low",
   "sync": true
  }
 ],
 "bench": {
  "top": "oct_processor_tb",
  "files": [
   "build/bench/tb/oct_processor_tb.sv"
  ],
  "inc": [
   "build/bench/tb"
  ],
  "data": [
   "tests/cases"
  ],
  "seconds": 30,
  "plusargs": [
   "+test=workload",
   "+test=sweep50k",
   "+test=average16",
   "+test=estimator",
   "+test=overrun",
   "+test=resets",
   "+test=apb",
   "+test=passthrough",
   "+test=stop",
   "+test=pattern",
   "+test=cuts",
   "+test=stopped"
  ],
  "timescale": "1ns/1ps"
 },
 "spec": "doc/plan.rst",
 "model": "model/oct_model.py",
 "macros": [
  "sky130_sram_2kbyte_1rw1r_32x512_8",
  "sky130_sram_1kbyte_1rw1r_32x256_8"
 ],
 "platform": "sky130hd",
 "flow": {
  "config": "Makefile",
  "sdc": [
   "constraints/oct_processor.func.sdc"
  ]
 },
 "goal": {
  "figure": "bench_aline_khz",
  "claimed": null
 },
 "lineage": {
  "kind": "own",
  "documents": []
 }
}

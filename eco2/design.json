{
 "top": "oct_processor",
 "files": [
  "build/oct_processor_eco2/src/rtl/oct_processor.v",
  "build/oct_processor_eco2/src/rtl/apb_bridge.v",
  "build/oct_processor_eco2/src/rtl/apb_posted_fifo.v",
  "build/oct_processor_eco2/src/rtl/capture.v",
  "build/oct_processor_eco2/src/rtl/clock_gate.v",
  "build/oct_processor_eco2/src/rtl/control.v",
  "build/oct_processor_eco2/src/rtl/dispersion.v",
  "build/oct_processor_eco2/src/rtl/estimator.v",
  "build/oct_processor_eco2/src/rtl/fft.v",
  "build/oct_processor_eco2/src/rtl/fft_butterfly.v",
  "build/oct_processor_eco2/src/rtl/fft_flop_stage.v",
  "build/oct_processor_eco2/src/rtl/fft_read_queue.v",
  "build/oct_processor_eco2/src/rtl/fft_rotate_j.v",
  "build/oct_processor_eco2/src/rtl/fft_rotate_w16.v",
  "build/oct_processor_eco2/src/rtl/fft_sram_stage.v",
  "build/oct_processor_eco2/src/rtl/fft_tag_queue.v",
  "build/oct_processor_eco2/src/rtl/fft_twiddle_fetch.v",
  "build/oct_processor_eco2/src/rtl/fft_twiddle_multiplier.v",
  "build/oct_processor_eco2/src/rtl/magnitude.v",
  "build/oct_processor_eco2/src/rtl/magnitude_drain.v",
  "build/oct_processor_eco2/src/rtl/magnitude_log.v",
  "build/oct_processor_eco2/src/rtl/magnitude_output_buffer.v",
  "build/oct_processor_eco2/src/rtl/octant_fold.v",
  "build/oct_processor_eco2/src/rtl/octant_map.v",
  "build/oct_processor_eco2/src/rtl/passthrough.v",
  "build/oct_processor_eco2/src/rtl/resampler.v",
  "build/oct_processor_eco2/src/rtl/resampler_coefficients.v",
  "build/oct_processor_eco2/src/rtl/reset_synchronizer.v",
  "build/oct_processor_eco2/src/rtl/sram_256x32.v",
  "build/oct_processor_eco2/src/rtl/sram_512x32.v",
  "build/oct_processor_eco2/src/rtl/synchronizer.v"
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
   "build/oct_processor_eco2/src/tb/oct_processor_tb.sv"
  ],
  "inc": [
   "build/oct_processor_eco2/src/tb"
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

{
 "top": "xpic",
 "files": [
  "build/bypass/src/rtl/xpic_address_step.sv",
  "build/bypass/src/rtl/xpic_booth_encoder.sv",
  "build/bypass/src/rtl/xpic_booth_partial_products.sv",
  "build/bypass/src/rtl/xpic_booth_product_sum.sv",
  "build/bypass/src/rtl/xpic_carry_save_adder.sv",
  "build/bypass/src/rtl/xpic_combiner.sv",
  "build/bypass/src/rtl/xpic_compressor_4to2.sv",
  "build/bypass/src/rtl/xpic_compressor_tree.sv",
  "build/bypass/src/rtl/xpic_control.sv",
  "build/bypass/src/rtl/xpic_error_rotator.sv",
  "build/bypass/src/rtl/xpic_input_stage.sv",
  "build/bypass/src/rtl/xpic_lms_unit.sv",
  "build/bypass/src/rtl/xpic_mac_unit.sv",
  "build/bypass/src/rtl/xpic_main_delay.sv",
  "build/bypass/src/rtl/xpic_output_stage.sv",
  "build/bypass/src/rtl/xpic_prefix_adder.sv",
  "build/bypass/src/rtl/xpic_sample_buffer.sv",
  "build/bypass/src/rtl/xpic_sincos.sv",
  "build/bypass/src/rtl/xpic_slicer.sv",
  "build/bypass/src/rtl/xpic_tap_bank.sv",
  "build/bypass/src/rtl/xpic_tap_rounder.sv",
  "build/bypass/src/rtl/xpic_tap_saturator.sv",
  "build/bypass/src/rtl/xpic_window_start.sv",
  "build/bypass/src/rtl/xpic.sv",
  "build/bypass/src/rtl/asap7/clock_gate.sv"
 ],
 "inc": [],
 "defines": {
  "XPIC_TAPS": "12"
 },
 "clocks": [
  {
   "port": "clk",
   "period_ns": 1.0,
   "target_ns": 1.0
  }
 ],
 "reset": {
  "port": "rst_n",
  "active": "low",
  "sync": true
 },
 "bench": {
  "top": "xpic_tb",
  "files": [
   "build/bypass/src/tb/xpic_tb.sv"
  ],
  "inc": [],
  "data": [
   "build/bypass/src/tests/cases"
  ],
  "seconds": 2,
  "timescale": "1ns/1ps",
  "plusargs": [
   "+test=workload",
   "+test=packets",
   "+test=reset +verilator+rand+reset+2 +verilator+seed+6",
   "+test=reset_random +verilator+rand+reset+2 +verilator+seed+1",
   "+test=shift",
   "+test=delay",
   "+test=phase",
   "+test=gaps",
   "+test=config",
   "+test=spacing",
   "+test=stress",
   "+test=bypass +verilator+rand+reset+2 +verilator+seed+11"
  ],
  "defines": {
   "XPIC_TAPS": "12"
  }
 },
 "spec": "doc/plan.rst",
 "model": "build/bypass/src/model/xpic_model.py",
 "macros": [],
 "platform": "asap7",
 "flow": {
  "config": "flow/asap7/config.mk",
  "sdc": [
   "constraints/asap7/func.sdc"
  ]
 },
 "goal": null,
 "lineage": {
  "kind": "own",
  "documents": []
 }
}

{
 "top": "xpic",
 "files": [
  "rtl/xpic_address_step.sv",
  "rtl/xpic_booth_encoder.sv",
  "rtl/xpic_booth_partial_products.sv",
  "rtl/xpic_booth_product_sum.sv",
  "rtl/xpic_carry_save_adder.sv",
  "rtl/xpic_combiner.sv",
  "rtl/xpic_compressor_4to2.sv",
  "rtl/xpic_compressor_tree.sv",
  "rtl/xpic_control.sv",
  "rtl/xpic_error_rotator.sv",
  "rtl/xpic_input_stage.sv",
  "rtl/xpic_lms_unit.sv",
  "rtl/xpic_mac_unit.sv",
  "rtl/xpic_main_delay.sv",
  "rtl/xpic_output_stage.sv",
  "rtl/xpic_prefix_adder.sv",
  "rtl/xpic_sample_buffer.sv",
  "rtl/xpic_sincos.sv",
  "rtl/xpic_slicer.sv",
  "rtl/xpic_tap_bank.sv",
  "rtl/xpic_tap_rounder.sv",
  "rtl/xpic_tap_saturator.sv",
  "rtl/xpic_window_start.sv",
  "rtl/xpic.sv",
  "rtl/ihp/clock_gate.sv"
 ],
 "inc": [],
 "defines": {
  "XPIC_TAPS": "6"
 },
 "clocks": [
  {
   "port": "clk",
   "period_ns": 6.0,
   "target_ns": 6.0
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
   "tb/xpic_tb.sv"
  ],
  "inc": [],
  "data": [
   "tests/cases"
  ],
  "seconds": 2,
  "timescale": "1ns/1ps",
  "plusargs": [
   "+test=workload",
   "+test=packets",
   "+test=reset +verilator+rand+reset+2 +verilator+seed+5",
   "+test=reset_random +verilator+rand+reset+2 +verilator+seed+1",
   "+test=reset_random +verilator+rand+reset+2 +verilator+seed+6",
   "+test=shift",
   "+test=delay",
   "+test=phase",
   "+test=gaps",
   "+test=config",
   "+test=spacing",
   "+test=stress"
  ],
  "defines": {
   "XPIC_TAPS": "6"
  }
 },
 "spec": "doc/plan.rst",
 "model": "model/xpic_model.py",
 "macros": [],
 "platform": "ihp-sg13g2",
 "flow": {
  "config": "flow/ihp/config.mk",
  "sdc": [
   "constraints/ihp/func.sdc"
  ]
 },
 "goal": null,
 "lineage": {
  "kind": "own",
  "documents": []
 }
}

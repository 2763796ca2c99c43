create_clock -name clk -period 20.0 [get_ports clk]
set_clock_uncertainty -setup 0.180 [get_clocks clk]
set_clock_uncertainty -hold 0.050 [get_clocks clk]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# boundary drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.030 [all_outputs]

# budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# scan and all other inputs
# scan_en is timed as data, into every scan enable and clock-gate test pin, as it rises into shift and
# falls for a capture
set inputs [all_inputs -no_clocks]
set_input_delay {*}$outside -max 8.000 $inputs
set_input_delay {*}$outside -min 0 $inputs

# scan and all other outputs
set_output_delay {*}$outside -max 9.000 [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]

create_clock -name clk -period 1000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# boundary load
# The driving cell of func.sdc is left out, because write_timing_model would count its delay into every arc of the view.
set_load 10 [all_outputs]

# budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# main stream, phase and control inputs
# scan_en is left free, unlike in func.sdc, so that the views carry its setup and hold into the scan
# enables and clock-gate test pins
set west [get_ports {main_in_* phase_in*}]
set south [get_ports {rst_n instance_id* scan_en scan_in*}]
set_input_delay {*}$outside -max 400 $west
set_input_delay {*}$outside -min 0 $west
set_input_delay {*}$outside -max 400 $south
set_input_delay {*}$outside -min 0 $south

# cross-polarized samples come across the die from the link receiver
set samples [get_ports xpol_in_*]
set_input_delay {*}$outside -max 550 $samples
set_input_delay {*}$outside -min 0 $samples

# east stream, slicer and scan outputs
set_output_delay {*}$outside -max 450 [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]

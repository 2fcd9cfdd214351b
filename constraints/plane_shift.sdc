# Plane constraints, scan shift

# Shift clock from the CLK pad
create_clock -name CLK -period 40.0 [get_ports clk]
set_clock_uncertainty -setup 0.3 [get_clocks CLK]
set_clock_uncertainty -hold 0.05 [get_clocks CLK]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Shift mode: every scan flop takes its scan input
set_case_analysis 1 [get_ports scan_en]
# Test mode forces the clock gate open, so the window and line store shift too
set_case_analysis 1 [get_ports test_mode]

# Electrical limits
set_max_fanout 8 [current_design]

# Drivers and loads at the plane boundary
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.02 [all_outputs]

# Port budgets, split evenly with the top against the mean clock arrival
# cfg_enable and cfg_table change only at a page start, when no pixel is in flight, but they are timed
# like in_* all the same, so that nothing rests on that.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival CLK]
set inputs [get_ports {rst_n in_* cfg_* scan_in}]
set_input_delay {*}$outside -max 20.0 $inputs
set_input_delay {*}$outside -min 0.2 $inputs
set_output_delay {*}$outside -max 20.0 [get_ports {out_* scan_out}]
set_output_delay {*}$outside -min -0.2 [get_ports {out_* scan_out}]

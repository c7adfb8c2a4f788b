# CLOCK
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The error-buffer macros have one typical view for every corner, so they carry twice the derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x128]

# BOUNDARY
# The block's timing views must be written without these driving cells, or every arc would count the one on clk.
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# FEED, ERRORS AND INCREMENTS
# The functional hops keep their share of the period: 70% outside.
set data_inputs [get_ports {feed_* err_*}]
set_input_delay {*}$outside -max 7000 $data_inputs
set_input_delay {*}$outside -min 0 $data_inputs
set increments [get_ports {inc0_* inc1_* inc2_* inc3_*}]
set_output_delay {*}$outside -max 7000 $increments
set_output_delay {*}$outside -min 0 $increments

# RESET
set_input_delay {*}$outside -max 4000 [get_ports rst_n]
set_input_delay {*}$outside -min 0 [get_ports rst_n]

# SCAN
# scan_en is free here. The top's 4.0 ns shift budget plus 1.0 ns for its wiring and enable tree leave 5.0 ns inside.
set scan_inputs [get_ports {scan_en scan_in[*]}]
set_input_delay {*}$outside -max 5000 $scan_inputs
set_input_delay {*}$outside -min 0 $scan_inputs
set_output_delay {*}$outside -max 5000 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]

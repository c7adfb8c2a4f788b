# CLOCK
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The coefficient macros have one typical view for every corner, so they carry twice the derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x128]

# BOUNDARY
# The block's timing views must be written without these driving cells, or every arc would count the one on clk.
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# CHAINS AND INCREMENTS
# The functional hops keep their share of the period: 70% outside.
set data_inputs [get_ports {spec_in_* result_in_* cfg_in_* inc_valid inc_data[*]}]
set_input_delay {*}$outside -max 7000 $data_inputs
set_input_delay {*}$outside -min 0 $data_inputs
set data_outputs [get_ports {spec_out_* result_out_* cfg_out_*}]
set_output_delay {*}$outside -max 7000 $data_outputs
set_output_delay {*}$outside -min 0 $data_outputs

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

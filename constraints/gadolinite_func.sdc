# CLOCK
create_clock -name clk -period 1000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The delay-line macros have one typical view for every corner, so they carry twice the derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x64]

# BOUNDARY
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# SPECTRA CHAIN
# Every slice drives bit 3 of spec_out_update low, since each hop shifts the update mask down by one. The slices'
# timing views cannot state that constant, so it is held here, or the three inputs that it feeds would be unconstrained.
set_case_analysis 0 [get_pins {u_slice0/spec_out_update[3] u_slice1/spec_out_update[3] u_slice2/spec_out_update[3]}]

# SCAN ENABLE
if {![info exists ::env(SCAN_ENABLE_FREE)]} {
    # Functional mode holds scan_en low. The layout flow sets SCAN_ENABLE_FREE so that the enable tree and the shift paths are timed and hold-repaired in the same session.
    set_case_analysis 0 [get_ports scan_en]
} else {
    # scan_en is 0 throughout functional mode and changes only in shift mode, whose clock is
    # 10 ns, so paths from it get the shift period for setup and keep their hold check at the
    # launching edge. This branch stands only in the layout's session; sign-off times scan_en
    # in the shift mode's own constraints.
    set_multicycle_path 10 -setup -from [get_ports scan_en]
    set_multicycle_path 9 -hold -from [get_ports scan_en]
}

# Port budgets count from the mean clock arrival at the registers.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# WEST: INPUT STREAM AND RESET
set west_inputs [get_ports {rst_n in_valid in_kind in_first in_data[*]}]
set_input_delay {*}$outside -max 400 $west_inputs
set_input_delay {*}$outside -min 0 $west_inputs

# in_ready is rst_n ANDed with a register, so it also carries the 120 ps port-to-port path left by the two budgets.
set_output_delay {*}$outside -max 450 [get_ports in_ready]
set_output_delay {*}$outside -min 0 [get_ports in_ready]

# EAST: OUTPUT STREAM
set east_outputs [get_ports {out_valid out_kind out_first out_data[*]}]
set_output_delay {*}$outside -max 450 $east_outputs
set_output_delay {*}$outside -min 0 $east_outputs

# SOUTH: ERROR SPECTRA
set error_inputs [get_ports {err_valid err_first err_data[*]}]
set_input_delay {*}$outside -max 550 $error_inputs
set_input_delay {*}$outside -min 0 $error_inputs

# SOUTH: SCAN
set scan_inputs [get_ports {scan_en scan_in[*]}]
set_input_delay {*}$outside -max 400 $scan_inputs
set_input_delay {*}$outside -min 0 $scan_inputs
set_output_delay {*}$outside -max 450 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]

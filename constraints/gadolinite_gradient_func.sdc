# CLOCK
create_clock -name clk -period 1000 [get_ports clk]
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

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Every pin has a register beside it, and the register at the far end is a top station
# or the top's error port register. A hop of 1000 ps is shared as 270 ps inside the
# launching block, up to 430 ps of top wiring, 270 ps inside the capturing block and
# 30 ps of uncertainty, so each port sees 700 ps outside.

# WEST: SPECTRUM FEED AND ERROR SPECTRA
set west_inputs [get_ports {feed_* err_*}]
set_input_delay {*}$outside -max 700 $west_inputs
set_input_delay {*}$outside -min 0 $west_inputs

# WEST AND NORTH: INCREMENTS
set increments [get_ports {inc0_* inc1_* inc2_* inc3_*}]
set_output_delay {*}$outside -max 700 $increments
set_output_delay {*}$outside -min 0 $increments

# NORTH: RESET
# The top's reset register for this block stands beside the pin, so 300 ps of the usual top share go to the fan-out inside.
set_input_delay {*}$outside -max 400 [get_ports rst_n]
set_input_delay {*}$outside -min 0 [get_ports rst_n]

# NORTH: SCAN
# Scan pins reach top ports without a station: 400 ps at the top port plus 200 ps of top wiring in, 200 ps plus 450 ps out.
set scan_inputs [get_ports {scan_en scan_in[*]}]
set_input_delay {*}$outside -max 600 $scan_inputs
set_input_delay {*}$outside -min 0 $scan_inputs
set_output_delay {*}$outside -max 650 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]

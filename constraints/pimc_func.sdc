# ============================================================================
# pimc_func.sdc    Functional mode constraints of pimc
# ============================================================================
# Units are ps and fF, from the standard-cell Liberty.

# ----------------------------------------------------------------------------
# Clock clk
# ----------------------------------------------------------------------------

create_clock -name clk -period 889 [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold   8 [get_clocks clk]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Functional mode holds scan shift and test mode off
set_case_analysis 0 [get_ports scan_en]
# Test mode is off in functional operation
set_case_analysis 0 [get_ports scan_mode]

# ----------------------------------------------------------------------------
# On-chip variation
# ----------------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAM macros have a typical view only, so their arcs carry 10% each
# way and their setup checks 10% more
set macro_cells [get_lib_cells {*/fakeram_256x64 */fakeregfile_64x64}]
set_timing_derate -early 0.90 -cell_delay $macro_cells
set_timing_derate -late  1.10 -cell_delay $macro_cells
set_timing_derate -late  1.10 -cell_check $macro_cells

# ----------------------------------------------------------------------------
# Port drive and load
# ----------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# ----------------------------------------------------------------------------
# Reference interface, north
# ----------------------------------------------------------------------------

set ref_ports [get_ports {ref_valid[*] ref_data[*] ref_tag}]
set_input_delay {*}$outside -max 355 $ref_ports
set_input_delay {*}$outside -min   0 $ref_ports

# ----------------------------------------------------------------------------
# Receive interface, west
# ----------------------------------------------------------------------------

set rx_ports [get_ports {rx_valid[*] rx_data[*]}]
set_input_delay {*}$outside -max 400 $rx_ports
set_input_delay {*}$outside -min   0 $rx_ports

# ----------------------------------------------------------------------------
# Residual interface, east
# ----------------------------------------------------------------------------

set res_ports [get_ports {res_valid[*] res_data[*]}]
set_output_delay {*}$outside -max 445 $res_ports
set_output_delay {*}$outside -min   0 $res_ports

# ----------------------------------------------------------------------------
# Status and scan ports, south
# ----------------------------------------------------------------------------

set stat_ports [get_ports {stat_ready stat_alarm[*]}]
set_output_delay {*}$outside -max 445 $stat_ports
set_output_delay {*}$outside -min   0 $stat_ports

set_input_delay  {*}$outside -max 400 [get_ports {scan_in[*]}]
set_input_delay  {*}$outside -min   0 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max 445 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min   0 [get_ports {scan_out[*]}]

# ----------------------------------------------------------------------------
# Reset
# ----------------------------------------------------------------------------

# rst_n is asynchronous and reaches only the first flop of the reset
# synchronizer, which resolves both edges. The bound keeps the wire short.
# The synchronizer samples rst_n on its D pin, so the pin gets an arrival
# for the bound to start from
set_input_delay 0 -clock clk [get_ports rst_n]
set_max_delay 500 -ignore_clock_latency -from [get_ports rst_n]
# No hold relation exists with an asynchronous input
set_false_path -hold -from [get_ports rst_n]

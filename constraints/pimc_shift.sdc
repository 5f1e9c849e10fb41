# ============================================================================
# pimc_shift.sdc    Scan shift mode constraints of pimc
# ============================================================================
# Units are ps and fF, from the standard-cell Liberty.

# ----------------------------------------------------------------------------
# Clock clk
# ----------------------------------------------------------------------------

create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold   8 [get_clocks clk]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Test mode is on for the whole of shift
set_case_analysis 1 [get_ports scan_mode]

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
# Scan chains, south
# ----------------------------------------------------------------------------

# scan_en is timed here rather than held at 1, so that its buffer tree to
# every scan flop and clock gate has a bound. It settles within the shift
# ports' 4 ns budget, and takes the capture cycle's hold at the fast corner.
set_input_delay  {*}$outside -max 4000 [get_ports scan_en]
set_input_delay  {*}$outside -min    0 [get_ports scan_en]

set_input_delay  {*}$outside -max 4000 [get_ports {scan_in[*]}]
set_input_delay  {*}$outside -min    0 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max 4000 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min    0 [get_ports {scan_out[*]}]

# ----------------------------------------------------------------------------
# Functional ports
# ----------------------------------------------------------------------------

# Inputs still reach the macros and clock gate enables while shifting, and
# outputs still follow their registers, so every data port keeps a budget
set data_inputs [get_ports {ref_valid[*] ref_data[*] ref_tag rx_valid[*] rx_data[*]}]
set_input_delay {*}$outside -max 4000 $data_inputs
set_input_delay {*}$outside -min    0 $data_inputs

set data_outputs [get_ports {res_valid[*] res_data[*] stat_ready stat_alarm[*]}]
set_output_delay {*}$outside -max 4000 $data_outputs
set_output_delay {*}$outside -min    0 $data_outputs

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

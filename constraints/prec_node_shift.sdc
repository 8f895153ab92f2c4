# ---------------------------------------------------------------------
# prec_node_shift.sdc  node partition, scan shift mode
# ---------------------------------------------------------------------

# Units are the library's: ps and fF.

# ---------------------------------------------------------------------
# Clock clk_shift
# ---------------------------------------------------------------------

create_clock -name clk_shift -period 10000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk_shift]
set_clock_uncertainty -hold  5  [get_clocks clk_shift]

# The tester holds scan_en high for the whole load and unload, so every
# flop takes SI and every clock gate stays open.
set_case_analysis 1 [get_ports scan_en]

# ---------------------------------------------------------------------
# Derates and design rules
# ---------------------------------------------------------------------

set_timing_derate -early 0.95
set_timing_derate -late  1.05

# The SRAM views are typical only, so they carry twice the derate.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells {*/fakeram_256x128 */fakeregfile_64x64}]
set_timing_derate -cell_delay -late  1.10 [get_lib_cells {*/fakeram_256x128 */fakeregfile_64x64}]

set_max_transition 200 [current_design]

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R [all_inputs]
set_load 10 [all_outputs]

# ---------------------------------------------------------------------
# Port budgets
# ---------------------------------------------------------------------

# Functional ports keep their functional budgets. scan_in follows the
# upstream lockup latch, which opens at the falling edge:
#   scan_in      = 10000 / 2 + 150  = 5150
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk_shift]

set input_max    280
set output_max   693
set scan_in_max  5150
set scan_out_max 150

# Reset and strap
set_input_delay  {*}$outside -max $input_max    [get_ports {rst_n position*}]
set_input_delay  {*}$outside -min 0             [get_ports {rst_n position*}]

# Command bus and error broadcast
set_input_delay  {*}$outside -max $input_max    [get_ports {cmd_* err_*}]
set_input_delay  {*}$outside -min 0             [get_ports {cmd_* err_*}]
set_output_delay {*}$outside -max $output_max   [get_ports done_*]
set_output_delay {*}$outside -min 0             [get_ports done_*]

# Chain hop
set_input_delay  {*}$outside -max $input_max    [get_ports chain_in_*]
set_input_delay  {*}$outside -min 0             [get_ports chain_in_*]
set_output_delay {*}$outside -max $output_max   [get_ports chain_out_*]
set_output_delay {*}$outside -min 0             [get_ports chain_out_*]

# Channel load
set_input_delay  {*}$outside -max $input_max    [get_ports {chl_valid chl_addr* chl_data*}]
set_input_delay  {*}$outside -min 0             [get_ports {chl_valid chl_addr* chl_data*}]
set_output_delay {*}$outside -max $output_max   [get_ports chl_ready]
set_output_delay {*}$outside -min 0             [get_ports chl_ready]

# Precoded output
set_input_delay  {*}$outside -max $input_max    [get_ports xout_ready]
set_input_delay  {*}$outside -min 0             [get_ports xout_ready]
set_output_delay {*}$outside -max $output_max   [get_ports {xout_valid xout_last xout_data*}]
set_output_delay {*}$outside -min 0             [get_ports {xout_valid xout_last xout_data*}]

# Scan chains
set_input_delay  {*}$outside -max $input_max    [get_ports scan_en]
set_input_delay  {*}$outside -min 0             [get_ports scan_en]
set_input_delay  {*}$outside -max $scan_in_max  [get_ports scan_in*]
set_input_delay  {*}$outside -min 0             [get_ports scan_in*]
set_output_delay {*}$outside -max $scan_out_max [get_ports scan_out*]
set_output_delay {*}$outside -min 0             [get_ports scan_out*]

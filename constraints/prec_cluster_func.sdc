# ---------------------------------------------------------------------
# prec_cluster_func.sdc   cluster top, functional mode
# ---------------------------------------------------------------------

# Units are the library's: ps and fF.

# ---------------------------------------------------------------------
# Clock clk_core
# ---------------------------------------------------------------------

create_clock -name clk_core -period 943 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk_core]
set_clock_uncertainty -hold  5  [get_clocks clk_core]

# ---------------------------------------------------------------------
# Clock clk_axi
# ---------------------------------------------------------------------

# The divider's clock gate passes every second rising edge of clk_core,
# high for half a core period, so clk_axi is edges 1, 2 and 5 of its
# source, created on the gate's output pin.
set divider_gate [get_pins u_clock_divider/u_gate/u_cell/GCLK]
create_generated_clock -name clk_axi -source [get_ports clk] -edges {1 2 5} $divider_gate
set_clock_uncertainty -setup 30 [get_clocks clk_axi]
set_clock_uncertainty -hold  5  [get_clocks clk_axi]

# ---------------------------------------------------------------------
# Mode
# ---------------------------------------------------------------------

# Functional use: no test-mode reset bypass, and the divider's gate free
# to divide. With scan_mode free, the reset pins would reach every port
# through the bypass muxes, so it is held in the flow too.
set_case_analysis 0 [get_ports scan_mode]

# No scan shift. Left free in the flow, scan_en made shift paths from
# clk_core flops into clk_axi flops fail hold by up to 744 ps, and hold
# repair ran out of buffers at 10,414. The flow lifts this only while
# repair_design buffers the net.
set_case_analysis 0 [get_ports scan_en]

# ---------------------------------------------------------------------
# Derates and design rules
# ---------------------------------------------------------------------

set_timing_derate -early 0.95
set_timing_derate -late  1.05

# The symbol SRAM view is typical only, so it carries twice the derate.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram_256x64]
set_timing_derate -cell_delay -late  1.10 [get_lib_cells */fakeram_256x64]

set_max_transition 200 [current_design]

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R [all_inputs]
set_load 10 [all_outputs]

# ---------------------------------------------------------------------
# Port budgets on clk_core
# ---------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk_core]

# Chain and error links
set link_inputs  [get_ports {chain_* err_*} -filter "direction == input"]
set link_outputs [get_ports {chain_* err_*} -filter "direction == output"]
set_input_delay  {*}$outside -max 380 $link_inputs
set_input_delay  {*}$outside -min 0   $link_inputs
set_output_delay {*}$outside -max 380 $link_outputs
set_output_delay {*}$outside -min 0   $link_outputs

# Precoded outputs
set xout_inputs  [get_ports xout* -filter "direction == input"]
set xout_outputs [get_ports xout* -filter "direction == output"]
set_input_delay  {*}$outside -max 425 $xout_inputs
set_input_delay  {*}$outside -min 0   $xout_inputs
set_output_delay {*}$outside -max 425 $xout_outputs
set_output_delay {*}$outside -min 0   $xout_outputs

# Channel load
set_input_delay  {*}$outside -max 470 [get_ports chl_* -filter "direction == input"]
set_input_delay  {*}$outside -min 0   [get_ports chl_* -filter "direction == input"]
set_output_delay {*}$outside -max 470 [get_ports chl_ready]
set_output_delay {*}$outside -min 0   [get_ports chl_ready]

# Symbol input
set_input_delay  {*}$outside -max 515 [get_ports sym_* -filter "direction == input"]
set_input_delay  {*}$outside -min 0   [get_ports sym_* -filter "direction == input"]
set_output_delay {*}$outside -max 515 [get_ports sym_ready]
set_output_delay {*}$outside -min 0   [get_ports sym_ready]

# The bus master samples clk_axi_phase with the core clock, like a
# precoded output.
set_output_delay {*}$outside -max 425 [get_ports clk_axi_phase]
set_output_delay {*}$outside -min 0   [get_ports clk_axi_phase]

# Scan ports, quiet in functional use but timed through the SI pins
set_input_delay  {*}$outside -max 470 [get_ports {scan_in* scan_en scan_mode}]
set_input_delay  {*}$outside -min 0   [get_ports {scan_in* scan_en scan_mode}]
set_output_delay {*}$outside -max 470 [get_ports scan_out*]
set_output_delay {*}$outside -min 0   [get_ports scan_out*]

# Scan paths into the partitions carry no functional data. A node's
# scan_in pins feed only the SI pins of its chains' first scan flops,
# whose SE pins its scan_en pin drives through buffers; the top's scan_en
# port drives the nodes' scan_en pins through buffers and is held at 0
# above, and with SE at 0 the flop loads D. The node's timing view keeps
# its scan_in setup checks, since a Liberty check has no mode, so func
# would time the half-cycle path from each node's falling-edge lockup
# latch into the next node (-18.9 ps at SS on run 020). scripts/scan_proof
# proves the structure on both final netlists (make scan-proof). Hold on
# these paths stays timed here, as in shift.
set_false_path -setup -through [get_pins u_node*/scan_in*]

# ---------------------------------------------------------------------
# Port budgets on clk_axi
# ---------------------------------------------------------------------

set axi_outside [at_mean_arrival clk_axi]
set_input_delay  {*}$axi_outside -max 940 [get_ports axi_* -filter "direction == input"]
set_input_delay  {*}$axi_outside -min 0   [get_ports axi_* -filter "direction == input"]
set_output_delay {*}$axi_outside -max 940 [get_ports axi_* -filter "direction == output"]
set_output_delay {*}$axi_outside -min 0   [get_ports axi_* -filter "direction == output"]

# ---------------------------------------------------------------------
# Resets
# ---------------------------------------------------------------------

# Each reset pin enters one two-flop synchronizer on clk_core, so it is
# bounded to one core period into its first stage and has no hold check.
# The AXI block's synchronizer on clk_axi takes the clk_core copy of
# rst_axi_n, an ordinary path between the two clocks.
set reset_pins [get_ports {rst_n rst_axi_n}]
set_max_delay 943 -ignore_clock_latency -from $reset_pins
# Hold is meaningless on an asynchronous pin; the synchronizer resolves it.
set_false_path -hold -from $reset_pins

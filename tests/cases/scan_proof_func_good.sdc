# ---------------------------------------------------------------------
# scan_proof_func_good.sdc   func mode of the crafted cluster
# ---------------------------------------------------------------------

create_clock -name clk_core -period 943 [get_ports clk]

# ---------------------------------------------------------------------
# Mode
# ---------------------------------------------------------------------

set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]

# ---------------------------------------------------------------------
# Scan ports
# ---------------------------------------------------------------------

set_input_delay -clock clk_core -max 470 [get_ports {scan_in* scan_en scan_mode}]
set_input_delay -clock clk_core -min 0   [get_ports {scan_in* scan_en scan_mode}]
set_false_path -setup -through [get_pins u_node*/scan_in*]

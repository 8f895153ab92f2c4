# ---------------------------------------------------------------------
# prec_node_eco.toml   node partition sign-off, ECO revision
# ---------------------------------------------------------------------

include = "signoff/prec_node.limits.toml"
design  = "designs/prec_node.json"

# Folders of the base and of the revision
[vars]
base = "build/node/results/asap7/prec_node/base"
eco  = "build/node_eco/results/asap7/prec_node/base"

# The base's netlist from synthesis, since the RTL is unchanged
[files]
synth = "$base/1_2_yosys.v"
odb   = "$eco/6_final.odb"
gds   = "$eco/6_final.gds"

# ---------------------------------------------------------------------
# Frozen against the base
# ---------------------------------------------------------------------

# The ECO may move cells within its budget of changed instances, which a
# goal below bounds, so placement is not kept. Fill cells give way to new
# and resized cells; the frozen check does not count them as changes (run
# 019 read its except names for them as matching none), so they need no
# except. scripts/eco_frozen compares what no key here covers: macro
# places, supply wires and clock-net wiring.
[frozen]
start  = "$base/6_final.odb"
keep   = ["ports", "clock_tree", "logic", "pins", "pin_order", "outline"]

# ---------------------------------------------------------------------
# Modes
# ---------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/prec_node_func_eco.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/prec_node_shift_eco.sdc"]

# ---------------------------------------------------------------------
# ECO targets
# ---------------------------------------------------------------------

# Hold uncertainty of 10 ps in both modes. The transition limit of
# 140 ps is set in the SDC, which the electrical check reads; the key
# timing.max_slew_ns is the locked limits' (signoff validate: "already
# set, to another value, by an included file").
[[timing.clock]]
name           = "clk_core"
modes          = ["func"]
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name           = "clk_shift"
modes          = ["shift"]
uncertainty_ns = [0.010, 0.030]

# At most 5% of the base's instances added, resized, swapped or moved
[[goal]]
figure = "eco_changed_pct"
value  = "100.0 * (cells_added + cells_resized + cells_moved) / (placed_cells - cells_added + cells_removed)"
max    = 5.0

[[goal]]
figure = "cells_removed"
max    = 0

# ---------------------------------------------------------------------
# Macros
# ---------------------------------------------------------------------

[[macro]]
name  = "fakeram_256x128"
model = ["rtl/macros/fakeram_256x128.sv"]

[[macro]]
name  = "fakeregfile_64x64"
model = ["rtl/macros/fakeregfile_64x64.sv"]

[[macro]]
name  = "fakeram_256x64"
model = ["rtl/macros/fakeram_256x64.sv"]

# ---------------------------------------------------------------------
# Scan
# ---------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops, chains and lockup latches are added by the flow after synthesis"

# ---------------------------------------------------------------------
# Port budgets, as in the base
# ---------------------------------------------------------------------

[[timing.port]]
name    = "*"
driver  = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name      = "cmd_*"
input_ns  = [0.0, 0.280]

[[timing.port]]
name      = "err_*"
input_ns  = [0.0, 0.280]

[[timing.port]]
name      = "done_*"
output_ns = [0.0, 0.693]

[[timing.port]]
name      = "chain_*"
input_ns  = [0.0, 0.280]
output_ns = [0.0, 0.693]

[[timing.port]]
name      = "chl_*"
input_ns  = [0.0, 0.280]
output_ns = [0.0, 0.693]

[[timing.port]]
name      = "xout_*"
input_ns  = [0.0, 0.280]
output_ns = [0.0, 0.693]

[[timing.port]]
name      = "rst_n"
input_ns  = [0.0, 0.280]

[[timing.port]]
name      = "position*"
input_ns  = [0.0, 0.280]

[[timing.port]]
name      = "scan_en"
input_ns  = [0.0, 0.280]

[[timing.port]]
name      = "scan_in*"
modes     = ["func"]
input_ns  = [0.0, 0.622]

[[timing.port]]
name      = "scan_in*"
modes     = ["shift"]
input_ns  = [0.0, 5.150]

[[timing.port]]
name      = "scan_out*"
output_ns = [0.0, 0.150]

# ---------------------------------------------------------------------
# Structure
# ---------------------------------------------------------------------

[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "lockup latches at the end of each scan chain, clocked on the falling edge"

[[allow]]
what   = "unread_input"
names  = ["err_slot[2]", "err_slot[3]"]
reason = "the error buffer has four entries, one for each slot of a group, indexed by the slot's low two bits"

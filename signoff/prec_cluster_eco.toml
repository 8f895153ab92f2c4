# ---------------------------------------------------------------------
# prec_cluster_eco.toml   cluster top-level sign-off, ECO revision
# ---------------------------------------------------------------------

include = ["signoff/prec_cluster.limits.toml", "signoff/prec_cluster_bumps.toml"]
design  = "designs/prec_cluster.json"

# Folders of the base, of the revision and of the node revision
[vars]
base     = "build/cluster/results/asap7/prec_cluster/base"
eco      = "build/cluster_eco/results/asap7/prec_cluster/base"
node_eco = "build/node_eco"
patience = 4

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
# and resized cells; the frozen check does not count them as changes (the
# node's ECO sign-off in run 019 read except names for them as matching
# none), so they need no except. scripts/eco_frozen compares what no key
# here covers: macro places, supply wires and clock-net wiring.
[frozen]
start  = "$base/6_final.odb"
keep   = ["ports", "clock_tree", "logic", "pins", "pin_order", "outline"]

# ---------------------------------------------------------------------
# Modes
# ---------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/prec_cluster_func_eco.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/prec_cluster_shift_eco.sdc"]

# ---------------------------------------------------------------------
# ECO targets
# ---------------------------------------------------------------------

# Hold uncertainty of 10 ps on every clock. The transition limit of
# 140 ps is set in the SDC, which the electrical check reads.
[[timing.clock]]
name           = "clk_core"
modes          = ["func"]
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name           = "clk_axi"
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
# Port budgets beyond the specification's
# ---------------------------------------------------------------------

# Scan ports and clk_axi_phase are registered near their pins and carry
# the budgets of the channel load and the precoded outputs.
[[timing.port]]
name      = "scan_*"
modes     = ["func"]
input_ns  = [0.0, 0.470]
output_ns = [0.0, 0.470]

[[timing.port]]
name      = "clk_axi_phase"
modes     = ["func"]
output_ns = [0.0, 0.425]

# In shift mode every port keeps at least the tightest functional budget.
[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 0.380]
output_ns = [0.0, 0.380]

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

# The node partition's ECO revision and its own sign-off run
[[macro]]
name   = "prec_node"
report = "build/signoff/prec_node_eco/report.json"
lef  = "$node_eco/views/prec_node.lef"
gds  = "$node_eco/results/asap7/prec_node/base/6_final.gds"
lib  = { slow = "$node_eco/views/prec_node_slow.lib", typical = "$node_eco/views/prec_node_typical.lib", fast = "$node_eco/views/prec_node_fast.lib" }

# ---------------------------------------------------------------------
# Resets and scan
# ---------------------------------------------------------------------

[[crossing]]
scheme = "reset"
from   = ["rst_n", "rst_axi_n"]
modes  = ["func"]
reason = "each reset pin enters one two-flop synchronizer on clk_core, on assertion and release. The AXI block's reset is re-timed on clk_axi, a clock generated from clk_core, from the clk_core copy of rst_axi_n, so the block leaves reset only once clk_axi divides"

[[inserted]]
hold   = { scan_en = 0, scan_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops, chains, lockup latches and scan output registers are added by the flow after synthesis"

# ---------------------------------------------------------------------
# Structure
# ---------------------------------------------------------------------

[[allow]]
what   = "latch"
names  = ["scan_lockup_*", "scan_cross_lockup_*"]
reason = "lockup latches at the end of the top's scan segments and where a top chain passes between clk_axi and clk_core (scan_reorder.tcl), transparent while their clock is low"

[[allow]]
what   = "constant_output"
names  = ["axi_bresp[0]", "axi_rresp[0]"]
reason = "the register block answers OKAY or SLVERR only, so the low response bit is always 0"

[[allow]]
what   = "unread_input"
names  = ["axi_wdata[12]", "axi_wdata[13]", "axi_wdata[14]", "axi_wdata[15]", "axi_wdata[16]", "axi_wdata[17]", "axi_wdata[18]", "axi_wdata[19]", "axi_wdata[20]", "axi_wdata[21]", "axi_wdata[22]", "axi_wdata[23]", "axi_wdata[24]", "axi_wdata[25]", "axi_wdata[26]", "axi_wdata[27]", "axi_wdata[28]", "axi_wdata[29]", "axi_wdata[30]", "axi_wdata[31]", "axi_wstrb[2]", "axi_wstrb[3]"]
reason = "every register is at most 12 bits wide, so the upper write data and its byte strobes are ignored"

# ---------------------------------------------------------------------
# prec_node.toml   node partition sign-off configuration
# ---------------------------------------------------------------------

include = "signoff/prec_node.limits.toml"
design  = "designs/prec_node.json"

[files]
synth = "build/node/results/asap7/prec_node/base/1_2_yosys.v"
odb   = "build/node/results/asap7/prec_node/base/6_final.odb"
gds   = "build/node/results/asap7/prec_node/base/6_final.gds"

# ---------------------------------------------------------------------
# Modes
# ---------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/prec_node_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/prec_node_shift.sdc"]

# ---------------------------------------------------------------------
# Macros
# ---------------------------------------------------------------------

# The kit's fakeram model ORs writes into the old word and its
# fakeregfile model has other ports than its LEF, so own models serve.
[[macro]]
name  = "fakeram_256x128"
model = ["rtl/macros/fakeram_256x128.sv"]

[[macro]]
name  = "fakeregfile_64x64"
model = ["rtl/macros/fakeregfile_64x64.sv"]

# The top's symbol buffer, which the cluster bench around the node holds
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
# Port budgets
# ---------------------------------------------------------------------

# A node port path is 250 ps in the driving level, 30 ps of wire and the
# rest in the receiving level, so inputs arrive at 280 ps and an output
# delay of 693 ps holds the wire and the receiver. scan_in comes from a lockup latch that
# opens at the falling edge.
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

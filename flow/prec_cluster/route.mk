# ---------------------------------------------------------------------
# route.mk   ORFS settings for the top from global route to GDS
# ---------------------------------------------------------------------

# The stages up to the clock tree read backend.mk alone, so that a change
# here leaves their databases as they are.
include flow/prec_cluster/backend.mk

# ---------------------------------------------------------------------
# Global route
# ---------------------------------------------------------------------

# The flow's own repair after global routing stays off: repair_design
# there took over 35 minutes on the top with its incremental reroutes and
# had not finished (run 013), and an earlier setup repair worked 15
# minutes on the chain sum without gain. The post-route hook instead moves
# output buffers that drifted from their pins, runs repair_design for
# GRT_REPAIR_ROUNDS rounds with a reroute after each, and repairs hold
# (grt_repair.tcl, grt_hold.tcl); on run 018's global route its first
# two steps took under a minute and hold repair under three.
export SKIP_INCREMENTAL_REPAIR = 1
export POST_GLOBAL_ROUTE_TCL   = flow/prec_cluster/grt_repair.tcl
export PORT_BUFFER_NEAR        = 20
export PORT_SLEW_AIM           = 140
export GRT_REPAIR_ROUNDS       = 2

# After repair_design the hook takes spare hold buffers off paths that
# miss setup, keeping HOLD_STRIP_GUARD ps above the hold margin at each
# scene, repairs setup and then hold, and mends hold in scan shift with
# SHIFT_HOLD_BUFFER chains: SHIFT_HOLD_DELAYS are the buffer's least
# delay at slow and at fast and its greatest at slow, in ps (a BUFx2_R
# hold chain read 38 to 41, 17 to 19 ps on run 019's global route).
export HOLD_STRIP_GUARD        = 5
export SHIFT_SDC_FILE          = constraints/prec_cluster_shift.sdc
export SHIFT_HOLD_BUFFER       = BUFx2_ASAP7_75t_R
export SHIFT_HOLD_DELAYS       = 36 16 50

# Paths from the reset pins, false-pathed for hold in func, aim
# SHIFT_HOLD_PORT_EXTRA ps higher in shift: sign-off read rst_axi_n 51 ps
# worse than the flow at global route in run 019.
export SHIFT_HOLD_PORTS        = rst_n rst_axi_n
export SHIFT_HOLD_PORT_EXTRA   = 65

# Port pins onto their tracks before routing
export PRE_GLOBAL_ROUTE_TCL    = flow/scripts/pin_tracks.tcl

# ---------------------------------------------------------------------
# route.mk   ORFS settings for the top from global route to GDS
# ---------------------------------------------------------------------

# The stages up to the clock tree read backend.mk alone, so that a change
# here leaves their databases as they are.
include flow/prec_cluster/backend.mk

# ---------------------------------------------------------------------
# Global route
# ---------------------------------------------------------------------

# The setup repair after global routing worked 15 minutes on the chain sum
# (-220 ps, a 22-bit ripple that only the RTL can shorten) without gain,
# so the repairs stop at the tree. Slew and hold left after routing are
# for the ECO.
export SKIP_INCREMENTAL_REPAIR = 1

# Port pins onto their tracks before routing
export PRE_GLOBAL_ROUTE_TCL    = flow/scripts/pin_tracks.tcl

# ---------------------------------------------------------------------
# prec_cluster_fix.mk   top repair after the ECO route
# ---------------------------------------------------------------------

include flow/eco/prec_cluster.mk

# On the top, any cell that this stage changes sends the whole die
# through the detailed router again: in run 023 the route of the 337 nets
# that it changed took about an hour on twelve threads. The stage
# therefore changes only what breaks the revision's own rules: pins over
# the 140 ps limit and endpoints under 2 ps of hold in any mode and
# corner. Its setup repair is left out; the setup misses after the ECO
# stage of run 023 sit on the chain hop between node 2 and node 3, where
# the node revision's views ask 51 ps more than the base's, and which the
# ECO stage's own setup repair did not recover (-39.0 ps before its
# changes, -53.6 ps after its route; run record 023).
export ECO_FIX_SETUP_REPAIR = 0
export ECO_FIX_SETUP_MARGIN = 0
# The mend aims 2 ps past zero for its own route: aimed at zero in run
# 023, it left u_error_unit/upstream_fifo_q[0][21] SI at -0.76 ps at fast.
export ECO_FIX_HOLD         = 2
export ECO_FIX_SLEW_MARGIN  = 0

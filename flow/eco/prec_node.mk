# ---------------------------------------------------------------------
# prec_node.mk   ECO settings for the node partition
# ---------------------------------------------------------------------

include flow/prec_node/backend.mk

export ECO_SDC            = constraints/prec_node_func_eco.sdc
export ECO_CORNERS        = slow fast
export ECO_SPEF_NAMES     = slow SS typical TT fast FF

# Hold is repaired 6 ps beyond the 10 ps uncertainty, because flat
# timing reads a node's internal hold 4 to 6 ps worse than the node alone.
export ECO_HOLD_MARGIN    = 6
export ECO_HOLD_BUFFER    = BUFx2_ASAP7_75t_R

# Routing every signal net again (below) moved the revision's own
# extraction from +9.5 to -7.8 ps of setup and from +6.2 to -0.2 ps of
# hold (run 019). The repair aims past both: hold 8 ps past its margin
# and setup 20 ps. Transition stays aimed 15% under the limit: at 30%
# the repair added 1,161 buffers, setup after routing fell to -61.0 ps,
# and 9 data pins of u_lanes still routed over 140 ps (run 020).
export ECO_ROUTE_HOLD     = 8
export ECO_SETUP_MARGIN   = 20
export ECO_SLEW_MARGIN    = 15
export ECO_BUFFER_PERCENT = 4
export ECO_CHANGE_PERCENT = 5

# Every signal net is routed again (eco.tcl): the incremental route of the
# touched nets stopped on DRT-1231 in runs 017 and 018.
export ECO_REROUTE        = signal

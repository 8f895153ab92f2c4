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
export ECO_SLEW_MARGIN    = 15
export ECO_BUFFER_PERCENT = 4
export ECO_CHANGE_PERCENT = 5

# Every signal net is routed again (eco.tcl): the incremental route of the
# touched nets stopped on DRT-1231 in runs 017 and 018.
export ECO_REROUTE        = signal

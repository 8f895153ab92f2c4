# ---------------------------------------------------------------------
# prec_cluster.mk   ECO settings for the cluster top level
# ---------------------------------------------------------------------

include flow/prec_cluster/route.mk

export ECO_SDC            = constraints/prec_cluster_func_eco.sdc
export ECO_CORNERS        = slow fast
export ECO_SPEF_NAMES     = slow SS typical TT fast FF

# The top's own paths end at its registers, so it needs no block margin.
export ECO_HOLD_MARGIN    = 0
export ECO_HOLD_BUFFER    = BUFx2_ASAP7_75t_R
export ECO_SLEW_MARGIN    = 15
export ECO_ROUTE_HOLD     = 0
export ECO_SETUP_MARGIN   = 0
export ECO_BUFFER_PERCENT = 4
export ECO_CHANGE_PERCENT = 5

# The final report and GDS take the node's revision.
export PRE_FINAL_REPORT_TCL = flow/scripts/final_prepare.tcl

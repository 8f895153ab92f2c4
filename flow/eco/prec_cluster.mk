# ---------------------------------------------------------------------
# prec_cluster.mk   ECO settings for the cluster top level
# ---------------------------------------------------------------------

include flow/prec_cluster/route.mk

export ECO_SDC            = constraints/prec_cluster_func_eco.sdc
export ECO_SHIFT_SDC      = constraints/prec_cluster_shift_eco.sdc
export ECO_SPEF_NAMES     = slow SS typical TT fast FF

# The stage's own session holds the slow corner alone, in func; every
# mode and corner reads its hold and setup in a session of its own
# (hold_sessions.tcl gives the reason: with both corners loaded, a probe
# on run 021's layout read clk_axi's hold at fast 133.5 ps worse than the
# fast corner alone). ECO_NEEDS_RANGE bounds the setup slacks that the sessions list
# (ps); a slack above it counts as that much room.
export ECO_CORNERS        = slow
export ECO_SESSIONS       = func:slow func:typical func:fast shift:slow shift:typical shift:fast
export TYPICAL_LIB_FILES  = $(TC_NLDM_LIB_FILES) $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib \
                            $(NODE_VIEWS)/prec_node_typical.lib
export ECO_NEEDS_RANGE    = 300

# Hold buffers' least delay at each corner and greatest at slow (ps), and
# the setup slack at slow that they leave (ps). A BUFx2_R hold chain read
# 38 to 41 ps at slow and 17 to 19 ps at fast on run 019's global route;
# in run 023's fix stage one buffer beside u_error_unit/
# upstream_fifo_q[0][21] SI gave 11.8 ps at fast after its route, where
# 12.6 ps were needed, so the fast figure is taken from that.
export ECO_HOLD_DELAYS     = slow 36 typical 22 fast 11 most 50
export ECO_HOLD_SETUP_ROOM = 10

# The top's own paths end at its registers, so it needs no block margin.
export ECO_HOLD_MARGIN    = 0
export ECO_HOLD_BUFFER    = BUFx2_ASAP7_75t_R
export ECO_SLEW_MARGIN    = 15
# The mend aims 3 ps past zero for the wires of the ECO route.
export ECO_ROUTE_HOLD     = 3
export ECO_SETUP_MARGIN   = 0
export ECO_BUFFER_PERCENT = 4
export ECO_CHANGE_PERCENT = 5

# Every signal net is routed again, as on the node (prec_node.mk): in run
# 023 the incremental route of the 2,448 touched nets stopped on DRT-1231
# (u_error_unit/local_fifo_q[1][26] D without access point) in its third
# pass, as the node's did in runs 017 and 018.
export ECO_REROUTE        = signal

# rst_axi_n meets its synchronizer and its test bypass with no buffer
# on the base (port_buffers.tcl gives the cause), which sign-off's
# electrical group fails; the ECO stage puts one in.
export ECO_PORT_BUFFERS   = rst_axi_n
export ECO_PORT_BUFFER    = BUFx4_ASAP7_75t_R

# The final report and GDS take the node's revision.
export PRE_FINAL_REPORT_TCL = flow/scripts/final_prepare.tcl

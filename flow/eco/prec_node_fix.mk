# ---------------------------------------------------------------------
# prec_node_fix.mk   node repair after the ECO route
# ---------------------------------------------------------------------

include flow/eco/prec_node.mk

# Setup aim past zero, for the new wires that the repair can't see (ps).
# At 5 ps the repair read chain_out_data[27] at +24.1 ps, and the route
# of its changed nets left it at -2.8 ps (run 022); 20 ps covers most of
# that loss on the paths near the aim.
export ECO_FIX_SETUP_MARGIN = 20
# Hold aim past ECO_HOLD_MARGIN, for the same wires (ps)
export ECO_FIX_HOLD         = 2
# Transition aim under the 140 ps limit (%)
export ECO_FIX_SLEW_MARGIN  = 5

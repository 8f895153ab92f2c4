# ---------------------------------------------------------------------
# prec_node_fix.mk   node repair after the ECO route
# ---------------------------------------------------------------------

include flow/eco/prec_node.mk

# Setup aim past zero, for the new wires that the repair can't see (ps)
export ECO_FIX_SETUP_MARGIN = 5
# Hold aim past ECO_HOLD_MARGIN, for the same wires (ps)
export ECO_FIX_HOLD         = 2
# Transition aim under the 140 ps limit (%)
export ECO_FIX_SLEW_MARGIN  = 5

# ---------------------------------------------------------------------
# layer_rc.tcl   resistance of the top's upper straps
# ---------------------------------------------------------------------

# The platform gives M8 and M9 no resistance, which stops the final
# report's drop analysis, so they get the extraction rules' values.
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.4e-01
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.4e-01

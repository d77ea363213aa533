# =====================================================================
# final_rc.tcl : resistance of the power layers
# =====================================================================

# The platform gives M8 and M9 no resistance, and the grid analysis of
# the final report stops on them (PSM-0021). These are the values of the
# kit's extraction rules, in kohm per um.
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.5e-01
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.5e-01

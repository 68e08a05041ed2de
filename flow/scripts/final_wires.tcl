# ----------------------------------------------------------------------------
# final_wires.tcl  Layer resistance above M7 for the final report
# ----------------------------------------------------------------------------
# The platform gives M8 and M9 no resistance, which stops the final drop
# analysis. The extraction rules' figures are set here.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

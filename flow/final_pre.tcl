# ============================================================================
# final_pre.tcl : resistance of the M8 and M9 straps
# ============================================================================
# Usage: PRE_FINAL_REPORT_TCL (ORFS final report step).
#
# The platform gives M8 and M9 no resistance, which stops the final report's
# grid analysis (PSM-0021). The values are the kit's extraction rules'.

set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.47e-1
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.47e-1

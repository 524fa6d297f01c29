# ============================================================================
# cts_pre.tcl : clock wire estimate before the tree
# ============================================================================
# Usage: PRE_CTS_TCL (ORFS cts step).
#
# The platform estimates clock wires at 51 ohm/um. The tree is routed on M5
# to M7 (MIN_CLK_ROUTING_LAYER), so it is built and timed with M5's RC.

set_wire_rc -clock -layer M5

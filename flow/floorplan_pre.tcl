# ============================================================================
# floorplan_pre.tcl : dont-use list before the floorplan's repair
# ============================================================================
# Usage: PRE_FLOORPLAN_TCL (ORFS floorplan step).
#
# The floorplan step repairs setup with VT swaps before any stage has set
# the dont-use list, and on the third pass it swapped u_solve/step[0] to
# DFFHQNx1_ASAP7_75t_SL, which scan_swap.tcl then made an SLVT scan flop.
# Every sequential cell stays LVT.

set_dont_use $::env(DONT_USE_CELLS)

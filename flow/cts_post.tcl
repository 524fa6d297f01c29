# ============================================================================
# cts_post.tcl : constraints on the built tree, then repair
# ============================================================================
# Usage: POST_CTS_TCL (ORFS cts step, with SKIP_CTS_REPAIR_TIMING = 1).
#
# Port budgets count from the tree's mean arrival at the registers, so the
# SDC is read again once the tree exists (SDC_FILE is unset by this stage,
# hence UHURU_SDC), then setup and hold are repaired and cells legalised.

set ::clock_tree_built 1
read_sdc $::env(UHURU_SDC)
estimate_parasitics -placement

repair_timing_helper
detailed_placement
check_placement -verbose

# ============================================================================
# cts_post.tcl : constraints on the built tree, balance, then repair
# ============================================================================
# Usage: POST_CTS_TCL (ORFS cts step, with SKIP_CTS_REPAIR_TIMING = 1).
#
# Port budgets count from the tree's mean arrival at the registers, so the
# SDC is read again once the tree exists (SDC_FILE is unset by this stage,
# hence UHURU_SDC). axi_clk is delayed to core_clk's insertion first, and the
# SDC read once more, since the budgets move with it.

set flow_dir [file dirname [file normalize [info script]]]

set ::clock_tree_built 1
read_sdc $::env(UHURU_SDC)
estimate_parasitics -placement

source $flow_dir/clock_balance.tcl
read_sdc $::env(UHURU_SDC)
estimate_parasitics -placement
report_clock_skew -digits 1

repair_timing_helper
detailed_placement
check_placement -verbose

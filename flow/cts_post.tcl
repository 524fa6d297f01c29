# ============================================================================
# cts_post.tcl : constraints on the built tree, balance, then repair
# ============================================================================
# Usage: POST_CTS_TCL (ORFS cts step, with SKIP_CTS_REPAIR_TIMING = 1).
#
# Port budgets count from the tree's mean arrival at the registers, so the
# SDC is read again once the tree exists (SDC_FILE is unset by this stage,
# hence UHURU_SDC). axi_clk is delayed to core_clk's insertion first, and the
# SDC read once more, since the budgets move with it. Parasitics come before
# each read: at_mean_arrival picks its reference register from the arrivals
# at the time of the read, and without wires it picked one 11.5 ps from
# sign-off's choice at SS (runs/hold_ports.rst). Early gated branches are
# delayed first (flow/branch_balance.tcl), since axi_clk is balanced to
# core_clk's mean.

set flow_dir [file dirname [file normalize [info script]]]

set ::clock_tree_built 1
estimate_parasitics -placement
read_sdc $::env(UHURU_SDC)

source $flow_dir/branch_balance.tcl
source $flow_dir/clock_balance.tcl
estimate_parasitics -placement
read_sdc $::env(UHURU_SDC)
report_clock_skew -digits 1

# Setup, then hold with the kit's hold buffers
# The platform bars every xp cell, the HBxp67 delay cells among them, so
# hold repair strung BUFx2 cells: 5,339 in 1.2, 389 um2. They are freed
# for hold repair alone, so that no setup or slew repair picks a weak cell.
repair_timing_helper -setup
unset_dont_use [get_lib_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}]
repair_timing_helper -hold
set_dont_use [get_lib_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}]
detailed_placement
check_placement -verbose

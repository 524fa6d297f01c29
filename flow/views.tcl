# ============================================================================
# views.tcl : hand-off timing view and abstract of the routed block
# ============================================================================
# Usage: UHURU_VIEWS_DIR=build/views flow/run.sh views CORNERS=slow|fast
#
# One corner a session: with both loaded, the fast view takes the slow
# clock-to-output. Func mode, propagated clocks, the final SPEF, no input
# driver. The LEF abstract is written with the slow view.

set ::env(SIGNOFF_MODE) func
set ::env(UHURU_VIEWS)  1
set ::clock_tree_built  1

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb
read_sdc $::env(UHURU_SDC)
read_spef $::env(RESULTS_DIR)/6_final.spef

set corner $::env(CORNERS)
if {[llength $corner] != 1} {
    utl::error FLW 940 "Load exactly one corner (CORNERS=slow or CORNERS=fast)."
}

# write_timing_model counts the source latency in the model
set_clock_latency -source 0 [all_clocks]

file mkdir $::env(UHURU_VIEWS_DIR)
write_timing_model -scene $corner $::env(UHURU_VIEWS_DIR)/uhuru_sync_$corner.lib
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $::env(UHURU_VIEWS_DIR)/uhuru_sync.lef
}

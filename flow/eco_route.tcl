# ============================================================================
# eco_route.tcl : detailed routing and fill after the post-route ECO
# ============================================================================
# Usage: flow/run.sh eco   (second step; reads 5_eco_grt.odb of the variant
# eco, writes its 6_1_fill.odb and .sdc for the final report and GDS)

set base_dir $::env(WORK_HOME)/results/asap7/uhuru_sync/base
set eco_dir  $::env(WORK_HOME)/results/asap7/uhuru_sync/eco

read_db $eco_dir/5_eco_grt.odb
detailed_route -output_drc $::env(REPORTS_DIR)/5_route_drc_eco.rpt -droute_end_iter 64 -verbose 1

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

write_db $eco_dir/6_1_fill.odb
file copy -force $base_dir/6_1_fill.sdc $eco_dir/6_1_fill.sdc
utl::info FLW 956 "Wrote $eco_dir/6_1_fill.odb"

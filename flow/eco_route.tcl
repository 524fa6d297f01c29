# ============================================================================
# eco_route.tcl : detailed routing, antenna repair and fill after the ECO
# ============================================================================
# Usage: flow/run.sh eco   (second step; reads 5_eco_grt.odb of the variant
# eco, writes its 6_1_fill.odb and .sdc for the final report and GDS)

# UHURU_ECO_BASE and UHURU_ECO_VARIANT name other variants, for trials
set base_variant base
set eco_variant  eco
if {[info exists ::env(UHURU_ECO_BASE)]} {
    set base_variant $::env(UHURU_ECO_BASE)
}
if {[info exists ::env(UHURU_ECO_VARIANT)]} {
    set eco_variant $::env(UHURU_ECO_VARIANT)
}
set base_dir $::env(WORK_HOME)/results/asap7/uhuru_sync/$base_variant
set eco_dir  $::env(WORK_HOME)/results/asap7/uhuru_sync/$eco_variant

read_db $eco_dir/5_eco_grt.odb

# The same layers and end iteration as the flow's own detailed route
set route_args [list \
    -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
    -top_routing_layer $::env(MAX_ROUTING_LAYER) \
    -output_drc $::env(REPORTS_DIR)/5_route_drc_eco.rpt \
    -droute_end_iter 64 -verbose 1]
detailed_route {*}$route_args

# Rerouted long nets can break the antenna rule again
for {set round 0} {$round < 3 && [check_antennas] > 0} {incr round} {
    repair_antennas
    detailed_route {*}$route_args
}
set antennas [check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log]
utl::info FLW 963 "$antennas nets break the antenna rule after the ECO route."

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

write_db $eco_dir/6_1_fill.odb
file copy -force $base_dir/6_1_fill.sdc $eco_dir/6_1_fill.sdc
utl::info FLW 956 "Wrote $eco_dir/6_1_fill.odb"

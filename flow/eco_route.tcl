# ============================================================================
# eco_route.tcl : detailed routing, antenna repair and fill after an ECO
# ============================================================================
# Usage: flow/run.sh eco   (reads 5_eco_grt.odb of FLOW_VARIANT, writes its
# 6_1_fill.odb and .sdc for the final report and GDS)
#
# UHURU_ECO_EXTRA names a file of pins that the router found without an
# access point (DRT-1231) in an earlier attempt; their nets lose their wires
# too. On DRT-1231 the router stops the session; flow/run.sh reads the pin
# from the log, adds it to that file and tries again.

set eco_dir  $::env(WORK_HOME)/results/asap7/uhuru_sync/$::env(FLOW_VARIANT)
set base_dir $::env(WORK_HOME)/results/asap7/uhuru_sync/$::env(UHURU_ECO_BASE)

read_db $eco_dir/5_eco_grt.odb
set block [ord::get_db_block]

set extra 0
if {[file exists $::env(UHURU_ECO_EXTRA)]} {
    set handle [open $::env(UHURU_ECO_EXTRA)]
    foreach pin_name [split [string trim [read $handle]] "\n"] {
        set iterm [$block findITerm $pin_name]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
            utl::error FLW 985 "No pin or net for $pin_name."
        }
        set wire [[$iterm getNet] getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
            incr extra
        }
    }
    close $handle
}
utl::info FLW 986 "$extra more nets lose their wires after earlier attempts."

# The flow's own detailed route settings; the layers (M2 to M7) are the
# database's, set at the floorplan
set route_args [list \
    -output_drc $::env(REPORTS_DIR)/5_route_drc_eco.rpt \
    -droute_end_iter 64 -verbose 1]

detailed_route {*}$route_args

# Rerouted long nets can break the antenna rule again
for {set round 0} {$round < 3 && [check_antennas] > 0} {incr round} {
    repair_antennas
    detailed_route {*}$route_args
}
set antennas [check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log]
utl::info FLW 988 "$antennas nets break the antenna rule after the ECO route."

# The router's own violations, from its report: none may be left
set drc_report $::env(REPORTS_DIR)/5_route_drc_eco.rpt
if {![file exists $drc_report]} {
    utl::error FLW 990 "No router report $drc_report."
}
set handle [open $drc_report]
set violations [regexp -all -line {^violation type:} [read $handle]]
close $handle
if {$violations > 0} {
    utl::error FLW 991 "$violations router violations left after the ECO route ($drc_report)."
}
utl::info FLW 992 "0 router violations after the ECO route."

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

write_db $eco_dir/6_1_fill.odb
file copy -force $base_dir/6_1_fill.sdc $eco_dir/6_1_fill.sdc
utl::info FLW 989 "Wrote $eco_dir/6_1_fill.odb"

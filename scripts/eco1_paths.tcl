# ============================================================================
# eco1_paths.tcl : slack at the D pins that ECO 1 rewired, on the routed SPEF
# ============================================================================
# Usage: UHURU_ODB=X.odb UHURU_SPEF=X.spef flow/run.sh run \
#        RUN_SCRIPT=$PWD/scripts/eco1_paths.tcl RUN_LOG_NAME_STEM=NAME CORNERS=slow|fast
#
# Func mode at one corner. Reports the worst setup and hold of the 30
# snapshot_intercept_q D pins and the worst slew on the ECO's new cells, and
# stops with an error if it finds no such pin.

set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(UHURU_ODB)
read_sdc $::env(UHURU_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
read_spef $::env(UHURU_SPEF)

set pins [get_pins -quiet {u_csr/snapshot_intercept_q*/D}]
if {[llength $pins] != 30} {
    utl::error FLW 993 "Expected 30 snapshot D pins, found [llength $pins]."
}
report_checks -to $pins -path_delay max -group_path_count 3 -format end
report_checks -to $pins -path_delay min -group_path_count 3 -format end
report_checks -to $pins -path_delay min

set cell_pins [get_pins -quiet u_csr/eco1_cell_*/*]
if {[llength $cell_pins] == 0} {
    utl::error FLW 994 "No pin of a cell u_csr/eco1_cell_*."
}
set worst 0
set worst_pin ""
foreach pin $cell_pins {
    set slew [get_property $pin slew_max]
    if {$slew ne "" && $slew > $worst} {
        set worst $slew
        set worst_pin [get_full_name $pin]
    }
}
puts [format "eco1_paths: %d pins of new cells, worst slew %.1f ps at %s" \
    [llength $cell_pins] $worst $worst_pin]

# ============================================================================
# ready_paths.tcl : paths from the DMA ready inputs
# ============================================================================
# Usage: flow/run.sh ready_paths  (UHURU_ODB names a database, absolute or of
#        the variant; UHURU_SPEF optional; UHURU_OUT names the report;
#        CORNERS=slow)
# Fails if m_axis_tready or m_fit_tready reaches an output port; reports
# the worst setup path from each and the number of endpoints it reaches.

source $::env(SCRIPTS_DIR)/load.tcl
if {[file pathtype $::env(UHURU_ODB)] eq "absolute"} {
    source_env_var_if_exists PLATFORM_TCL
    source $::env(SCRIPTS_DIR)/read_liberty.tcl
    read_db $::env(UHURU_ODB)
} else {
    load_design $::env(UHURU_ODB) [file rootname $::env(UHURU_ODB)].sdc
}
if {[info exists ::env(UHURU_SPEF)] && $::env(UHURU_SPEF) ne ""} {
    sta::set_path_divider [lindex [exec grep -m1 DIVIDER $::env(UHURU_SPEF)] 1]
    read_spef $::env(UHURU_SPEF)
    sta::set_path_divider /
    set source spef
} else {
    set source none
}
set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) func
read_sdc $::env(UHURU_SDC)

set out [open $::env(UHURU_OUT) w]
puts $out "# ready_paths: [file tail $::env(UHURU_ODB)], parasitics $source"
set failed 0
foreach port {m_axis_tready m_fit_tready} {
    set to_outputs [find_timing_paths -from [get_ports $port] -to [all_outputs] -unconstrained \
        -group_path_count 1]
    set ends [find_timing_paths -from [get_ports $port] -path_delay max -group_path_count 100000 \
        -endpoint_path_count 1]
    set worst [lindex $ends 0]
    puts $out [format "%-14s paths to outputs %d, endpoints %d, worst setup %.1f ps at %s" $port \
        [llength $to_outputs] [llength $ends] [get_property $worst slack] \
        [get_full_name [get_property $worst endpoint]]]
    if {[llength $to_outputs]} {
        set failed 1
    }
}
close $out
if {$failed} {
    utl::error FLW 974 "a ready input reaches an output port; see $::env(UHURU_OUT)"
}
puts "ready_paths: wrote $::env(UHURU_OUT)"

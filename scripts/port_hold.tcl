# ============================================================================
# port_hold.tcl : hold slack of every input-port path, per port and corner
# ============================================================================
# Usage: flow/run.sh port_hold  (UHURU_ODB names a database of the variant;
#        UHURU_SPEF_SLOW and UHURU_SPEF_FAST optional, else global-route
#        estimates; UHURU_OUT names the report)
# Reads the database, sources the SDC again on the built tree so the port
# reference is chosen as sign-off chooses it, and writes one line per input
# port: worst hold slack at each corner, the endpoint and the reference.

# A path of the variant's results, or any database by its absolute path
source $::env(SCRIPTS_DIR)/load.tcl
if {[file pathtype $::env(UHURU_ODB)] eq "absolute"} {
    source_env_var_if_exists PLATFORM_TCL
    source $::env(SCRIPTS_DIR)/read_liberty.tcl
    read_db $::env(UHURU_ODB)
} else {
    load_design $::env(UHURU_ODB) [file rootname $::env(UHURU_ODB)].sdc
}
# Parasitics first, then the SDC: at_mean_arrival picks the reference
# register from the clock arrivals that the parasitics give, as sign-off does.
if {[info exists ::env(UHURU_SPEF_SLOW)] && $::env(UHURU_SPEF_SLOW) ne ""} {
    foreach corner {slow fast} {
        set spef $::env(UHURU_SPEF_[string toupper $corner])
        sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
        read_spef -corner $corner $spef
        sta::set_path_divider /
    }
    set source spef
} else {
    estimate_parasitics -global_routing
    set source grt
}
set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) func
read_sdc $::env(UHURU_SDC)

set out [open $::env(UHURU_OUT) w]
puts $out "# port_hold: parasitics $source, database [file tail $::env(UHURU_ODB)]"
foreach cname {slow fast} {
    set worst {}
    foreach port [get_ports -filter "direction == input"] {
        set name [get_full_name $port]
        if {$name in {core_clk axi_clk}} continue
        set paths [find_timing_paths -path_delay min -from $port -corner $cname -group_path_count 1]
        if {![llength $paths]} continue
        set path [lindex $paths 0]
        lappend worst [list [get_property $path slack] $name [get_full_name [get_property $path endpoint]]]
    }
    foreach row [lsort -real -index 0 $worst] {
        lassign $row slack name end
        puts $out [format "%-6s %9.2f ps  %-28s %s" $cname [expr {$slack}] $name $end]
    }
}
# The worst port path of each corner in full, with both clock paths, and
# the worst path from each port that UHURU_PORTS names
set shown [list [get_ports -filter "direction == input"]]
if {[info exists ::env(UHURU_PORTS)]} {
    foreach name $::env(UHURU_PORTS) { lappend shown [get_ports $name] }
}
foreach cname {slow fast} {
    foreach from $shown {
        puts $out "\n# worst hold path from [llength $from] input port(s), corner $cname"
        sta::redirect_string_begin
        report_checks -path_delay min -from $from -corner $cname \
            -format full_clock_expanded -fields {slew cap fanout} -digits 2
        puts $out [sta::redirect_string_end]
    }
}
close $out
puts "port_hold: wrote $::env(UHURU_OUT)"

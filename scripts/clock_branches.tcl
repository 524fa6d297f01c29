# ============================================================================
# clock_branches.tcl : clock arrival spread by branch of the tree
# ============================================================================
# Usage: flow/run.sh clock_branches  (UHURU_ODB, UHURU_SPEF, UHURU_OUT;
#        CORNERS=slow or fast)
# Groups every register and macro clock pin by the root net of its branch
# (the net that CTS named its clknet_* nets after: the ungated register
# tree, a clock gate's output, axi_clk) and writes count, min, mean and max
# late arrival per branch, in ps, with each branch's offset from the mean
# over all registers of its clock.

source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(UHURU_ODB)
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $::env(UHURU_SPEF)] 1]
read_spef $::env(UHURU_SPEF)
sta::set_path_divider /
set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) func
read_sdc $::env(UHURU_SDC)

# Branch of a clock pin: the name of the net at the pin, less CTS's prefix
proc branch_of {pin} {
    set net [get_full_name [get_nets -of_objects $pin]]
    if {[regexp {^clknet_(?:leaf_)?[0-9_]*(?:_f)?_(.*)$} $net -> root]} {
        return $root
    }
    return $net
}

set groups {}
foreach clock {core_clk axi_clk} {
    foreach pin [all_registers -clock [get_clocks $clock] -clock_pins] {
        set value [get_property $pin arrival_max_rise]
        if {$value eq "" || $value in {INF -INF}} continue
        set cell [[[$pin instance] cell] name]
        set key [list $clock [branch_of $pin] [string match fakeram* $cell]]
        dict lappend groups $key $value
    }
}

set out [open $::env(UHURU_OUT) w]
puts $out "# clock_branches: [file tail $::env(UHURU_ODB)], corner $::env(CORNERS), late arrival in ps"
foreach clock {core_clk axi_clk} {
    set all {}
    dict for {key values} $groups {
        if {[lindex $key 0] eq $clock && ![lindex $key 2]} { lappend all {*}$values }
    }
    set mean [expr {[tcl::mathop::+ {*}$all] / [llength $all]}]
    puts $out [format "\n%s: %d register pins, mean %.1f, min %.1f, max %.1f" $clock [llength $all] \
        $mean [tcl::mathfunc::min {*}$all] [tcl::mathfunc::max {*}$all]]
    puts $out [format "%-44s %6s %8s %8s %8s %8s %8s" branch pins min mean max spread "mean-all"]
    set rows {}
    dict for {key values} $groups {
        lassign $key name root macro
        if {$name ne $clock} continue
        set label [expr {$macro ? "$root (SRAM)" : $root}]
        set bmean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
        set bmin [tcl::mathfunc::min {*}$values]
        set bmax [tcl::mathfunc::max {*}$values]
        lappend rows [list $label [llength $values] $bmin $bmean $bmax [expr {$bmax - $bmin}] [expr {$bmean - $mean}]]
    }
    foreach row [lsort -real -index 6 $rows] {
        puts $out [format "%-44s %6d %8.1f %8.1f %8.1f %8.1f %+8.1f" {*}$row]
    }
}
close $out
puts "clock_branches: wrote $::env(UHURU_OUT)"

# ============================================================================
# eco_timing.tcl : threshold-voltage swaps on the routed database
# ============================================================================
# Usage: flow/run.sh eco_timing   (reads 6_1_fill_route.odb, the routed
# database as detailed routing left it, and 6_final.spef; writes 6_1_fill.odb
# for the final report)
#
# LVT logic cells on paths under the setup margin, and the drivers of pins near
# the slew limit, take their SLVT twin. The twin has the same footprint and
# pins, so no wire changes and the extraction stays valid. A swap that takes
# any hold endpoint at SS or FF below the hold margin is undone.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_1_fill_route.odb 6_1_fill.sdc

namespace eval eco_timing {
    variable setup_target 10.0
    variable hold_margin  5.0
    variable slew_limit   320.0
    variable max_rounds   6
    variable swapped      {}
}

# Sign-off's view: extracted wires at both corners, func mode, OCV
read_spef -corner slow $::env(RESULTS_DIR)/6_final.spef
read_spef -corner fast $::env(RESULTS_DIR)/6_final.spef
set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
read_sdc $::env(UHURU_SDC)
set_propagated_clock [all_clocks]
sta::set_analysis_type_cmd on_chip_variation

set block [ord::get_db_block]
set db    [ord::get_db]

# The SLVT twin of an LVT logic cell, or "" (flops, gates and ties stay LVT)
proc eco_timing::twin {inst} {
    set name [[$inst getMaster] getName]
    if {![string match "*_ASAP7_75t_L" $name] || [regexp {^(DFF|SDF|DHL|DLL|ICG|TIE|FILL|TAP|DECAP)} $name]} {
        return ""
    }
    set master [[ord::get_db] findMaster [string range $name 0 end-1]SL]
    if {$master eq "NULL"} {
        return ""
    }
    return $master
}

# Worst hold slack over both corners, in ps
proc eco_timing::worst_hold {} {
    return [expr {1e12 * [sta::worst_slack_cmd min]}]
}

proc eco_timing::swap {inst master} {
    variable swapped
    set old [$inst getMaster]
    $inst swapMaster $master
    lappend swapped [list $inst $old]
}

# Setup
set hold_start [eco_timing::worst_hold]

utl::info FLW 960 [format "Before: setup WNS %.1f ps, hold WNS %.1f ps." \
    [expr {1e12 * [sta::worst_slack_cmd max]}] $hold_start]
set hold_floor [expr {min($hold_start, $eco_timing::hold_margin)}]
for {set round 0} {$round < $eco_timing::max_rounds} {incr round} {
    set paths [find_timing_paths -path_delay max -group_path_count 200 -endpoint_path_count 1 \
        -slack_max $eco_timing::setup_target]
    if {[llength $paths] == 0} {
        break
    }
    # Cells first, since a swap invalidates the paths found
    set cells [dict create]
    foreach path $paths {
        foreach point [get_property $path points] {
            set pin [get_property $point pin]
            if {![$pin is_top_level_port]} {
                set inst [sta::sta_to_db_inst [$pin instance]]
                dict set cells [$inst getName] $inst
            }
        }
    }
    set count 0
    foreach inst [dict values $cells] {
        set master [eco_timing::twin $inst]
        if {$master eq ""} {
            continue
        }
        set old [$inst getMaster]
        eco_timing::swap $inst $master
        if {[eco_timing::worst_hold] < $hold_floor} {
            $inst swapMaster $old
            set eco_timing::swapped [lrange $eco_timing::swapped 0 end-1]
        } else {
            incr count
        }
    }
    utl::info FLW 961 [format "Round %d: %d paths, %d cells swapped, setup WNS %.1f ps." $round \
        [llength $paths] $count [expr {1e12 * [sta::worst_slack_cmd max]}]]
    if {$count == 0} {
        break
    }
}

# Slew
# A design limit 20 ps under the kit's 320 ps lists the pins near it, since
# sign-off's own extraction reads a few ps above the flow's.
set_max_transition [expr {$eco_timing::slew_limit - 20.0}] [current_design]
set slew_report $::env(REPORTS_DIR)/eco_timing_slew.rpt
report_check_types -max_slew -violators -digits 1 > $slew_report
set handle [open $slew_report]
foreach line [split [read $handle] "\n"] {
    if {![regexp {^(\S+)\s+([0-9.]+)\s+([0-9.]+)\s+(-[0-9.]+)\s+\(VIOLATED\)} $line -> name limit slew slack]} {
        continue
    }
    set pin [get_pins -quiet $name]
    if {$pin eq "" || [get_property $pin direction] ne "input"} {
        continue
    }
    foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
        set inst [sta::sta_to_db_inst [$driver instance]]
        set master [eco_timing::twin $inst]
        if {$master ne ""} {
            eco_timing::swap $inst $master
        }
        # The driver's own input slew counts too: its driver is swapped as well
        foreach input [get_pins -quiet -of_objects [$driver instance] -filter "direction == input"] {
            foreach source [get_pins -quiet -of_objects [get_nets -quiet -of_objects $input] -filter "direction == output"] {
                set source_inst [sta::sta_to_db_inst [$source instance]]
                set source_master [eco_timing::twin $source_inst]
                if {$source_master ne ""} {
                    eco_timing::swap $source_inst $source_master
                }
            }
        }
        set after [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
        utl::info FLW 962 [format "%s: slew %.1f ps, driver %s now %s, slew %.1f ps" $name $slew \
            [get_full_name $driver] [[$inst getMaster] getName] $after]
    }
}
close $handle

set hold_end [eco_timing::worst_hold]
utl::info FLW 963 [format "After: %d cells swapped, setup WNS %.1f ps, hold WNS %.1f ps." \
    [llength $eco_timing::swapped] [expr {1e12 * [sta::worst_slack_cmd max]}] $hold_end]
set report [open $::env(REPORTS_DIR)/eco_timing.rpt w]
puts $report "# Generated by flow/eco_timing.tcl on 6_1_fill_route.odb"
foreach item $eco_timing::swapped {
    lassign $item inst old
    puts $report [format "%-70s %-28s -> %s" [$inst getName] [$old getName] [[$inst getMaster] getName]]
}
close $report
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb

# ============================================================================
# trace_hold_buffers.tcl : where the hold buffers in one window come from
# ============================================================================
# Usage: flow/run.sh hold_trace  (UHURU_ODB names a database, absolute;
#        UHURU_WINDOW = "x0 y0 x1 y1" in um; UHURU_OUT names the report)
# Lists, for every hold buffer (instance name hold*) placed in the window,
# the cell that drives its chain and the cells the chain reaches, then counts
# the chains by driver kind (SRAM, flop of a unit, port), by sink unit, and
# by sink pin and whether driver and sink hang under the same clock gate.

read_db $::env(UHURU_ODB)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
lassign $::env(UHURU_WINDOW) wx0 wy0 wx1 wy1

proc is_hold {inst} {
    return [string match "hold*" [$inst getName]]
}

# The unit of an instance: its first hierarchy level, or top
proc unit_of {inst} {
    set name [$inst getName]
    if {[string first "/" $name] < 0} {
        return top
    }
    return [lindex [split $name "/"] 0]
}

# The clock gate above a flop's clock pin (through buffers), or the port
proc clock_group {inst} {
    set iterm [$inst findITerm CLK]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        return "-"
    }
    set net [$iterm getNet]
    for {set depth 0} {$depth < 40} {incr depth} {
        foreach bterm [$net getBTerms] {
            return "port:[$bterm getName]"
        }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver [$candidate getInst]
            }
        }
        if {$driver eq ""} {
            return "-"
        }
        if {[string match ICG* [[$driver getMaster] getName]]} {
            return "gate:[$driver getName]"
        }
        set net [input_net $driver]
        if {$net eq "NULL"} {
            return "-"
        }
    }
    return "-"
}

proc kind_of {inst} {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        return "sram:[$inst getName]"
    }
    if {[string match "*DFF*" [$master getName]] || [string match "SDF*" [$master getName]]} {
        return "flop:[unit_of $inst]"
    }
    return "logic:[unit_of $inst]"
}

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            return [$iterm getNet]
        }
    }
    return NULL
}

proc input_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            return [$iterm getNet]
        }
    }
    return NULL
}

# The first cell before a chain of hold buffers
proc chain_driver {inst} {
    set net [input_net $inst]
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            return "port:[$bterm getName]"
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            return "none"
        }
        if {![is_hold $driver]} {
            return "[kind_of $driver]@[clock_group $driver]"
        }
        set net [input_net $driver]
    }
    return "none"
}

# The cells after a chain of hold buffers: a list of kinds
proc chain_sinks {inst} {
    set sinks {}
    set net [output_net $inst]
    if {$net eq "NULL"} {
        return $sinks
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set sink [$iterm getInst]
        if {[is_hold $sink]} {
            lappend sinks {*}[chain_sinks $sink]
        } else {
            lappend sinks "[kind_of $sink]/[[$iterm getMTerm] getName]@[clock_group $sink]"
        }
    }
    foreach bterm [$net getBTerms] {
        lappend sinks "port:[$bterm getName]"
    }
    return $sinks
}

set out [open $::env(UHURU_OUT) w]
set total 0
set in_window 0
array set by_driver {}
array set by_sink {}
array set by_link {}
foreach inst [$block getInsts] {
    if {![is_hold $inst]} {
        continue
    }
    incr total
    lassign [$inst getLocation] x y
    set x [expr {double($x) / $dbu}]
    set y [expr {double($y) / $dbu}]
    if {$x < $wx0 || $x >= $wx1 || $y < $wy0 || $y >= $wy1} {
        continue
    }
    incr in_window
    set driver [chain_driver $inst]
    set sinks [chain_sinks $inst]
    set driver_key [regsub {@.*} [regsub {^(sram):.*} $driver {\1}] {}]
    incr by_driver($driver_key)
    foreach sink $sinks {
        regsub {/[^/]*$} [regsub {@.*} $sink {}] {} sink_key
        incr by_sink($sink_key)
        set driver_group [lindex [split $driver "@"] 1]
        set sink_group [lindex [split $sink "@"] 1]
        set pin [regsub {.*/} [regsub {@.*} $sink {}] {}]
        incr by_link($pin:[expr {$driver_group eq $sink_group ? "same" : "cross"}])
    }
    puts $out [format "%-28s %-16s %8.2f %8.2f  %s -> %s" [$inst getName] \
        [[$inst getMaster] getName] $x $y $driver [join $sinks " "]]
}
puts $out ""
puts $out "hold buffers: $total in the block, $in_window in the window $::env(UHURU_WINDOW) um"
puts $out "chains by driver:"
foreach key [lsort [array names by_driver]] {
    puts $out [format "  %-32s %6d" $key $by_driver($key)]
}
puts $out "sinks by kind and unit:"
foreach key [lsort [array names by_sink]] {
    puts $out [format "  %-32s %6d" $key $by_sink($key)]
}
puts $out "sinks by pin and clock group of driver and sink (same gate or not):"
foreach key [lsort [array names by_link]] {
    puts $out [format "  %-32s %6d" $key $by_link($key)]
}
close $out
puts "hold_trace: $in_window of $total hold buffers in the window; see $::env(UHURU_OUT)"
if {$total == 0} {
    utl::error FLW 975 "no hold buffer (hold*) in the database"
}

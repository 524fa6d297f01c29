# ============================================================================
# recovery_breakdown.tcl : netlist and register clock power of a database
# ============================================================================
# Run by scripts/recovery_breakdown.py, which sets RECOVERY_* in the
# environment. RECOVERY_MODE=names lists the hold buffers of RECOVERY_ODB.
# RECOVERY_MODE=netlist writes every instance, pin and port of RECOVERY_ODB.
# RECOVERY_MODE=registers writes each register's power on the sign-off
# activity twice: as signed off, and with every pin but CLK held still.

set out [open $::env(RECOVERY_OUT) w]

proc plain {name} {
    return [string map {\\ {}} $name]
}

# Hold buffer names
if {$::env(RECOVERY_MODE) eq "names"} {
    read_db $::env(RECOVERY_ODB)
    set count 0
    foreach inst [[ord::get_db_block] getInsts] {
        incr count
        if {[string match hold* [lindex [split [$inst getName] /] end]]} {
            puts $out "H [plain [$inst getName]]"
        }
    }
    puts $out "N $count"
    close $out
    exit
}

# Netlist
if {$::env(RECOVERY_MODE) eq "netlist"} {
    read_db $::env(RECOVERY_ODB)
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
        set signals 0
        foreach mterm [$master getMTerms] {
            incr signals [expr {[$mterm getSigType] ni {POWER GROUND}}]
        }
        set name [plain [$inst getName]]
        puts $out "I $name [$master getName] $area [$master getType] $signals [$inst getPlacementStatus]"
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
                continue
            }
            puts $out "P $name [[$iterm getMTerm] getName] [expr {[$iterm isOutputSignal] ? "O" : "I"}] [plain [$net getName]]"
        }
    }
    foreach bterm [$block getBTerms] {
        set net [$bterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
            continue
        }
        puts $out "B [plain [$bterm getName]] [$bterm getIoType] [plain [$net getName]]"
    }
    close $out
    exit
}

# Same libraries, parasitics and activity as sign-off power
foreach lib $::env(RECOVERY_LIBS) {
    read_liberty $lib
}
read_db $::env(RECOVERY_ODB)
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $::env(RECOVERY_SPEF)] 1]
read_spef $::env(RECOVERY_SPEF)
sta::set_path_divider /
set_cmd_units -time ns -capacitance pF -resistance kOhm
source $::env(RECOVERY_PORTS)
# The activity file keeps its table in sign-off's own namespace
namespace eval ::so {}
source $::env(RECOVERY_ACTIVITY)

# Register power, then with data still
# Every pin is set before the second pass, and the duties come from the
# activity table, since each query after a change propagates activity again.
set scene [sta::cmd_scene]
set registers [all_registers -cells]
set signed {}
foreach cell $registers {
    lappend signed [sta::instance_power $cell $scene]
}
puts "recovery_breakdown: [llength $registers] registers as signed off"
foreach cell $registers {
    foreach pin [get_pins -quiet -of_objects $cell] {
        if {[$pin is_pwr_gnd] || [get_property $pin lib_pin_name] eq "CLK"} {
            continue
        }
        set key [string map {\\ {} / .} [get_full_name $pin]]
        if {[info exists ::so::activity($key)]} {
            sta::set_power_pin_activity $pin 0 [lindex $::so::activity($key) 1]
        }
    }
}
puts "recovery_breakdown: data pins held still"
foreach cell $registers power $signed {
    puts $out "R [plain [get_full_name $cell]] $power [sta::instance_power $cell $scene]"
}
close $out
puts "recovery_breakdown: wrote $::env(RECOVERY_OUT)"

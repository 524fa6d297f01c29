# ============================================================================
# branch_balance.tcl : delay early gated branches to the ungated mean
# ============================================================================
# Usage: source from flow/cts_post.tcl, after the tree and read_sdc.
#
# The tree builder gives every clock gate a subtree of its own and balances
# them against the ungated registers only coarsely: on the 1.2 placement
# the gated branches' mean arrivals spread over 26 ps with the fitted wire
# RC (runs/recovery.rst). Each gate whose sinks arrive early on average gets
# buffers in front of its clock pin until its mean is within half a stage of
# the ungated registers' mean. Late branches are left as they are.

namespace eval branch_balance {
    variable master     BUFx4_ASAP7_75t_L
    variable max_stages 4
    variable group
    array set group {}
}

# The gate above a net of the tree, or "ungated"
proc branch_balance::group_of {net} {
    variable group
    set key [$net getName]
    if {[info exists group($key)]} {
        return $group($key)
    }
    set result ungated
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            continue
        }
        set inst   [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match "ICG*" $master]} {
            set result [$inst getName]
        } elseif {[string match "BUF*" $master] || [string match "*INV*" $master]} {
            set input [$inst findITerm A]
            if {$input ne "NULL" && [$input getNet] ne "NULL"} {
                set result [branch_balance::group_of [$input getNet]]
            }
        }
    }
    set group($key) $result
    return $result
}

# Mean late arrival of each group's core_clk register clock pins
proc branch_balance::means {} {
    variable group
    array unset group
    array set sum {}
    array set count {}
    foreach pin [all_registers -clock [get_clocks core_clk] -clock_pins] {
        set value [get_property $pin arrival_max_rise]
        if {$value eq "" || ![string is double -strict $value] || abs($value) > 1e6} {
            continue
        }
        set iterm [sta::sta_to_db_pin $pin]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
            continue
        }
        set name [branch_balance::group_of [$iterm getNet]]
        if {![info exists sum($name)]} {
            set sum($name) 0.0
            set count($name) 0
        }
        set sum($name) [expr {$sum($name) + $value}]
        incr count($name)
    }
    set result {}
    foreach name [array names sum] {
        dict set result $name [list [expr {$sum($name) / $count($name)}] $count($name)]
    }
    return $result
}

# One buffer in front of a gate's clock pin
proc branch_balance::add_stage {gate index} {
    variable master
    set block  [ord::get_db_block]
    set clock  [$gate findITerm CLK]
    set source [$clock getNet]
    set name   "branch_balance_$index"
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    set net    [odb::dbNet_create $block "${name}_net"]
    $net setSigType CLOCK
    $clock disconnect
    [$buffer findITerm A] connect $source
    [$buffer findITerm Y] connect $net
    $clock connect $net
    lassign [$gate getLocation] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
}

# Balance
# A BUFx4 stage in front of a gate added 23 to 28 ps on the 1.2 placement,
# so a branch is delayed only when it is early by more than half of that.
proc branch_balance::report {means reference} {
    dict for {name figures} $means {
        lassign $figures mean sinks
        utl::info FLW 951 [format "%-50s %5d sinks, mean %.1f ps (%+.1f ps)" $name $sinks $mean \
            [expr {$mean - $reference}]]
    }
}

set means [branch_balance::means]
if {![dict exists $means ungated]} {
    utl::error FLW 950 "No ungated core_clk register found."
}
set reference [lindex [dict get $means ungated] 0]
branch_balance::report $means $reference
set added 0
set per_stage 25.0
for {set round 0} {$round < $branch_balance::max_stages} {incr round} {
    set delayed {}
    dict for {name figures} $means {
        if {$name eq "ungated"} {
            continue
        }
        lassign $figures mean sinks
        if {$reference - $mean <= $per_stage / 2.0} {
            continue
        }
        branch_balance::add_stage [[ord::get_db_block] findInst $name] $added
        lappend delayed $name
        incr added
    }
    if {[llength $delayed] == 0} {
        break
    }
    detailed_placement
    estimate_parasitics -placement
    set after [branch_balance::means]
    set sum 0.0
    foreach name $delayed {
        set sum [expr {$sum + [lindex [dict get $after $name] 0] - [lindex [dict get $means $name] 0]}]
    }
    set per_stage [expr {$sum / [llength $delayed]}]
    utl::info FLW 953 [format "Round %d: %d branches delayed, %.1f ps a stage." $round [llength $delayed] $per_stage]
    set means $after
    set reference [lindex [dict get $means ungated] 0]
}
global_connect
foreach inst [[ord::get_db_block] getInsts] {
    if {[string match "branch_balance_*" [$inst getName]]} {
        set_dont_touch [get_cells [$inst getName]]
    }
}
branch_balance::report $means $reference
utl::info FLW 952 "$added buffers in front of early clock gates."

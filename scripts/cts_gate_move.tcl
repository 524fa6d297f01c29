# ============================================================================
# cts_gate_move.tcl : clock gates to their flops before the tree
# ============================================================================
# Usage: UHURU_CTS_PRE=scripts/cts_gate_move.tcl with flow/run.sh cts_trial

# Clock gates at their flops
# The placer sees the gate through its enable net only, and left some gates
# tens of um from their flops, so each gated branch started with a long
# wire. Each gate goes to the centroid of its sinks and is legalized there.
set block [ord::get_db_block]
set moved 0
foreach inst [$block getInsts] {
    if {![string match "ICG*" [[$inst getMaster] getName]]} {
        continue
    }
    set gated [[$inst findITerm GCLK] getNet]
    if {$gated eq "NULL"} {
        continue
    }
    set sum_x 0
    set sum_y 0
    set sinks 0
    foreach iterm [$gated getITerms] {
        if {[$iterm isInputSignal] || [$iterm getIoType] eq "INPUT"} {
            lassign [[$iterm getInst] getLocation] x y
            incr sum_x $x
            incr sum_y $y
            incr sinks
        }
    }
    if {$sinks == 0} {
        continue
    }
    lassign [$inst getLocation] x y
    set target_x [expr {$sum_x / $sinks}]
    set target_y [expr {$sum_y / $sinks}]
    set distance [expr {(abs($target_x - $x) + abs($target_y - $y)) / double([$block getDbUnitsPerMicron])}]
    utl::info FLW 940 [format "%s: %d sinks, %.1f um from their centroid" [$inst getName] $sinks $distance]
    $inst setLocation $target_x $target_y
    $inst setPlacementStatus PLACED
    incr moved
}
utl::info FLW 941 "$moved clock gates placed at their sinks."
detailed_placement
check_placement

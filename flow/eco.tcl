# ============================================================================
# eco.tcl : functional ECO on a routed database
# ============================================================================
# Usage: flow/run.sh eco   (openroad, ORFS environment; reads 6_final.odb of
# the variant UHURU_ECO_BASE and the plan of scripts/eco_cone.py in
# UHURU_ECO_PLAN, writes 5_eco_grt.odb of FLOW_VARIANT, the ECO's name;
# flow/eco_route.tcl routes it)
#
#   1. the plan's cells (the changed registers' new fan-in cones) are created
#      under their module's prefix as NAME_cell_N, on new nets NAME_net_N,
#      with the nets that the plan reuses found through their old drivers;
#   2. each changed register pin is moved onto its new cone;
#   3. cells that drive nothing any more are removed, back through their
#      inputs (the dead part of the old cones);
#   4. the new cells are placed next to the pins they join, fill cells are
#      taken out only around them, and they are legalised with every start
#      cell locked;
#   5. the nets whose pins changed lose their wires and are routed again
#      globally, incrementally.

set base_dir $::env(WORK_HOME)/results/asap7/uhuru_sync/$::env(UHURU_ECO_BASE)
set eco_dir  $::env(WORK_HOME)/results/asap7/uhuru_sync/$::env(FLOW_VARIANT)
set plan     $::env(UHURU_ECO_PLAN)
set eco_name $::env(FLOW_VARIANT)
file mkdir $eco_dir

read_db $base_dir/6_final.odb
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set db    [ord::get_db]

# The global router follows the edits from here on
global_route -start_incremental

source $plan
if {[llength $eco_rewire] == 0} {
    utl::error FLW 970 "The plan $plan changes no register."
}

# ----------------------------------------------------------------------------
# 1. New cells and nets
# ----------------------------------------------------------------------------
# The database keeps the brackets of hierarchical names escaped
proc eco_db_name {name} {
    return [string map {[ \\[ ] \\]} $name]
}

proc eco_find_inst {name} {
    set inst [[ord::get_db_block] findInst [eco_db_name $name]]
    if {$inst eq "NULL"} {
        utl::error FLW 971 "The database has no instance $name."
    }
    return $inst
}

proc eco_is_output {master pin} {
    set mterm [$master findMTerm $pin]
    if {$mterm eq "NULL"} {
        utl::error FLW 972 "[$master getName] has no pin $pin."
    }
    return [expr {[$mterm getIoType] eq "OUTPUT"}]
}

# Nets of the new netlist, by prefix and name, mapped to database nets. A
# reused net is found through its old driver, else through an old load (a
# driver that the flow removed or renamed leaves its loads).
array set net_map {}
foreach entry $eco_reuse {
    lassign $entry prefix net refs
    foreach ref $refs {
        lassign $ref kind cell pin
        set inst [$block findInst [eco_db_name "$prefix/$cell"]]
        if {$inst eq "NULL"} {
            continue
        }
        set iterm [$inst findITerm $pin]
        if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
            set net_map($prefix,$net) [$iterm getNet]
            break
        }
    }
    if {![info exists net_map($prefix,$net)]} {
        utl::error FLW 973 "Net $net of $prefix has no driver or load in the database."
    }
}

set new_insts {}
set count 0
foreach entry $eco_cells {
    lassign $entry prefix cell master_name pins
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
        utl::error FLW 974 "No master $master_name."
    }
    foreach {pin net} $pins {
        if {[eco_is_output $master $pin]} {
            set net_map($prefix,$net) [odb::dbNet_create $block "$prefix/${eco_name}_net_$count"]
            incr count
        }
    }
}
set count 0
foreach entry $eco_cells {
    lassign $entry prefix cell master_name pins
    set master [$db findMaster $master_name]
    set inst [odb::dbInst_create $block $master "$prefix/${eco_name}_cell_$count"]
    incr count
    foreach {pin net} $pins {
        if {![info exists net_map($prefix,$net)]} {
            utl::error FLW 975 "Net $net of $prefix/$cell has no source in the plan."
        }
        [$inst findITerm $pin] connect $net_map($prefix,$net)
    }
    lappend new_insts $inst
}
utl::info FLW 976 "[llength $new_insts] cells added, [llength $eco_reuse] nets reused."

# ----------------------------------------------------------------------------
# 2. Changed register pins onto their new cones
# ----------------------------------------------------------------------------
set touched_nets {}
set dead_candidates {}
foreach entry $eco_rewire {
    lassign $entry prefix cell pin net
    set inst [eco_find_inst "$prefix/$cell"]
    set iterm [$inst findITerm $pin]
    set old_net [$iterm getNet]
    if {$old_net ne "NULL"} {
        lappend dead_candidates $old_net
        lappend touched_nets $old_net
    }
    $iterm disconnect
    $iterm connect $net_map($prefix,$net)
}
utl::info FLW 977 "[llength $eco_rewire] register pins moved onto new cones."

# ----------------------------------------------------------------------------
# 3. Sweep of cells that drive nothing
# ----------------------------------------------------------------------------
proc eco_has_loads {net} {
    if {[llength [$net getBTerms]] > 0} {
        return 1
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            return 1
        }
    }
    return 0
}

set removed {}
while {[llength $dead_candidates] > 0} {
    set net [lindex $dead_candidates 0]
    set dead_candidates [lrange $dead_candidates 1 end]
    if {[info exists gone($net)] || [eco_has_loads $net]} {
        continue
    }
    set drivers {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            lappend drivers [$iterm getInst]
        }
    }
    foreach inst $drivers {
        set master [$inst getMaster]
        # Registers, macros and protected cells stay, with their other outputs
        if {[$inst isDoNotTouch] || [$master isBlock]
            || [regexp {^(DFF|SDF|DHL|DLL|ICG)} [$master getName]]} {
            continue
        }
        set live 0
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [eco_has_loads [$iterm getNet]]} {
                set live 1
            }
        }
        if {$live} {
            continue
        }
        set inputs {}
        set outputs {}
        foreach iterm [$inst getITerms] {
            set pin_net [$iterm getNet]
            if {$pin_net eq "NULL" || [$pin_net isSpecial]} {
                continue
            }
            if {[$iterm isInputSignal]} {
                lappend inputs $pin_net
            } elseif {[$iterm isOutputSignal]} {
                lappend outputs $pin_net
            }
        }
        lappend removed "[$inst getName] [$master getName]"
        odb::dbInst_destroy $inst
        foreach out $outputs {
            if {[llength [$out getITerms]] == 0 && [llength [$out getBTerms]] == 0} {
                set gone($out) 1
                odb::dbNet_destroy $out
            }
        }
        foreach in $inputs {
            lappend dead_candidates $in
            lappend touched_nets $in
        }
    }
    if {![info exists gone($net)] && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
        set gone($net) 1
        odb::dbNet_destroy $net
    }
}
set handle [open $::env(REPORTS_DIR)/eco_removed.txt w]
puts $handle [join $removed "\n"]
close $handle
utl::info FLW 978 "[llength $removed] cells removed (reports/eco_removed.txt)."

# ----------------------------------------------------------------------------
# 4. Placement with every start cell locked
# ----------------------------------------------------------------------------
# A new cell goes to the mean place of the placed cells it joins; nets with
# more than 24 pins (resets, selects) pull only a cell that has no other
# neighbour. A cell that joins only new cells is placed in a later pass.
proc eco_centroid {inst max_pins} {
    set sx 0
    set sy 0
    set n 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial] || [llength [$net getITerms]] > $max_pins} {
            continue
        }
        foreach other [$net getITerms] {
            set other_inst [$other getInst]
            if {$other_inst eq $inst || [$other_inst getPlacementStatus] eq "NONE"} {
                continue
            }
            lassign [$other_inst getLocation] x y
            set sx [expr {$sx + $x}]
            set sy [expr {$sy + $y}]
            incr n
        }
    }
    if {$n == 0} {
        return {}
    }
    return [list [expr {$sx / $n}] [expr {$sy / $n}]]
}

set unplaced $new_insts
for {set pass 0} {$pass < 10 && [llength $unplaced] > 0} {incr pass} {
    set left {}
    set placed_now {}
    foreach inst $unplaced {
        set place [eco_centroid $inst 24]
        if {$place eq {} && $pass > 0} {
            set place [eco_centroid $inst 1000000]
        }
        if {$place eq {}} {
            lappend left $inst
        } else {
            lappend placed_now [list $inst {*}$place]
        }
    }
    foreach item $placed_now {
        lassign $item inst x y
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
    }
    set unplaced $left
}
if {[llength $unplaced] > 0} {
    utl::error FLW 979 "[llength $unplaced] new cells join no placed cell."
}

# Fill cells are taken out only within 2 um and two rows of each new cell,
# so that the rest of the fill keeps its names and places.
set reach_x [expr {2 * $dbu}]
set reach_y [expr {540 * $dbu / 1000}]
set fill_removed 0
foreach inst [$block getInsts] {
    if {[lsearch -exact $::env(FILL_CELLS) [[$inst getMaster] getName]] < 0} {
        continue
    }
    lassign [$inst getLocation] fx fy
    dict lappend fill_bins [list [expr {$fx / (5 * $dbu)}] [expr {$fy / (5 * $dbu)}]] $inst
}
foreach inst $new_insts {
    lassign [$inst getLocation] x y
    for {set i [expr {($x - $reach_x) / (5 * $dbu) - 1}]} {$i <= ($x + $reach_x) / (5 * $dbu) + 1} {incr i} {
        for {set j [expr {($y - $reach_y) / (5 * $dbu) - 1}]} {$j <= ($y + $reach_y) / (5 * $dbu) + 1} {incr j} {
            if {![dict exists $fill_bins [list $i $j]]} {
                continue
            }
            set keep {}
            foreach fill [dict get $fill_bins [list $i $j]] {
                lassign [$fill getLocation] fx fy
                if {abs($fx - $x) <= $reach_x && abs($fy - $y) <= $reach_y} {
                    odb::dbInst_destroy $fill
                    incr fill_removed
                } else {
                    lappend keep $fill
                }
            }
            dict set fill_bins [list $i $j] $keep
        }
    }
}
utl::info FLW 980 "$fill_removed fill cells taken out around the new cells."

# New cells keep one site from their neighbours: abutted to an old cell they
# can leave its pins without an access point (DRT-1231).
foreach inst $new_insts {
    dpl::set_padding_inst $inst 1 1
}
set locked {}
foreach inst [$block getInsts] {
    if {[lsearch -exact $new_insts $inst] < 0 && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

# ----------------------------------------------------------------------------
# 5. Nets whose pins changed are routed again
# ----------------------------------------------------------------------------
foreach inst $new_insts {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            lappend touched_nets $net
        }
    }
}
set rerouted {}
foreach net [lsort -unique $touched_nets] {
    if {[info exists gone($net)]} {
        continue
    }
    lappend rerouted [$net getName]
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
global_route -end_incremental
set handle [open $::env(REPORTS_DIR)/eco_nets.txt w]
puts $handle [join [lsort $rerouted] "\n"]
close $handle
utl::info FLW 981 "[llength $rerouted] nets to route again (reports/eco_nets.txt)."

write_db $eco_dir/5_eco_grt.odb
utl::info FLW 982 "Wrote $eco_dir/5_eco_grt.odb"

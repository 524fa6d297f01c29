# ============================================================================
# eco.tcl : post-route ECO on the routed block
# ============================================================================
# Usage: flow/run.sh eco   (openroad, ORFS environment; reads 6_final.odb and
# 6_final.spef of FLOW_VARIANT base, writes 5_eco_grt.odb of the variant eco;
# flow/eco_route.tcl routes it)
#
# On the extracted parasitics of the routed block:
#   1. axi_clk's root chain is shortened by the stages that the routed trees
#      no longer need (flow/clock_balance.tcl sized it on estimates);
#   2. every scan port that meets a flop directly gets a buffer;
#   3. every net with a slew miss on the SPEF has its loads split, by
#      location, behind new buffers;
#   4. slew, setup and hold are repaired;
# then new and resized cells are legalised with the others locked, and nets
# are routed again: by default every signal net (UHURU_ECO_REROUTE=all), or
# only the nets of changed cells and of cells within 1 um (=near).

# UHURU_ECO_BASE and UHURU_ECO_VARIANT name other variants, for trials
set base_variant base
set eco_variant  eco
if {[info exists ::env(UHURU_ECO_BASE)]} {
    set base_variant $::env(UHURU_ECO_BASE)
}
if {[info exists ::env(UHURU_ECO_VARIANT)]} {
    set eco_variant $::env(UHURU_ECO_VARIANT)
}
set base_dir $::env(WORK_HOME)/results/asap7/uhuru_sync/$base_variant
set eco_dir  $::env(WORK_HOME)/results/asap7/uhuru_sync/$eco_variant
file mkdir $eco_dir

set ::clock_tree_built 1
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $base_dir/6_final.odb
read_sdc $::env(UHURU_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
read_spef $base_dir/6_final.spef
set_dont_use $::env(DONT_USE_CELLS)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]

# Cells before the ECO: master and place, to find what changed
foreach inst [$block getInsts] {
    set before([$inst getName]) [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

remove_fillers
global_route -start_incremental

# ----------------------------------------------------------------------------
# 1. axi_clk root chain on extracted parasitics
# ----------------------------------------------------------------------------
proc mean_arrival {clock} {
    set sum 0.0
    set count 0
    foreach pin [all_registers -clock [get_clocks $clock] -clock_pins] {
        set value [get_property $pin arrival_max_rise]
        if {$value ne "" && $value ne "INF" && $value ne "-INF"} {
            set sum [expr {$sum + $value}]
            incr count
        }
    }
    return [expr {$sum / $count}]
}

set stages 0
while {[$block findInst "clock_balance_axi_$stages"] ne "NULL"} {
    incr stages
}
set root_in  [get_property [get_pins "clock_balance_axi_[expr {$stages - 1}]/A"] arrival_max_rise]
set chain_out [get_property [get_pins clock_balance_axi_0/Y] arrival_max_rise]
set per_stage [expr {($chain_out - $root_in) / $stages}]
set offset [expr {[mean_arrival axi_clk] - [mean_arrival core_clk]}]
set remove [expr {max(0, int(round($offset / $per_stage)))}]
utl::info FLW 950 [format "axi_clk %+.1f ps from core_clk at SS, %.1f ps a stage: %d of %d stages removed." \
    $offset $per_stage $remove $stages]

# The chain is dont_touch; it is released while stages are taken out
for {set i 0} {$i < $stages} {incr i} {
    [$block findInst "clock_balance_axi_$i"] setDoNotTouch 0
}
set touched_nets {}
for {set i 0} {$i < $remove} {incr i} {
    set stage [expr {$stages - 1 - $i}]
    set inst [$block findInst "clock_balance_axi_$stage"]
    set in_net  [[$inst findITerm A] getNet]
    set out_net [[$inst findITerm Y] getNet]
    foreach iterm [$out_net getITerms] {
        if {[$iterm getInst] ne $inst} {
            $iterm disconnect
            $iterm connect $in_net
        }
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $out_net
    lappend touched_nets $in_net
}
for {set i 0} {$i < $stages - $remove} {incr i} {
    [$block findInst "clock_balance_axi_$i"] setDoNotTouch 1
}

# ----------------------------------------------------------------------------
# 2. Buffers at scan ports that meet a flop directly
# ----------------------------------------------------------------------------
proc direct_port {bterm} {
    set net [$bterm getNet]
    foreach iterm [$net getITerms] {
        if {![string match BUF* [[[$iterm getInst] getMaster] getName]]} {
            return 1
        }
    }
    return 0
}

foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {![string match scan_* $name] || ![direct_port $bterm]} {
        continue
    }
    lassign [$bterm getFirstPinLocation] found x y
    set x [expr {max([$core xMin] + 2 * $dbu, min($x, [$core xMax] - 2 * $dbu))}]
    set y [expr {max([$core yMin] + 2 * $dbu, min($y, [$core yMax] - 2 * $dbu))}]
    set label [string map {[ _ ] ""} $name]
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -net [get_nets [[$bterm getNet] getName]] \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
        -buffer_name "port_buffer_$label" -net_name "port_net_$label"
    utl::info FLW 951 "Buffer at port $name."
}

# ----------------------------------------------------------------------------
# 3. Nets with a slew miss on the SPEF
# ----------------------------------------------------------------------------
# repair_design estimates the wires of the nets that it works on, and so
# missed the long seed-table nets of u_solve/u_recip that the routed SPEF
# shows. Their loads are cut into groups of at most 16 along x, each behind
# a BUFx4 at its centroid.
set slew_report $::env(REPORTS_DIR)/eco_slew.rpt
report_check_types -max_slew -violators -digits 4 > $slew_report
set slew_nets {}
set handle [open $slew_report]
foreach line [split [read $handle] "\n"] {
    if {![string match "*VIOLATED*" $line]} {
        continue
    }
    set fields [regexp -inline -all {\S+} $line]
    if {[llength $fields] != 5} {
        utl::error FLW 957 "Unparsed slew report line: $line"
    }
    set pin [get_pins -quiet [lindex $fields 0]]
    if {$pin eq ""} {
        utl::error FLW 958 "Slew report names no pin: $line"
    }
    set net [get_nets -quiet -of_objects $pin]
    if {$net ne ""} {
        dict set slew_nets [get_full_name $net] 1
    }
}
close $handle

set split 0
foreach net_name [dict keys $slew_nets] {
    set db_net [$block findNet $net_name]
    if {$db_net eq "NULL" || [$db_net getSigType] eq "CLOCK"} {
        continue
    }
    set loads {}
    foreach iterm [$db_net getITerms] {
        if {[$iterm isInputSignal]} {
            set box [[$iterm getInst] getBBox]
            lappend loads [list [expr {([$box xMin] + [$box xMax]) / 2}] \
                [expr {([$box yMin] + [$box yMax]) / 2}] \
                [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
        }
    }
    if {[llength $loads] < 4} {
        continue
    }
    set loads  [lsort -integer -index 0 $loads]
    set groups [expr {([llength $loads] + 15) / 16}]
    set size   [expr {([llength $loads] + $groups - 1) / $groups}]
    for {set first 0} {$first < [llength $loads]} {incr first $size} {
        set group [lrange $loads $first [expr {$first + $size - 1}]]
        set pins {}
        set sx 0
        set sy 0
        foreach load $group {
            lassign $load x y inst mterm
            set pin [get_pins -quiet "$inst/$mterm"]
            if {$pin eq ""} {
                utl::error FLW 962 "No pin $inst/$mterm."
            }
            lappend pins $pin
            set sx [expr {$sx + $x}]
            set sy [expr {$sy + $y}]
        }
        set cx [expr {double($sx) / [llength $group] / $dbu}]
        set cy [expr {double($sy) / [llength $group] / $dbu}]
        insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins $pins \
            -location [list $cx $cy] -buffer_name "eco_slew_$split" -net_name "eco_slew_net_$split"
        incr split
    }
}
utl::info FLW 959 "[dict size $slew_nets] nets with a slew miss, $split buffers inserted."

# ----------------------------------------------------------------------------
# 4. Slew, setup and hold
# ----------------------------------------------------------------------------
# New and changed nets are estimated by the resizer; the rest keep the SPEF.
repair_design -slew_margin 10 -verbose
repair_timing -setup -setup_margin 5 -verbose
repair_timing -hold -hold_margin 10 -verbose

# ----------------------------------------------------------------------------
# Legalise, then route again every net of a changed cell
# ----------------------------------------------------------------------------
# New and resized cells keep one site from their neighbours. Abutted to an
# old cell they can leave its pins without an access point (DRT-1231).
set padded {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![info exists before($name)] || [lindex $before($name) 0] ne [[$inst getMaster] getName]} {
        lappend padded $inst
    }
}
foreach inst $padded {
    dpl::set_padding_inst $inst 1 1
}
utl::info FLW 955 "[llength $padded] new or resized cells padded by one site."

# Unchanged cells are locked, so that only new and resized cells move
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[info exists before($name)] && [lindex $before($name) 0] eq [[$inst getMaster] getName]
        && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

# A changed cell can take the access points of its neighbours' pins
# (DRT-1231 on an untouched net), so the nets of every cell within 1 um of a
# changed one are routed again too. Cells are binned in 5 um squares.
set bin  [expr {5 * $dbu}]
set near [expr {1 * $dbu}]
set changed {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    set box  [$inst getBBox]
    dict lappend bins [list [expr {[$box xMin] / $bin}] [expr {[$box yMin] / $bin}]] $inst
    set now [list [[$inst getMaster] getName] {*}[$inst getLocation]]
    if {![info exists before($name)] || $before($name) ne $now} {
        lappend changed $inst
    }
}
set reroute {}
foreach inst $changed {
    set box [$inst getBBox]
    set x0 [expr {[$box xMin] - $near}]
    set y0 [expr {[$box yMin] - $near}]
    set x1 [expr {[$box xMax] + $near}]
    set y1 [expr {[$box yMax] + $near}]
    for {set i [expr {$x0 / $bin - 1}]} {$i <= $x1 / $bin} {incr i} {
        for {set j [expr {$y0 / $bin - 1}]} {$j <= $y1 / $bin} {incr j} {
            if {![dict exists $bins [list $i $j]]} {
                continue
            }
            foreach other [dict get $bins [list $i $j]] {
                set obox [$other getBBox]
                if {[$obox xMax] >= $x0 && [$obox xMin] <= $x1 && [$obox yMax] >= $y0 && [$obox yMin] <= $y1} {
                    dict set reroute $other 1
                }
            }
        }
    }
}
foreach inst [dict keys $reroute] {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            lappend touched_nets $net
        }
    }
}
utl::info FLW 954 "[llength $changed] cells changed, [dict size $reroute] cells within 1 um of them."

# Routed again only near the changes, the router stopped three times with
# DRT-1231 on an untouched pin (runs/eco.rst); by default every signal
# net's wire is destroyed and the router starts from the guides.
set mode all
if {[info exists ::env(UHURU_ECO_REROUTE)]} {
    set mode $::env(UHURU_ECO_REROUTE)
}
if {$mode eq "all"} {
    foreach net [$block getNets] {
        if {![$net isSpecial]} {
            lappend touched_nets $net
        }
    }
} elseif {$mode ne "near"} {
    utl::error FLW 960 "UHURU_ECO_REROUTE is all or near, not $mode."
}
utl::info FLW 961 "Routing again: $mode."
set destroyed 0
foreach net [lsort -unique $touched_nets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr destroyed
    }
}
utl::info FLW 952 "$destroyed nets to route again."

global_route -end_incremental

# Detailed routing runs in a session of its own (flow/eco_route.tcl)
write_db $eco_dir/5_eco_grt.odb
utl::info FLW 953 "Wrote $eco_dir/5_eco_grt.odb"

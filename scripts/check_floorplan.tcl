# ============================================================================
# check_floorplan.tcl : placed design against floorplan and scan targets
# ============================================================================
# Usage: flow/run.sh check   (openroad, ORFS environment; reads
# $RESULTS_DIR/3_place.odb, or the database named by UHURU_ODB)
#
# Fails (exit 1) on any miss: frozen outline, region density, SRAM pairs and
# orientation, keep-outs, pin sides and order, routing layers and the M7
# reservation, scan chains, clock gates and the Vt mix.

set odb_file $::env(RESULTS_DIR)/3_place.odb
if {[info exists ::env(UHURU_ODB)]} {
    set odb_file $::env(UHURU_ODB)
}
read_db $odb_file

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set core  [$block getCoreArea]
set failures 0

proc um {value} {
    global dbu
    return [expr {double($value) / $dbu}]
}

proc verdict {ok what} {
    global failures
    if {$ok} {
        puts "PASS  $what"
    } else {
        puts "FAIL  $what"
        incr failures
    }
}

# ----------------------------------------------------------------------------
# Outline and utilisation
# ----------------------------------------------------------------------------
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set used 0.0
set macros {}
set cells {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    # Filler and decap cells of the routed block are not placed logic
    if {[regexp {^(FILLER|DECAP)} [$master getName]]} {
        continue
    }
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    set used [expr {$used + $area}]
    if {[$master isBlock]} {
        lappend macros $inst
    } else {
        lappend cells $inst
    }
}
# The outline is frozen, so utilisation follows the cell area and is
# reported, not bounded: release 2.0 recovers area inside the 1.2 outline.
set utilisation [expr {100.0 * $used / $core_area}]
puts [format "INFO  utilisation %.1f%% (cells, taps and macros over the core)" $utilisation]

# Frozen outline of flow/die_area.mk
set frozen_file [file join [file dirname [file dirname [file normalize [info script]]]] flow die_area.mk]
set frozen_die ""
if {[file exists $frozen_file]} {
    set frozen [open $frozen_file]
    foreach line [split [read $frozen] "\n"] {
        regexp {^export DIE_AREA\s*=\s*(.*)$} $line -> frozen_die
    }
    close $frozen
}
set die_now [format "%.3f %.3f %.3f %.3f" [um [$die xMin]] [um [$die yMin]] [um [$die xMax]] [um [$die yMax]]]
if {[llength $frozen_die] != 4} {
    verdict 0 "die $die_now: no frozen outline in $frozen_file"
} else {
    set die_frozen [format "%.3f %.3f %.3f %.3f" {*}$frozen_die]
    verdict [expr {$die_now eq $die_frozen}] "die $die_now equals the frozen outline ($die_frozen)"
}

set die_width [um [$die dx]]
verdict [expr {abs($die_width / 0.192 - round($die_width / 0.192)) < 1e-6}] \
    [format "die width %.3f um is a multiple of 0.192 um" $die_width]
set ratio [expr {$die_width / [um [$die dy]]}]
verdict [expr {$ratio > 1.45 && $ratio < 1.75}] [format "outline %.2f wide to 1 tall" $ratio]

# Density in 20 um windows: cell area (by centre) over free core area
set window [expr {round(20.0 * $dbu)}]
set filled {}
foreach inst $cells {
    set box [$inst getBBox]
    set key [list [expr {(([$box xMin] + [$box xMax]) / 2 - [$core xMin]) / $window}] \
        [expr {(([$box yMin] + [$box yMax]) / 2 - [$core yMin]) / $window}]]
    dict set filled $key [expr {([dict exists $filled $key] ? [dict get $filled $key] : 0.0) + double([$box getDX]) * [$box getDY]}]
}
set worst 0.0
set worst_at {0 0}
dict for {key area} $filled {
    lassign $key i j
    set x0 [expr {[$core xMin] + $i * $window}]
    set y0 [expr {[$core yMin] + $j * $window}]
    set x1 [expr {min($x0 + $window, [$core xMax])}]
    set y1 [expr {min($y0 + $window, [$core yMax])}]
    set free [expr {double($x1 - $x0) * ($y1 - $y0)}]
    foreach inst $macros {
        set box [$inst getBBox]
        set dx [expr {min($x1, [$box xMax]) - max($x0, [$box xMin])}]
        set dy [expr {min($y1, [$box yMax]) - max($y0, [$box yMin])}]
        if {$dx > 0 && $dy > 0} {
            set free [expr {$free - double($dx) * $dy}]
        }
    }
    if {$free >= 0.25 * $window * $window && $area / $free > $worst} {
        set worst [expr {$area / $free}]
        set worst_at [list [um $x0] [um $y0]]
    }
}
verdict [expr {$worst <= 0.60}] [format "densest 20 um window %.1f%% of its free area at (%.1f, %.1f) um (limit 60%%)" \
    [expr {100 * $worst}] {*}$worst_at]

# Density by floorplan region: cell area (by centre) over the region's free area
set sram_x0 [$core xMax]
set sram_x1 [$core xMin]
set north_y0 [$core yMax]
set south_y1 [$core yMin]
foreach inst $macros {
    set box [$inst getBBox]
    set sram_x0 [expr {min($sram_x0, [$box xMin])}]
    set sram_x1 [expr {max($sram_x1, [$box xMax])}]
    if {[$box yMin] > ([$core yMin] + [$core yMax]) / 2} {
        set north_y0 [expr {min($north_y0, [$box yMin])}]
    } else {
        set south_y1 [expr {max($south_y1, [$box yMax])}]
    }
}
set regions [list \
    west      [list [$core xMin] [$core yMin] $sram_x0 [$core yMax]] \
    band      [list $sram_x0 $south_y1 $sram_x1 $north_y0] \
    north_row [list $sram_x0 $north_y0 $sram_x1 [$core yMax]] \
    south_row [list $sram_x0 [$core yMin] $sram_x1 $south_y1] \
    east      [list $sram_x1 [$core yMin] [$core xMax] [$core yMax]]]
foreach {region box} $regions {
    lassign $box x0 y0 x1 y1
    set free [expr {double($x1 - $x0) * ($y1 - $y0)}]
    foreach inst $macros {
        set mbox [$inst getBBox]
        set dx [expr {min($x1, [$mbox xMax]) - max($x0, [$mbox xMin])}]
        set dy [expr {min($y1, [$mbox yMax]) - max($y0, [$mbox yMin])}]
        if {$dx > 0 && $dy > 0} {
            set free [expr {$free - double($dx) * $dy}]
        }
    }
    set area 0.0
    foreach inst $cells {
        set cbox [$inst getBBox]
        set cx [expr {([$cbox xMin] + [$cbox xMax]) / 2}]
        set cy [expr {([$cbox yMin] + [$cbox yMax]) / 2}]
        if {$cx >= $x0 && $cx < $x1 && $cy >= $y0 && $cy < $y1} {
            set area [expr {$area + double([$cbox getDX]) * [$cbox getDY]}]
        }
    }
    set density [expr {$free > 0 ? $area / $free : 0.0}]
    verdict [expr {$density <= 0.60}] [format "region %-9s %.1f x %.1f um, density %.1f%% of its free area (limit 60%%)" \
        $region [um [expr {$x1 - $x0}]] [um [expr {$y1 - $y0}]] [expr {100 * $density}]]
}

# ----------------------------------------------------------------------------
# SRAM pairs
# ----------------------------------------------------------------------------
set names [lsort -dictionary [lmap inst $macros {$inst getName}]]
verdict [expr {[llength $names] == 8}] "8 fakeram_256x64 macros ([llength $names] found)"
set chains [expr {[llength $names] / 2}]
for {set c 0} {$c < $chains} {incr c} {
    set a [$block findInst [lindex $names $c]]
    set b [$block findInst [lindex $names [expr {$chains + $c}]]]
    set a_box [$a getBBox]
    set b_box [$b getBBox]
    verdict [expr {[$a getOrient] eq "MY" && [$b getOrient] eq "R0"}] \
        "pair $c orientation A [$a getOrient] (pins east), B [$b getOrient] (pins west)"
    set channel [um [expr {[$b_box xMin] - [$a_box xMax]}]]
    verdict [expr {abs($channel - 12.0) < 0.1 && [$a_box yMin] == [$b_box yMin]}] \
        [format "pair %d channel %.3f um (12 um), rows aligned" $c $channel]
    set edge [expr {$c < 2 ? [um [expr {[$core yMax] - [$a_box yMax]}]] : [um [expr {[$a_box yMin] - [$core yMin]}]]}]
    verdict [expr {abs($edge) < 0.001}] [format "pair %d flush with the core's %s edge" $c [expr {$c < 2 ? "north" : "south"}]]
    set x_ok [expr {[$a getPlacementStatus] in {FIRM LOCKED FIXED COVER}}]
    verdict $x_ok "pair $c placement status [$a getPlacementStatus]"
}
set east_gap [um [$core xMax]]
foreach inst $macros {
    set east_gap [expr {min($east_gap, [um [expr {[$core xMax] - [[$inst getBBox] xMax]}]])}]
}
verdict [expr {$east_gap >= 7.5 && $east_gap <= 9.0}] [format "SRAMs %.2f um clear of the core's east edge (about 8)" $east_gap]

# No cell inside a macro's 2 um halo
set halo [expr {round(2.0 * $dbu) - 1}]
set intruders 0
foreach inst $cells {
    set box [$inst getBBox]
    foreach macro $macros {
        set m [$macro getBBox]
        if {[$box xMax] > [$m xMin] - $halo && [$box xMin] < [$m xMax] + $halo &&
            [$box yMax] > [$m yMin] - $halo && [$box yMin] < [$m yMax] + $halo} {
            incr intruders
        }
    }
}
verdict [expr {$intruders == 0}] "no cell within the 2 um SRAM halo ($intruders found)"

# ----------------------------------------------------------------------------
# Pins: sides, order, layers
# ----------------------------------------------------------------------------
set macro_west [um [$core xMax]]
foreach inst $macros {
    set macro_west [expr {min($macro_west, [um [[$inst getBBox] xMin]])}]
}
set misplaced {}
set pin_y {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    set name [$bterm getName]
    set box  [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
    set layer [[$box getTechLayer] getName]
    set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
    set y [um [expr {([$box yMin] + [$box yMax]) / 2}]]
    dict set pin_y $name $y
    switch -glob -- $name {
        s_axis_* { set ok [expr {[$box xMin] == [$die xMin] && $layer eq "M4"}] }
        m_axis_* -
        m_fit_*  { set ok [expr {[$box xMax] == [$die xMax] && $layer eq "M4"}] }
        default  { set ok [expr {[$box yMax] == [$die yMax] && $layer eq "M5" && $x < $macro_west}] }
    }
    if {!$ok} {
        lappend misplaced $name
    }
}
verdict [expr {[llength $misplaced] == 0}] "pin sides and layers ([llength $misplaced] misplaced: [lrange $misplaced 0 4])"
foreach bus {s_axis_tdata m_axis_tdata} {
    set ordered 1
    for {set i 1} {$i < 128} {incr i} {
        if {[dict get $pin_y "$bus\[$i\]"] >= [dict get $pin_y "$bus\[[expr {$i - 1}]\]"]} {
            set ordered 0
        }
    }
    verdict $ordered "$bus bits in order, chain 0 northmost"
}

# ----------------------------------------------------------------------------
# Routing layers and the M7 reservation
# ----------------------------------------------------------------------------
verdict [expr {$::env(MAX_ROUTING_LAYER) eq "M7"}] "signal routing up to $::env(MAX_ROUTING_LAYER) (M7)"
set reserved 0
set unreserved 0
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[[$box getTechLayer] getName] ne "M7"} {
        continue
    }
    if {[$box xMin] % 192 == 0 && [$box getDX] == 32 && [$box yMin] == [$die yMin] && [$box yMax] == [$die yMax]} {
        incr reserved
    } else {
        incr unreserved
    }
}
set expected [expr {[$die dx] / 192}]
verdict [expr {$reserved == $expected && $unreserved == 0}] \
    "M7 tracks 0, 3, 6, ... reserved over the die ($reserved of $expected)"
set on_reserved 0
set supply_top ""
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} {
                continue
            }
            set layer [[$box getTechLayer] getName]
            if {$layer eq "M7" && [$box xMin] % 192 < 32} {
                incr on_reserved
            }
            if {$layer eq "M9"} {
                set supply_top M9
            }
        }
    }
}
verdict [expr {$on_reserved == 0}] "no supply wire on a reserved M7 track ($on_reserved found)"
verdict [expr {$supply_top eq "M9"}] "supply grid reaches M9"

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------
# Follow QN (or a buffer, or the lockup latch) to the next SI or scan_out
# The next chain element after a net, searched through buffers (hold and
# repair buffers sit on the shift paths after routing). More than one
# element is a fork and counts as a broken chain.
proc next_stage {net} {
    set queue [list $net]
    set found {}
    while {[llength $queue] > 0} {
        set queue [lassign $queue current]
        foreach bterm [$current getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT"} {
                lappend found [list port [$bterm getName]]
            }
        }
        foreach iterm [$current getITerms] {
            set inst [$iterm getInst]
            set pin  [[$iterm getMTerm] getName]
            set master [[$inst getMaster] getName]
            if {[string match SDFH* $master] && $pin eq "SI"} {
                lappend found [list flop $inst]
            } elseif {[string match DLL* $master] && $pin eq "D"} {
                lappend found [list lockup $inst]
            } elseif {[regexp {^(BUF|HB)} $master] && $pin eq "A"} {
                set out [[$inst findITerm Y] getNet]
                if {$out ne "NULL"} {
                    lappend queue $out
                }
            }
        }
    }
    if {[llength $found] == 1} {
        return [lindex $found 0]
    }
    if {[llength $found] > 1} {
        return [list fork ""]
    }
    return [list open ""]
}

set scan_total 0
set open_enable 0
foreach inst $cells {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        incr scan_total
        if {[[$inst findITerm SE] getNet] eq "NULL"} {
            incr open_enable
        }
    }
}
verdict [expr {$open_enable == 0}] "every scan flop's SE connected ($open_enable open)"
set lengths {}
set chained 0
set lockups 0
for {set k 0} {[$block findBTerm "scan_in\[$k\]"] ne "NULL"} {incr k} {
    set net [[$block findBTerm "scan_in\[$k\]"] getNet]
    set length 0
    set end ""
    for {set step 0} {$step < 100000} {incr step} {
        lassign [next_stage $net] kind inst
        switch $kind {
            flop    { incr length; set net [[$inst findITerm QN] getNet] }
            lockup  { incr lockups; set net [[$inst findITerm Q] getNet] }
            port    { set end $inst; break }
            default { break }
        }
        if {$net eq "NULL"} {
            break
        }
    }
    verdict [expr {$end eq "scan_out\[$k\]"}] "chain $k from scan_in\[$k\] reaches [expr {$end eq "" ? "nothing" : $end}], $length flops"
    lappend lengths $length
    incr chained $length
}
verdict [expr {[llength $lengths] == 8}] "8 scan chains ([llength $lengths])"
set spread [expr {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths]}]
verdict [expr {$spread <= 1}] "chains balanced within one flop (lengths $lengths)"
verdict [expr {$chained == $scan_total}] "every scan flop on a chain ($chained of $scan_total)"
verdict [expr {$lockups == 1}] "one lockup latch between the clock domains ($lockups)"

# ----------------------------------------------------------------------------
# Sequential cells, clock gates, Vt
# ----------------------------------------------------------------------------
set plain 0
set gates 0
set gate_masters {}
set slvt 0
set rvt 0
set logic 0
foreach inst $cells {
    set master [[$inst getMaster] getName]
    if {[regexp {^(TAPCELL|FILLER|DECAP)} $master]} {
        continue
    }
    incr logic
    if {[regexp {^DFF} $master]} {
        incr plain
    }
    if {[string match ICG* $master]} {
        incr gates
        dict incr gate_masters $master
    }
    if {[string match *_ASAP7_75t_SL $master]} {
        incr slvt
    }
    if {[string match *_ASAP7_75t_R $master]} {
        incr rvt
    }
}
verdict [expr {$plain == 0}] "every flop is a scan flop ($plain plain flops left)"
verdict [expr {[dict keys $gate_masters] eq "ICGx1_ASAP7_75t_L" || $gates == 0}] \
    "clock gates untouched ($gates, masters [dict keys $gate_masters])"
set share [expr {100.0 * $slvt / $logic}]
verdict [expr {$share <= 32.0}] [format "SLVT %.1f%% of %d cells (at most 32%%)" $share $logic]
verdict [expr {$rvt == 0}] "RVT unused ($rvt cells)"

puts [format "check_floorplan: %d failed" $failures]
if {$failures} {
    exit 1
}

# ============================================================================
# views.tcl : hand-off timing view and abstract of the routed block
# ============================================================================
# Usage: UHURU_VIEWS_DIR=build/views flow/run.sh views CORNERS=slow|fast VIEW_MODE=func|shift
#
# One mode and one corner a session: with both corners loaded, the fast view
# takes the slow clock-to-output. Propagated clocks, the final SPEF, the
# block's derates, no input driver (the model would count its delay into
# every arc). Writes uhuru_sync_MODE_CORNER.lib.
# Shift: scan_en is left free, so that the model carries its setup and hold
# arcs at the shift clock; the clock gates' SE pins are set to X as in the
# shift SDC, and every register must get a rising clock arrival.
# The LEF abstract is written with the func slow view: the tool's pins,
# and obstructions that keep every reserved M7 track open (abstract_obs).

set view_mode $::env(VIEW_MODE)
if {$view_mode ni {func shift}} {
    utl::error FLW 943 "VIEW_MODE must be func or shift, not '$view_mode'."
}
set ::env(SIGNOFF_MODE) $view_mode
set ::env(UHURU_VIEWS)  1
set ::clock_tree_built  1

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb
read_sdc $::env(UHURU_SDC)
read_spef $::env(RESULTS_DIR)/6_final.spef

set corner $::env(CORNERS)
if {[llength $corner] != 1} {
    utl::error FLW 940 "Load exactly one corner (CORNERS=slow or CORNERS=fast)."
}

# Reserved M7 tracks, as flow/m7_reserve.tcl draws them
set m7_track_offset 0.016
set m7_track_pitch  0.064

# ----------------------------------------------------------------------------
# Obstructions of the abstract
# ----------------------------------------------------------------------------
# M1 to M6: the whole block, since cells, signal wires and straps fill them.
# M7: stripes between the reserved tracks, each one M7 spacing clear of the
# reserved wire, so the top can route every reserved track over the block.
# M8: the block's own straps and via pads. M9: nothing beyond the supply
# pins. Other layers (implants) as the tool writes them.

proc rect_text {layer_rect dbu} {
    lassign $layer_rect x0 y0 x1 y1
    return [format "     RECT  %.3f %.3f %.3f %.3f ;" \
        [expr {double($x0) / $dbu}] [expr {double($y0) / $dbu}] \
        [expr {double($x1) / $dbu}] [expr {double($y1) / $dbu}]]
}

proc inside {rect rects} {
    lassign $rect x0 y0 x1 y1
    foreach outer $rects {
        lassign $outer a0 b0 a1 b1
        if {$x0 >= $a0 && $y0 >= $b0 && $x1 <= $a1 && $y1 <= $b1} {
            return 1
        }
    }
    return 0
}

# Supply metal on one layer that lies outside the given rectangles: wire
# boxes, and the bounding box of any via with a pad on the layer
proc supply_shapes {block layer_name covered} {
    set wires {}
    set vias {}
    foreach net [$block getNets] {
        if {![$net isSpecial]} {
            continue
        }
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                set rect [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                if {[$box isVia]} {
                    set via [$box getTechVia]
                    if {$via eq "NULL" || $via eq ""} {
                        set via [$box getBlockVia]
                    }
                    set layers [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
                    if {$layer_name in $layers} {
                        lappend vias $rect
                    }
                } elseif {[[$box getTechLayer] getName] eq $layer_name} {
                    lappend wires $rect
                }
            }
        }
    }
    set shapes {}
    foreach rect [concat $wires $vias] {
        if {![inside $rect [concat $covered $shapes]]} {
            lappend shapes $rect
        }
    }
    return $shapes
}

proc abstract_obs {block tool_obs} {
    global m7_track_offset m7_track_pitch
    set dbu  [$block getDbUnitsPerMicron]
    set die  [$block getDieArea]
    set tech [[ord::get_db] getTech]
    set die_rect [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
    set lines [list "  OBS"]

    # Implant layers as the tool wrote them
    set keep 0
    foreach line [split $tool_obs "\n"] {
        if {[regexp {^\s*LAYER\s+(\S+)\s*;} $line -> layer]} {
            set keep [expr {![regexp {^M[0-9]+$} $layer]}]
        }
        if {$keep} {
            lappend lines $line
        }
    }

    foreach layer {M1 M2 M3 M4 M5 M6} {
        lappend lines "    LAYER $layer ;" [rect_text $die_rect $dbu]
    }

    # M7: free band = reserved wire plus one spacing each side
    set m7      [$tech findLayer M7]
    set half    [expr {[$m7 getWidth] / 2}]
    set space   [$m7 getSpacing]
    set offset  [expr {round($m7_track_offset * $dbu)}]
    set group   [expr {round(3 * $m7_track_pitch * $dbu)}]
    set stripes 0
    lappend lines "    LAYER M7 ;"
    for {set track $offset} {$track - $half - $space < [$die xMax]} {incr track $group} {
        set x0 [expr {$track + $half + $space}]
        set x1 [expr {min($track + $group - $half - $space, [$die xMax])}]
        if {$x1 > $x0} {
            lappend lines [rect_text [list $x0 [$die yMin] $x1 [$die yMax]] $dbu]
            incr stripes
        }
    }

    # M8 straps; M9 metal outside the supply pins
    set pins {}
    foreach bterm [$block getBTerms] {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                lappend pins [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }
    set m8 [supply_shapes $block M8 {}]
    set m9 [supply_shapes $block M9 $pins]
    foreach layer {M8 M9} shapes [list $m8 $m9] {
        if {[llength $shapes] > 0} {
            lappend lines "    LAYER $layer ;"
            foreach rect $shapes {
                lappend lines [rect_text $rect $dbu]
            }
        }
    }
    lappend lines "  END"
    utl::info FLW 941 "Abstract: M1 to M6 whole, $stripes M7 stripes, [llength $m8] M8 and [llength $m9] M9 obstructions."
    return [join $lines "\n"]
}

# Writes the tool's abstract, then replaces its OBS section
proc write_abstract {block path} {
    set tool_lef "$path.tool"
    write_abstract_lef -bloat_occupied_layers $tool_lef
    set stream [open $tool_lef]
    set text [read $stream]
    close $stream
    file delete $tool_lef

    set name [$block getName]
    if {![regexp -indices "\n  OBS\n(.*?)\n  END\nEND $name\n" $text span body]} {
        utl::error FLW 942 "No OBS section in the abstract of $name."
    }
    set tool_obs [string range $text {*}$body]
    set head [string range $text 0 [lindex $span 0]]
    # The tool's own "  END" line goes; the section ends in abstract_obs
    set tail [string range $text [expr {[lindex $body 1] + 8}] end]

    set stream [open $path w]
    puts $stream "# [file tail $path] : LEF abstract of the routed $name"
    puts $stream "# Generated by flow/views.tcl: write_abstract_lef's pins, own obstructions."
    puts -nonewline $stream $head
    puts $stream [abstract_obs $block $tool_obs]
    puts -nonewline $stream $tail
    close $stream
}

# write_timing_model counts the source latency in the model
set_clock_latency -source 0 [all_clocks]

if {$view_mode eq "shift"} {
    # scan_en free: its arcs go into the model (the top holds it at 1 by its
    # own case analysis, or times it at the shift clock)
    unset_case_analysis [get_ports scan_en]
    set icg_se_pins {}
    foreach inst [get_cells -hierarchical *] {
        if {[string match ICG* [get_property $inst ref_name]]} {
            lappend icg_se_pins [get_pins -of_objects $inst -filter "lib_pin_name == SE"]
        }
    }
    set_logic_dc $icg_se_pins
}

# Every register must be clocked on its rising edge in the model
set unclocked 0
foreach pin [all_registers -edge_triggered -clock_pins] {
    set inst [sta::sta_to_db_inst [$pin instance]]
    if {[[$inst getMaster] isBlock]} {
        continue
    }
    set late [get_property $pin arrival_max_rise]
    if {$late eq "" || ![string is double -strict $late] || abs($late) > 1e6} {
        incr unclocked
    }
}
if {$unclocked > 0} {
    utl::error FLW 944 "$view_mode $corner: $unclocked registers without a rising clock arrival."
}
utl::info FLW 945 "$view_mode $corner: every register has a rising clock arrival."

file mkdir $::env(UHURU_VIEWS_DIR)
write_timing_model -scene $corner $::env(UHURU_VIEWS_DIR)/uhuru_sync_${view_mode}_$corner.lib
if {$corner eq "slow" && $view_mode eq "func"} {
    write_abstract [ord::get_db_block] $::env(UHURU_VIEWS_DIR)/uhuru_sync.lef
}

# ============================================================================
# views_check.tcl : read the hand-off views back into a top
# ============================================================================
# Usage: UHURU_VIEWS_DIR=build/views flow/run.sh views_check CORNERS=slow|fast
#
# Reads the tech, cell and SRAM LEFs of the platform and its cell Liberty at
# one corner, the block's LEF abstract, its Liberty model at that corner and
# its func-mode SDC (uhuru_sync_func.sdc, the model's mode). Writes a top with one
# uhuru_sync instance (uhuru_sync_top.v in the views folder), links it,
# places the instance at (0,0) unmirrored and times it through the model
# with that SDC as delivered. Fails on a missing view, a wrong outline, a
# signal pin off the edge, a supply pin off M9, a link error, an SDC that
# does not read or lacks a clock or its case analysis, or a missing timing
# path; the slack figures are reported, not judged. The last line is
# "views_check: pass" only if every check passed.

set views  $::env(UHURU_VIEWS_DIR)
set corner $::env(CORNERS)
if {[llength $corner] != 1} {
    utl::error FLW 980 "Check exactly one corner (CORNERS=slow or CORNERS=fast)."
}
set block_lef "$views/uhuru_sync.lef"
set block_lib "$views/uhuru_sync_$corner.lib"
set block_sdc "$views/uhuru_sync_func.sdc"
foreach file [list $block_lef $block_lib $block_sdc] {
    if {![file readable $file]} {
        utl::error FLW 981 "Missing view $file."
    }
}

set failures 0
proc verdict {ok text} {
    if {$ok} {
        puts "PASS  $text"
    } else {
        puts "FAIL  $text"
        incr ::failures
    }
}

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
    read_lef $lef
}
read_lef $block_lef
# The kit's cells at the corner, as in a top: the SDC's input driver is one
foreach lib $::env([string toupper $corner]_LIB_FILES) {
    read_liberty $lib
}
read_liberty $block_lib

set master [[ord::get_db] findMaster uhuru_sync]
verdict [expr {$master ne "NULL" && $master ne ""}] "LEF macro uhuru_sync read"
set lib_cells [get_lib_cells -quiet */uhuru_sync]
verdict [expr {[llength $lib_cells] == 1}] "Liberty cell uhuru_sync read from [file tail $block_lib]"
if {$::failures > 0} {
    utl::error FLW 982 "The views do not read back."
}

# Outline against the frozen die (flow/die_area.mk)
set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
lassign $::env(DIE_AREA) die_x0 die_y0 die_x1 die_y1
set width  [expr {round(($die_x1 - $die_x0) * $dbu)}]
set height [expr {round(($die_y1 - $die_y0) * $dbu)}]
verdict [expr {[$master getType] eq "BLOCK"}] "CLASS [$master getType]"
verdict [expr {[$master getWidth] == $width && [$master getHeight] == $height}] \
    "outline [expr {[$master getWidth] / double($dbu)}] x [expr {[$master getHeight] / double($dbu)}] um"

# Signal pins on an edge of the macro, supply pins on M9 only
set macro_x1 [$master getWidth]
set macro_y1 [$master getHeight]
set signal_pins {}
set supply_pins {}
set off_edge {}
foreach mterm [$master getMTerms] {
    set name [$mterm getName]
    set type [$mterm getSigType]
    set layers {}
    set on_edge 0
    foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
            lappend layers [[$box getTechLayer] getName]
            if {[$box xMin] == 0 || [$box yMin] == 0 \
                    || [$box xMax] == $macro_x1 || [$box yMax] == $macro_y1} {
                set on_edge 1
            }
        }
    }
    if {$type eq "POWER" || $type eq "GROUND"} {
        lappend supply_pins $name
        verdict [expr {[lsort -unique $layers] eq "M9"}] \
            "$name ($type): [llength $layers] shapes on [lsort -unique $layers]"
    } else {
        lappend signal_pins $name
        if {!$on_edge} {
            lappend off_edge $name
        }
    }
}
verdict [expr {[lsort $supply_pins] eq {VDD VSS}}] "supply pins: $supply_pins"
verdict [expr {[llength $off_edge] == 0}] \
    "[llength $signal_pins] signal pins, [llength $off_edge] off the edge [lrange $off_edge 0 4]"

# ----------------------------------------------------------------------------
# Top: one instance
# ----------------------------------------------------------------------------
# Buses from the bit pins of the LEF, so the top's ports match the block's
proc port_groups {master} {
    set groups [dict create]
    foreach mterm [$master getMTerms] {
        set type [$mterm getSigType]
        if {$type eq "POWER" || $type eq "GROUND"} {
            continue
        }
        set name [$mterm getName]
        set dir  [string tolower [$mterm getIoType]]
        if {[regexp {^(.*)\[([0-9]+)\]$} $name -> bus bit]} {
            dict lappend groups $bus [list $dir $bit]
        } else {
            dict set groups $name [list [list $dir -1]]
        }
    }
    return $groups
}

proc write_top {master path} {
    set ports {}
    set decls {}
    set conns {}
    dict for {name bits} [port_groups $master] {
        set dir [lindex $bits 0 0]
        set range ""
        if {[lindex $bits 0 1] >= 0} {
            set indices [lsort -integer [lmap bit $bits {lindex $bit 1}]]
            set range "\[[lindex $indices end]:[lindex $indices 0]\] "
        }
        lappend ports $name
        lappend decls "    $dir $range$name;"
        lappend conns "        .${name}(${name})"
    }
    set stream [open $path w]
    puts $stream "// uhuru_sync_top.v : one uhuru_sync instance for the views read-back"
    puts $stream "// Generated by scripts/views_check.tcl from the block's LEF abstract."
    puts $stream "module uhuru_sync_top ([join $ports {, }]);"
    puts $stream [join $decls "\n"]
    puts $stream "    uhuru_sync u_uhuru_sync ("
    puts $stream [join $conns ",\n"]
    puts $stream "    );"
    puts $stream "endmodule"
    close $stream
}

set top_v "$views/uhuru_sync_top.v"
write_top $master $top_v
read_verilog $top_v
link_design uhuru_sync_top

set inst [[ord::get_db_block] findInst u_uhuru_sync]
place_inst -name u_uhuru_sync -origin {0 0} -orientation R0 -status FIRM
set bbox [$inst getBBox]
verdict [expr {[$bbox xMin] == 0 && [$bbox yMin] == 0 && [$bbox xMax] == $width \
        && [$bbox yMax] == $height && [$inst getOrient] eq "R0"}] \
    "u_uhuru_sync at ([$bbox xMin], [$bbox yMin]) to ([$bbox xMax], [$bbox yMax]) dbu, [$inst getOrient]"

# Every LEF signal pin is connected and has a Liberty port
set no_lib {}
foreach name $signal_pins {
    set pin [get_pins -quiet "u_uhuru_sync/$name"]
    if {$pin eq "" || [get_property $pin lib_pin_name] eq ""} {
        lappend no_lib $name
    }
}
verdict [expr {[llength $no_lib] == 0}] \
    "LEF signal pins without a Liberty pin: [llength $no_lib] [lrange $no_lib 0 4]"

# ----------------------------------------------------------------------------
# Timing through the model, with the delivered func-mode SDC
# ----------------------------------------------------------------------------
# The SDC is plain and in ps and fF, the model's units; its port delays
# count from the clock edge at the clock ports (doc/integration.rst).
read_sdc $block_sdc
# Propagated, as in a top after its tree: under ideal clocks OpenSTA leaves a
# model's clock tree delay out of its arcs, and the SDC's delays count it in.
set_propagated_clock [all_clocks]

foreach clock {core_clk axi_clk} period {1000 2000} {
    set found [get_clocks -quiet $clock]
    set read_period [expr {[llength $found] == 1 ? [get_property $found period] : -1}]
    verdict [expr {$read_period == $period}] "$clock from [file tail $block_sdc]: period $read_period ps"
}
set scan_en_value [sta::pin_sim_logic_value [sta::get_port_pin [get_ports scan_en]]]
verdict [expr {$scan_en_value eq "0"}] "scan_en held at $scan_en_value (func mode)"

check_setup -verbose
report_checks -path_delay max -format full_clock_expanded -fields {slew cap input_pins} -digits 1
report_checks -path_delay min -format full_clock_expanded -fields {slew cap input_pins} -digits 1
report_tns -max -digits 1
report_tns -min -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold  [sta::time_sta_ui [sta::worst_slack_cmd min]]
set setup_tns [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
set hold_tns  [sta::time_sta_ui [sta::total_negative_slack_cmd min]]
verdict [expr {abs($setup) < 1e6 && abs($hold) < 1e6}] "timed paths through the model at $corner"
puts [format "views_check: %s worst setup %.1f ps, worst hold %.1f ps, TNS setup %.1f ps, hold %.1f ps" \
    $corner $setup $hold $setup_tns $hold_tns]

if {$::failures > 0} {
    utl::error FLW 983 "views_check: $::failures checks failed at $corner."
}
puts "views_check: pass ($corner)"

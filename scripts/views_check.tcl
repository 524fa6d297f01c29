# ============================================================================
# views_check.tcl : read the hand-off views back into a top
# ============================================================================
# Usage: UHURU_VIEWS_DIR=build/views flow/run.sh views_check CORNERS=slow|fast
#
# Reads the tech, cell and SRAM LEFs of the platform, the block's LEF
# abstract and its Liberty model at one corner. Writes a top with one
# uhuru_sync instance (uhuru_sync_top.v in the views folder), links it,
# places the instance at (0,0) unmirrored and times it through the model:
# core_clk 1.0 ns, axi_clk 2.0 ns, inputs and outputs 20% of their clock's
# period outside. Fails on a missing view, a wrong outline, a signal pin off
# the edge, a supply pin off M9, a link error or a missing timing path; the
# slack figures are reported, not judged. The last line is
# "views_check: pass" only if every check passed.

set views  $::env(UHURU_VIEWS_DIR)
set corner $::env(CORNERS)
if {[llength $corner] != 1} {
    utl::error FLW 980 "Check exactly one corner (CORNERS=slow or CORNERS=fast)."
}
set block_lef "$views/uhuru_sync.lef"
set block_lib "$views/uhuru_sync_$corner.lib"
foreach file [list $block_lef $block_lib] {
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
# Timing through the model
# ----------------------------------------------------------------------------
set_cmd_units -time ns -capacitance fF
create_clock -name core_clk -period 1.0 [get_ports core_clk]
create_clock -name axi_clk  -period 2.0 [get_ports axi_clk]

# Func mode, as the model was written
set_case_analysis 0 [get_ports scan_en]

set clock_ports [get_ports {core_clk axi_clk}]
foreach clock {core_clk axi_clk} period {1.0 2.0} pattern {* s_axil_*} {
    set budget [expr {0.2 * $period}]
    set inputs {}
    set outputs {}
    foreach port [get_ports $pattern] {
        set name [get_full_name $port]
        if {$name in {core_clk axi_clk scan_en}} {
            continue
        }
        if {$clock eq "core_clk" && [string match s_axil_* $name]} {
            continue
        }
        if {[get_property $port direction] eq "input"} {
            lappend inputs $port
        } else {
            lappend outputs $port
        }
    }
    set_input_delay  -clock $clock -max $budget $inputs
    set_input_delay  -clock $clock -min 0 $inputs
    set_output_delay -clock $clock -max $budget $outputs
    set_output_delay -clock $clock -min 0 $outputs
    puts "views_check: $clock [llength $inputs] inputs, [llength $outputs] outputs, $budget ns outside"
}
set_load 5 [all_outputs]

check_setup -verbose
report_checks -path_delay max -format full_clock_expanded -fields {slew cap input_pins} -digits 3
report_checks -path_delay min -format full_clock_expanded -fields {slew cap input_pins} -digits 3
report_tns -max -digits 3
report_tns -min -digits 3
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold  [sta::time_sta_ui [sta::worst_slack_cmd min]]
set setup_tns [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
set hold_tns  [sta::time_sta_ui [sta::total_negative_slack_cmd min]]
verdict [expr {abs($setup) < 1e3 && abs($hold) < 1e3}] "timed paths through the model at $corner"
puts [format "views_check: %s worst setup %.3f ns, worst hold %.3f ns, TNS setup %.3f ns, hold %.3f ns" \
    $corner $setup $hold $setup_tns $hold_tns]

if {$::failures > 0} {
    utl::error FLW 983 "views_check: $::failures checks failed at $corner."
}
puts "views_check: pass ($corner)"

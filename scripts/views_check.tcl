# ============================================================================
# views_check.tcl : read the hand-off views back into a top
# ============================================================================
# Usage: UHURU_VIEWS_DIR=build/views flow/run.sh views_check CORNERS=slow|fast VIEW_MODE=func|shift
#
# The model read-back. Reads the tech, cell and SRAM LEFs of the platform and
# its cell Liberty at one corner, the block's LEF abstract and its Liberty
# model of the mode at that corner. Writes a top with one uhuru_sync instance
# (uhuru_sync_top.v in the views folder), links it, places the instance at
# (0,0) unmirrored and times it through the model with the top SDC of
# scripts/model_top_sdc.py (readback/model_top_MODE_CORNER.sdc: budgets plus
# the mean insertion delay, against the ideal clock edge at the block's pins).
# Writes the worst setup and hold slack of each port group to
# readback/model_MODE_CORNER.tsv, which scripts/readback_judge.py judges
# against the flat read-back. Fails on a missing view, a wrong outline, a
# signal pin off the edge, a supply pin off M9, a link error, an SDC that
# does not read or lacks a clock or its mode setting, or no timed path. The
# last line is "views_check: pass" only if every check passed.

set views  $::env(UHURU_VIEWS_DIR)
set corner $::env(CORNERS)
set mode   $::env(VIEW_MODE)
if {[llength $corner] != 1} {
    utl::error FLW 980 "Check exactly one corner (CORNERS=slow or CORNERS=fast)."
}
if {$mode ni {func shift}} {
    utl::error FLW 984 "VIEW_MODE must be func or shift, not '$mode'."
}
set block_lef "$views/uhuru_sync.lef"
set block_lib "$views/uhuru_sync_${mode}_$corner.lib"
set top_sdc   "$views/readback/model_top_${mode}_$corner.sdc"
set out_tsv   "$views/readback/model_${mode}_$corner.tsv"
file delete -force $out_tsv
foreach file [list $block_lef $block_lib $top_sdc] {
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
# Timing through the model, with the model read-back's top SDC
# ----------------------------------------------------------------------------
read_sdc $top_sdc

set periods [expr {$mode eq "func" ? {1000 2000} : {10000 10000}}]
foreach clock {core_clk axi_clk} period $periods {
    set found [get_clocks -quiet $clock]
    set read_period [expr {[llength $found] == 1 ? [get_property $found period] : -1}]
    verdict [expr {$read_period == $period}] "$clock from [file tail $top_sdc]: period $read_period ps"
    verdict [expr {[llength $found] == 1 && [get_property $found is_propagated]}] "$clock propagated"
}
set scan_en_value [sta::pin_sim_logic_value [sta::get_port_pin [get_ports scan_en]]]
set expected [expr {$mode eq "func" ? "0" : "X"}]
verdict [expr {$scan_en_value eq $expected}] "scan_en at $scan_en_value ($mode mode: $expected)"

check_setup -verbose
report_checks -path_delay max -format full_clock_expanded -fields {slew cap input_pins} -digits 1
report_checks -path_delay min -format full_clock_expanded -fields {slew cap input_pins} -digits 1

# Port groups, as scripts/readback_flat.tcl names them
set groups {
    csi_in       in  {s_axis_tdata[*] s_axis_tuser[*] s_axis_tlast s_axis_tvalid}
    csi_ready    out {s_axis_tready}
    dma_out      out {m_axis_tdata[*] m_axis_tuser[*] m_axis_tlast m_axis_tvalid m_fit_tdata[*] m_fit_tvalid}
    dma_ready    in  {m_axis_tready m_fit_tready}
    axil_in      in  {s_axil_awaddr[*] s_axil_awvalid s_axil_wdata[*] s_axil_wstrb[*] s_axil_wvalid s_axil_bready s_axil_araddr[*] s_axil_arvalid s_axil_rready}
    axil_out     out {s_axil_awready s_axil_wready s_axil_bresp[*] s_axil_bvalid s_axil_arready s_axil_rdata[*] s_axil_rresp[*] s_axil_rvalid}
    reset_in     in  {rst_n}
    scan_in      in  {scan_in[*]}
    scan_out     out {scan_out[*]}
}
if {$mode eq "shift"} {
    lappend groups scan_en in {scan_en}
}

proc worst_path {direction ports delay} {
    set side [expr {$direction eq "in" ? "-from" : "-to"}]
    set paths [find_timing_paths $side [get_ports $ports] -path_delay $delay \
        -group_path_count 1 -sort_by_slack]
    set best ""
    foreach path $paths {
        set slack [get_property $path slack]
        if {$best eq "" || $slack < [lindex $best 0]} {
            set best [list $slack [get_full_name [get_property $path startpoint]] \
                [get_full_name [get_property $path endpoint]]]
        }
    }
    return $best
}

set lines [list "mode\t$mode" "corner\t$corner" "sdc\t$top_sdc" "lib\t$block_lib" \
    "registers\t0" "unclocked\t0"]
set timed 0
foreach {name direction ports} $groups {
    foreach {check delay} {setup max hold min} {
        set worst [worst_path $direction $ports $delay]
        if {$worst eq ""} {
            lappend lines "group\t$name\t$check\tnone"
        } else {
            incr timed
            lassign $worst slack start end
            lappend lines [format "group\t%s\t%s\t%.3f\t%s\t%s" $name $check $slack $start $end]
            puts [format "views_check: %s %s %-10s %-5s %+.1f ps (%s to %s)" $mode $corner $name $check $slack $start $end]
        }
    }
}
verdict [expr {$timed > 0}] "$timed port group checks timed through the model"

if {$::failures > 0} {
    utl::error FLW 983 "views_check: $::failures checks failed at $mode $corner."
}
set stream [open $out_tsv.tmp w]
puts $stream [join $lines "\n"]
close $stream
file rename -force $out_tsv.tmp $out_tsv
puts "views_check: pass ($mode $corner)"

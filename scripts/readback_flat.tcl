# ============================================================================
# readback_flat.tcl : time the delivered views flat, as a top reads them
# ============================================================================
# Usage: READBACK_MODE=func|shift READBACK_CORNER=slow|fast READBACK_VIEWS=DIR \
#        READBACK_LIBS="LIB ..." READBACK_OUT=FILE.tsv [READBACK_SDC=FILE] \
#        sta -no_splash -exit scripts/readback_flat.tcl
#
# Plain OpenSTA. Reads the kit's and the SRAM's Liberty at one corner, the
# final netlist uhuru_sync.v, the delivered SPEF uhuru_sync.spef and the
# delivered SDC of the mode (READBACK_SDC overrides it), then propagates the
# clocks and sets the block's on-chip-variation derates (5% on cells and
# nets, 10% on the SRAM, which has one view: doc/integration.rst section 9).
# Writes, in ps, the number of registers without a rising clock arrival and,
# for each port group, the worst setup and hold slack of its paths ("group")
# and of those paths that are the worst at their endpoint ("recorded", the
# figure that sign-off's per-endpoint record gives); scripts/readback_judge.py
# judges them. Any error stops the session without a complete file.

foreach name {READBACK_MODE READBACK_CORNER READBACK_VIEWS READBACK_LIBS READBACK_OUT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "readback_flat: $name is not set"
    }
}
set mode   $::env(READBACK_MODE)
set corner $::env(READBACK_CORNER)
set views  $::env(READBACK_VIEWS)
set sdc    $views/uhuru_sync_$mode.sdc
if {[info exists ::env(READBACK_SDC)] && $::env(READBACK_SDC) ne ""} {
    set sdc $::env(READBACK_SDC)
}
set netlist $views/uhuru_sync.v
set spef    $views/uhuru_sync.spef
foreach file [concat $::env(READBACK_LIBS) [list $netlist $spef $sdc]] {
    if {![file readable $file]} {
        error "readback_flat: missing input $file"
    }
}

foreach lib $::env(READBACK_LIBS) {
    read_liberty $lib
}
read_verilog $netlist
link_design uhuru_sync
read_spef $spef
read_sdc $sdc
set_propagated_clock [all_clocks]

# The block's on-chip variation, as in its sign-off
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x64]
set_timing_derate -late  -cell_delay 1.10 [get_lib_cells */fakeram_256x64]

if {abs([sta::unit_scale time] - 1e-12) > 1e-15} {
    error "readback_flat: the SDC did not set ps"
}

# ----------------------------------------------------------------------------
# Registers without a rising clock arrival
# ----------------------------------------------------------------------------
set registers 0
set unclocked {}
foreach pin [all_registers -edge_triggered -clock_pins] {
    # The SRAMs are no registers of the clock tree
    if {[string match fakeram* [get_property [get_cells -of_objects $pin] ref_name]]} {
        continue
    }
    incr registers
    set late [get_property $pin arrival_max_rise]
    if {$late eq "" || ![string is double -strict $late] || abs($late) > 1e6} {
        lappend unclocked [get_full_name $pin]
    }
}

# ----------------------------------------------------------------------------
# Port groups: worst slack from (inputs) or to (outputs) the group's ports
# ----------------------------------------------------------------------------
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

# The worst path from or to the group: {slack start end}, or empty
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

# The worst of the group's paths that are also the worst path at their
# endpoint: the figure that a per-endpoint record (sign-off's) shows for the
# group. Ties with another start count for the group.
proc recorded_path {direction ports delay} {
    set side [expr {$direction eq "in" ? "-from" : "-to"}]
    set paths [find_timing_paths $side [get_ports $ports] -path_delay $delay \
        -group_path_count 1000000 -endpoint_path_count 1 -sort_by_slack]
    # Names first: a slack query below may free the path objects
    set found {}
    foreach path $paths {
        lappend found [list [get_property $path slack] \
            [get_full_name [get_property $path startpoint]] \
            [get_full_name [get_property $path endpoint]]]
    }
    set property [expr {$delay eq "max" ? "slack_max" : "slack_min"}]
    set best ""
    foreach item $found {
        lassign $item slack start end
        set end_object [get_pins -quiet $end]
        if {$end_object eq ""} {
            set end_object [get_ports $end]
        }
        if {$slack > [get_property $end_object $property] + 0.001} {
            continue
        }
        if {$best eq "" || $slack < [lindex $best 0]} {
            set best $item
        }
    }
    return $best
}

set lines [list "mode\t$mode" "corner\t$corner" "sdc\t$sdc" "spef\t$spef" \
    "registers\t$registers" "unclocked\t[llength $unclocked]\t[lindex $unclocked 0]"]
foreach {name direction ports} $groups {
    foreach {check delay} {setup max hold min} {
        foreach {kind finder} {group worst_path recorded recorded_path} {
            set worst [$finder $direction $ports $delay]
            if {$worst eq ""} {
                lappend lines "$kind\t$name\t$check\tnone"
            } else {
                lassign $worst slack start end
                lappend lines [format "%s\t%s\t%s\t%.3f\t%s\t%s" $kind $name $check $slack $start $end]
            }
        }
    }
}
set stream [open $::env(READBACK_OUT).tmp w]
puts $stream [join $lines "\n"]
close $stream
file rename -force $::env(READBACK_OUT).tmp $::env(READBACK_OUT)
puts "readback_flat: $mode $corner: $registers registers, [llength $unclocked] without a rising clock arrival; wrote $::env(READBACK_OUT)"

# ============================================================================
# hold_margin.tcl : hold slack per endpoint, fitted estimate against sign-off
# ============================================================================
# Usage: SIGNOFF_MODE=func|shift HOLD_CORNER=slow|fast RELEASE_DIR=<1.2 build>
#        HOLD_OUT=<dir> openroad -threads 4 -exit scripts/hold_margin.tcl
#
# One corner a session, since the estimate and the SPEF of two corners would
# share the timer's delays.

set script_dir  [file dirname [file normalize [info script]]]
set project_dir [file dirname $script_dir]
set release_dir $::env(RELEASE_DIR)
set out_dir     $::env(HOLD_OUT)
set mode        $::env(SIGNOFF_MODE)
set corner      [dict get {slow SS fast FF} $::env(HOLD_CORNER)]
set signoff_dir $release_dir/signoff/uhuru_sync_eco1
file mkdir $out_dir

# ----------------------------------------------------------------------------
# Libraries and layout
# ----------------------------------------------------------------------------
# Sign-off's views: all three VTs, and its own SEQ copy, whose ICG views lack
# the 'when' that would hide the clock gating checks.
suppress_message STA 1212
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {RVT LVT SLVT} {
    foreach group {AO_%s_%s_nldm_211120 INVBUF_%s_%s_nldm_220122 OA_%s_%s_nldm_211120} {
        read_liberty $lib_dir/asap7sc7p5t_[format $group $vt $corner].lib.gz
    }
    set seq [exec find $signoff_dir/liberty -name asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib]
    read_liberty $seq
    read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz
}
read_liberty $lib_dir/fakeram_256x64.lib

read_db $release_dir/flow/results/asap7/uhuru_sync/eco1/6_final.odb

# The tree builder escaped the slashes in its names under kept modules, and
# sign-off's SPEF has them plain. Rename as sign-off's export did, or the
# SPEF misses those clock nets.
set renamed 0
foreach object [concat [[ord::get_db_block] getInsts] [[ord::get_db_block] getNets]] {
    if {[regsub -all {\\/} [$object getName] / plain]} {
        $object rename $plain
        incr renamed
    }
}
puts "names: $renamed instances and nets renamed"


# ----------------------------------------------------------------------------
# Fitted wire RC
# ----------------------------------------------------------------------------
# M1 and M7 carry too little routing for the fit and keep the platform's RC.
# Placement estimates take one RC per direction, so the fit is averaged over
# each direction's routed length.
set fit [open $project_dir/runs/hold_ports/rc_fit.txt]
set h_sum {0 0 0}
set v_sum {0 0 0}
foreach line [split [read $fit] "\n"] {
    if {[regexp {^(M\d)\s+(\d+)\s+([0-9.]+)\s+([0-9.]+)$} $line -> layer length cap res]} {
        set res_kohm [expr {$res / 1000.0}]
        set_layer_rc -layer $layer -resistance $res_kohm -capacitance $cap
        puts [format "fit: set_layer_rc -layer %s -resistance %.5f -capacitance %.4f" $layer $res_kohm $cap]
        set direction [[[ord::get_db_tech] findLayer $layer] getDirection]
        set sum [expr {$direction eq "HORIZONTAL" ? "h_sum" : "v_sum"}]
        lassign [set $sum] total cap_sum res_sum
        set $sum [list [expr {$total + $length}] [expr {$cap_sum + $length * $cap}] \
                      [expr {$res_sum + $length * $res_kohm}]]
        set fitted($layer) [list $res_kohm $cap]
    } elseif {[regexp {^via\s+\d+\s+[0-9.]+\s+([0-9.]+)} $line -> via_res]} {
        set via_kohm [expr {$via_res / 1000.0}]
    }
}
close $fit

# The fit has one resistance for every cut. Its per-via capacitance
# (0.005 fF) is left out, since set_layer_rc takes none for a cut.
foreach via {V1 V2 V3 V4 V5 V6} {
    set_layer_rc -via $via -resistance $via_kohm
}
puts [format "fit: set_layer_rc -via V1..V6 -resistance %.5f" $via_kohm]

lassign $h_sum h_length h_cap h_res
lassign $v_sum v_length v_cap v_res
set_wire_rc -signal \
    -h_resistance [expr {$h_res / $h_length}] -h_capacitance [expr {$h_cap / $h_length}] \
    -v_resistance [expr {$v_res / $v_length}] -v_capacitance [expr {$v_cap / $v_length}]
puts [format "fit: set_wire_rc -signal -h_resistance %.5f -h_capacitance %.4f -v_resistance %.5f -v_capacitance %.4f" \
          [expr {$h_res / $h_length}] [expr {$h_cap / $h_length}] [expr {$v_res / $v_length}] [expr {$v_cap / $v_length}]]

# The tree is routed on M5 to M7 and estimated with M5 (flow/layer_rc.tcl)
lassign $fitted(M5) clock_res clock_cap
set_wire_rc -clock -resistance $clock_res -capacitance $clock_cap
puts [format "fit: set_wire_rc -clock -resistance %.5f -capacitance %.4f" $clock_res $clock_cap]

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------
# The SDC is read again after every change of parasitics, because
# at_mean_arrival picks the port reference from the arrivals at the read.
set ::clock_tree_built 1

proc constrain {} {
    uplevel #0 [list source $::project_dir/flow/uhuru_sync.sdc]
    foreach clock [all_clocks] {
        if {![$clock is_virtual]} {
            set_propagated_clock $clock
        }
    }
    sta::set_analysis_type_cmd on_chip_variation
    sta::set_recovery_removal_checks_enabled 1
    sta::set_gated_clk_checks_enabled 1
}

# ----------------------------------------------------------------------------
# Hold slack per endpoint
# ----------------------------------------------------------------------------
# Columns: scope, endpoint, check, slack (ps), startpoint, endpoint cell.
# Scope 'all' is the worst path to each endpoint, 'input' the worst path
# from any data input port.
proc report_ends {stage} {
    set file [open $::out_dir/hold_${::corner}_${::mode}_${stage}.tsv w]
    puts $file "scope\tendpoint\tcheck\tslack_ps\tstartpoint\tcell"
    set inputs [all_inputs -no_clocks]
    foreach {scope from} [list all {} input [list -from $inputs]] {
        set ends [sta::find_timing_paths -path_delay min -group_path_count 100000000 \
                      -endpoint_path_count 1 {*}$from]
        foreach end $ends {
            set pin [$end pin]
            if {[$pin is_top_level_port]} {
                set cell port
            } else {
                set cell [[[$pin instance] cell] name]
            }
            set start [get_property $end startpoint]
            puts $file [join [list $scope [get_full_name $pin] [$end check_role] \
                [format %.3f [expr {[$end slack] * 1e12}]] [get_full_name $start] $cell] \t]
        }
    }
    close $file
    puts "$stage: worst hold [format %.3f [expr {[sta::worst_slack_cmd min] * 1e12}]] ps"
}

# ----------------------------------------------------------------------------
# Placement estimate
# ----------------------------------------------------------------------------
estimate_parasitics -placement
constrain
report_ends placement

# ----------------------------------------------------------------------------
# Global-route estimate
# ----------------------------------------------------------------------------
# The routed database keeps the global-route guides, so the estimate after
# global route can be made on the signed-off netlist.
set guided 0
set unguided 0
foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} {
        continue
    }
    if {[llength [$net getGuides]]} {
        incr guided
    } elseif {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
        incr unguided
    }
}
puts "guides: $guided nets with guides, $unguided connected nets without"

estimate_parasitics -global_routing
constrain
report_ends global_routing

# ----------------------------------------------------------------------------
# Sign-off extraction
# ----------------------------------------------------------------------------
set spef $signoff_dir/parasitics/$corner.spef
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
read_spef $spef
sta::set_path_divider /
constrain
report_ends signoff
report_parasitic_annotation

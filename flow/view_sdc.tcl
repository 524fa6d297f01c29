# ============================================================================
# view_sdc.tcl : measure one mode and corner for the hand-off SDC
# ============================================================================
# Usage: UHURU_VIEWS_DIR=build/views flow/run.sh view_sdc CORNERS=slow|fast VIEW_MODE=func|shift
#
# Reads the routed block, its SPEF and flow/uhuru_sync.sdc in one sign-off
# mode, as sign-off reads them: propagated clocks, derates, input driver.
# In shift mode the clock gates' SE pins are then set to X (set_logic_dc):
# with SE at 1, OpenSTA disables the kit's unconditioned CLK to GCLK rise arc
# of ICGx* (doc/integration.rst section 9), and the gated registers would get
# no rising clock. Writes into UHURU_VIEWS_DIR/sdc:
# - effective_MODE_CORNER.sdc: the constraints as read (write_sdc), whose
#   port budgets scripts/view_sdc.py takes;
# - arrival_MODE_CORNER.txt: for each clock, the mean clock arrival at its
#   registers (early and late midway, then averaged), and each register clock
#   pin's early, late and midway arrival, in ps; the number of registers
#   without a rising clock arrival; the clock gates' SE pins set to X; the
#   database and SPEF read.
# scripts/view_sdc.py picks one reference pin per clock from these files and
# writes the plain per-mode SDC files.
# Stops with an error, and writes nothing, on a missing database or SPEF, a
# session without clocks, or a clock that reaches no register.

set view_mode   $::env(VIEW_MODE)
set view_corner $::env(CORNERS)
if {[llength $view_corner] != 1} {
    utl::error FLW 950 "Measure exactly one corner (CORNERS=slow or CORNERS=fast)."
}
if {$view_mode ni {func shift}} {
    utl::error FLW 951 "VIEW_MODE must be func or shift, not '$view_mode'."
}
set odb  $::env(RESULTS_DIR)/6_final.odb
set spef $::env(RESULTS_DIR)/6_final.spef
foreach file [list $odb $spef $::env(UHURU_SDC)] {
    if {![file readable $file]} {
        utl::error FLW 952 "Missing input $file."
    }
}

# The block SDC's sign-off branch: SIGNOFF_MODE picks the mode, and the
# clock tree exists. UHURU_VIEWS stays unset, so the input driver is kept.
set ::env(SIGNOFF_MODE) $view_mode
set ::clock_tree_built  1

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $odb
read_spef $spef
read_sdc $::env(UHURU_SDC)

# Shift mode: the clock gates' SE pins to X, so that OpenSTA keeps their
# rising clock arc (the setting that a top needs too; doc/integration.rst 9)
set icg_se_pins {}
if {$view_mode eq "shift"} {
    foreach inst [get_cells -hierarchical *] {
        if {[string match ICG* [get_property $inst ref_name]]} {
            lappend icg_se_pins [get_full_name [get_pins -of_objects $inst -filter "lib_pin_name == SE"]]
        }
    }
    if {[llength $icg_se_pins] == 0} {
        utl::error FLW 959 "Shift mode: no ICG clock gate found."
    }
    set_logic_dc [get_pins $icg_se_pins]
}

# The hand-off SDC is written in ps and fF, the block SDC's units
if {abs([sta::unit_scale time] - 1e-12) > 1e-15 \
        || abs([sta::unit_scale capacitance] - 1e-15) > 1e-18} {
    utl::error FLW 953 "Session units are not ps and fF."
}

set clocks [all_clocks]
if {[llength $clocks] == 0} {
    utl::error FLW 954 "No clock in the session: the SDC defined none."
}

# ----------------------------------------------------------------------------
# Mean arrival of each clock at its edge-triggered registers
# ----------------------------------------------------------------------------
# Macro clock pins are left out (the SRAMs are no registers of the tree).
# Each register counts once, midway between its early and late rise arrival.
proc is_macro_pin {pin} {
    set inst [sta::sta_to_db_inst [$pin instance]]
    return [[$inst getMaster] isBlock]
}

proc finite {value} {
    return [expr {$value ne "" && [string is double -strict $value] && abs($value) < 1e6}]
}

# A register counts only where the clock's rising edge reaches it as a rising
# transition; one that gets none is counted and left out, and
# scripts/view_sdc.py refuses a mode with any.
set sums [dict create]
set register_lines {}
set counts [dict create]
set no_arrival {}
foreach pin [all_registers -edge_triggered -clock_pins] {
    if {[is_macro_pin $pin]} {
        continue
    }
    set pin_clocks [get_property $pin clocks]
    if {[llength $pin_clocks] != 1} {
        continue
    }
    set name [get_name [lindex $pin_clocks 0]]
    set early [get_property $pin arrival_min_rise]
    set late  [get_property $pin arrival_max_rise]
    if {![finite $early] || ![finite $late]} {
        lappend no_arrival [get_full_name $pin]
        continue
    }
    if {![dict exists $sums $name]} {
        dict set sums $name 0.0
    }
    dict incr counts $name
    dict set sums $name [expr {[dict get $sums $name] + ($early + $late) / 2.0}]
    lappend register_lines [format "register %s %s %.4f %.4f %.4f" \
        $name [get_full_name $pin] $early $late [expr {($early + $late) / 2.0}]]
}
if {[llength $no_arrival] > 0} {
    utl::warn FLW 955 "$view_mode $view_corner: [llength $no_arrival] registers without a rising clock arrival, left out, e.g. [lindex $no_arrival 0]."
}
set lines [list "database $odb" "parasitics $spef" "left_out [llength $no_arrival]"]
foreach pin $icg_se_pins {
    lappend lines "logic_dc $pin"
}
foreach clock $clocks {
    set name [get_name $clock]
    if {![dict exists $counts $name]} {
        utl::error FLW 956 "Clock $name reaches no register."
    }
    set mean [expr {[dict get $sums $name] / [dict get $counts $name]}]
    lappend lines [format "mean %s %d %.4f" $name [dict get $counts $name] $mean]
    utl::info FLW 957 [format "%s %s: %s mean arrival %.2f ps over %d registers." \
        $view_mode $view_corner $name $mean [dict get $counts $name]]
}

# ----------------------------------------------------------------------------
# Effective constraints and the register arrivals
# ----------------------------------------------------------------------------
set out_dir $::env(UHURU_VIEWS_DIR)/sdc
file mkdir $out_dir
set effective $out_dir/effective_${view_mode}_${view_corner}.sdc
set arrival   $out_dir/arrival_${view_mode}_${view_corner}.txt
write_sdc -no_timestamp $effective.tmp
set lines [concat $lines $register_lines]

set stream [open $arrival.tmp w]
puts $stream [join $lines "\n"]
close $stream
file rename -force $effective.tmp $effective
file rename -force $arrival.tmp $arrival
utl::info FLW 958 "Wrote [file tail $effective] and [file tail $arrival] ([llength $register_lines] registers)."

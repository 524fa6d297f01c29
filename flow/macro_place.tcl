# ============================================================================
# macro_place.tcl : CSI buffer SRAMs as four facing pairs
# ============================================================================
# Usage: MACRO_PLACEMENT_TCL (ORFS macro_place step).
#
# The fakeram_256x64 instances sorted by name give set A (first half) and
# set B (second half), chain order within each. Pair c is A_c mirrored (pins
# east) and B_c (pins west) with a 12 um channel between them. Pairs 0 and 1
# sit flush with the core's north edge, pairs 2 and 3 with its south edge, the
# eastern pair of each row 8 um clear of the core's east edge. Pair 0 (2) is
# the western pair of its row. The pairs of a row abut back to back.

set macro_master   fakeram_256x64
set channel_width  12.0
set east_strip     8.0
set site_width     0.054

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set core_x0 [expr {double([$core xMin]) / $dbu}]
set core_y0 [expr {double([$core yMin]) / $dbu}]
set core_x1 [expr {double([$core xMax]) / $dbu}]
set core_y1 [expr {double([$core yMax]) / $dbu}]

# SRAMs by name
set names {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $macro_master} {
        lappend names [$inst getName]
    }
}
set names [lsort -dictionary $names]
set chains [expr {[llength $names] / 2}]
if {$chains != 4} {
    utl::error FLW 901 "Expected 8 $macro_master instances, found [llength $names]."
}

set master [[ord::get_db] findMaster $macro_master]
set macro_width  [expr {double([$master getWidth]) / $dbu}]
set macro_height [expr {double([$master getHeight]) / $dbu}]
set pair_width   [expr {2 * $macro_width + $channel_width}]

# Pair columns from the east, on the site grid counted from the core's edge
set east_pair_x [expr {$core_x1 - $east_strip - $pair_width}]
set east_pair_x [expr {$core_x0 + $site_width * floor(($east_pair_x - $core_x0) / $site_width)}]
set west_pair_x [expr {$east_pair_x - $pair_width}]
set west_pair_x [expr {$core_x0 + $site_width * floor(($west_pair_x - $core_x0) / $site_width)}]
set row_y [list [expr {$core_y1 - $macro_height}] $core_y0]

for {set c 0} {$c < $chains} {incr c} {
    set pair_x [expr {$c % 2 ? $east_pair_x : $west_pair_x}]
    set y      [lindex $row_y [expr {$c / 2}]]
    set a_x    $pair_x
    set b_x    [expr {$pair_x + $macro_width + $channel_width}]

    place_macro -macro_name [lindex $names $c] -location [list $a_x $y] -orientation MY
    place_macro -macro_name [lindex $names [expr {$chains + $c}]] -location [list $b_x $y] -orientation R0
    puts [format "uhuru macro: pair %d  A %s at (%.3f, %.3f) MY  B %s at (%.3f, %.3f) R0" \
        $c [lindex $names $c] $a_x $y [lindex $names [expr {$chains + $c}]] $b_x $y]
}

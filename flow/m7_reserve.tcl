# ============================================================================
# m7_reserve.tcl : keep every third M7 track free for the top
# ============================================================================
# Usage: POST_PDN_TCL (ORFS floorplan step).
#
# Tracks 0, 3, 6, ... of the platform's M7 grid (offset 0.016 um, pitch
# 0.064 um), counted from the die's west edge, get a routing obstruction of
# one wire width over the die's full height. The die width is a multiple of
# 0.192 um and the top places the block unmirrored on that grid, so these
# tracks line up with the radio sample buses that cross the block.

set track_offset 0.016
set track_pitch  0.064
set wire_width   0.032

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set layer [[[ord::get_db] getTech] findLayer M7]

set step  [expr {round(3 * $track_pitch * $dbu)}]
set half  [expr {round($wire_width * $dbu / 2)}]
set count 0
for {set x [expr {round($track_offset * $dbu)}]} {$x < [$die xMax]} {incr x $step} {
    odb::dbObstruction_create $block $layer [expr {$x - $half}] [$die yMin] \
        [expr {$x + $half}] [$die yMax]
    incr count
}
utl::info FLW 905 "Reserved $count M7 tracks with routing obstructions."

# ============================================================================
# bump_sites.tcl : SoC supply bumps over the block
# ============================================================================
# Usage: source flow/bump_sites.tcl; bump::sites DIE_WIDTH DIE_HEIGHT
#
# The SoC's bumps stand on columns 25 um apart that alternate VDD and VSS,
# so each rail has a 50 um pitch in x; along a column, bumps are 50 um apart,
# VSS columns staggered 25 um from VDD columns. The pattern is centred on the
# die with every pad centre at least 12 um inside it, so that each feed point
# lies on the core's straps; the top places the block to match.
# Each pad lands on two M9 straps of its rail, 4 um either side of its centre.

namespace eval bump {
    variable pitch       25.0
    variable strap_shift  4.0
    variable edge        12.0

    # {net x y} of each bump, in um from the die's lower-left corner
    proc sites {die_width die_height} {
        variable pitch
        variable edge
        set columns [expr {int(floor(($die_width - 2 * $edge) / $pitch)) + 1}]
        set rows    [expr {int(floor(($die_height - 2 * $edge) / $pitch)) + 1}]
        set x_start [expr {($die_width - $pitch * ($columns - 1)) / 2}]
        set y_start [expr {($die_height - $pitch * ($rows - 1)) / 2}]

        set sites {}
        for {set column 0} {$column < $columns} {incr column} {
            set net [expr {$column % 2 ? "VSS" : "VDD"}]
            set x [expr {$x_start + $pitch * $column}]
            for {set row [expr {$column % 2}]} {$row < $rows} {incr row 2} {
                lappend sites [list $net $x [expr {$y_start + $pitch * $row}]]
            }
        }
        return $sites
    }

    # Feed points {net layer x y} on the M9 straps under each pad
    proc feed_points {die_width die_height} {
        variable strap_shift
        set points {}
        foreach site [sites $die_width $die_height] {
            lassign $site net x y
            foreach dx [list -$strap_shift $strap_shift] {
                foreach dy {-6.0 0.0 6.0} {
                    lappend points [list $net M9 [expr {$x + $dx}] [expr {$y + $dy}]]
                }
            }
        }
        return $points
    }
}

# ============================================================================
# pin_place.tcl : pin order and sides of uhuru_sync
# ============================================================================
# Usage: POST_MACRO_PLACE_TCL (ORFS floorplan step, after the macros).
#
# CSI in on the west edge (M4), outputs on the east edge (M4), AXI4-Lite,
# clocks, reset and scan on the north edge (M5) west of the macro columns.
# Bits in order, chain 0 northmost; each interface's handshake and user bits
# sit between chains 1 and 2, facing the block's centre line. Pins are spread
# evenly with one empty slot between groups and kept on their layer's tracks.

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set core  [$block getCoreArea]
set die_x1  [expr {double([$die xMax]) / $dbu}]
set die_y1  [expr {double([$die yMax]) / $dbu}]
set core_x0 [expr {double([$core xMin]) / $dbu}]
set core_y0 [expr {double([$core yMin]) / $dbu}]
set core_x1 [expr {double([$core xMax]) / $dbu}]
set core_y1 [expr {double([$core yMax]) / $dbu}]

# Track grids of the pin layers (platform make_tracks.tcl)
set m4_offset 0.012
set m4_pitch  0.048
set m5_offset 0.012
set m5_pitch  0.048

# Ports matching a pattern, bits in ascending order
proc ports_like {pattern} {
    set found {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        if {[string match $pattern [$bterm getName]]} {
            lappend found [$bterm getName]
        }
    }
    return [lsort -dictionary $found]
}

proc bits {bus low high} {
    set found {}
    for {set i $low} {$i <= $high} {incr i} {
        lappend found "$bus\[$i\]"
    }
    return $found
}

# Spread groups of pins from 'from' to 'to' along one edge at 'level'
# (the edge's x or y), on a track grid of the given offset and pitch
proc place_edge {edge layer offset pitch level groups from to} {
    set pin_depth 0.240
    set slots -1
    foreach group $groups {
        incr slots [expr {[llength $group] + 1}]
    }
    set step [expr {($to - $from) / $slots}]
    set slot 0
    foreach group $groups {
        foreach name $group {
            set along [expr {$from + ($slot + 0.5) * $step}]
            set along [expr {$offset + $pitch * round(($along - $offset) / $pitch)}]
            switch $edge {
                west  { set location [list [expr {$level + $pin_depth / 2}] $along] }
                east  { set location [list [expr {$level - $pin_depth / 2}] $along] }
                north { set location [list $along [expr {$level - $pin_depth / 2}]] }
            }
            switch $edge {
                north   { set size [list 0.024 $pin_depth] }
                default { set size [list $pin_depth 0.024] }
            }
            place_pin -pin_name $name -layer $layer -location $location \
                -pin_size $size -force_to_die_boundary
            incr slot
        }
        incr slot
    }
}

# West: CSI in, chain 0 at the top; the edge runs north to south
set west [list \
    [bits s_axis_tdata 0 63] \
    [concat [ports_like s_axis_tvalid] [ports_like s_axis_tready] \
        [ports_like s_axis_tlast] [ports_like {s_axis_tuser*}]] \
    [bits s_axis_tdata 64 127]]
place_edge west M4 $m4_offset $m4_pitch 0 $west [expr {$core_y1 - 1.0}] [expr {$core_y0 + 1.0}]

# East: corrected CSI, chain 0 at the top, then the fit record in the middle
set east [list \
    [bits m_axis_tdata 0 63] \
    [concat [ports_like m_axis_tvalid] [ports_like m_axis_tready] \
        [ports_like m_axis_tlast] [ports_like {m_axis_tuser*}]] \
    [concat [ports_like m_fit_tvalid] [ports_like m_fit_tready] [ports_like {m_fit_tdata*}]] \
    [bits m_axis_tdata 64 127]]
place_edge east M4 $m4_offset $m4_pitch $die_x1 $east [expr {$core_y1 - 1.0}] [expr {$core_y0 + 1.0}]

# North, west to east: scan in, AXI4-Lite write, clocks and reset, AXI4-Lite
# read, scan out; it ends 4 um short of the western SRAM column
set macro_x0 $core_x1
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set macro_x0 [expr {min($macro_x0, double([[$inst getBBox] xMin]) / $dbu)}]
    }
}
set north [list \
    [concat [ports_like {scan_in*}] [ports_like scan_en]] \
    [concat [ports_like {s_axil_aw*}] [ports_like {s_axil_w*}] [ports_like {s_axil_b*}]] \
    [concat [ports_like core_clk] [ports_like axi_clk] [ports_like rst_n]] \
    [concat [ports_like {s_axil_ar*}] [ports_like {s_axil_r*}]] \
    [ports_like {scan_out*}]]
place_edge north M5 $m5_offset $m5_pitch $die_y1 $north [expr {$core_x0 + 1.0}] [expr {$macro_x0 - 4.0}]

# Every port has a place
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
        utl::error FLW 902 "Port [$bterm getName] has no place in pin_place.tcl."
    }
}

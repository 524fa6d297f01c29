# ============================================================================
# cell_stats.tcl : cell, flop, Vt and area counts of a database
# ============================================================================
# Usage: source flow/cell_stats.tcl; set stats [cell_stats [ord::get_db_block]]
# Physical-only cells (taps, fill) are counted apart from logic cells.

proc cell_stats {block} {
    set dbu [$block getDbUnitsPerMicron]
    set stats [dict create cells 0 slvt 0 lvt 0 rvt 0 flops 0 scan_flops 0 \
        latches 0 clock_gates 0 buffers 0 physical 0 macros 0 \
        cell_area 0.0 physical_area 0.0 macro_area 0.0]
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set name   [$master getName]
        set area   [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
        if {[$master isBlock]} {
            dict incr stats macros
            dict set stats macro_area [expr {[dict get $stats macro_area] + $area}]
            continue
        }
        if {[regexp {WELLTAP|SPACER|ENDCAP|ANTENNA} [$master getType]] || [regexp {^(TAPCELL|FILLER|DECAP)} $name]} {
            dict incr stats physical
            dict set stats physical_area [expr {[dict get $stats physical_area] + $area}]
            continue
        }
        dict incr stats cells
        dict set stats cell_area [expr {[dict get $stats cell_area] + $area}]
        switch -glob -- $name {
            *_ASAP7_75t_SL { dict incr stats slvt }
            *_ASAP7_75t_L  { dict incr stats lvt }
            *_ASAP7_75t_R  { dict incr stats rvt }
        }
        switch -glob -- $name {
            DFF*   { dict incr stats flops }
            SDF*   { dict incr stats scan_flops }
            DLL*   { dict incr stats latches }
            DHL*   { dict incr stats latches }
            ICG*   { dict incr stats clock_gates }
            BUF*   { dict incr stats buffers }
        }
    }
    return $stats
}

proc print_cell_stats {stats channel} {
    set cells [dict get $stats cells]
    puts $channel [format "cells            %8d" $cells]
    puts $channel [format "cell_area_um2    %10.1f" [dict get $stats cell_area]]
    puts $channel [format "flops            %8d" [dict get $stats flops]]
    puts $channel [format "scan_flops       %8d" [dict get $stats scan_flops]]
    puts $channel [format "latches          %8d" [dict get $stats latches]]
    puts $channel [format "clock_gates      %8d" [dict get $stats clock_gates]]
    puts $channel [format "buffers          %8d" [dict get $stats buffers]]
    puts $channel [format "lvt_cells        %8d" [dict get $stats lvt]]
    puts $channel [format "slvt_cells       %8d" [dict get $stats slvt]]
    puts $channel [format "rvt_cells        %8d" [dict get $stats rvt]]
    puts $channel [format "slvt_share_pct   %10.1f" [expr {$cells ? 100.0 * [dict get $stats slvt] / $cells : 0}]]
    puts $channel [format "physical_cells   %8d" [dict get $stats physical]]
    puts $channel [format "physical_area_um2 %9.1f" [dict get $stats physical_area]]
    puts $channel [format "macros           %8d" [dict get $stats macros]]
    puts $channel [format "macro_area_um2   %10.1f" [dict get $stats macro_area]]
}

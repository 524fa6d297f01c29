# ============================================================================
# pdn.tcl : power grid from M1 rails to the SoC's M9 straps
# ============================================================================
# Usage: PDN_TCL (ORFS floorplan step).
#
# Rails on M1/M2, straps on M5, M6 and M7, the SoC grid on M8 and M9. The
# block's supply pins are its M9 straps, two per bump column under each
# 16 um pad (bump_sites.tcl). M7 straps are single-track wires on tracks 1
# and 2 of a three-track group, since track 0 of every group is reserved
# for the top (m7_reserve.tcl) and M7 allows no width between 0.032 and
# 0.16 um. M6-M7, M7-M8 and M8-M9 vias take a wider cut pitch than pdngen's
# default, which breaks the kit's via spacing.

source [file join [file dirname [info script]] bump_sites.tcl]

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set core  [$block getCoreArea]
set die_width  [expr {double([$die xMax]) / $dbu}]
set die_height [expr {double([$die yMax]) / $dbu}]
set core_x0    [expr {double([$core xMin]) / $dbu}]
set core_y0    [expr {double([$core yMin]) / $dbu}]

# ----------------------------------------------------------------------------
# Nets and domain
# ----------------------------------------------------------------------------
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------
define_pdn_grid -name core -voltage_domains CORE -pins M9

add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins

add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch 5.4 -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513

# M7: VDD on track 1 and VSS on track 2 of every tenth group (1.92 um);
# pdngen's offsets are to a strap's centre line
set m7_track_offset 0.016
set m7_track_pitch  0.064
set m7_group        [expr {3 * $m7_track_pitch}]
set m7_first        [expr {$m7_track_offset + $m7_track_pitch}]
set m7_offset       [expr {$m7_first - $core_x0 + $m7_group * ceil(($core_x0 - $m7_first) / $m7_group)}]
add_pdn_stripe -grid core -layer M7 -width 0.032 -spacing 0.032 -starts_with POWER \
    -pitch [expr {10 * $m7_group}] -offset $m7_offset

# M8: SoC grid, VDD and VSS every 10 um
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 3.4 -pitch 10.0 -offset 2.0

# M9: two straps of each bump column's rail
set columns {}
foreach site [bump::sites $die_width $die_height] {
    lassign $site net x y
    dict set columns $x $net
}
set first_vdd [lindex [dict keys $columns] 0]
set first_vss [lindex [dict keys $columns] 1]
foreach net {VDD VSS} column [list $first_vdd $first_vss] {
    foreach shift [list -$bump::strap_shift $bump::strap_shift] {
        add_pdn_stripe -grid core -layer M9 -width 1.6 -nets $net \
            -pitch [expr {2 * $bump::pitch}] -offset [expr {$column + $shift - $core_x0}]
    }
}

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# ----------------------------------------------------------------------------
# SRAM grid: the core's M5 straps take the macros' M4 supply pins
# ----------------------------------------------------------------------------
define_pdn_grid -name sram -macro -cells fakeram_256x64 -halo {2 2 2 2} \
    -voltage_domains CORE
add_pdn_connect -grid sram -layers {M4 M5}

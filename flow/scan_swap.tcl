# ============================================================================
# scan_swap.tcl : every flop to its scan twin
# ============================================================================
# Usage: POST_FLOORPLAN_TCL (ORFS floorplan step).
#
# DFFHQNx<n> becomes SDFHx<n> of the same Vt, with the same name and nets.
# SE and SI stay open until scan_stitch.tcl chains the flops and builds the
# scan enable tree by location after global placement: a 9,000-load scan_en
# net held timing-driven placement's buffering for over 20 minutes. odb's
# swapMaster refuses masters with more pins, so each flop is rebuilt. Any
# other register master stops the flow.

set block [ord::get_db_block]
set db    [ord::get_db]

set swapped 0
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx(\d)_(ASAP7_75t_\w+)$} $master_name -> drive suffix]} {
        if {[regexp {^(DFF|SDF|DHL|DLL)} $master_name]} {
            utl::error FLW 903 "[$inst getName] is a $master_name, which has no scan twin here."
        }
        continue
    }

    # Twin with the flop's connections
    set name [$inst getName]
    set twin [odb::dbInst_create $block [$db findMaster SDFHx${drive}_$suffix] "${name}__scan"]
    foreach pin {CLK D QN} {
        set net [[$inst findITerm $pin] getNet]
        if {$net ne "NULL"} {
            [$twin findITerm $pin] connect $net
        }
    }

    odb::dbInst_destroy $inst
    $twin rename $name
    incr swapped
}

utl::info FLW 904 "Swapped $swapped flops to scan flops."

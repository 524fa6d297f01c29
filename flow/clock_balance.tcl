# ============================================================================
# clock_balance.tcl : delay axi_clk's root to core_clk's insertion
# ============================================================================
# Usage: source from flow/cts_post.tcl, after the tree and read_sdc.
#
# axi_clk has about 100 sinks and core_clk over 10,000, so the built trees
# differ by a few hundred ps. The two clocks are timed together with aligned
# edges, so a chain of buffers is put between the axi_clk port and its tree
# until its mean sink arrival is within half a stage of core_clk's, less the
# offset that routing adds.

namespace eval clock_balance {
    variable buffer_master BUFx4_ASAP7_75t_L
    variable max_stages    40
    variable chain_x       0
    variable chain_y       0
    # On the signed-off 1.2 block at SS, the fitted wire RC put core_clk's
    # mean insertion 25.5 ps and axi_clk's 6.8 ps below sign-off's, since
    # core_clk's tree is mostly wire and the chain mostly cells
    # (runs/recovery.rst). The chain is made 18.7 ps longer on the estimate
    # to meet core_clk when routed.
    variable routed_offset -18.7
}

proc clock_balance::mean_arrival {clock} {
    set sum 0.0
    set count 0
    foreach pin [all_registers -clock [get_clocks $clock] -clock_pins] {
        set value [get_property $pin arrival_max_rise]
        if {$value eq "" || $value eq "INF" || $value eq "-INF"} {
            continue
        }
        set sum [expr {$sum + $value}]
        incr count
    }
    if {$count == 0} {
        utl::error FLW 930 "No clock arrival at the registers of $clock."
    }
    return [expr {$sum / $count}]
}

set block  [ord::get_db_block]
set dbu    [$block getDbUnitsPerMicron]
set bterm  [$block findBTerm axi_clk]
set core     [$block getCoreArea]

# Chain cells go just inside the core below the port
set location [$bterm getFirstPinLocation]
set chain_x [lindex $location 1]
set chain_y [expr {[$core yMax] - 4 * $dbu}]

set core_mean [clock_balance::mean_arrival core_clk]
set target [expr {$core_mean - $clock_balance::routed_offset}]
set axi    [clock_balance::mean_arrival axi_clk]
utl::info FLW 931 [format "core_clk mean insertion %.1f ps, axi_clk %.1f ps before balancing, target %.1f ps." \
    $core_mean $axi $target]

# One stage is put at the root, moving the current root's loads behind it
proc clock_balance::add_stage {stage} {
    variable buffer_master
    variable chain_x
    variable chain_y
    set block    [ord::get_db_block]
    set master   [[ord::get_db] findMaster $buffer_master]
    set port_net [$block findNet axi_clk]
    set inst [odb::dbInst_create $block $master "clock_balance_axi_$stage"]
    set net  [odb::dbNet_create $block "clock_balance_axi_net_$stage"]
    $net setSigType CLOCK
    foreach iterm [$port_net getITerms] {
        $iterm disconnect
        $iterm connect $net
    }
    [$inst findITerm A] connect $port_net
    [$inst findITerm Y] connect $net
    $inst setLocation $chain_x $chain_y
    $inst setPlacementStatus PLACED
}

set clock_balance::chain_x $chain_x
set clock_balance::chain_y $chain_y

# Two stages measure the delay of one, the rest are added at once, then
# single stages close the gap.
set stage 0
set before $axi
set per_stage 0.0
foreach count {2 0 1 1 1} {
    if {$count == 0} {
        set per_stage [expr {($axi - $before) / 2.0}]
        if {$per_stage < 1.0} {
            utl::error FLW 934 [format "A root stage adds %.1f ps to axi_clk." $per_stage]
        }
        set count [expr {int(floor(($target - $axi) / $per_stage))}]
    }
    if {$stage > 0 && $target - $axi <= $per_stage / 2} {
        break
    }
    for {set i 0} {$i < $count && $stage < $clock_balance::max_stages} {incr i} {
        clock_balance::add_stage $stage
        incr stage
    }
    estimate_parasitics -placement
    set axi [clock_balance::mean_arrival axi_clk]
    utl::info FLW 933 [format "axi_clk: %d stages, mean insertion %.1f ps." $stage $axi]
}
global_connect
for {set i 0} {$i < $stage} {incr i} {
    set_dont_touch [get_cells "clock_balance_axi_$i"]
}
utl::info FLW 932 [format "axi_clk: %d buffers at the root, mean insertion %.1f ps against core_clk %.1f ps (target %.1f ps)." \
    $stage $axi $core_mean $target]

# ============================================================================
# scan_stitch.tcl : eight scan chains stitched by location
# ============================================================================
# Usage: POST_GLOBAL_PLACE_TCL (ORFS place step, after global placement).
#
# Chain k runs from scan_in[k] to scan_out[k]. The core_clk flops are cut
# into vertical stripes of equal count, west to east; each chain goes south
# through the west half of its stripe and back north through the east half,
# since both scan ports sit on the north edge. Within a half, the flops of
# one clock gate (or of the ungated tree) are stitched in one run: a shift
# path between two gated branches sees their insertion difference, and
# mixing them made 2,118 of the block's 4,810 hold buffers
# (runs/scan_hold.rst). The axi_clk flops form one
# segment at the end of the chain whose stripe holds their centroid, behind a
# DLLx1 lockup latch on the last core_clk flop's clock. Chain lengths, axi_clk
# flops included, differ by one flop at most. SDFH has only QN, so every
# stage inverts. The RTL ties scan_out low; the tie is cut off here.
#
# Scan enable: a BUFx8 for each chain at its flops' centroid, driving a BUFx2
# for every 24 flops along the chain; repair_design sizes the rest.

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set db    [ord::get_db]
set band  [expr {round(1.08 * $dbu)}]

# Clock port behind a clock pin, through buffers, inverters and clock gates
proc clock_port {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver [$candidate getInst]
            }
        }
        if {$driver eq ""} {
            return ""
        }
        switch -glob -- [[$driver getMaster] getName] {
            ICG*    { set net [[$driver findITerm CLK] getNet] }
            BUF*    -
            INV*    -
            CKINV*  { set net [[$driver findITerm A] getNet] }
            default { return "" }
        }
    }
    return ""
}

# Clock gate behind a clock pin (through buffers and inverters), or the
# clock port's name for the ungated tree
proc clock_gate {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver [$candidate getInst]
            }
        }
        if {$driver eq ""} {
            return ""
        }
        switch -glob -- [[$driver getMaster] getName] {
            ICG*    { return [$driver getName] }
            BUF*    -
            INV*    -
            CKINV*  { set net [[$driver findITerm A] getNet] }
            default { return "" }
        }
    }
    return ""
}

# Serpentine order by clock gate: the gates' groups in order of their
# centroids along the half's direction, each group snaked on its own,
# starting alternately from the half's start and from the other end so
# that one group ends near where the next begins
proc snake_by_gate {items start band} {
    set groups [dict create]
    foreach item $items {
        dict lappend groups [clock_gate [[lindex $item 0] findITerm CLK]] $item
    }
    set keyed {}
    dict for {gate members} $groups {
        set y 0
        foreach item $members {
            set y [expr {$y + [lindex $item 2]}]
        }
        set y [expr {$y / [llength $members]}]
        lappend keyed [list [expr {$start eq "north" ? -$y : $y}] $members]
    }
    set ordered {}
    set direction $start
    set other [expr {$start eq "north" ? "south" : "north"}]
    foreach entry [lsort -integer -index 0 $keyed] {
        lappend ordered {*}[snake [lindex $entry 1] $direction $band]
        set direction [expr {$direction eq $start ? $other : $start}]
    }
    return $ordered
}

# Net on an output pin, created if the pin is open
proc output_net {inst pin} {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_$pin"]
        $iterm connect $net
    }
    return $net
}

# Buffer at the centroid of its loads' {inst x y} items, from net 'source'
proc place_buffer {master name items source} {
    set block [ord::get_db_block]
    set x 0
    set y 0
    foreach item $items {
        set x [expr {$x + [lindex $item 1]}]
        set y [expr {$y + [lindex $item 2]}]
    }
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    $buffer setLocation [expr {$x / [llength $items]}] [expr {$y / [llength $items]}]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $source
    return [output_net $buffer Y]
}

# Serpentine order: bands of 1.08 um from 'start' (north or south), x
# alternating from band to band
proc snake {items start band} {
    set keyed {}
    foreach item $items {
        lassign $item inst x y
        set row [expr {$y / $band}]
        if {$start eq "north"} {
            set row [expr {-$row}]
        }
        set along [expr {$row % 2 ? -$x : $x}]
        lappend keyed [list $row $along $item]
    }
    set ordered {}
    foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
        lappend ordered [lindex $entry 2]
    }
    return $ordered
}

# ----------------------------------------------------------------------------
# Scan flops by clock
# ----------------------------------------------------------------------------
set core_flops {}
set axi_flops  {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
        continue
    }
    set box  [$inst getBBox]
    set item [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    switch [clock_port [$inst findITerm CLK]] {
        core_clk { lappend core_flops $item }
        axi_clk  { lappend axi_flops $item }
        default  { utl::error FLW 906 "[$inst getName] is clocked by neither core_clk nor axi_clk." }
    }
}

set chains [llength [lsearch -all -glob [lmap bterm [$block getBTerms] {$bterm getName}] {scan_in*}]]
set total  [expr {[llength $core_flops] + [llength $axi_flops]}]
set core_flops [lsort -integer -index 1 $core_flops]

# Chain lengths; the axi_clk segment joins the stripe holding its centroid
set axi_x 0
foreach item $axi_flops {
    set axi_x [expr {$axi_x + [lindex $item 1]}]
}
set axi_x [expr {[llength $axi_flops] ? $axi_x / [llength $axi_flops] : 0}]
set axi_chain [expr {$chains - 1}]
for {set k 0} {$k < $chains} {incr k} {
    set last [expr {min([llength $core_flops], ($k + 1) * [llength $core_flops] / $chains) - 1}]
    if {$axi_x <= [lindex $core_flops $last 1]} {
        set axi_chain $k
        break
    }
}
set quotas {}
for {set k 0} {$k < $chains} {incr k} {
    set length [expr {$total / $chains + ($k < $total % $chains)}]
    if {$k == $axi_chain} {
        set length [expr {$length - [llength $axi_flops]}]
    }
    lappend quotas $length
}

# ----------------------------------------------------------------------------
# Stitch
# ----------------------------------------------------------------------------
set lockup_master [$db findMaster DLLx1_ASAP7_75t_L]
set report [open $::env(REPORTS_DIR)/uhuru_scan_chains.rpt w]
puts $report "# Generated by flow/scan_stitch.tcl after global placement"
puts $report [format "%-6s %8s %8s %8s %s" chain flops core_clk axi_clk lockup]

# Scan enable after the port's input buffer
set enable [[$block findBTerm scan_en] getNet]
foreach iterm [$enable getITerms] {
    if {[string match BUF* [[[$iterm getInst] getMaster] getName]]} {
        set enable [output_net [$iterm getInst] Y]
    }
}

set next 0
for {set k 0} {$k < $chains} {incr k} {
    set stripe [lrange $core_flops $next [expr {$next + [lindex $quotas $k] - 1}]]
    incr next [lindex $quotas $k]

    # Down the west half, up the east half
    set half  [expr {[llength $stripe] / 2}]
    set order [concat [snake_by_gate [lrange $stripe 0 [expr {$half - 1}]] north $band] \
        [snake_by_gate [lrange $stripe $half end] south $band]]

    # Source: the scan_in port's net, or its input buffer's output
    set source [[$block findBTerm "scan_in\[$k\]"] getNet]
    foreach iterm [$source getITerms] {
        if {[string match BUF* [[[$iterm getInst] getMaster] getName]]} {
            set source [output_net [$iterm getInst] Y]
        }
    }

    set lockup "-"
    set members $order
    foreach item $order {
        set inst [lindex $item 0]
        [$inst findITerm SI] connect $source
        set source [output_net $inst QN]
    }

    if {$k == $axi_chain && [llength $axi_flops]} {
        set last  [lindex $order end 0]
        set latch [odb::dbInst_create $block $lockup_master "scan_lockup_$k"]
        $latch setLocation {*}[$last getLocation]
        $latch setPlacementStatus PLACED
        [$latch findITerm D] connect $source
        [$latch findITerm CLK] connect [[$last findITerm CLK] getNet]
        set source [output_net $latch Q]
        set lockup [$latch getName]
        foreach item [snake $axi_flops north $band] {
            lappend members $item
            set inst [lindex $item 0]
            [$inst findITerm SI] connect $source
            set source [output_net $inst QN]
        }
    }

    # Scan enable tree of the chain
    set trunk [place_buffer BUFx8_ASAP7_75t_L "scan_enable_$k" $members $enable]
    for {set first 0} {$first < [llength $members]} {incr first 24} {
        set group [lrange $members $first [expr {$first + 23}]]
        set branch [place_buffer BUFx2_ASAP7_75t_L "scan_enable_${k}_[expr {$first / 24}]" $group $trunk]
        foreach item $group {
            [[lindex $item 0] findITerm SE] connect $branch
        }
    }

    # Sink: the scan_out port, or its output buffer's input, off its tie
    set port [$block findBTerm "scan_out\[$k\]"]
    set sink $port
    set tied [$port getNet]
    foreach iterm [$tied getITerms] {
        if {[$iterm isOutputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
            set sink [[$iterm getInst] findITerm A]
            set tied [$sink getNet]
        }
    }
    $sink disconnect
    $sink connect $source
    foreach iterm [$tied getITerms] {
        if {[$iterm isOutputSignal] && [string match TIE* [[[$iterm getInst] getMaster] getName]]} {
            if {[llength [$tied getITerms]] == 1 && [llength [$tied getBTerms]] == 0} {
                odb::dbInst_destroy [$iterm getInst]
                odb::dbNet_destroy $tied
            }
        }
    }

    set axi_count [expr {$k == $axi_chain ? [llength $axi_flops] : 0}]
    puts $report [format "%-6d %8d %8d %8d %s" $k [expr {[llength $order] + $axi_count}] \
        [llength $order] $axi_count $lockup]
}
close $report

# ----------------------------------------------------------------------------
# Port buffers
# ----------------------------------------------------------------------------
# The flow buffers ports before this hook, when scan_in is unread and
# scan_out tied, so each scan port gets its own BUFx2 at its pin here.
# scan_out's buffer drives only the port, so the last flop's functional
# loads see no extra delay. The nets between port and buffer are
# dont_touch, so that later repair cannot take the buffer out; the buffer
# itself stays free, since repair_design must be able to split the nets
# that it loads.
set core [$block getCoreArea]
set port_master [$db findMaster BUFx2_ASAP7_75t_L]
set port_buffers {}
for {set k 0} {$k < $chains} {incr k} {
    foreach direction {in out} {
        set bterm [$block findBTerm "scan_${direction}\[$k\]"]
        set net   [$bterm getNet]
        lassign [$bterm getFirstPinLocation] found x y
        set x [expr {max([$core xMin] + 2 * $dbu, min($x, [$core xMax] - 2 * $dbu))}]
        set y [expr {max([$core yMin] + 2 * $dbu, min($y, [$core yMax] - 2 * $dbu))}]
        set name   "port_buffer_scan_${direction}_$k"
        set buffer [odb::dbInst_create $block $port_master $name]
        set port_net [odb::dbNet_create $block "port_net_scan_${direction}_$k"]
        if {$direction eq "in"} {
            # Loads move behind the buffer; the port drives only its input
            foreach iterm [$net getITerms] {
                $iterm disconnect
                $iterm connect $port_net
            }
            [$buffer findITerm A] connect $net
            [$buffer findITerm Y] connect $port_net
        } else {
            $bterm disconnect
            $bterm connect $port_net
            [$buffer findITerm A] connect $net
            [$buffer findITerm Y] connect $port_net
        }
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        lappend port_buffers $name
    }
}

global_connect
for {set k 0} {$k < $chains} {incr k} {
    foreach direction {in out} {
        [[$block findBTerm "scan_${direction}\[$k\]"] getNet] setDoNotTouch 1
    }
}
utl::info FLW 908 "[llength $port_buffers] scan port buffers."
utl::info FLW 907 "Stitched $total scan flops into $chains chains; axi_clk segment on chain $axi_chain."

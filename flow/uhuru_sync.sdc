# ============================================================================
# uhuru_sync.sdc : clocks, modes and port budgets of uhuru_sync
# ============================================================================
# Units are ps and fF. SIGNOFF_MODE selects func or shift; without it the
# flow mode leaves scan_en free so that shift paths get hold repair too.

set mode flow
if {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
}

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------
# axi_clk is divided from core_clk's source with rising edges aligned, so the
# two are timed together: no clock groups and no false paths between them.

set core_period 1000
set axi_period  2000
if {$mode eq "shift"} {
    set core_period 10000
    set axi_period  10000
}

create_clock -name core_clk -period $core_period \
    -waveform [list 0 [expr {$core_period / 2}]] [get_ports core_clk]
create_clock -name axi_clk -period $axi_period \
    -waveform [list 0 [expr {$axi_period / 2}]] [get_ports axi_clk]

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# ----------------------------------------------------------------------------
# On-chip variation
# ----------------------------------------------------------------------------
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

# fakeram_256x64 has a single Liberty view for every corner, so it gets 10%.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x64]
set_timing_derate -late  -cell_delay 1.10 [get_lib_cells */fakeram_256x64]

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------
if {$mode eq "func"} {
    # Functional mode: scan shift is off.
    set_case_analysis 0 [get_ports scan_en]
} elseif {$mode eq "shift"} {
    # Scan shift mode: every scan flop takes SI and every clock gate is open.
    set_case_analysis 1 [get_ports scan_en]
}

# ----------------------------------------------------------------------------
# Port environment
# ----------------------------------------------------------------------------
# The hand-off timing views are written without the driver, since the
# abstract would count its delay into every arc (flow/views.tcl).
if {![info exists ::env(UHURU_VIEWS)]} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
}
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set axi_outside  [at_mean_arrival axi_clk]

# Flow mode only: every input's minimum delay is 18 ps below the budget's 0.
# With the fitted wire RC (flow/layer_rc.tcl), the flow's estimates of the
# signed-off 1.2 block overstated an input path's hold slack by up to 15.4 ps
# after the tree and 17.7 ps after global route, worst over both modes at SS
# and FF (runs/recovery/hold_margin_summary.txt). Sign-off modes keep the
# budget's 0.
set in_min 0
if {$mode eq "flow"} {
    set in_min -18
}

# CSI in, 400 ps outside
set csi_in_ports [get_ports {s_axis_tdata[*] s_axis_tuser[*] s_axis_tlast s_axis_tvalid}]
set_input_delay  {*}$core_outside -max 400 $csi_in_ports
set_input_delay  {*}$core_outside -min $in_min $csi_in_ports
set_output_delay {*}$core_outside -max 400 [get_ports s_axis_tready]
set_output_delay {*}$core_outside -min 0   [get_ports s_axis_tready]

# Corrected CSI and fit record, 520 ps outside
set dma_out_ports [get_ports {m_axis_tdata[*] m_axis_tuser[*] m_axis_tlast m_axis_tvalid m_fit_tdata[*] m_fit_tvalid}]
set dma_in_ports  [get_ports {m_axis_tready m_fit_tready}]
set_output_delay {*}$core_outside -max 520 $dma_out_ports
set_output_delay {*}$core_outside -min 0   $dma_out_ports
set_input_delay  {*}$core_outside -max 520 $dma_in_ports
set_input_delay  {*}$core_outside -min $in_min $dma_in_ports

# AXI4-Lite, 900 ps outside against axi_clk
set axil_in_ports  [get_ports {s_axil_awaddr[*] s_axil_awvalid s_axil_wdata[*] s_axil_wstrb[*] s_axil_wvalid s_axil_bready s_axil_araddr[*] s_axil_arvalid s_axil_rready}]
set axil_out_ports [get_ports {s_axil_awready s_axil_wready s_axil_bresp[*] s_axil_bvalid s_axil_arready s_axil_rdata[*] s_axil_rresp[*] s_axil_rvalid}]
set_input_delay  {*}$axi_outside -max 900 $axil_in_ports
set_input_delay  {*}$axi_outside -min $in_min $axil_in_ports
set_output_delay {*}$axi_outside -max 900 $axil_out_ports
set_output_delay {*}$axi_outside -min 0   $axil_out_ports

# Reset, 400 ps outside; both domains register it, core_clk sets the budget
set_input_delay {*}$core_outside -max 400 [get_ports rst_n]
set_input_delay {*}$core_outside -min $in_min [get_ports rst_n]

# Scan ports, 20% of the core_clk period outside (2000 ps in shift mode)
set scan_budget [expr {$core_period / 5}]
set_input_delay  {*}$core_outside -max $scan_budget [get_ports {scan_in[*]}]
set_input_delay  {*}$core_outside -min $in_min [get_ports {scan_in[*]}]
set_output_delay {*}$core_outside -max $scan_budget [get_ports {scan_out[*]}]
set_output_delay {*}$core_outside -min 0            [get_ports {scan_out[*]}]

# Scan enable is a constant in both sign-off modes; the flow leaves it free.
if {$mode eq "flow"} {
    set_input_delay {*}$core_outside -max 400 [get_ports scan_en]
    set_input_delay {*}$core_outside -min 0 [get_ports scan_en]

    # Flow mode only. Setup from scan_en and through the scan ports is taken
    # out at 1 ns, because these paths never run at 1 GHz: func mode holds
    # scan_en at 0, and shift mode times them at 10 ns. Hold stays, so the
    # flow still repairs the shift paths' hold.
    set_false_path -setup -from [get_ports {scan_en scan_in[*]}]
    set_false_path -setup -to [get_ports {scan_out[*]}]

    # Flow mode only. The seed-table address nets of u_solve/u_recip drove
    # about 84 pins each and broke the slew limit on sign-off's extraction
    # though not on the flow's; a fanout limit makes repair split them.
    set_max_fanout 40 [current_design]
}

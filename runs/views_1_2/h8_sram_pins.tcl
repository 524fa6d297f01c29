# ============================================================================
# h8_sram_pins.tcl : clock pins without a rising arrival, SRAMs apart
# ============================================================================
# Usage, from the repository root:
#   UHURU_VIEWS=build/views sta -exit runs/views_1_2/h8_sram_pins.tcl
# UHURU_VIEWS holds the 1.2 views (netlist and SPEF); the SDC is the 1.1
# shift SDC committed in runs/eco1/views.
set views [expr {[info exists ::env(UHURU_VIEWS)] ? $::env(UHURU_VIEWS) : "build/views"}]
set L $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {RVT LVT SLVT} {
  foreach g {AO INVBUF OA SEQ SIMPLE} {
    read_liberty [lindex [glob $L/asap7sc7p5t_${g}_${vt}_SS_nldm_2*.lib*] 0]
  }
}
read_liberty $L/fakeram_256x64.lib
read_verilog $views/uhuru_sync.v
link_design uhuru_sync
read_spef $views/uhuru_sync.spef
read_sdc runs/eco1/views/uhuru_sync_shift.sdc
set_propagated_clock [all_clocks]
set none 0; set n 0; set macro_none {}; set macros 0
foreach pin [all_registers -edge_triggered -clock_pins] {
  incr n
  set ref [get_property [$pin instance] ref_name]
  set is_macro [string match fakeram* $ref]
  if {$is_macro} { incr macros }
  set late [get_property $pin arrival_max_rise]
  if {$late eq "" || ![string is double -strict $late] || abs($late) > 1e6} {
    incr none
    if {$is_macro} { lappend macro_none [get_full_name $pin] }
  }
}
puts "SETTING A: $n clock pins ($macros SRAM), $none without rising arrival, of which [llength $macro_none] SRAM pins: $macro_none"

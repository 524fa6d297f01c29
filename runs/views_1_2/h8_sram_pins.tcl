# h8_sram_pins.tcl : count clock pins without a rising arrival under the 1.1 shift SDC, SRAMs apart
# Usage: sta -exit h8_sram_pins.tcl  (sdc_A.sdc: the 1.1 shift SDC; netlist and SPEF of the 1.2 views)
# Scratch script of runs/views_1_2.rst section 2, kept as run.
set L /opt/orfs/flow/platforms/asap7/lib/NLDM
foreach vt {RVT LVT SLVT} {
  foreach g {AO INVBUF OA SEQ SIMPLE} {
    read_liberty [lindex [glob $L/asap7sc7p5t_${g}_${vt}_SS_nldm_2*.lib*] 0]
  }
}
read_liberty $L/fakeram_256x64.lib
read_verilog /work/rel12/build/views/uhuru_sync.v
link_design uhuru_sync
read_spef /work/rel12/build/views/uhuru_sync.spef
read_sdc sdc_A.sdc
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

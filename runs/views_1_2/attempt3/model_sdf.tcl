# Scratch script of model attempt 3 (runs/views_1_2.rst section 5); not part of the flow.
set ::env(SIGNOFF_MODE) func
set ::env(UHURU_VIEWS)  1
set ::clock_tree_built  1
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb
read_sdc $::env(UHURU_SDC)
read_spef $::env(RESULTS_DIR)/6_final.spef
set_clock_latency -source 0 [all_clocks]
set dir /var/cache/uhuru_dev12/att3
report_checks -from [get_ports s_axis_tlast] -path_delay max -digits 1 -format end
write_sdf -digits 4 $dir/block.sdf
puts "ATT3 sdf written"
exec python3 $dir/scale_sdf.py $dir/block.sdf $dir/block_ocv.sdf
unset_timing_derate
read_sdf $dir/block_ocv.sdf
report_checks -from [get_ports s_axis_tlast] -path_delay max -digits 1 -format end
report_checks -from [get_ports s_axis_tlast] -path_delay max -digits 1
write_timing_model -scene slow $dir/model_ocv_func_slow.lib
puts "ATT3 model written"

# cfr_top detailed route and extraction
source $::env(FLOW_DIR)/lib/stage.tcl
source $flow_dir/$level/partition_views.tcl

set ::clock_tree_built 1
open_top_stage 5_1_global_route $analysis_corners
set_routing_layers -signal $signal_layers -clock $clock_layers

# The port registers' clock feeds are all in place from the global-route
# stage, which balanced them on its own parasitics. The global route is
# run again for the router's guides.
dict for {layer adjustment} $routing_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
pin_access
global_route -congestion_report_file $report_dir/5_congestion_route.rpt

# detailed route
set_thread_count $::env(NUM_THREADS)
detailed_route -output_drc $report_dir/5_route_drc.rpt -verbose 1
check_antennas -report_file $report_dir/5_route_antennas.txt

# The database is written before extraction, which drops the router's
# patches.
save_stage 5_route

# timing on extracted parasitics, one SPEF read for each corner
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $level_dir/5_route.spef
set read_parasitics {}
foreach corner $analysis_corners {
  append read_parasitics "read_spef -corner $corner $level_dir/5_route.spef\n"
}
# The SDC's port budgets take the register nearest the mean arrival as
# they are read, so the parasitics are read first as well.
eval $read_parasitics
report_stage 5_route [list $signoff_period $repair_period] $read_parasitics

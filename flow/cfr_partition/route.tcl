# cfr_partition detailed route and extraction
source $::env(FLOW_DIR)/lib/stage.tcl

set ::clock_tree_built 1
open_stage_corners 5_1_global_route $analysis_corners
set_routing_layers -signal $signal_layers -clock $clock_layers

# detailed route
set_thread_count $::env(NUM_THREADS)
detailed_route -output_drc $report_dir/5_route_drc.rpt -verbose 1
check_antennas -report_file $report_dir/5_route_antennas.txt

# The database is written before extraction, which drops the router's
# patches.
save_stage 5_route

# timing on extracted parasitics
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $level_dir/5_route.spef

# The kit has one rule set, so every corner reads the same SPEF. Read once
# without a corner, it left the fast corner's hold a few ps off.
set read_parasitics {}
foreach corner $analysis_corners {
  append read_parasitics "read_spef -corner $corner $level_dir/5_route.spef\n"
}
report_stage 5_route [list $signoff_period $repair_period] $read_parasitics

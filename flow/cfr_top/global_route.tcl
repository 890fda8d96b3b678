# cfr_top global route and repair on its parasitics
source $::env(FLOW_DIR)/lib/stage.tcl
source $flow_dir/$level/partition_views.tcl
source $flow_dir/$level/constrained.tcl
source $flow_dir/$level/hold.tcl

set ::clock_tree_built 1
open_top_stage 4_cts $analysis_corners
set_flow_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers
dict for {layer adjustment} $routing_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
set block [ord::get_db_block]
set cells_before [llength [std_cells]]

# global route
pin_access
global_route -congestion_report_file $report_dir/5_congestion.rpt -verbose
estimate_parasitics -global_routing
report_stage 5_1_global_route [list $signoff_period $repair_period] {estimate_parasitics -global_routing}

# Repair on global-route parasitics. Moved cells get their routes again
# after each legalization.
read_constraints $repair_period
estimate_parasitics -global_routing
repair_design
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $report_dir/5_congestion_repair_design.rpt

# Setup repair on global-route parasitics is left out. One pass over the
# 1,253 failing endpoints had not ended after 25 minutes, nor one held to
# 1,000 moves after 7, where the clock-tree stage's pass took 3.
estimate_parasitics -global_routing
repair_top_hold

# design rules once more after timing repair, as in the partition
repair_design
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $report_dir/5_congestion_repair_timing.rpt

read_constraints
check_top_constrained
report_stage 5_2_global_route_repaired [list $signoff_period $repair_period] {estimate_parasitics -global_routing}
puts "cells: $cells_before after the tree, [llength [std_cells]] after global-route repair"
check_macros
global_connect
check_supplies
save_stage 5_1_global_route

# cfr_partition placement: global placement, scan chains, repair, legalization
source $::env(FLOW_DIR)/lib/stage.tcl
source $flow_dir/lib/scan.tcl

open_stage 2_floorplan
set_flow_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers 0.25

# Port buffers first, so that the placer times port nets as repair will
# build them.
buffer_ports

# global placement
global_placement -timing_driven -routability_driven -density $place_density \
  -pad_left 1 -pad_right 1

# Chains by location, now that the flops have their places
set chains [stitch_scan_chains $scan_chains]
write_report scan_chains.txt [join $chains \n]\n
save_stage 3_1_global_place

# Repair to the ECO period, so that the base build keeps the 39 ps between
# the two periods as margin.
read_constraints $repair_period
estimate_parasitics -placement
repair_design
repair_timing -setup

# legalization
detailed_placement
optimize_mirroring
global_connect
check_macros
check_supplies

read_constraints
check_constrained
report_stage 3_place [list $signoff_period $repair_period]

save_stage 3_place
write_def $level_dir/3_place.def

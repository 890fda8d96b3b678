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

# Sign-off wants a buffer at every port that switches. The chain ends were
# joined after buffer_ports, and repair_design removes buffers that it did
# not insert itself, so each port's buffer is checked here. The net between
# port and buffer is kept from repair with dont_touch, which keeps the
# buffer and leaves the net on its other side to repair.
set block [ord::get_db_block]
set buffer_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
set added 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getSigType] in {POWER GROUND} || [$bterm getName] eq "clk" || $net eq "NULL"} continue
  set iterms [$net getITerms]
  if {![llength $iterms]} continue

  # an input's buffer is the only load of its net, an output's the only driver
  set inst [[lindex $iterms 0] getInst]
  if {[llength $iterms] == 1 && [$net getBTermCount] == 1 && [string match BUF* [[$inst getMaster] getName]]} {
    $net setDoNotTouch 1
    continue
  }

  set name [string map {[ _ ] _} [$bterm getName]]
  set inner [odb::dbNet_create $block "${name}_port_net"]
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $inner
  }
  set inst [odb::dbInst_create $block $buffer_master "${name}_port_buffer"]
  if {[$bterm getIoType] eq "INPUT"} {
    [$inst findITerm A] connect $net
    [$inst findITerm Y] connect $inner
  } else {
    [$inst findITerm A] connect $inner
    [$inst findITerm Y] connect $net
  }
  set box [$bterm getBBox]
  $inst setLocation [$box xMin] [$box yMin]
  $inst setPlacementStatus PLACED
  $net setDoNotTouch 1
  incr added
}
puts "port buffers added: $added"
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

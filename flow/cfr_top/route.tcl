# cfr_top detailed route and extraction
source $::env(FLOW_DIR)/lib/stage.tcl
source $flow_dir/$level/partition_views.tcl

set ::clock_tree_built 1
open_top_stage 5_1_global_route $analysis_corners
set_routing_layers -signal $signal_layers -clock $clock_layers

# The partitions' M6 pins stand on their east edge, inside an abstract
# that blocks M6 over the whole outline. In r19 and r20 the router landed
# a V6 via from M7 on the west end of one such pin
# (u_partition_1/ctl_wdata), and the via's M6 enclosure reached past the
# pin into the blockage: a short that 64 passes and the route ECO's new
# route kept. M7 over each M6 pin, 64 nm around it and inside the
# outline, is blocked, so that those pins are reached on M6 from the
# channel, as the M4 pins already are (M5 over the partition is blocked).
proc block_pin_via_blockages {pin_layer cover_layer margin_um} {
  set block [ord::get_db_block]
  set cover [[[ord::get_db] getTech] findLayer $cover_layer]
  set margin [expr {round($margin_um * [$block getDbUnitsPerMicron])}]
  set count 0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set outline [$inst getBBox]
    foreach iterm [$inst getITerms] {
      set on_layer 0
      foreach mpin [[$iterm getMTerm] getMPins] {
        foreach box [$mpin getGeometry] {
          if {[[$box getTechLayer] getName] eq $pin_layer} {
            set on_layer 1
          }
        }
      }
      if {!$on_layer} continue
      set pin [$iterm getBBox]
      odb::dbObstruction_create $block $cover \
        [expr {max([$pin xMin] - $margin, [$outline xMin])}] [expr {max([$pin yMin] - $margin, [$outline yMin])}] \
        [expr {min([$pin xMax] + $margin, [$outline xMax])}] [expr {min([$pin yMax] + $margin, [$outline yMax])}]
      incr count
    }
  }
  if {!$count} {
    fail "no $pin_layer pins on the partitions"
  }
  return $count
}
puts "route: M7 blocked over [block_pin_via_blockages M6 M7 0.064] partition M6 pins"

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

# cfr_partition clock tree: tree, SRAM clocks, repair at both corners
source $::env(FLOW_DIR)/lib/stage.tcl
source $flow_dir/lib/repair.tcl

open_stage_corners 3_place $analysis_corners
set_flow_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers
set_wire_rc -clock -layer $clock_wire_layer
set block [ord::get_db_block]
set cells_before [llength [std_cells]]

# The tree builder would give the SRAMs a macro tree of their own, clocked
# well ahead of the flops around them. Their clock pins are taken off the
# net here and hung on the register tree once it is built.
set sram_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    set pin [sta::find_pin [$inst getName]/[[$iterm getMTerm] getName]]
    if {$pin eq "NULL" || ![sta::is_clock $pin]} continue
    set net [$iterm getNet]
    set registers {}
    foreach sink [$net getITerms] {
      set master [[$sink getInst] getMaster]
      if {[$sink isInputSignal] && [$master isSequential] && ![$master isBlock] &&
          ![string match ICG* [$master getName]]} {
        lappend registers $sink
      }
    }
    if {![llength $registers]} {
      fail "no register shares the clock of [$inst getName]/[[$iterm getMTerm] getName]"
    }
    lappend sram_clocks $iterm $registers
    $iterm disconnect
  }
}

# tree
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer \
  -sink_clustering_enable -repair_clock_nets
detailed_placement

# Each SRAM gets a twin of the leaf buffer of the nearest register on its
# old net, driven from that leaf buffer's input, so that the leaves keep
# the loads that the tree was balanced for.
set sram_buffers {}
set hung {}
set index 0
foreach {iterm registers} $sram_clocks {
  set inst [$iterm getInst]
  if {[dict exists $sram_buffers [$inst getName]]} {
    $iterm connect [dict get $sram_buffers [$inst getName]]
    continue
  }
  lassign [$iterm getAvgXY] found x y
  set nearest ""
  set best 0
  foreach sink $registers {
    lassign [$sink getAvgXY] found sink_x sink_y
    set distance [expr {abs($sink_x - $x) + abs($sink_y - $y)}]
    if {$nearest eq "" || $distance < $best} {
      set nearest $sink
      set best $distance
    }
  }
  set leaf [[$nearest getNet] getFirstOutput]
  set leaf_buffer [$leaf getInst]
  set parent [[$leaf_buffer findITerm A] getNet]

  # Placed at the pin, the buffer landed at the end of a row cut by the
  # macro's halo and gave the partition's worst IR drop (3.9 mV, r09), so
  # it stands two strap pitches further into the core.
  set step [expr {round(10.8 * [$block getDbUnitsPerMicron])}]
  set core [$block getCoreArea]
  set x [expr {$x > ([$core xMin] + [$core xMax]) / 2 ? $x - $step : $x + $step}]

  set buffer [odb::dbInst_create $block [$leaf_buffer getMaster] clkbuf_sram_$index]
  set net [odb::dbNet_create $block clknet_sram_$index]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $parent
  [$buffer findITerm Y] connect $net
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  $iterm connect $net
  dict set sram_buffers [$inst getName] $net
  lappend hung "[$inst getName] on [$net getName], beside leaf [$leaf_buffer getName] of\
    [[$nearest getInst] getName], [format %.1f [expr {double($best) / [$block getDbUnitsPerMicron]}]] um"
  incr index
}
global_connect
detailed_placement
write_report 4_cts_sram_clocks.txt [join $hung \n]\n

# Port budgets now count from the tree's mean arrival.
set ::clock_tree_built 1
read_constraints $repair_period
estimate_parasitics -placement

# Port registers far from the mean clock arrival get a clock feed of their
# own, ahead of repair, so that hold is repaired with the feeds in place.
# A BUFx4 feed drove its 140 um of wire at 102 ps of slew at the register
# (r08), over the kit's 60 ps for clock pins, so the feeds are BUFx12; one
# BUFx12 that drove 145 um still gave 186 ps once routed (r09), so no driver
# of a feed drives more than 60 um, and a feed may start up to 150 ps ahead
# of the mean to leave room for the longer chains.
source $flow_dir/lib/clocks.tcl
set feeds [balance_port_registers clk 30 BUFx12_ASAP7_75t_L 10 150 60]
write_report 4_cts_port_clocks.txt [join $feeds \n]\n
repair_design
repair_timing -setup
repair_hold $hold_margin $port_hold_margin $repair_period

# legalization
detailed_placement
optimize_mirroring
global_connect
check_macros
check_supplies

# reports
read_constraints
estimate_parasitics -placement
check_constrained
sta::redirect_string_begin
foreach corner $analysis_corners {
  puts "== $corner"
  report_clock_skew -setup -scenes $corner -digits 1
  report_clock_skew -hold -scenes $corner -digits 1
  report_clock_latency -scenes $corner -digits 1
}
report_cts
write_report 4_cts_clock.txt [sta::redirect_string_end]
report_stage 4_cts [list $signoff_period $repair_period]
puts "cells: $cells_before before the tree, [llength [std_cells]] after repair"

save_stage 4_cts

# cfr_top global route and repair on its parasitics
source $::env(FLOW_DIR)/lib/stage.tcl
source $flow_dir/$level/partition_views.tcl
source $flow_dir/$level/constrained.tcl
source $flow_dir/$level/hold.tcl

set ::clock_tree_built 1
open_top_stage 4_cts $analysis_corners
source $flow_dir/lib/clocks.tcl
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

# Clock arrival of one register at each corner, in seconds
proc register_arrival {inst clock} {
  set pin [sta::find_pin [$inst getName]/CLK]
  set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  if {![dict exists $times $clock]} {
    fail "no arrival of $clock at [$inst getName]"
  }
  return [dict get $times $clock]
}

# Port registers against the mean on global-route parasitics. The tree
# stage balanced them on M5 estimates, and on the routed r10 clock they
# had moved by up to 100 ps. Each leaf's registers outside the window get
# a feed as at the tree stage, but every candidate is timed on placement
# estimates plus what global routing added to each register's offset, so
# that no trial needs a route. The chosen feeds are then routed
# incrementally. Returns one line a leaf.
proc routed_port_feeds {clock window_ps buffer max_span_um} {
  global clock_wire_layer report_dir
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set master [[ord::get_db] findMaster $buffer]
  set max_span [expr {round($max_span_um * $dbu)}]

  # new feeds are numbered on from the tree stage's
  set ::port_clock_index 0
  foreach inst [$block getInsts] {
    if {[regexp {^clkbuf_port_(\d+)$} [$inst getName] -> index] && $index > $::port_clock_index} {
      set ::port_clock_index $index
    }
  }

  estimate_parasitics -global_routing
  lassign [register_offsets $clock] routed
  set_wire_rc -clock -layer $clock_wire_layer
  estimate_parasitics -placement
  lassign [register_offsets $clock] placed means

  # Each trial re-times the whole top, about half a minute. Registers at
  # most a few ps outside the window are mostly ones for which the tree
  # stage found no better feed, and in r13 trying them all again ran for
  # over an hour, so they are left as they are.
  set groups {}
  set left 0
  dict for {name dir} [port_registers] {
    if {![dict exists $routed $name]} continue
    set offset [worst_offset [dict get $routed $name]]
    if {abs($offset) <= $window_ps} continue
    if {abs($offset) <= $window_ps + $::port_feed_slack} {
      incr left
      continue
    }
    set inst [$block findInst $name]
    set leaf [[$inst findITerm CLK] getNet]
    dict lappend groups [list [$leaf getName] [expr {$offset > 0}]] $inst
  }

  set plans {}
  set lines [list [format "%d registers at most %.1f ps outside the window, left" $left $::port_feed_slack]]
  dict for {key insts} $groups {
    lassign $key leaf_name late
    set leaf [$block findNet $leaf_name]
    set pins [lmap inst $insts {$inst findITerm CLK}]
    set x 0
    set y 0
    set before 0.0
    set bias {}
    foreach inst $insts {
      set name [$inst getName]
      lassign [$inst getLocation] inst_x inst_y
      incr x $inst_x
      incr y $inst_y
      dict for {corner offset} [dict get $routed $name] {
        dict set bias $name $corner [expr {$offset - [dict get $placed $name $corner]}]
        if {abs($offset) > abs($before)} { set before $offset }
      }
    }
    set x [expr {$x / [llength $insts]}]
    set y [expr {$y / [llength $insts]}]

    # late registers take a feed from an ancestor of their leaf, early
    # ones from the leaf itself
    set feeds {}
    if {!$late} {
      lappend feeds $leaf
    } else {
      set net $leaf
      while {1} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} break
        set net [[[$driver getInst] findITerm A] getNet]
        if {$net eq "NULL"} break
        lappend feeds $net
      }
    }

    set best {}
    set best_offset $before
    foreach feed $feeds {
      set driver [$feed getFirstOutput]
      if {$driver eq "NULL"} continue
      set pin [sta::find_pin [[$driver getInst] getName]/[[$driver getMTerm] getName]]
      if {$pin eq "NULL" || $pin eq ""} continue
      set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
      if {![dict exists $times $clock]} continue
      set room 1
      dict for {corner time} [dict get $times $clock] {
        set lead [expr {([dict get $means $corner] - $time) * 1e12}]
        if {$lead < 0 || $lead > 200} { set room 0 }
      }
      if {!$room} continue
      lassign [[$driver getInst] getLocation] feed_x feed_y
      foreach {count layout} {1 driver 1 even 2 driver 2 even 3 driver 3 even 4 driver 4 even} {
        if {[chain_span $count $layout $feed_x $feed_y $x $y $insts] > $max_span} continue
        lassign [clock_chain $master $feed $count $feed_x $feed_y $x $y $layout] chain end
        move_clock_pins $pins $end
        estimate_parasitics -placement
        sta::worst_slack_cmd max
        set offset 0.0
        foreach inst $insts {
          dict for {corner time} [register_arrival $inst $clock] {
            set value [expr {($time - [dict get $means $corner]) * 1e12 + [dict get $bias [$inst getName] $corner]}]
            if {abs($value) > abs($offset)} { set offset $value }
          }
        }
        move_clock_pins $pins $leaf
        remove_clock_chain $chain
        if {abs($offset) < abs($best_offset)} {
          set best [list $feed $count $feed_x $feed_y $layout]
          set best_offset $offset
        }
        if {abs($offset) <= $window_ps / 2.0} break
      }
      if {abs($best_offset) <= $window_ps / 2.0} break
    }
    if {![llength $best]} {
      lappend lines [format "%d registers on %s at %+.1f ps: no better feed, left" [llength $insts] $leaf_name $before]
      continue
    }
    lassign $best feed count feed_x feed_y layout
    lappend plans [list $pins $feed $count $feed_x $feed_y $x $y $layout]
    lappend lines [format "%d registers on %s from %+.1f to %+.1f ps (predicted): %d buffers (%s) from %s" \
      [llength $insts] $leaf_name $before $best_offset $count $layout [$feed getName]]
  }

  # An incremental route with nothing new still moves the clock nets by
  # up to 20 ps, so it runs only for new feeds.
  if {![llength $plans]} {
    estimate_parasitics -global_routing
    return $lines
  }
  global_route -start_incremental
  foreach plan $plans {
    lassign $plan pins feed count feed_x feed_y x y layout
    lassign [clock_chain $master $feed $count $feed_x $feed_y $x $y $layout] chain end
    move_clock_pins $pins $end
  }
  detailed_placement
  global_route -end_incremental -congestion_report_file $report_dir/5_congestion_port_feeds.rpt
  estimate_parasitics -global_routing
  return $lines
}

# Clock balance on global-route parasitics, before and after the feeds
proc routed_balance {title} {
  global analysis_corners port_clock_window
  estimate_parasitics -global_routing
  lassign [partition_clock_balance clk $analysis_corners] balance_lines worst_partition
  lassign [port_register_report clk $port_clock_window] worst_port outside
  set lines [list $title "partition registers against the top's mean arrival, ps" {*}$balance_lines]
  lappend lines [format "port registers: worst offset %+.1f ps, %d outside %d ps" $worst_port [llength $outside] \
    $port_clock_window] {*}$outside ""
  return $lines
}

# Routed feeds are not tried for now. Each trial re-times the whole top,
# about half a minute, and in r13 505 port registers lay outside the window
# at global route, so the search ran for hours. The offsets stay as the
# tree stage left them, and the routed check reports them.
set port_feed_slack 3.0
set routed_feeds 0
set balance [routed_balance "global route"]
if {$routed_feeds} {
  set feeds [routed_port_feeds clk $port_clock_window $port_feed_buffer $port_feed_span]
  lappend balance {*}[routed_balance "after the feeds"] "feeds" {*}$feeds
  puts [join [lrange $feeds 0 40] \n]
}
write_report 5_1_balance.txt [join $balance \n]\n

# Repair on global-route parasitics. Moved cells get their routes again
# after each legalization.
# Slew and capacitance with a margin, since r14's extracted wires put 50
# pins over the 320 ps limit that global-route estimates had met.
read_constraints $repair_period
estimate_parasitics -global_routing
repair_design -slew_margin $design_slew_margin -cap_margin $design_cap_margin
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $report_dir/5_congestion_repair_design.rpt

# Setup repair on global-route parasitics is left out. One pass over the
# 1,253 failing endpoints had not ended after 25 minutes, nor one held to
# 1,000 moves after 7, where the clock-tree stage's pass took 3.
#
# Hold is repaired against setup at the sign-off period. At the repair
# period r17's passes stopped with RSZ-0064 (210 and 2,626 buffers, the
# fast corner at -8.2 ps with the 10 ps margin still to meet, -25.6 ps
# after the stage), since the up-converter input paths have too little
# setup slack there for the buffers; r18's sign-off then missed hold by
# 17.0 ps at FF and 6.2 ps at TT on them. The register inputs that the
# passes leave get a delay cell each (hold_ladder), with ladder_setup_margin
# ps of setup slack left at the sign-off period: r17's global-route
# estimates read the worst setup slack at 980 ps as -32.0 ps, its
# extracted route as -3.6 ps.
estimate_parasitics -global_routing
read_constraints $signoff_period
estimate_parasitics -global_routing
repair_top_hold
repair_top_hold $hold_topup_cells
lassign [hold_ladder $hold_margin $ladder_setup_margin grt_hold] ladder_ends ladder_added ladder_removed ladder_short
write_report 5_1_hold_ladder.txt [join [list \
  "hold ladder at $signoff_period ps: $ladder_ends register inputs under $hold_margin ps after repair_timing," \
  "$ladder_added delay cells added, $ladder_removed taken out again, [llength $ladder_short] still under" \
  {*}$ladder_short] \n]\n
read_constraints $repair_period

# design rules once more after timing repair, as in the partition
repair_design -slew_margin $design_slew_margin -cap_margin $design_cap_margin
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $report_dir/5_congestion_repair_timing.rpt

# The SDC's port budgets take the register nearest the mean arrival as
# they are read, so the parasitics come first.
estimate_parasitics -global_routing
read_constraints
check_top_constrained
report_stage 5_2_global_route_repaired [list $signoff_period $repair_period] {estimate_parasitics -global_routing}
puts "cells: $cells_before after the tree, [llength [std_cells]] after global-route repair"
check_macros
global_connect
check_supplies
save_stage 5_1_global_route

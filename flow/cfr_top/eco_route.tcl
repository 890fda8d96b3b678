# cfr_top hold, slew and short ECO on the swapped database: delay cells
# where the flavour swaps left a hold miss, a buffer on each net that
# breaks the slew limit on extracted parasitics, and the nets of the route
# stage's remaining violations, all routed incrementally.
#
# r19's swaps left hold at FF at -15.1 ps on 811 register inputs (784
# up-converter data inputs, 25 valid inputs, 2 scan hops between DPD
# output groups). The routed tree clocks the west half's up-converter
# input registers 10 to 20 ps after the mean at FF, where the tree stage
# put them 12 ps before it, so their window between hold at FF and setup
# at SS is narrow: the median failing input had 21 ps of setup slack at
# 0.980 ns. A delay cell costs about 2.3 times its FF delay at SS, so
# about 764 of the 811 can meet hold this way, each with the cell from a
# ladder that meets the margin with the most setup slack left. Only
# flavour swaps serve without new routing, and they are spent.
#
# Every cell that was there stays as it is and where it is: cells are
# only added, and the old cells are locked during legalization, so only
# the new ones move, and only the nets on them are routed again.
source $::env(FLOW_DIR)/lib/stage.tcl
source $flow_dir/$level/partition_views.tcl
source $flow_dir/$level/constrained.tcl
source $flow_dir/lib/clocks.tcl
source $flow_dir/$level/hold.tcl

# Free intervals of each row: every other instance's box and every hard
# blockage is occupied. Each new cell goes to the nearest site-aligned spot,
# within max_rows rows of where it is, that leaves gap_sites free sites on
# both sides. Returns the number of cells moved and the longest move in um.
proc gap_legalize {new_insts gap_sites max_rows} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  # rows by their lower edge; a row line may be split into segments
  set lines {}
  set height 0
  foreach row [$block getRows] {
    set box [$row getBBox]
    set row_height [expr {[$box yMax] - [$box yMin]}]
    if {$height && $row_height != $height} {
      fail "ECO route: rows of unequal height"
    }
    set height $row_height
    dict lappend lines [$box yMin] [list [$box xMin] [$box xMax] [[$row getSite] getWidth] [$row getOrient]]
  }
  set ys [lsort -integer [dict keys $lines]]
  set y_first [lindex $ys 0]
  set count [expr {([lindex $ys end] - $y_first) / $height + 1}]
  set is_new {}
  foreach inst $new_insts {
    dict set is_new [$inst getName] 1
  }
  set occupied [lrepeat $count {}]
  set boxes {}
  foreach inst [$block getInsts] {
    if {[dict exists $is_new [$inst getName]]} continue
    set box [$inst getBBox]
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} continue
    set box [$blockage getBBox]
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    set first [expr {max(0, ($y0 - $y_first) / $height)}]
    set last [expr {min($count - 1, ($y1 - 1 - $y_first) / $height)}]
    for {set index $first} {$index <= $last} {incr index} {
      lset occupied $index [concat [lindex $occupied $index] [list [list $x0 $x1]]]
    }
  }
  set moved 0
  set worst 0
  foreach inst $new_insts {
    lassign [$inst getLocation] tx ty
    set width [[$inst getMaster] getWidth]
    set home [expr {($ty - $y_first) / $height}]
    set best {}
    for {set step 0} {$step <= $max_rows} {incr step} {
      foreach index [lsort -unique [list [expr {$home - $step}] [expr {$home + $step}]]] {
        if {$index < 0 || $index >= $count} continue
        set ry [expr {$y_first + $index * $height}]
        if {![dict exists $lines $ry]} continue
        set dy [expr {abs($ry - $ty)}]
        if {[llength $best] && $dy >= [lindex $best 0]} continue
        set spans [lsort -integer -index 0 [lindex $occupied $index]]
        foreach segment [dict get $lines $ry] {
          lassign $segment rx0 rx1 site orient
          set gap [expr {$gap_sites * $site}]
          set start $rx0
          foreach span [concat $spans [list [list $rx1 $rx1]]] {
            lassign $span s0 s1
            if {$s1 <= $start} continue
            set s0 [expr {min($s0, $rx1)}]
            # free from start to s0; a segment's ends need no gap
            set low [expr {$start == $rx0 ? $rx0 : $start + $gap}]
            set high [expr {$s0 == $rx1 ? $rx1 - $width : $s0 - $gap - $width}]
            set low [expr {$rx0 + (($low - $rx0 + $site - 1) / $site) * $site}]
            set high [expr {$rx0 + (($high - $rx0) / $site) * $site}]
            if {$high >= $low} {
              set x [expr {min(max($tx, $low), $high)}]
              set x [expr {$rx0 + (($x - $rx0) / $site) * $site}]
              if {$x < $low} { set x $low }
              set cost [expr {abs($x - $tx) + $dy}]
              if {![llength $best] || $cost < [lindex $best 0]} {
                set best [list $cost $x $ry $orient $index]
              }
            }
            set start [expr {max($start, $s1)}]
            if {$start >= $rx1} break
          }
        }
      }
      if {[llength $best] && [lindex $best 0] <= ($step + 1) * $height} break
    }
    if {![llength $best]} {
      fail "ECO route: no spot with free sites for [$inst getName]"
    }
    lassign $best cost x y orient index
    if {$x != $tx || $y != $ty} {
      incr moved
      set worst [expr {max($worst, $cost)}]
    }
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    lset occupied $index [concat [lindex $occupied $index] [list [list $x [expr {$x + $width}]]]]
  }
  return [list $moved [expr {double($worst) / $dbu}]]
}

set eco_corners {slow typical fast}
# hold margin at every corner and setup margin at SS, in ps, at the
# sign-off period. The flow's reference register lies 1.1 ps before
# sign-off's at FF and 2.0 ps after it at SS (r19), both on the safe side.
set eco_hold_margin 2.0
set eco_setup_margin 1.5
set eco_slew_buffer BUFx4_ASAP7_75t_L
# detailed routing runs again after a DRT-1231 stop at most this often
set eco_route_attempts 4
set ::clock_tree_built 1

# Delay cells one register input at a time, on D and on the scan input
# SI, as hold_ladder does at global route for D alone (the global-route
# stage keeps its own copy, so that its inputs stay as they are).
proc eco_hold_ladder {hold_margin setup_margin prefix pin_names {max_stages 3}} {
  global hold_ladder_cells dont_use
  set block [ord::get_db_block]
  set masters {}
  foreach name $hold_ladder_cells {
    set master [[ord::get_db] findMaster $name]
    if {$master eq "NULL"} {
      fail "ECO route: no master $name"
    }
    lappend masters $master
  }
  set old_insts {}
  foreach inst [$block getInsts] {
    dict set old_insts [$inst getName] 1
  }
  set ends {}
  foreach path [find_timing_paths -path_delay min -group_path_count 20000 -endpoint_path_count 1 \
      -slack_max [expr {$hold_margin - 0.01}]] {
    set pin [get_property $path endpoint]
    if {[get_property $pin direction] ne "input"} continue
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL" || $iterm eq ""} continue
    if {[[[$iterm getInst] getMaster] isBlock] || [[$iterm getMTerm] getName] ni $pin_names} continue
    lappend ends [get_full_name $pin]
  }
  unset_dont_use [get_lib_cells [lmap name $hold_ladder_cells {string cat */ $name}]]
  set index 0
  set added 0
  set removed 0
  set short {}
  set done 0
  foreach name $ends {
    if {[incr done] % 100 == 0} {
      puts "ECO route: $done of [llength $ends] register inputs, $added delay cells"
    }
    for {set stage 0} {$stage < $max_stages} {incr stage} {
      lassign [d_pin_slacks $name] hold setup
      if {$hold >= $hold_margin} break
      set pin [sta::find_pin $name]
      set iterm [sta::sta_to_db_pin $pin]
      lassign [$iterm getAvgXY] ok px py
      insert_buffer -buffer_cell [lindex $hold_ladder_cells 0] -net [get_nets -of_objects $pin] -load_pins $pin \
        -buffer_name ${prefix}_$index
      set buffer [[$iterm getNet] getFirstOutput]
      if {$buffer eq "NULL" || [dict exists $old_insts [[$buffer getInst] getName]]} {
        fail "ECO route: no delay cell was inserted before $name"
      }
      set buffer [$buffer getInst]
      $buffer setLocation [expr {round($px)}] [expr {round($py)}]
      $buffer setPlacementStatus PLACED
      incr index
      set best ""
      set best_key {}
      foreach master $masters {
        $buffer swapMaster $master
        lassign [d_pin_slacks $name] try_hold try_setup
        if {$try_setup < $setup_margin} continue
        set met [expr {$try_hold >= $hold_margin}]
        set key [list $met [expr {$met ? $try_setup : $try_hold}]]
        if {$best eq "" || [lindex $key 0] > [lindex $best_key 0] ||
            ([lindex $key 0] == [lindex $best_key 0] && [lindex $key 1] > [lindex $best_key 1])} {
          set best $master
          set best_key $key
        }
      }
      if {$best eq ""} {
        set in_net [[$buffer findITerm A] getNet]
        set out_net [[$buffer findITerm Y] getNet]
        $iterm disconnect
        $iterm connect $in_net
        odb::dbInst_destroy $buffer
        odb::dbNet_destroy $out_net
        incr removed
        break
      }
      $buffer swapMaster $best
      incr added
      if {[lindex $best_key 0]} break
    }
    lassign [d_pin_slacks $name] hold setup
    if {$hold < $hold_margin} {
      lappend short [format "%s hold %.1f setup %.1f" $name $hold $setup]
    }
  }
  set_flow_dont_use $dont_use
  puts "ECO route: [llength $ends] register inputs under $hold_margin ps, $added delay cells added,\
    $removed taken out again, [llength $short] still under"
  return [list [llength $ends] $added $removed $short]
}

# Delay cells already on a failing path change size first: each buffer or
# hold cell on the worst hold path to a register input under the margin
# may take any master of the ladder, and the change that meets the margin
# with the most setup slack (or else gains the most hold with setup held)
# is kept, up to max_changes a path. This gives finer steps than a new
# cell, whose smallest delay costs about 20 ps of setup at SS. Returns the
# endpoints tried and the instances changed.
proc eco_path_resize {hold_margin setup_margin pin_names {max_changes 2}} {
  global hold_ladder_cells dont_use
  set block [ord::get_db_block]
  set masters {}
  foreach name $hold_ladder_cells {
    dict set masters $name [[ord::get_db] findMaster $name]
  }
  set paths {}
  foreach path [find_timing_paths -path_delay min -group_path_count 20000 -endpoint_path_count 1 \
      -slack_max [expr {$hold_margin - 0.01}]] {
    set pin [get_property $path endpoint]
    if {[get_property $pin direction] ne "input"} continue
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL" || $iterm eq ""} continue
    if {[[[$iterm getInst] getMaster] isBlock] || [[$iterm getMTerm] getName] ni $pin_names} continue
    set cells {}
    foreach point [get_property $path points] {
      set point_pin [get_property $point pin]
      if {[get_property $point_pin direction] ne "output"} continue
      set point_iterm [sta::sta_to_db_pin $point_pin]
      if {$point_iterm eq "NULL" || $point_iterm eq ""} continue
      set inst [$point_iterm getInst]
      if {![dict exists $masters [[$inst getMaster] getName]]} continue
      # one load only, so that the change reaches no other endpoint
      if {[llength [[$point_iterm getNet] getITerms]] != 2} continue
      lappend cells [$inst getName]
    }
    lappend paths [list [get_full_name $pin] $cells]
  }
  unset_dont_use [get_lib_cells [lmap name $hold_ladder_cells {string cat */ $name}]]
  set changed {}
  set done 0
  foreach entry $paths {
    lassign $entry name cells
    if {[incr done] % 100 == 0} {
      puts "ECO route: resize, $done of [llength $paths] register inputs, [dict size $changed] cells changed"
    }
    for {set change 0} {$change < $max_changes} {incr change} {
      lassign [d_pin_slacks $name] hold setup
      if {$hold >= $hold_margin} break
      set best {}
      set best_key {}
      foreach cell $cells {
        set inst [$block findInst $cell]
        set original [$inst getMaster]
        dict for {master_name master} $masters {
          if {$master eq $original} continue
          $inst swapMaster $master
          lassign [d_pin_slacks $name] try_hold try_setup
          if {$try_setup >= $setup_margin && $try_hold > $hold + 0.2} {
            set met [expr {$try_hold >= $hold_margin}]
            set key [list $met [expr {$met ? $try_setup : $try_hold}]]
            if {![llength $best] || [lindex $key 0] > [lindex $best_key 0] ||
                ([lindex $key 0] == [lindex $best_key 0] && [lindex $key 1] > [lindex $best_key 1])} {
              set best [list $cell $master $original]
              set best_key $key
            }
          }
        }
        $inst swapMaster $original
      }
      if {![llength $best]} break
      lassign $best cell master original
      [$block findInst $cell] swapMaster $master
      if {![dict exists $changed $cell]} {
        dict set changed $cell [$original getName]
      }
    }
  }
  set_flow_dont_use $dont_use
  puts "ECO route: resize, [llength $paths] register inputs under $hold_margin ps, [dict size $changed] cells changed"
  return [list [llength $paths] $changed]
}

# Clock cells for hold. An up-converter input register whose hold still
# fails once the delay cells on its path are resized can take its clock
# earlier: a clock buffer above it changes size or flavour. In r20 the 35
# inputs that sign-off failed at FF (-3.4 ps) were those of partition 2,
# whose registers the routed tree clocks 15.9 ps after the mean there,
# and no delay cell fitted their window: a delay cell costs about 2.3
# times its FF delay in setup at SS, an earlier clock about 1.5 times.
# The swap stage has already given those cells their fastest flavour
# where that helped; this step adds the other drive strengths. Only
# buffers whose input net has no other load are tried, so that a change
# reaches no register outside its own cone: in the top these are the
# group trunks, where one change moves a whole north column. A change is
# kept where the sum of hold misses under the margin at any corner and
# setup misses under the setup margin at SS, over the registers below
# the cell, shrinks by more than 0.5 ps, no hold check that they launch
# falls under the margin (or under what it was), every port register
# below stays inside the port window, and no pin newly breaks the slew or
# capacitance limit. Drive strengths from BUFx4 up, the tree's smallest.
# Returns {cells-tried changed}.
proc eco_clock_driver {inst} {
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
    set pin [sta::find_pin [$inst getName]/[[$iterm getMTerm] getName]]
    if {$pin eq "NULL" || $pin eq "" || ![sta::is_clock $pin]} continue
    set driver [[$iterm getNet] getFirstOutput]
    return [expr {$driver eq "NULL" ? "NULL" : [$driver getInst]}]
  }
  return NULL
}

# registers under a clock cell, through buffers and gates; "" where a
# partition is among them
proc eco_clock_cone {inst} {
  set found {}
  set front [list $inst]
  while {[llength $front]} {
    set next {}
    foreach cell $front {
      foreach iterm [$cell getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
        foreach sink [[$iterm getNet] getITerms] {
          if {![$sink isInputSignal]} continue
          set other [$sink getInst]
          if {[[$other getMaster] isBlock]} {
            return ""
          }
          set pin [sta::find_pin [$other getName]/[[$sink getMTerm] getName]]
          if {$pin eq "NULL" || $pin eq "" || ![sta::is_clock $pin]} continue
          if {[[$sink getMTerm] getName] eq "CLK" && ![string match ICG* [[$other getMaster] getName]]} {
            lappend found [$other getName]
          } else {
            lappend next $other
          }
        }
      }
    }
    set front $next
  }
  return $found
}

proc eco_pin_slack {name side} {
  set pin [sta::find_pin $name]
  if {$pin eq "NULL" || $pin eq ""} {
    return 1e9
  }
  set slack [get_property $pin slack_$side]
  return [expr {$slack eq "INF" ? 1e9 : $slack}]
}

# {cost worst-launch-hold worst-offset} over registers, in ps
proc eco_clock_figures {regs hold_margin setup_margin means} {
  set block [ord::get_db_block]
  set cost 0.0
  set launch 1e9
  set offset 0.0
  foreach name $regs {
    foreach pin_name {D SI} {
      set slack [eco_pin_slack $name/$pin_name min]
      if {$slack < $hold_margin} {
        set cost [expr {$cost + $hold_margin - $slack}]
      }
      set slack [eco_pin_slack $name/$pin_name max]
      if {$slack < $setup_margin} {
        set cost [expr {$cost + $setup_margin - $slack}]
      }
    }
    set inst [$block findInst $name]
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
      set launch [expr {min($launch, [eco_pin_slack $name/[[$iterm getMTerm] getName] min])}]
    }
    set pin [sta::find_pin $name/CLK]
    set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
    if {[dict exists $times clk]} {
      dict for {corner time} [dict get $times clk] {
        set offset [expr {max($offset, abs($time * 1e12 - [dict get $means $corner]))}]
      }
    }
  }
  return [list $cost $launch $offset]
}

proc eco_clock_resize {hold_margin setup_margin window_ps {levels 10} {rounds 3}} {
  set block [ord::get_db_block]
  set masters {}
  foreach size {4 4f 5 6f 8 10 12 12f 16f 24} {
    foreach vt {L SL} {
      set master [[ord::get_db] findMaster BUFx${size}_ASAP7_75t_$vt]
      if {$master ne "NULL"} {
        lappend masters $master
      }
    }
  }
  set port_regs [port_registers]
  set changed {}
  set tried 0
  for {set round 1} {$round <= $rounds} {incr round} {
    lassign [register_offsets clk] offsets means
    set means_ps {}
    dict for {corner time} $means {
      dict set means_ps $corner [expr {$time * 1e12}]
    }
    set cells {}
    foreach path [find_timing_paths -path_delay min -group_path_count 20000 -endpoint_path_count 1 \
        -slack_max [expr {$hold_margin - 0.01}]] {
      set iterm [sta::sta_to_db_pin [get_property $path endpoint]]
      if {$iterm eq "NULL" || $iterm eq ""} continue
      set inst [$iterm getInst]
      if {![dict exists $port_regs [$inst getName]] || [dict get $port_regs [$inst getName]] ne "in"} continue
      set cell [eco_clock_driver $inst]
      for {set level 0} {$level < $levels && $cell ne "NULL"} {incr level} {
        if {[string match BUF* [[$cell getMaster] getName]]
            && [llength [[[$cell findITerm A] getNet] getITerms]] == 2} {
          dict set cells [$cell getName] 1
        }
        set cell [eco_clock_driver $cell]
      }
    }
    if {![dict size $cells]} break
    # smallest cones first: the least change that mends the hold
    set order {}
    foreach name [dict keys $cells] {
      set regs [eco_clock_cone [$block findInst $name]]
      if {[llength $regs]} {
        lappend order [list $name [llength $regs] $regs]
      }
    }
    set round_changes 0
    foreach entry [lsort -integer -index 1 $order] {
      lassign $entry name size regs
      set inst [$block findInst $name]
      set original [$inst getMaster]
      lassign [eco_clock_figures $regs $hold_margin $setup_margin $means_ps] cost launch offset
      if {$cost < 0.5} continue
      incr tried
      set best ""
      set best_cost [expr {$cost - 0.5}]
      set slews [sta::max_slew_violation_count]
      set caps [sta::max_capacitance_violation_count]
      foreach master $masters {
        if {$master eq $original} continue
        $inst swapMaster $master
        lassign [eco_clock_figures $regs $hold_margin $setup_margin $means_ps] try_cost try_launch try_offset
        if {$try_cost < $best_cost && $try_launch >= min($hold_margin, $launch)
            && $try_offset <= max($window_ps, $offset)
            && [sta::max_slew_violation_count] <= $slews && [sta::max_capacitance_violation_count] <= $caps} {
          set best $master
          set best_cost $try_cost
        }
      }
      if {$best eq ""} {
        $inst swapMaster $original
        continue
      }
      $inst swapMaster $best
      if {![dict exists $changed $name]} {
        dict set changed $name [$original getName]
      }
      incr round_changes
      puts [format "ECO route: clock %s %s to %s, %d registers, cost %.1f to %.1f ps" $name \
        [$original getName] [$best getName] $size $cost $best_cost]
    }
    puts "ECO route: clock round $round, [llength $order] clock buffers tried, $round_changes changed"
    if {!$round_changes} break
  }
  return [list $tried $changed]
}

# The nets of the violations in a detailed router's report
proc drc_report_nets {file} {
  if {![file exists $file]} {
    fail "ECO route: no route violation report $file"
  }
  set handle [open $file]
  set text [read $handle]
  close $handle
  set nets {}
  foreach line [split $text \n] {
    if {![regexp {^\s*srcs:} $line]} continue
    foreach {- name} [regexp -all -inline {net:(\S+)} $line] {
      dict set nets [string map {\\ ""} $name] 1
    }
  }
  return [dict keys $nets]
}

proc find_db_net {name} {
  set block [ord::get_db_block]
  foreach candidate [list $name [string map {[ \\[ ] \\]} $name]] {
    set net [$block findNet $candidate]
    if {$net ne "NULL"} { return $net }
  }
  return NULL
}

proc find_db_inst {name} {
  set block [ord::get_db_block]
  foreach candidate [list $name [string map {\\ ""} $name] [string map {[ \\[ ] \\]} [string map {\\ ""} $name]]] {
    set inst [$block findInst $candidate]
    if {$inst ne "NULL"} { return $inst }
  }
  return NULL
}

open_top_stage 5_2_eco $eco_corners
set_flow_dont_use $dont_use
set block [ord::get_db_block]
set_routing_layers -signal $signal_layers -clock $clock_layers
dict for {layer adjustment} $routing_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# The SDC's port budgets take the register nearest the mean arrival as
# they are read, so the parasitics come first, and again after, for the
# loads that the SDC sets.
set read_parasitics {}
foreach corner $eco_corners {
  append read_parasitics "read_spef -corner $corner $level_dir/5_2_eco.spef\n"
}
eval $read_parasitics
read_constraints $signoff_period
eval $read_parasitics
set slew_before [sta::max_slew_violation_count]
set cap_before [sta::max_capacitance_violation_count]
set hold_before [sta::time_sta_ui [sta::worst_slack_cmd min]]
set setup_before [sta::time_sta_ui [sta::worst_slack_cmd max]]
set holds_before [corner_holds]
sta::redirect_string_begin
report_check_types -max_slew -max_capacitance -violators
write_report 5_3_eco_route_before_electrical.txt [sta::redirect_string_end]
set route_nets [drc_report_nets $report_dir/5_route_drc.rpt]

set old_insts {}
foreach inst [$block getInsts] {
  dict set old_insts [$inst getName] [$inst getPlacementStatus]
}
set new_insts {}
set ladder {0 0 0 {}}
set resize_ends 0
set resized {}
set resized_insts {}
set clock_tried 0
set clock_resized {}
set attempts 0
if {!$slew_before && !$cap_before && $hold_before >= $eco_hold_margin && ![llength $route_nets]} {
  puts "ECO route: no slew, capacitance, hold or route violation, nothing to do"
} else {
  global_route -start_incremental
  # Slew: each signal net with a pin over the limit gets one buffer for all
  # its loads, halfway between its driver and their centre, so that each
  # half carries about a quarter of the wire's delay. The repair commands
  # can't serve here: repair_design resizes the cells that stay, and held
  # by dont_touch it refuses to buffer their pins (RSZ-3006).
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set text [sta::redirect_string_end]
  set slew_nets {}
  foreach line [split $text \n] {
    if {![regexp {^\s*(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line -> name]} continue
    set pin [sta::find_pin $name]
    if {$pin eq "NULL" || $pin eq ""} continue
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq "" || [sta::is_clock $pin]} continue
    dict set slew_nets [get_full_name $net] 1
  }
  set index 0
  foreach name [dict keys $slew_nets] {
    set net [get_nets $name]
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
    if {[llength $driver] != 1 || ![llength $loads]} {
      puts "ECO route: net $name left (driver [llength $driver], loads [llength $loads])"
      continue
    }
    set sum_x 0.0
    set sum_y 0.0
    foreach load $loads {
      lassign [[sta::sta_to_db_pin $load] getAvgXY] ok x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
    lassign [[sta::sta_to_db_pin $driver] getAvgXY] ok dx dy
    set dbu [$block getDbUnitsPerMicron]
    set x [expr {($dx + $sum_x / [llength $loads]) / 2.0 / $dbu}]
    set y [expr {($dy + $sum_y / [llength $loads]) / 2.0 / $dbu}]
    insert_buffer -buffer_cell $eco_slew_buffer -net $net -load_pins $loads -location [list $x $y] \
      -buffer_name eco_slew_$index -net_name eco_slew_net_$index
    # The new buffer is what now drives the first load (with one load the
    # command ignores the names given). It is placed by odb as well, so
    # that the units of -location don't matter.
    set first [sta::sta_to_db_pin [lindex $loads 0]]
    set buffer NULL
    foreach other [[$first getNet] getITerms] {
      if {[$other isOutputSignal]} {
        set buffer [$other getInst]
      }
    }
    if {$buffer eq "NULL" || [dict exists $old_insts [$buffer getName]]} {
      fail "ECO route: no buffer was inserted on $name"
    }
    $buffer setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $buffer setPlacementStatus PLACED
    puts [format "ECO route: %s on %s, %d loads, at (%.1f, %.1f)" [$buffer getName] $name [llength $loads] $x $y]
    incr index
  }
  puts "ECO route: $index slew buffers on [dict size $slew_nets] nets"

  # Hold: the delay cells on each failing path change size first, then a
  # new delay cell goes on each register input (D, and SI for the scan
  # hops) still under the margin at any corner, with setup held at SS.
  lassign [eco_path_resize $eco_hold_margin $eco_setup_margin {D SI}] resize_ends resized
  lassign [eco_clock_resize $eco_hold_margin $eco_setup_margin $port_clock_window] clock_tried clock_resized
  dict for {name master} $clock_resized {
    if {![dict exists $resized $name]} {
      dict set resized $name $master
    }
  }
  set ladder [eco_hold_ladder $eco_hold_margin $eco_setup_margin eco_hold {D SI}]

  # Only the new buffers move in legalization. Each then keeps a site free
  # on both sides: in r18 a delay cell set flush against a scan flop left
  # its SI pin without an access point (DRT-1231), although the flop's nets
  # were routed again. The placer's padding can't serve (it crashed in
  # checkPadding on this database), so gap_legalize moves each new cell
  # from where the placer put it to the nearest spot with the gaps.
  foreach inst [$block getInsts] {
    if {[dict exists $old_insts [$inst getName]] && ![dict exists $resized [$inst getName]]
        && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement
  foreach inst [$block getInsts] {
    if {[dict exists $old_insts [$inst getName]] && [dict get $old_insts [$inst getName]] eq "PLACED"} {
      $inst setPlacementStatus PLACED
    }
  }
  set new_insts {}
  foreach inst [$block getInsts] {
    if {![dict exists $old_insts [$inst getName]]} {
      lappend new_insts $inst
    }
  }
  # resized cells are placed again like new ones, and their nets routed
  # again
  set resized_insts [lmap name [dict keys $resized] {$block findInst $name}]
  lassign [gap_legalize [concat $new_insts $resized_insts] 1 12] moved worst_move
  puts [format "ECO route: %d new cells moved for a free site on each side, at most %.2f um" $moved $worst_move]
  check_placement -verbose

  # every net on a new cell is routed again, and each net of the route
  # stage's violations gets a new global route too (a pin moved off and
  # back marks it for the incremental router)
  set nets {}
  foreach inst [concat $new_insts $resized_insts] {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
      dict set nets [$net getName] $net
    }
  }
  foreach name $route_nets {
    set net [find_db_net $name]
    if {$net eq "NULL"} {
      fail "ECO route: no net $name from the route stage's violations"
    }
    set iterm [lindex [$net getITerms] 0]
    $iterm disconnect
    $iterm connect $net
    dict set nets [$net getName] $net
  }
  dict for {name net} $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  puts "ECO route: [llength $new_insts] new cells, [dict size $nets] signal nets routed again"
  global_route -end_incremental -congestion_report_file $report_dir/5_3_congestion.rpt
  write_db $level_dir/5_3_eco_placed.odb

  # An ECO's detailed route can stop with DRT-1231 on a pin that has no
  # access point, on a net that was not touched (r15, r18). The nets of
  # that pin's instance lose their wires too, and the router runs again.
  set_thread_count $::env(NUM_THREADS)
  set freed {}
  file delete -force $report_dir/5_3_eco_route_drc.rpt
  for {set attempts 1} {$attempts <= $eco_route_attempts} {incr attempts} {
    # the error's text reaches only the log, so the router's output is
    # kept for it
    utl::teeStringBegin
    set failed [catch {detailed_route -output_drc $report_dir/5_3_eco_route_drc.rpt -verbose 1} message]
    set output [utl::teeStringEnd]
    if {!$failed} break
    if {![regexp {Pin (\S+) does not have access point} $output -> pin_name]} {
      fail "ECO route: detailed route stopped: $message"
    }
    if {$attempts == $eco_route_attempts} {
      fail "ECO route: DRT-1231 on $pin_name after $attempts attempts"
    }
    set inst_name [string range $pin_name 0 [expr {[string last / $pin_name] - 1}]]
    set inst [find_db_inst $inst_name]
    if {$inst eq "NULL"} {
      fail "ECO route: no instance $inst_name for $pin_name"
    }
    set count 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr count
      }
    }
    lappend freed $pin_name
    puts "ECO route: DRT-1231 on $pin_name, $count nets of [$inst getName] unrouted, attempt [expr {$attempts + 1}]"
  }
}
check_antennas -report_file $report_dir/5_3_eco_route_antennas.txt
check_macros
global_connect
check_supplies
save_stage 5_3_eco_route

# timing on extracted parasitics
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $level_dir/5_3_eco_route.spef
set read_parasitics {}
foreach corner $eco_corners {
  append read_parasitics "read_spef -corner $corner $level_dir/5_3_eco_route.spef\n"
}
eval $read_parasitics
check_top_constrained
report_stage 5_3_eco_route [list $signoff_period $repair_period] $read_parasitics
read_constraints $signoff_period
eval $read_parasitics
lassign [port_register_report clk $port_clock_window] worst_port outside
set lines [list "5_3_eco_route of [$block getName], at $signoff_period ps on extracted parasitics" ""]
lassign $ladder ladder_ends ladder_added ladder_removed ladder_short
lappend lines [format "new cells        %d (%d delay cells for %d register inputs, %d taken out again)" \
  [llength $new_insts] $ladder_added $ladder_ends $ladder_removed]
set route_violations 0
if {[file exists $report_dir/5_3_eco_route_drc.rpt]} {
  set handle [open $report_dir/5_3_eco_route_drc.rpt]
  set route_violations [regexp -all -line {^violation type:} [read $handle]]
  close $handle
}
lappend lines [format "resized          %d cells on %d failing paths and above failing input registers" \
  [dict size $resized] $resize_ends]
lappend lines [format "clock buffers    %d tried, %d resized" $clock_tried [dict size $clock_resized]]
lappend lines [format "route attempts   %d, %d violations left" $attempts $route_violations]
lappend lines [format "slew violations  %d before, %d after" $slew_before [sta::max_slew_violation_count]]
lappend lines [format "cap violations   %d before, %d after" $cap_before [sta::max_capacitance_violation_count]]
lappend lines [format "worst hold       %.1f ps before, %.1f ps after" $hold_before \
  [sta::time_sta_ui [sta::worst_slack_cmd min]]]
lappend lines [format "worst setup      %.1f ps before, %.1f ps after" $setup_before \
  [sta::time_sta_ui [sta::worst_slack_cmd max]]]
lappend lines "hold by corner   before $holds_before, after [corner_holds]"
lappend lines [format "port registers: worst offset %+.1f ps, %d outside %d ps" $worst_port [llength $outside] \
  $port_clock_window]
foreach line $ladder_short {
  lappend lines "still under: $line"
}
dict for {name master} $resized {
  lappend lines "resized: $name $master to [[[$block findInst $name] getMaster] getName]"
}
foreach inst $new_insts {
  lappend lines "added: [$inst getName] [[$inst getMaster] getName]"
}
write_report 5_3_eco_route_round.txt [join $lines \n]\n
puts [join [lrange $lines 0 10] \n]

# cfr_top slew and hold ECO on the swapped database: buffers on the nets
# that break the slew limit on extracted parasitics, and hold buffers where
# the flavour swaps left a hold miss, routed incrementally.
#
# After the global route stage's repair on its estimates, r14's routed
# wires left 50 pins over 320 ps at the slow corner (long configuration and
# arbiter request nets across the spine and the strips), and flavour swaps
# on their drivers mended 29 of them. The rest need buffers. Every cell
# that was there stays as it is and where it is: buffers are only added,
# and the cells are locked during legalization, so only the new buffers
# move, and only the nets on them are routed again.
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
# Sign-off read r14's worst hold 1.7 ps lower than the flow did.
set eco_hold_margin 2.0
# setup slack that a delay cell leaves on its path, at the sign-off period
set eco_setup_margin 3.0
set eco_slew_buffer BUFx4_ASAP7_75t_L
set ::clock_tree_built 1
open_top_stage 5_2_eco $eco_corners
set_flow_dont_use $dont_use
set block [ord::get_db_block]
set_routing_layers -signal $signal_layers -clock $clock_layers
dict for {layer adjustment} $routing_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

set read_parasitics {}
foreach corner $eco_corners {
  append read_parasitics "read_spef -corner $corner $level_dir/5_2_eco.spef\n"
}
eval $read_parasitics
read_constraints $signoff_period
set slew_before [sta::max_slew_violation_count]
set cap_before [sta::max_capacitance_violation_count]
sta::redirect_string_begin
report_check_types -max_slew -max_capacitance -violators
write_report 5_3_eco_route_before_electrical.txt [sta::redirect_string_end]

set old_insts {}
foreach inst [$block getInsts] {
  dict set old_insts [$inst getName] [$inst getPlacementStatus]
}
set hold_before [sta::time_sta_ui [sta::worst_slack_cmd min]]
if {!$slew_before && !$cap_before && $hold_before >= $eco_hold_margin} {
  puts "ECO route: no slew, capacitance or hold violation, nothing to do"
  set new_insts {}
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

  # Hold misses that the swaps left (up-converter valid inputs at FF, whose
  # paths are all slow flavours already) get the kit's hold buffers.
  set hold_cells [get_lib_cells {*/HB1xp67_ASAP7_75t_L */HB1xp67_ASAP7_75t_R */HB4xp67_ASAP7_75t_L}]
  set buffers [get_lib_cells */BUF*]
  set_dont_use $buffers
  unset_dont_use $hold_cells
  repair_timing -hold -hold_margin $eco_hold_margin -max_buffer_percent 5
  set_dont_use $hold_cells
  unset_dont_use $buffers
  set_flow_dont_use $dont_use

  # repair_timing stops with RSZ-0064 and leaves most of them: in r17 it
  # placed 257 buffers for 963 endpoints and the worst hold went from
  # -15.6 to -14.8 ps at FF, on paths with 70 ps of setup slack at SS. The
  # rest get a delay cell of their own in front of each D pin.
  hold_ladder $eco_hold_margin $eco_setup_margin eco_hold

  # Only the new buffers move in legalization. Each then keeps a site free
  # on both sides: in r18 a delay cell set flush against a scan flop left
  # its SI pin without an access point (DRT-1231), although the flop's nets
  # were routed again. The placer's padding can't serve (it crashed in
  # checkPadding on this database), so gap_legalize moves each new cell
  # from where the placer put it to the nearest spot with the gaps.
  foreach inst [$block getInsts] {
    if {[dict exists $old_insts [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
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
  lassign [gap_legalize $new_insts 1 12] moved worst_move
  puts [format "ECO route: %d new cells moved for a free site on each side, at most %.2f um" $moved $worst_move]
  check_placement -verbose

  # every net on a new buffer is routed again
  set nets {}
  foreach inst $new_insts {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
      dict set nets [$net getName] $net
    }
  }

  # A new cell can take the access points of its neighbours' pins, and the
  # router then stops with DRT-1231 on a net that was not touched (r15).
  # Routing the nets of every cell within a micron of a new one again did
  # not cure it: r18's two runs stopped after 1 h 40 min on the SI pin of a
  # dpd output register with no new cell within 3 um, whose net had kept
  # its wire. So every signal wire but the clock's is routed again, on the
  # incremental global route: r17's whole detailed route took 49 minutes.
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND CLOCK} || [$net isSpecial]} continue
    dict set nets [$net getName] $net
  }
  dict for {name net} $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  puts "ECO route: [llength $new_insts] buffers, [dict size $nets] signal nets routed again"
  global_route -end_incremental -congestion_report_file $report_dir/5_3_congestion.rpt
  # The placed change, before detailed routing, for a look at what the
  # router stops on: r18's two runs both ended after 1 h 40 min with
  # DRT-1231 on u_sample_regs/g_output[44].word[18] SI, with and without a
  # free site beside each new cell.
  write_db $level_dir/5_3_eco_placed.odb
  set_thread_count $::env(NUM_THREADS)
  detailed_route -output_drc $report_dir/5_3_eco_route_drc.rpt -verbose 1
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
lappend lines [format "buffers added    %d" [llength $new_insts]]
lappend lines [format "slew violations  %d before, %d after" $slew_before [sta::max_slew_violation_count]]
lappend lines [format "cap violations   %d before, %d after" $cap_before [sta::max_capacitance_violation_count]]
lappend lines [format "worst hold       %.1f ps before, %.1f ps after" $hold_before \
  [sta::time_sta_ui [sta::worst_slack_cmd min]]]
lappend lines [format "port registers: worst offset %+.1f ps, %d outside %d ps" $worst_port [llength $outside] \
  $port_clock_window]
foreach inst $new_insts {
  lappend lines "added: [$inst getName] [[$inst getMaster] getName]"
}
write_report 5_3_eco_route_round.txt [join $lines \n]\n
puts [join [lrange $lines 0 5] \n]

# Hold repair at every loaded corner, with the kit's hold buffers alone
# (hold_buffer_cells unless others are named). Every other buffer is
# barred meanwhile, and the stage's own list is set again after.
proc repair_top_hold {{patterns ""}} {
  global hold_margin hold_buffer_cells hold_buffer_percent dont_use
  if {$patterns eq ""} {
    set patterns $hold_buffer_cells
  }
  set cells [get_lib_cells $patterns]
  if {![llength $cells]} {
    fail "no hold buffer cells match $patterns"
  }
  set buffers [get_lib_cells */BUF*]
  set_dont_use $buffers
  unset_dont_use $cells
  repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent
  set_dont_use $cells
  unset_dont_use $buffers
  set_flow_dont_use $dont_use
}

# Delay cells one register input at a time, for the hold misses that
# repair_timing leaves: it stops with RSZ-0064 on the up-converter inputs
# (r17 at global route: 2,626 buffers, worst -8.2 ps at the fast corner
# with its margin still to meet; after routing, 257 buffers for 963
# endpoints, -15.6 to -14.8 ps). Each register D pin under hold_margin
# gets a cell in front of it. Every cell of the ladder is tried in turn,
# and the one kept is the one that meets the margin with the most setup
# slack; where none meets it, the one with the best hold among those that
# leave setup_margin of setup slack, and then one more stage (max_stages
# at most). The ladder starts at the plain buffers, since after r18's
# routing 106 inputs that lacked up to 6 ps of hold at the fast corner
# had no room at the slow corner for the smallest hold buffer. A stage
# that no cell can add without breaking setup is taken out again. The
# new cells sit on their D pins, for the legalization that follows.
# Returns the register inputs tried, the cells added and taken out, and a
# line for each input still under the margin.
set hold_ladder_cells {BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_R HB1xp67_ASAP7_75t_L HB1xp67_ASAP7_75t_R
  HB2xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_R
  HB4xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_R}

proc d_pin_slacks {name} {
  set pin [sta::find_pin $name]
  return [list [get_property $pin slack_min] [get_property $pin slack_max]]
}

proc hold_ladder {hold_margin setup_margin prefix {max_stages 3}} {
  global hold_ladder_cells dont_use
  set block [ord::get_db_block]
  set masters {}
  foreach name $hold_ladder_cells {
    set master [[ord::get_db] findMaster $name]
    if {$master eq "NULL"} {
      fail "hold ladder: no master $name"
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
    if {$iterm eq "NULL" || $iterm eq "" || [[$iterm getInst] getMaster] eq "NULL"} continue
    if {[[[$iterm getInst] getMaster] isBlock] || [[$iterm getMTerm] getName] ne "D"} continue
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
      puts "hold ladder: $done of [llength $ends] register inputs, $added delay cells"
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
        fail "hold ladder: no delay cell was inserted before $name"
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
        # undone by hand: remove_buffers with a name that it doesn't match
        # strips every buffer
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
  puts "hold ladder: [llength $ends] register inputs under $hold_margin ps, $added delay cells added,\
    $removed taken out again, [llength $short] still under"
  foreach line [lrange $short 0 19] {
    puts "hold ladder: short: $line"
  }
  return [list [llength $ends] $added $removed $short]
}

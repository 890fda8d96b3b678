# cfr_top timing ECO on the routed database, by threshold-voltage flavour
# swaps only, as in the partition's ECO stage.
#
# The kit's RVT, LVT and SLVT cells of one name share footprint, pins and
# layout apart from the implant, so a swap keeps every wire legal and the
# routed database needs no new routing. The stage works in five steps, each
# swap kept only where it gains:
#  1. clock: a port register that the routed tree clocks more than the
#     window before the mean arrival gets a slower flavour on a clock
#     buffer that drives only early port registers (the gated output
#     groups at the east end of the south strip came 30 to 41 ps early in
#     r14, against the global route stage's balance), and a late one a
#     faster flavour on a clock buffer that drives only late ones;
#  1b. clock for hold: a faster flavour on a clock cell above an input
#     register whose hold fails, within the same window;
#  2. hold: a slower flavour on a cell of a failing hold path, first with
#     setup held at the repair period, then for what is left at the
#     sign-off period;
#  3. setup: a faster flavour on a cell of a failing setup path, where no
#     hold check through the cell falls below the hold target;
#  4. slew: a faster flavour on the driver of a net that breaks its limit.
# Setup is judged at the repair period, as in the partition: a swap that
# helps hold may not make a path fail there (r14 with the floor at the
# sign-off period: 3,415 hold swaps and TNS -5.5 ns at the repair period).
# The report gives both periods.
source $::env(FLOW_DIR)/lib/stage.tcl
source $flow_dir/lib/clocks.tcl
source $flow_dir/$level/partition_views.tcl
source $flow_dir/$level/constrained.tcl

# Sign-off times the typical corner as well, and r14 missed hold there
# (490 endpoints, -17.1 ps), so the stage times all three.
set eco_corners {slow typical fast}
set ::clock_tree_built 1
open_top_stage 5_route $eco_corners
set block [ord::get_db_block]
set db [ord::get_db]

# targets, in ps, setup at the repair period
set hold_target 5.0
set setup_target 0.0
set setup_floor 0.0
set rounds 8
# a clock swap aims at this much inside the window
set clock_target [expr {$port_clock_window - 5.0}]

# Timing on the route stage's own extraction. The kit has one rule set, so
# every corner reads the same SPEF. The SDC's port budgets take the
# register nearest the mean arrival as they are read, so the parasitics
# come first.
set read_parasitics {}
foreach corner $eco_corners {
  append read_parasitics "read_spef -corner $corner $level_dir/5_route.spef\n"
}
eval $read_parasitics
read_constraints $signoff_period

# WNS and TNS at the period last read, worst hold and slew violations at
# each corner
proc round_figures {} {
  set figures {}
  foreach corner [sta::scenes] {
    set scene [sta::find_scene $corner]
    dict set figures $corner [list \
      [sta::time_sta_ui [sta::worst_slack_scene $scene max]] \
      [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]] \
      [sta::time_sta_ui [sta::worst_slack_scene $scene min]] \
      [sta::max_slew_violation_count]]
  }
  return $figures
}

# The same cell in the next flavour, slower (RVT last) or faster (SLVT
# last); empty where there is none.
proc flavour {master direction} {
  if {![regexp {^(.*_ASAP7_75t_)(R|L|SL)$} [$master getName] -> stem vt]} {
    return ""
  }
  set order {SL L R}
  set index [lsearch $order $vt]
  incr index [expr {$direction eq "slower" ? 1 : -1}]
  if {$index < 0 || $index >= [llength $order]} {
    return ""
  }
  set other [$::db findMaster $stem[lindex $order $index]]
  return [expr {$other eq "NULL" ? "" : $other}]
}

set original_master {}
proc swap {inst master} {
  if {![dict exists $::original_master [$inst getName]]} {
    dict set ::original_master [$inst getName] [[$inst getMaster] getName]
  }
  $inst swapMaster $master
}

# --- 1. clock -------------------------------------------------------------

# The cell that drives an instance's clock or input pin A, or NULL.
proc clock_driver {inst} {
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
    set pin [sta::find_pin [$inst getName]/[[$iterm getMTerm] getName]]
    if {$pin eq "NULL" || $pin eq "" || ![sta::is_clock $pin]} continue
    foreach other [[$iterm getNet] getITerms] {
      if {[$other isOutputSignal]} {
        return [$other getInst]
      }
    }
  }
  return NULL
}

# Registers under a clock cell: the instances reached through clock
# buffers and gates, the cells whose clock input is on the cell's output.
proc clock_cone {inst} {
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
            dict set found [$other getName] block
            continue
          }
          set pin [sta::find_pin [$other getName]/[[$sink getMTerm] getName]]
          if {$pin eq "NULL" || $pin eq "" || ![sta::is_clock $pin]} continue
          # flops and lockup latches take the clock on CLK, as the gates do
          if {[[$sink getMTerm] getName] eq "CLK" && [[$other getMaster] getName] ni $::clock_gate_masters} {
            dict set found [$other getName] register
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

set clock_gate_masters {}
foreach lib [$db getLibs] {
  foreach master [$lib getMasters] {
    if {[string match ICG* [$master getName]]} {
      lappend clock_gate_masters [$master getName]
    }
  }
}

# Arrival at a register's clock pin at each corner, in ps, as sign-off's
# mean takes it (midway between early and late, active edge).
proc register_arrival {name} {
  set inst [$::block findInst $name]
  foreach iterm [$inst getITerms] {
    set pin [sta::find_pin $name/[[$iterm getMTerm] getName]]
    if {$pin eq "NULL" || $pin eq "" || ![sta::is_clock $pin]} continue
    if {![$iterm isInputSignal]} continue
    set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
    if {[dict exists $times clk]} {
      set result {}
      dict for {corner time} [dict get $times clk] {
        dict set result $corner [expr {$time * 1e12}]
      }
      return $result
    }
  }
  fail "eco: no clock arrival at $name"
}

# Worst distance past the clock target over a set of port registers, at
# every corner, against fixed means; 0 when all are inside.
proc cone_excess {names means} {
  sta::worst_slack_cmd max
  set excess 0.0
  foreach name $names {
    dict for {corner time} [register_arrival $name] {
      set offset [expr {$time - [dict get $means $corner]}]
      set over [expr {abs($offset) - $::clock_target}]
      if {$over > $excess} {
        set excess $over
      }
    }
  }
  return $excess
}

set port_regs [port_registers]
set clock_swaps 0
for {set round 1} {$round <= $rounds} {incr round} {
  lassign [register_offsets clk] offsets means
  set means_ps {}
  dict for {corner time} $means {
    dict set means_ps $corner [expr {$time * 1e12}]
  }
  # Early port registers get a slower flavour above them and late ones a
  # faster one. None came late in r14; in r18 the 32 response-lane output
  # registers came 30.6 to 31.7 ps late at the slow corner.
  set changed 0
  set outside 0
  foreach {side sign direction} {early -1 slower late 1 faster} {
    set found {}
    dict for {name dir} $port_regs {
      foreach corner $eco_corners {
        if {$sign * [dict get $offsets $name $corner] > $clock_target} {
          dict set found $name 1
        }
      }
    }
    incr outside [dict size $found]
    # candidates: up to five clock cells above each such register, each
    # kept only where every port register under it lies on the same side
    # of the mean at every corner and nothing under it is a partition
    set candidates {}
    foreach name [dict keys $found] {
      set cell [clock_driver [$block findInst $name]]
      for {set level 0} {$level < 5 && $cell ne "NULL"} {incr level} {
        if {![dict exists $candidates [$cell getName]]} {
          set cone [clock_cone $cell]
          set ok 1
          set ports {}
          dict for {sink kind} $cone {
            if {$kind eq "block"} { set ok 0; break }
            if {![dict exists $port_regs $sink]} continue
            lappend ports $sink
            foreach corner $eco_corners {
              if {$sign * [dict get $offsets $sink $corner] <= 0} { set ok 0 }
            }
          }
          dict set candidates [$cell getName] [list $ok [dict size $cone] $ports]
        }
        set cell [clock_driver $cell]
      }
    }
    # largest cones first: one swap high in a group moves all its leaves
    set order {}
    dict for {name entry} $candidates {
      lassign $entry ok size ports
      if {$ok && [llength $ports]} {
        lappend order [list $name $size $ports]
      }
    }
    foreach entry [lsort -integer -decreasing -index 1 $order] {
      lassign $entry name size ports
      set inst [$block findInst $name]
      set master [$inst getMaster]
      set other [flavour $master $direction]
      if {$other eq ""} continue
      set before [cone_excess $ports $means_ps]
      if {$before <= 0} continue
      # a swap may not push any register of the group past the far side
      swap $inst $other
      set after [cone_excess $ports $means_ps]
      if {$after >= $before - 0.1} {
        $inst swapMaster $master
        continue
      }
      incr clock_swaps
      incr changed
    }
  }
  puts "ECO: clock round $round, $outside port registers beyond $clock_target ps, $changed swaps"
  if {!$changed} break
}
lassign [port_register_report clk $port_clock_window] clock_worst clock_outside
puts [format "ECO: port registers after the clock step: worst %+.1f ps, %d outside %d ps" \
  $clock_worst [llength $clock_outside] $port_clock_window]

# The port budgets are taken again against the moved clock tree, at the
# repair period.
read_constraints $repair_period

# --- 2.-4. data paths -------------------------------------------------------

# clock tree cells, which the data swaps leave alone
set clock_cells {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} continue
    set pin [sta::find_pin [$inst getName]/[[$iterm getMTerm] getName]]
    if {$pin ne "NULL" && $pin ne "" && [sta::is_clock $pin]} {
      dict set clock_cells [$inst getName] 1
    }
  }
}

proc swappable {inst} {
  expr {$inst ne "NULL" && ![[$inst getMaster] isBlock] && ![dict exists $::clock_cells [$inst getName]]
    && [$inst getPlacementStatus] ne "FIRM"}
}

# worst setup or hold slack over the instance's output pins, in ps
proc output_slack {inst side} {
  set worst 1e9
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    set slack [get_property [sta::find_pin [$inst getName]/[[$iterm getMTerm] getName]] slack_$side]
    if {$slack ne "INF" && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# failing paths as {endpoint {cells from the endpoint back}}, listed before
# any swap, since a swap retimes the design and frees the path objects
proc failing_paths {side target} {
  set failing {}
  foreach path [find_timing_paths -path_delay $side -group_path_count 5000 -endpoint_path_count 1 \
      -slack_max [expr {$target - 0.01}]] {
    set cells {}
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[get_property $pin direction] ne "output"} continue
      # the database's own (escaped) instance name
      set iterm [sta::sta_to_db_pin $pin]
      if {$iterm eq "NULL" || $iterm eq ""} continue
      lappend cells [[$iterm getInst] getName]
    }
    lappend failing [list [get_full_name [get_property $path endpoint]] [lreverse $cells]]
  }
  return $failing
}

proc endpoint_pin {name} {
  set pin [sta::find_pin $name]
  if {$pin eq "NULL" || $pin eq ""} {
    set pin [get_ports $name]
  }
  return $pin
}

set before_figures [round_figures]
sta::redirect_string_begin
report_checks -path_delay max -group_path_count 5 -digits 1
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -digits 1
report_check_types -max_slew -violators
write_report 5_2_eco_before_paths_${repair_period}ps.txt [sta::redirect_string_end]
set instances [llength [std_cells]]

# 1b. hold by the clock. An up-converter input register that lacks hold
# once its data path is all hold buffers can take its clock earlier: a
# faster flavour on a clock cell above it (up to ten levels), kept where
# the registers under that cell stay inside the port window, no hold check
# that they launch falls below the target, and the hold and setup misses
# at their inputs shrink in sum, setup taken at the sign-off period. In
# r19 the routed tree clocked the west half's input registers 10 to 20 ps
# after the mean at FF (the tree stage had put them 12 ps before it), and
# their hold missed by up to 15 ps there. A delay cell costs about 2.3
# times its FF delay at SS, an earlier clock about 1.5 times, so the
# clock comes first; the setup that it takes is won back by the setup
# step's faster flavours. With setup held at the repair period, where
# these inputs already missed, r19's step kept only leaf swaps.
proc d_pin_slack {name side} {
  set worst 1e9
  set pin [sta::find_pin $name/D]
  if {$pin ne "NULL" && $pin ne ""} {
    set slack [get_property $pin slack_$side]
    if {$slack ne "INF"} {
      set worst $slack
    }
  }
  return $worst
}

proc cone_figures {names} {
  global clock_hold_setup_margin hold_target
  set cost 0.0
  set hold 1e9
  set launch 1e9
  foreach name $names {
    set slack [d_pin_slack $name min]
    set hold [expr {min($hold, $slack)}]
    if {$slack < $hold_target} {
      set cost [expr {$cost + $hold_target - $slack}]
    }
    set slack [d_pin_slack $name max]
    if {$slack < $clock_hold_setup_margin} {
      set cost [expr {$cost + $clock_hold_setup_margin - $slack}]
    }
    set launch [expr {min($launch, [output_slack [$::block findInst $name] min])}]
  }
  return [list $hold $cost $launch]
}

# setup slack at the sign-off period that the cost counts from, in ps
set clock_hold_setup_margin 2.0
read_constraints $signoff_period
eval $read_parasitics
set skew_swaps 0
for {set round 1} {$round <= $rounds} {incr round} {
  lassign [register_offsets clk] offsets means
  set means_ps {}
  dict for {corner time} $means {
    dict set means_ps $corner [expr {$time * 1e12}]
  }
  set cells {}
  foreach path [find_timing_paths -path_delay min -group_path_count 5000 -endpoint_path_count 1 \
      -slack_max [expr {$hold_target - 0.01}]] {
    set iterm [sta::sta_to_db_pin [get_property $path endpoint]]
    if {$iterm eq "NULL" || $iterm eq ""} continue
    set inst [$iterm getInst]
    if {![dict exists $port_regs [$inst getName]] || [dict get $port_regs [$inst getName]] ne "in"} continue
    set cell [clock_driver $inst]
    for {set level 0} {$level < 10 && $cell ne "NULL"} {incr level} {
      dict set cells [$cell getName] 1
      set cell [clock_driver $cell]
    }
  }
  if {![dict size $cells]} break
  # smallest cones first: the least change that mends the hold
  set order {}
  foreach name [dict keys $cells] {
    set cone [clock_cone [$block findInst $name]]
    set regs {}
    set ok 1
    dict for {sink kind} $cone {
      if {$kind eq "block"} { set ok 0; break }
      lappend regs $sink
    }
    if {$ok} {
      lappend order [list $name [llength $regs] $regs]
    }
  }
  set changed 0
  foreach entry [lsort -integer -index 1 $order] {
    lassign $entry name size regs
    set inst [$block findInst $name]
    set master [$inst getMaster]
    set faster [flavour $master faster]
    if {$faster eq ""} continue
    set ports {}
    foreach reg $regs {
      if {[dict exists $port_regs $reg]} { lappend ports $reg }
    }
    lassign [cone_figures $regs] hold cost launch
    if {$hold >= $hold_target} continue
    swap $inst $faster
    lassign [cone_figures $regs] new_hold new_cost new_launch
    if {$new_cost >= $cost - 0.5 || $new_launch < min($hold_target, $launch)
        || [cone_excess $ports $means_ps] > 5.0} {
      $inst swapMaster $master
      continue
    }
    incr skew_swaps
    incr changed
  }
  puts "ECO: clock hold round $round, [dict size $cells] clock cells above failing input registers, $changed swaps"
  if {!$changed} break
}

read_constraints $repair_period
eval $read_parasitics

# 2. hold
set hold_swaps 0
for {set round 1} {$round <= $rounds} {incr round} {
  set failing [failing_paths min $hold_target]
  if {![llength $failing]} break
  set changed 0
  foreach entry $failing {
    lassign $entry endpoint cells
    set pin [endpoint_pin $endpoint]
    set slack [get_property $pin slack_min]
    foreach name $cells {
      if {$slack >= $hold_target} break
      set inst [$block findInst $name]
      if {![swappable $inst]} continue
      set master [$inst getMaster]
      set slower [flavour $master slower]
      if {$slower eq ""} continue
      swap $inst $slower
      set new_slack [get_property $pin slack_min]
      if {$new_slack <= $slack + 0.1 || [output_slack $inst max] < $setup_floor} {
        $inst swapMaster $master
        continue
      }
      set slack $new_slack
      incr hold_swaps
      incr changed
    }
  }
  puts "ECO: hold round $round, [llength $failing] endpoints under $hold_target ps, $changed swaps"
  if {!$changed} break
}

# 2b. Hold misses left by the step above, against the sign-off period: a
# swap here may take a path's setup down to zero at the sign-off period,
# not the repair period. The target stays just above zero, since sign-off
# read r14's worst hold 1.7 ps lower than the flow did.
set signoff_hold_target 3.0
read_constraints $signoff_period
set late_hold_swaps 0
for {set round 1} {$round <= $rounds} {incr round} {
  set failing [failing_paths min $signoff_hold_target]
  if {![llength $failing]} break
  set changed 0
  foreach entry $failing {
    lassign $entry endpoint cells
    set pin [endpoint_pin $endpoint]
    set slack [get_property $pin slack_min]
    foreach name $cells {
      if {$slack >= $signoff_hold_target} break
      set inst [$block findInst $name]
      if {![swappable $inst]} continue
      set master [$inst getMaster]
      set slower [flavour $master slower]
      if {$slower eq ""} continue
      swap $inst $slower
      set new_slack [get_property $pin slack_min]
      if {$new_slack <= $slack + 0.1 || [output_slack $inst max] < $setup_floor} {
        $inst swapMaster $master
        continue
      }
      set slack $new_slack
      incr late_hold_swaps
      incr changed
    }
  }
  puts "ECO: hold at the sign-off period, round $round, [llength $failing] endpoints under $signoff_hold_target ps, $changed swaps"
  if {!$changed} break
}
read_constraints $repair_period

# 3. setup
set setup_swaps 0
for {set round 1} {$round <= $rounds} {incr round} {
  set failing [failing_paths max $setup_target]
  if {![llength $failing]} break
  set changed 0
  foreach entry $failing {
    lassign $entry endpoint cells
    set pin [endpoint_pin $endpoint]
    set slack [get_property $pin slack_max]
    foreach name $cells {
      if {$slack >= $setup_target} break
      set inst [$block findInst $name]
      if {![swappable $inst]} continue
      set master [$inst getMaster]
      set faster [flavour $master faster]
      if {$faster eq ""} continue
      set hold_before [output_slack $inst min]
      swap $inst $faster
      set new_slack [get_property $pin slack_max]
      set hold_after [output_slack $inst min]
      if {$new_slack <= $slack + 0.1 || ($hold_after < $hold_target && $hold_after < $hold_before)} {
        $inst swapMaster $master
        continue
      }
      set slack $new_slack
      incr setup_swaps
      incr changed
    }
  }
  puts "ECO: setup round $round, [llength $failing] endpoints under $setup_target ps, $changed swaps"
  if {!$changed} break
}

# 4. slew, at every corner: the driver of each failing pin's net gets a
# faster flavour while the count of slew violations falls.
set slew_swaps 0
for {set round 1} {$round <= $rounds} {incr round} {
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set text [sta::redirect_string_end]
  set drivers {}
  foreach line [split $text \n] {
    if {![regexp {^\s*(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line -> name]} continue
    set pin [sta::find_pin $name]
    if {$pin eq "NULL" || $pin eq ""} continue
    foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
      set iterm [sta::sta_to_db_pin $driver]
      if {$iterm eq "NULL" || $iterm eq ""} continue
      dict set drivers [[$iterm getInst] getName] 1
    }
  }
  if {![dict size $drivers]} break
  set changed 0
  foreach name [dict keys $drivers] {
    set inst [$block findInst $name]
    if {![swappable $inst]} continue
    set master [$inst getMaster]
    set faster [flavour $master faster]
    if {$faster eq ""} continue
    set count [sta::max_slew_violation_count]
    set hold [sta::worst_slack_cmd min]
    swap $inst $faster
    if {[sta::max_slew_violation_count] >= $count || [sta::worst_slack_cmd min] < min($hold, $hold_target * 1e-12)} {
      $inst swapMaster $master
      continue
    }
    incr slew_swaps
    incr changed
  }
  puts "ECO: slew round $round, [dict size $drivers] drivers, $changed swaps"
  if {!$changed} break
}

# instances whose flavour changed, with their first and last master
set swapped {}
dict for {name first} $original_master {
  set last [[[$block findInst $name] getMaster] getName]
  if {$last ne $first} {
    lappend swapped [list $name $first $last]
  }
}
puts "ECO: [llength $swapped] instances swapped ($clock_swaps clock, $skew_swaps clock for hold, $hold_swaps + $late_hold_swaps hold, $setup_swaps setup, $slew_swaps slew)"

save_stage 5_2_eco

# timing on extracted parasitics, which the swaps leave unchanged but are
# taken afresh as finish does
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $level_dir/5_2_eco.spef
set read_parasitics {}
foreach corner $eco_corners {
  append read_parasitics "read_spef -corner $corner $level_dir/5_2_eco.spef\n"
}
eval $read_parasitics
check_top_constrained
report_stage 5_2_eco [list $signoff_period $repair_period] $read_parasitics
read_constraints $repair_period
set after_figures [round_figures]
lassign [port_register_report clk $port_clock_window] worst_port outside

# round report
set lines {}
lappend lines "5_2_eco of [$block getName], flavour swaps, timing at $repair_period ps on extracted parasitics"
lappend lines ""
lappend lines [format "%-8s %12s %12s %12s %12s %12s %12s %10s %10s" corner wns_before wns_after \
  tns_before tns_after hold_before hold_after slew_before slew_after]
dict for {corner figures} $before_figures {
  lassign $figures wns_before tns_before hold_before slew_before
  lassign [dict get $after_figures $corner] wns_after tns_after hold_after slew_after
  lappend lines [format "%-8s %12.1f %12.1f %12.1f %12.1f %12.1f %12.1f %10d %10d" $corner $wns_before $wns_after \
    $tns_before $tns_after $hold_before $hold_after $slew_before $slew_after]
}
lappend lines ""
lappend lines [format "port registers: worst offset %+.1f ps, %d outside %d ps (the wns_before column is after the clock step)" \
  $worst_port [llength $outside] $port_clock_window]
lappend lines [format "%-10s %8d" instances $instances]
lappend lines [format "%-10s %8d %8.3f%%  (%d clock, %d clock for hold, %d + %d hold, %d setup, %d slew)" swapped \
  [llength $swapped] [expr {100.0 * [llength $swapped] / $instances}] $clock_swaps $skew_swaps $hold_swaps \
  $late_hold_swaps $setup_swaps $slew_swaps]
if {[llength $swapped]} {
  lappend lines "" "swapped:"
  foreach entry [lsort -index 0 $swapped] {
    lappend lines [join $entry " "]
  }
}
write_report 5_2_eco_round.txt [join $lines \n]\n
puts [join [lrange $lines 0 [expr {[dict size $before_figures] + 6}]] \n]

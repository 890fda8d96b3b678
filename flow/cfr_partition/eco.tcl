# cfr_partition timing ECO on the routed database, by threshold-voltage
# flavour swaps only.
#
# The kit's RVT, LVT and SLVT cells of one name share footprint, pins and
# layout apart from the implant, so a swap keeps every wire legal and the
# routed database needs no new routing. Hold misses get a slower flavour on
# a cell of the failing path, slew misses a faster flavour on the net's
# driver. A swap stays only where the endpoint gains and no path through
# the cell falls below the setup floor at the repair period.
#
# The buffer-inserting round that this stage ran before did not converge in
# detailed routing on this block (r11: 196 buffers, M1 spacing beside the
# new cells left after two passes), so it is not used.
source $::env(FLOW_DIR)/lib/stage.tcl

set ::clock_tree_built 1
open_stage_corners 5_route $analysis_corners
set block [ord::get_db_block]
set db [ord::get_db]

# targets, in ps
set hold_target $hold_margin
set setup_floor 0.0
set rounds 8

# WNS and TNS at the period last read, and worst hold, at each corner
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

# clock tree cells, which the swaps leave alone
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

# worst setup slack over the instance's output pins, in ps
proc output_setup_slack {inst} {
  set worst 1e9
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    set slack [get_property [sta::find_pin [$inst getName]/[[$iterm getMTerm] getName]] slack_max]
    if {$slack ne "INF" && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

set original_master {}
proc swap {inst master} {
  if {![dict exists $::original_master [$inst getName]]} {
    dict set ::original_master [$inst getName] [[$inst getMaster] getName]
  }
  $inst swapMaster $master
}

# Timing on the route stage's own extraction. The kit has one rule set, so
# every corner reads the same SPEF.
set read_parasitics {}
foreach corner $analysis_corners {
  append read_parasitics "read_spef -corner $corner $level_dir/5_route.spef\n"
}
read_constraints $repair_period
eval $read_parasitics
set before [round_figures]
sta::redirect_string_begin
report_checks -path_delay max -group_path_count 5 -digits 1
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -digits 1
report_check_types -max_slew -violators
write_report 5_2_eco_before_paths_${repair_period}ps.txt [sta::redirect_string_end]
set instances [llength [std_cells]]

# Hold. The failing paths are listed first, since a swap retimes the design
# and frees the path objects; each endpoint's slack is then read afresh.
set hold_swaps 0
for {set round 1} {$round <= $rounds} {incr round} {
  set failing {}
  foreach path [find_timing_paths -path_delay min -group_path_count 5000 -endpoint_path_count 1 \
      -slack_max [expr {$hold_target - 0.01}]] {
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
  if {![llength $failing]} break
  set changed 0
  foreach entry $failing {
    lassign $entry endpoint cells
    set endpoint_pin [sta::find_pin $endpoint]
    if {$endpoint_pin eq "NULL" || $endpoint_pin eq ""} {
      set endpoint_pin [get_ports $endpoint]
    }
    set slack [get_property $endpoint_pin slack_min]
    foreach name $cells {
      if {$slack >= $hold_target} break
      set inst [$block findInst $name]
      if {![swappable $inst]} continue
      set master [$inst getMaster]
      set slower [flavour $master slower]
      if {$slower eq ""} continue
      swap $inst $slower
      set new_slack [get_property $endpoint_pin slack_min]
      if {$new_slack <= $slack + 0.1 || [output_setup_slack $inst] < $::setup_floor} {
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

# Slew, at every corner: the driver of each failing pin's net gets a faster
# flavour while the count of slew violations falls.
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
puts "ECO: [llength $swapped] instances swapped ($hold_swaps for hold, $slew_swaps for slew)"

save_stage 5_2_eco

# timing on extracted parasitics, which the swaps leave unchanged but are
# taken afresh as finish does
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $level_dir/5_2_eco.spef
set read_parasitics {}
foreach corner $analysis_corners {
  append read_parasitics "read_spef -corner $corner $level_dir/5_2_eco.spef\n"
}
check_constrained
report_stage 5_2_eco [list $signoff_period $repair_period] $read_parasitics
read_constraints $repair_period
eval $read_parasitics
set after [round_figures]

# round report
set lines {}
lappend lines "5_2_eco of [$block getName], flavour swaps, timing at $repair_period ps on extracted parasitics"
lappend lines ""
lappend lines [format "%-8s %12s %12s %12s %12s %12s %12s %10s %10s" corner wns_before wns_after \
  tns_before tns_after hold_before hold_after slew_before slew_after]
dict for {corner figures} $before {
  lassign $figures wns_before tns_before hold_before slew_before
  lassign [dict get $after $corner] wns_after tns_after hold_after slew_after
  lappend lines [format "%-8s %12.1f %12.1f %12.1f %12.1f %12.1f %12.1f %10d %10d" $corner $wns_before $wns_after \
    $tns_before $tns_after $hold_before $hold_after $slew_before $slew_after]
}
lappend lines ""
lappend lines [format "%-10s %8d" instances $instances]
lappend lines [format "%-10s %8d %8.3f%%  (%d for hold, %d for slew)" swapped [llength $swapped] \
  [expr {100.0 * [llength $swapped] / $instances}] $hold_swaps $slew_swaps]
if {[llength $swapped]} {
  lappend lines "" "swapped:"
  foreach entry [lsort -index 0 $swapped] {
    lappend lines [join $entry " "]
  }
}
write_report 5_2_eco_round.txt [join $lines \n]\n
puts [join [lrange $lines 0 [expr {[dict size $before] + 5}]] \n]

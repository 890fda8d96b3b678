# ECO round at the revision's period, on a routed database of the level
source $::env(FLOW_DIR)/lib/stage.tcl
source $flow_dir/eco/legalize.tcl
if {$level eq "cfr_top"} {
  source $flow_dir/$level/partition_views.tcl
  source $flow_dir/$level/constrained.tcl
}
set start_time [clock seconds]

set round $::env(ECO_ROUND)
set eco_period $::env(ECO_PERIOD_PS)
set source $::env(ECO_SOURCE)
set base_def $::env(ECO_BASE_DEF)
set share_limit $::env(ECO_SHARE_PCT)
set count_lefs $::env(ECO_LEFS)
set stage eco_round_$round
file delete -force $report_dir/${stage}_drc.rpt
foreach file [list $source.odb $source.spef $source.def $base_def] {
  if {![file exists $file]} {
    fail "ECO round $round: $file is missing"
  }
}

# targets in ps, setup at the revision's period and hold at every corner
set setup_target 2.0
set hold_target 5.0
# A setup change may not take a hold check through the cell below this,
# nor a hold change a setup check below setup_target. The partition's port
# paths carry extra hold for the flat timing of the top.
set hold_floor $hold_margin
if {[info exists port_hold_margin]} {
  set hold_floor [expr {max($hold_margin, $port_hold_margin)}]
}
# Larger drives and buffers need a new route, so they serve only
# endpoints that would fail without them.
set setup_route_floor 0.0
set hold_route_floor 2.0
# SLVT stays well inside the specification's 35% of the cells.
set slvt_cap 30.0
set passes 6

# database, timed at every corner
set eco_corners {slow typical fast}
read_platform_lef
read_corner_liberty $eco_corners
if {$level eq "cfr_top"} {
  read_partition_views $eco_corners
}
read_db $source.odb
set block [ord::get_db_block]
set db [ord::get_db]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [get_property [get_cells [$inst getName]] liberty_cell] eq ""} {
    fail "[$inst getName] has no timing view"
  }
}
set ::clock_tree_built 1

# The SDC's port budgets take the register nearest the mean clock arrival
# as they are read, so the parasitics come first. They are read again
# after the SDC, whose loads are timed wrongly until then.
proc read_parasitics {spef} {
  foreach corner $::eco_corners {
    read_spef -corner $corner $spef
  }
}
read_parasitics $source.spef
read_constraints $eco_period
read_parasitics $source.spef
if {$level eq "cfr_top"} {
  check_top_constrained
} else {
  check_constrained
}

# WNS and TNS at the period last read, and worst hold, by corner
proc timing_figures {} {
  set figures {}
  foreach corner [sta::scenes] {
    set scene [sta::find_scene $corner]
    dict set figures $corner [list \
      [sta::time_sta_ui [sta::worst_slack_scene $scene max]] \
      [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]] \
      [sta::time_sta_ui [sta::worst_slack_scene $scene min]]]
  }
  return $figures
}

proc electrical_violations {} {
  expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}
}

# Standard cells and their SLVT share, by count and by area, as the SLVT
# check counts them
proc physical_master {master} {
  expr {[$master getType] in {CORE_WELLTAP CORE_SPACER} || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]}
}
proc slvt_totals {} {
  set totals [dict create cells 0 area 0.0 slvt_cells 0 slvt_area 0.0]
  foreach inst [$::block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [physical_master $master]} continue
    set area [expr {double([$master getWidth]) * [$master getHeight]}]
    dict incr totals cells
    dict set totals area [expr {[dict get $totals area] + $area}]
    if {[string match *_SL [$master getName]]} {
      dict incr totals slvt_cells
      dict set totals slvt_area [expr {[dict get $totals slvt_area] + $area}]
    }
  }
  return $totals
}
set slvt [slvt_totals]
proc slvt_share {totals} {
  expr {max(100.0 * [dict get $totals slvt_cells] / [dict get $totals cells],
    100.0 * [dict get $totals slvt_area] / [dict get $totals area])}
}

# Changed instances against the base, from the count script
proc count_changes {def names} {
  set status [catch {exec $::env(PYTHON) scripts/eco_count.py $::base_def $def --lef {*}$::count_lefs \
    --limit $::share_limit --names $names 2>@1} output]
  return [list $status $output]
}
lassign [count_changes $source.def $report_dir/${stage}_changed_before.txt] status count_before
if {$status || ![regexp -line {^base_instances (\d+)$} $count_before -> base_instances]} {
  puts $count_before
  fail "ECO round $round: no count of the changes before the round"
}
set change_limit [expr {int(floor($share_limit / 100.0 * $base_instances))}]
set changed {}
set file [open $report_dir/${stage}_changed_before.txt]
foreach line [split [read $file] \n] {
  if {$line ne ""} {
    dict set changed [lindex [split $line " "] 0] 1
  }
}
close $file
set changed_before [dict size $changed]
puts "ECO round $round: $changed_before instances changed before, at most $change_limit ($share_limit% of $base_instances)"

# Clock tree cells, which no edit touches, as macros and ports are not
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

proc editable {inst} {
  if {$inst eq "NULL" || $inst eq ""} {
    return 0
  }
  set master [$inst getMaster]
  expr {![$master isBlock] && [$master getType] eq "CORE" && ![physical_master $master]
    && ![dict exists $::clock_cells [$inst getName]] && [$inst getPlacementStatus] ni {FIRM LOCKED COVER}
    && ([dict exists $::changed [$inst getName]] || [dict size $::changed] < $::change_limit)}
}

# Masters that repair may not use, as in the base flow, but for SLVT,
# which slvt_cap keeps in bounds.
proc usable {name} {
  foreach pattern $::dont_use {
    if {$pattern ne "*_SL" && [string match $pattern $name]} {
      return 0
    }
  }
  return 1
}

# The same cell in the next flavour, slower (RVT last) or faster (SLVT
# last); empty where there is none.
proc flavour {master direction} {
  if {![regexp {^(.*_ASAP7_75t_)(R|L|SL)$} [$master getName] -> stem vt]} {
    return ""
  }
  set order {SL L R}
  set index [expr {[lsearch $order $vt] + ($direction eq "slower" ? 1 : -1)}]
  if {$index < 0 || $index >= [llength $order]} {
    return ""
  }
  set other [$::db findMaster $stem[lindex $order $index]]
  return [expr {$other eq "NULL" ? "" : $other}]
}

# Output pins and their Liberty functions, which a larger drive must keep
proc output_functions {master} {
  set functions {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getIoType] ne "OUTPUT"} continue
    set function ""
    set cell [sta::find_liberty_cell [$master getName]]
    if {$cell ne "NULL" && $cell ne ""} {
      set port [$cell find_liberty_port [$mterm getName]]
      if {$port ne "NULL" && $port ne ""} {
        set function [$port function]
      }
    }
    lappend functions [$mterm getName] $function
  }
  return [lsort -stride 2 -index 0 $functions]
}

proc pin_names {master} {
  lsort [lmap mterm [$master getMTerms] {$mterm getName}]
}

# The next larger drive of the same function and flavour, with the same
# pins; empty where there is none.
set larger_masters {}
proc larger {master} {
  set name [$master getName]
  if {[dict exists $::larger_masters $name]} {
    return [dict get $::larger_masters $name]
  }
  set best ""
  if {[regexp {^(.*)x(\d+)f?_ASAP7_75t_(R|L|SL)$} $name -> function drive vt]} {
    set best_drive 0
    foreach lib [$::db getLibs] {
      foreach other [$lib getMasters] {
        if {![regexp {^(.*)x(\d+)f?_ASAP7_75t_(R|L|SL)$} [$other getName] -> other_function other_drive other_vt]
            || $other_function ne $function || $other_vt ne $vt || $other_drive <= $drive
            || ($best ne "" && $other_drive >= $best_drive) || ![usable [$other getName]]
            || [pin_names $other] ne [pin_names $master]
            || [output_functions $other] ne [output_functions $master]} continue
        set best $other
        set best_drive $other_drive
      }
    }
  }
  dict set ::larger_masters $name $best
  return $best
}

proc stem {name} {
  regsub {_(R|L|SL)$} $name ""
}

# worst slack over the instance's output pins, in ps (max or min)
proc output_slack {inst which} {
  set worst 1e9
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    set slack [get_property [sta::find_pin [$inst getName]/[[$iterm getMTerm] getName]] slack_$which]
    if {$slack ne "INF" && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

proc endpoint_object {name} {
  set pin [sta::find_pin $name]
  if {$pin eq "NULL" || $pin eq ""} {
    set pin [get_ports $name]
  }
  return $pin
}

# Failing paths, one per endpoint, as {endpoint cells}: the instances that
# drive the path's pins, from its start. The list is taken before any
# change, since a change retimes the design and frees the path objects.
proc failing_paths {delay target} {
  set found {}
  foreach path [find_timing_paths -path_delay $delay -group_path_count 5000 -endpoint_path_count 1 \
      -slack_max [expr {$target - 0.01}]] {
    set cells {}
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[get_property $pin direction] ne "output"} continue
      set iterm [sta::sta_to_db_pin $pin]
      if {$iterm eq "NULL" || $iterm eq ""} continue
      lappend cells [[$iterm getInst] getName]
    }
    lappend found [list [get_full_name [get_property $path endpoint]] $cells]
  }
  return $found
}

# A new master for an instance, kept when its endpoint gains and the
# floors hold: for setup, the hold through the cell and the design's worst
# setup; for hold, the setup through the cell. Returns the endpoint's new
# slack, or empty where the change is undone.
set first_master {}
set slvt_refused 0
proc try_master {inst master endpoint goal slack} {
  set old [$inst getMaster]
  if {[string match *_SL [$master getName]] && ![string match *_SL [$old getName]]} {
    set area [expr {double([$master getWidth]) * [$master getHeight]}]
    set trial [dict merge $::slvt [dict create slvt_cells [expr {[dict get $::slvt slvt_cells] + 1}] \
      slvt_area [expr {[dict get $::slvt slvt_area] + $area}]]]
    if {[slvt_share $trial] > $::slvt_cap} {
      incr ::slvt_refused
      return ""
    }
  }
  if {$goal eq "setup"} {
    set hold_before [output_slack $inst min]
    set worst_before [sta::worst_slack_cmd max]
  } else {
    set setup_before [output_slack $inst max]
  }
  if {![$inst swapMaster $master]} {
    return ""
  }
  if {$goal eq "setup"} {
    set new_slack [get_property $endpoint slack_max]
    set kept [expr {$new_slack > $slack + 0.1 && [output_slack $inst min] >= min($hold_before, $::hold_floor)
      && [sta::worst_slack_cmd max] >= min($worst_before, $::setup_target * 1e-12)}]
  } else {
    set new_slack [get_property $endpoint slack_min]
    set kept [expr {$new_slack > $slack + 0.1 && [output_slack $inst max] >= min($setup_before, $::setup_target)}]
  }
  if {!$kept} {
    $inst swapMaster $old
    return ""
  }
  note_change $inst $old $master
  return $new_slack
}

proc note_change {inst old new} {
  set name [$inst getName]
  if {![dict exists $::first_master $name]} {
    dict set ::first_master $name [$old getName]
  }
  dict set ::changed $name 1
  foreach {master step} [list $old -1 $new 1] {
    if {[string match *_SL [$master getName]]} {
      set area [expr {double([$master getWidth]) * [$master getHeight]}]
      dict set ::slvt slvt_cells [expr {[dict get $::slvt slvt_cells] + $step}]
      dict set ::slvt slvt_area [expr {[dict get $::slvt slvt_area] + $step * $area}]
    }
  }
}

# Setup or hold passes over the failing endpoints. Each cell of a path, from
# its start, gets the master that the step names while the endpoint fails.
proc repair_paths {goal step} {
  set delay [expr {$goal eq "setup" ? "max" : "min"}]
  set target [expr {$goal eq "setup" ? $::setup_target : $::hold_target}]
  set total 0
  for {set pass 1} {$pass <= $::passes} {incr pass} {
    set failing [failing_paths $delay $target]
    if {![llength $failing]} break
    set count 0
    foreach entry $failing {
      lassign $entry endpoint_name cells
      set endpoint [endpoint_object $endpoint_name]
      set slack [get_property $endpoint slack_$delay]
      foreach name $cells {
        if {$slack >= $target} break
        set inst [$::block findInst $name]
        if {![editable $inst]} continue
        switch $step {
          faster { set master [flavour [$inst getMaster] faster] }
          slower { set master [flavour [$inst getMaster] slower] }
          larger { set master [larger [$inst getMaster]] }
        }
        if {$master eq ""} continue
        set new_slack [try_master $inst $master $endpoint $goal $slack]
        if {$new_slack ne ""} {
          set slack $new_slack
          incr count
        }
      }
    }
    puts "ECO round $::round: $goal $step pass $pass, [llength $failing] endpoints under $target ps, $count changes"
    incr total $count
    if {!$count} break
  }
  return $total
}

# Slew and capacitance: the driver of each failing pin's net gets the
# master that the step names while the count of violations falls.
proc repair_electrical {step} {
  set total 0
  for {set pass 1} {$pass <= $::passes} {incr pass} {
    sta::redirect_string_begin
    report_check_types -max_slew -max_capacitance -violators
    set text [sta::redirect_string_end]
    set drivers {}
    foreach line [split $text \n] {
      if {![regexp {^\s*(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line -> name]} continue
      set pin [sta::find_pin $name]
      if {$pin eq "NULL" || $pin eq ""} continue
      foreach driver [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin] -filter "direction == output"] {
        set iterm [sta::sta_to_db_pin $driver]
        if {$iterm ne "NULL" && $iterm ne ""} {
          dict set drivers [[$iterm getInst] getName] 1
        }
      }
    }
    if {![dict size $drivers]} break
    set count 0
    foreach name [dict keys $drivers] {
      set inst [$::block findInst $name]
      if {![editable $inst]} continue
      set old [$inst getMaster]
      set master [expr {$step eq "faster" ? [flavour $old faster] : [larger $old]}]
      if {$master eq ""} continue
      if {[string match *_SL [$master getName]] && [slvt_share $::slvt] >= $::slvt_cap} continue
      set violations [electrical_violations]
      set hold [output_slack $inst min]
      set worst [sta::worst_slack_cmd max]
      if {![$inst swapMaster $master]} continue
      if {[electrical_violations] >= $violations || [output_slack $inst min] < min($hold, $::hold_floor)
          || [sta::worst_slack_cmd max] < min($worst, $::setup_target * 1e-12)} {
        $inst swapMaster $old
        continue
      }
      note_change $inst $old $master
      incr count
    }
    puts "ECO round $::round: electrical $step pass $pass, [dict size $drivers] drivers, $count changes"
    incr total $count
    if {!$count} break
  }
  return $total
}

# Delay-cell exchange. A hold ladder that was sized against setup at a
# longer period can leave its path short of setup at this one while its hold
# at the fast corner is near its floor, so that neither a faster nor a slower
# flavour alone serves. The kit's buffer-function cells differ in how their
# delay scales from the fast to the slow corner: with a BUFx2_R driver and
# 1.5 fF of load, HB4xp67 takes 110 / 48.8 ps (slow / fast, falling) in RVT,
# 81.6 / 40.0 in LVT and 65.1 / 34.7 in SLVT, a ratio of 2.25, 2.04 and 1.88.
# Each endpoint that fails setup gets the one exchange of a buffer on its
# path, among these cells in every flavour, that brings it to setup_target
# and leaves the most hold through the cell (half a ps more for the same
# footprint, which needs no new route), at least exchange_hold_floor or what
# was there if less; where none reaches the target, the one that gains most.
# One change an endpoint keeps the count of changed instances down: on the
# top's r22 base, 1,072 endpoints under 2 ps at 941 ps against a limit of
# 1,146 changes. A second pass takes what the first left.
#
# The floor is low because the flow's fast-corner hold, timed with three
# corners loaded, read 1.8 ps under sign-off's on that base (-0.7 against
# +1.1 ps). A trial run of every exchange on that base (70,820 trials)
# brought 946 endpoints to 2 ps with a floor of 2 ps and 1,018 with 1 ps;
# the median hold left was 4.4 ps.
set exchange_stems {HB1xp67 HB2xp67 HB3xp67 HB4xp67 BUFx2 BUFx3 BUFx4}
set exchange_hold_floor 1.0
set exchange_passes 2
set exchange_masters {}
foreach stem $exchange_stems {
  foreach vt {R L SL} {
    set master [$db findMaster ${stem}_ASAP7_75t_$vt]
    if {$master eq "NULL"} {
      fail "ECO round $round: no master ${stem}_ASAP7_75t_$vt"
    }
    lappend exchange_masters $master
  }
}
proc delay_cell {master} {
  expr {[lsearch -exact $::exchange_masters $master] >= 0}
}

# the SLVT share with one instance's master changed
proc slvt_allows {old master} {
  if {![string match *_SL [$master getName]] || [string match *_SL [$old getName]]} {
    return 1
  }
  set area [expr {double([$master getWidth]) * [$master getHeight]}]
  set trial [dict merge $::slvt [dict create slvt_cells [expr {[dict get $::slvt slvt_cells] + 1}] \
    slvt_area [expr {[dict get $::slvt slvt_area] + $area}]]]
  expr {[slvt_share $trial] <= $::slvt_cap}
}

# With a file name, every trial is written there and nothing is kept.
proc exchange_delay_cells {{trial_file ""}} {
  set total 0
  for {set pass 1} {$pass <= $::exchange_passes} {incr pass} {
    set count [exchange_pass $pass $trial_file]
    incr total $count
    if {!$count || $trial_file ne ""} break
  }
  return $total
}

proc exchange_pass {pass trial_file} {
  set met 0
  set gained 0
  set trials 0
  if {$trial_file ne ""} {
    set out [open $trial_file w]
  }
  set failing [failing_paths max $::setup_target]
  foreach entry $failing {
    lassign $entry endpoint_name cells
    set endpoint [endpoint_object $endpoint_name]
    set slack [get_property $endpoint slack_max]
    if {$slack >= $::setup_target} continue
    set best ""
    set best_score -1e9
    foreach name $cells {
      set inst [$::block findInst $name]
      if {![editable $inst] || ![delay_cell [$inst getMaster]]} continue
      set old [$inst getMaster]
      set floor [expr {min([output_slack $inst min], $::exchange_hold_floor)}]
      foreach master $::exchange_masters {
        if {$master eq $old || ![slvt_allows $old $master]} continue
        if {![$inst swapMaster $master]} continue
        set setup [output_slack $inst max]
        set hold [output_slack $inst min]
        $inst swapMaster $old
        incr trials
        if {$trial_file ne ""} {
          puts $out [format "%s %.2f %s %s %s %.2f %.2f %.2f" $endpoint_name $slack $name [$old getName] \
            [$master getName] $setup $hold $floor]
          continue
        }
        if {$hold < $floor} continue
        if {$setup >= $::setup_target} {
          set score [expr {1e6 + min($hold, 999.0) + ([$master getWidth] == [$old getWidth] ? 0.5 : 0.0)}]
        } else {
          set score $setup
        }
        if {$score > $best_score} {
          set best_score $score
          set best [list $inst $old $master $setup]
        }
      }
    }
    if {$best eq ""} continue
    lassign $best inst old master setup
    if {$setup < $::setup_target && $setup < $slack + 0.5} continue
    $inst swapMaster $master
    note_change $inst $old $master
    if {$setup >= $::setup_target} {
      incr met
    } else {
      incr gained
    }
  }
  if {$trial_file ne ""} {
    close $out
  }
  puts "ECO round $::round: delay-cell exchange pass $pass, [llength $failing] endpoints under $::setup_target ps,\
    $trials trials, $met brought to it, $gained improved short of it"
  return [expr {$met + $gained}]
}

set before [timing_figures]
set electrical_before [electrical_violations]
set slvt_start [slvt_share $slvt]
sta::redirect_string_begin
report_checks -path_delay max -group_path_count 5 -digits 1
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -digits 1
report_check_types -max_slew -max_capacitance -violators
write_report ${stage}_before_paths.txt [sta::redirect_string_end]

# The fill goes, and comes back at the end chosen for the new flavours
# beside it, since each flavour's implant needs fillers of its own.
remove_fillers
set locations {}
foreach inst [$block getInsts] {
  dict set locations [$inst getName] [$inst getLocation]
}

# Changes of footprint need the global router to follow them, from before
# the first such change.
set incremental 0
proc start_incremental_route {} {
  if {$::incremental} return
  set_flow_dont_use $::dont_use
  set_routing_layers -signal $::signal_layers -clock $::clock_layers
  dict for {layer adjustment} $::routing_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
  }
  global_route -start_incremental
  set ::incremental 1
}

# The delay-cell exchange comes first, as it gives each failing endpoint
# at most one change; then flavour swaps. The kit's RVT, LVT and SLVT cells
# of one name share footprint and pins, so a swap keeps every wire legal.
set exchanges 0
if {[llength [failing_paths max $setup_target]]} {
  start_incremental_route
  set exchanges [exchange_delay_cells]
}
set swaps [dict create setup [repair_paths setup faster] hold [repair_paths hold slower] \
  electrical [repair_electrical faster]]

# Larger drives and hold buffers, only for what the swaps left. They
# change footprints or add cells, so the global router follows them, and
# they are legalized with every other cell locked and routed again.
set setup_left [llength [failing_paths max $setup_route_floor]]
set hold_left [llength [failing_paths min $hold_route_floor]]
set electrical_left [electrical_violations]
set sizes [dict create setup 0 electrical 0]
set buffers {}
set moved {}
set movable {}
set routed_nets 0
set route_attempts 0
if {$setup_left || $hold_left || $electrical_left || $incremental} {
  start_incremental_route

  if {$setup_left} {
    dict set sizes setup [repair_paths setup larger]
  }
  if {$electrical_left} {
    dict set sizes electrical [repair_electrical larger]
  }

  # Hold buffers, from the kit's hold cells alone, within what is left of
  # the share of changed instances
  if {[llength [failing_paths min $hold_route_floor]] && [dict size $changed] < $change_limit} {
    set percent [expr {100.0 * ($change_limit - [dict size $changed]) / [llength [$block getInsts]]}]
    set hold_cells [get_lib_cells {*/HB1xp67_ASAP7_75t_R */HB2xp67_ASAP7_75t_R */HB3xp67_ASAP7_75t_R \
      */HB4xp67_ASAP7_75t_R */HB1xp67_ASAP7_75t_L */HB4xp67_ASAP7_75t_L}]
    set_dont_use [get_lib_cells */BUF*]
    unset_dont_use $hold_cells
    set masters {}
    foreach inst [$block getInsts] {
      dict set masters [$inst getName] [$inst getMaster]
    }
    repair_timing -hold -hold_margin $hold_target -setup_margin $setup_target -max_buffer_percent $percent \
      -skip_pin_swap -skip_gate_cloning -skip_buffer_removal
    # Repair may size a cell as well, which is then treated as the loops'
    # changes are.
    foreach inst [$block getInsts] {
      if {![dict exists $masters [$inst getName]]} {
        lappend buffers $inst
        dict set changed [$inst getName] 1
      } elseif {[dict get $masters [$inst getName]] ne [$inst getMaster]} {
        note_change $inst [dict get $masters [$inst getName]] [$inst getMaster]
      }
    }
    puts "ECO round $round: [llength $buffers] hold buffers"
  }

  # Legalization moves only the resized and new cells, each kept one site
  # from its neighbours: a new cell against a routed neighbour left M1
  # spacing errors beside the neighbour's pin vias that the router did not
  # mend (run record r11). Each goes to the nearest spot with a free site
  # on both sides, within 12 rows (flow/eco/legalize.tcl).
  set movable $buffers
  dict for {name first} $first_master {
    set inst [$block findInst $name]
    if {[stem [[$inst getMaster] getName]] ne [stem $first]} {
      lappend movable $inst
    }
  }
  if {[llength $movable]} {
    lassign [gap_legalize $movable 1 12] moved_count worst_move
    puts [format "ECO round %d: %d of %d resized or new cells moved for a free site each side, at most %.2f um" \
      $round $moved_count [llength $movable] $worst_move]
    if {[catch {check_placement -verbose} message]} {
      fail "ECO round $round: placement check after legalization: $message"
    }
    foreach inst $movable {
      if {[dict exists $locations [$inst getName]] && [dict get $locations [$inst getName]] ne [$inst getLocation]} {
        lappend moved $inst
      }
    }

    # Every net on a resized or new cell is routed again.
    set nets {}
    foreach inst $movable {
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        dict set nets [$net getName] $net
      }
    }
    dict for {name net} $nets {
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
      }
    }
    set routed_nets [dict size $nets]
    puts "ECO round $round: [expr {[llength $movable] - [llength $buffers]}] resized, [llength $buffers] added,\
      [llength $moved] moved, $routed_nets nets routed again"
  }
  global_route -end_incremental -congestion_report_file $report_dir/${stage}_congestion.rpt

  # An incremental route can stop on a pin without an access point
  # (DRT-1231) on a net that no edit touched. That net's wire is destroyed
  # too, and the route run again.
  if {[llength $movable]} {
    set_thread_count $::env(NUM_THREADS)
    while 1 {
      incr route_attempts
      # The error carries only its number, so the pin is read from the
      # router's own lines.
      utl::teeStringBegin
      set status [catch {detailed_route -output_drc $report_dir/${stage}_drc.rpt -verbose 1} message]
      set text [utl::teeStringEnd]
      if {!$status} break
      set pins [regexp -all -inline {No access point for (\S+) \(} $text]
      if {$route_attempts >= 3 || ![llength $pins]} {
        fail "ECO round $round: detailed route failed: $message"
      }
      foreach {- pin} $pins {
        set slash [string last / $pin]
        set inst [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
        if {$inst eq "NULL"} continue
        set iterm [$inst findITerm [string range $pin [expr {$slash + 1}] end]]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL" || [[$iterm getNet] getWire] eq "NULL"} continue
        puts "ECO round $round: DRT-1231 at $pin, net [[$iterm getNet] getName] routed again"
        odb::dbWire_destroy [[$iterm getNet] getWire]
      }
    }
  }
} else {
  puts "ECO round $round: the swaps left nothing for sizing or buffers, no routing"
}
set antenna_nets [check_antennas -report_file $report_dir/${stage}_antennas.txt]
set route_violations 0
if {[file exists $report_dir/${stage}_drc.rpt]} {
  set file [open $report_dir/${stage}_drc.rpt]
  set route_violations [llength [regexp -all -inline -line {violation type} [read $file]]]
  close $file
}

# fill in every flavour
set fillers {}
foreach cell $filler_cells {
  lappend fillers $cell [regsub {_R$} $cell _L] [regsub {_R$} $cell _SL]
}
filler_placement [lsort -unique $fillers]
global_connect
check_supplies
check_macros

# round database, netlist and DEF, written before extraction, which drops
# the router's patches
write_db $level_dir/round_$round.odb
write_def $level_dir/round_$round.def
set physical_only {}
foreach lib [$db getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] in {CORE_WELLTAP CORE_SPACER}} {
      lappend physical_only [$master getName]
    }
  }
}
write_verilog -remove_cells $physical_only $level_dir/round_$round.v

# extraction and timing after the round
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $level_dir/round_$round.spef
set read_parasitics "read_parasitics $level_dir/round_$round.spef"
read_parasitics $level_dir/round_$round.spef
if {$level eq "cfr_top"} {
  check_top_constrained
} else {
  check_constrained
}
report_stage $stage [list $eco_period $signoff_period] $read_parasitics
read_constraints $eco_period
read_parasitics $level_dir/round_$round.spef
set after [timing_figures]
set electrical_after [electrical_violations]
set slvt [slvt_totals]

# changes in this round, by kind, against the round's own start
set swapped_names {}
set resized_names {}
dict for {name first} $first_master {
  set now [[[$block findInst $name] getMaster] getName]
  if {$now eq $first} continue
  if {[stem $now] eq [stem $first]} {
    lappend swapped_names [list $name $first $now]
  } else {
    lappend resized_names [list $name $first $now]
  }
}

# changes since the base, from the count script on this round's DEF
lassign [count_changes $level_dir/round_$round.def $report_dir/${stage}_changed.txt] count_status count_after
regexp -line {^changed (\d+)$} $count_after -> changed_total
regexp -line {^changed_pct ([0-9.]+)$} $count_after -> changed_pct
if {![info exists changed_pct]} {
  puts $count_after
  fail "ECO round $round: no count of the changes after the round"
}
set minutes [expr {([clock seconds] - $start_time) / 60.0}]

# round report
set lines [list "ECO round $round of [$block getName] at $eco_period ps, from [file tail $source].odb" ""]
if {$repair_period == $eco_period && $::env(SYNTH_PERIOD_PS) == $eco_period} {
  set base_note "The base flow already synthesizes and repairs setup at this period (SYNTH_PERIOD_PS =\
    $::env(SYNTH_PERIOD_PS), repair_period = $repair_period ps)."
} else {
  set base_note "The base flow synthesizes at $::env(SYNTH_PERIOD_PS) ps and repairs setup at $repair_period ps,\
    not at this period."
}
lappend lines $base_note
lappend lines "Timing in the flow's mode (capture and shift at once, scan enable free) on extracted parasitics." ""
lappend lines [format "%-8s %10s %10s %12s %12s %10s %10s" corner wns_before wns_after tns_before tns_after \
  hold_before hold_after]
foreach corner $eco_corners {
  lassign [dict get $before $corner] wns_before tns_before hold_before
  lassign [dict get $after $corner] wns_after tns_after hold_after
  lappend lines [format "%-8s %10.1f %10.1f %12.1f %12.1f %10.1f %10.1f" $corner $wns_before $wns_after \
    $tns_before $tns_after $hold_before $hold_after]
}
lappend lines [format "%-8s %10d %10d  (slew and capacitance violations)" electrical $electrical_before $electrical_after]
lappend lines ""
lappend lines [format "%-28s %6d  (endpoints, counted in the two lines below)" "delay-cell exchanges" $exchanges]
lappend lines [format "%-28s %6d  (trials kept: setup %d, hold %d, slew and capacitance %d)" "flavour swaps" \
  [llength $swapped_names] [dict get $swaps setup] [dict get $swaps hold] [dict get $swaps electrical]]
lappend lines [format "%-28s %6d  (trials kept: setup %d, slew and capacitance %d)" "larger drives" [llength $resized_names] \
  [dict get $sizes setup] [dict get $sizes electrical]]
lappend lines [format "%-28s %6d" "hold buffers added" [llength $buffers]]
lappend lines [format "%-28s %6d" "moved in legalization" [llength $moved]]
lappend lines [format "%-28s %6d" "nets routed again" $routed_nets]
lappend lines [format "%-28s %6d" "detailed route runs" $route_attempts]
lappend lines [format "%-28s %6d" "routing violations" $route_violations]
lappend lines [format "%-28s %6d" "antenna violations (nets)" $antenna_nets]
lappend lines [format "%-28s %6d" "swaps refused for SLVT" $slvt_refused]
lappend lines [format "%-28s %6.2f%%  (cap %.0f%%)" "SLVT share" [slvt_share $slvt] $slvt_cap]
lappend lines [format "%-28s %6.1f" "run time, minutes" $minutes]
lappend lines "" "changes since the base (scripts/eco_count.py):" {*}[split [string trim $count_after] \n]
foreach {title entries} [list swapped $swapped_names resized $resized_names] {
  if {[llength $entries]} {
    lappend lines "" "$title in this round:"
    foreach entry [lsort -index 0 $entries] {
      lappend lines [join $entry " "]
    }
  }
}
foreach inst $buffers {
  lappend lines "added: [$inst getName] [[$inst getMaster] getName]"
}
write_report $stage.txt [join $lines \n]\n
puts [join [lrange $lines 0 25] \n]

# One row a round in the level's record, the base as round 0
proc record_row {round resized swapped buffers moved changed share figures slvt} {
  lassign [dict get $figures slow] wns tns hold_slow
  format "%-6s %8s %8s %8s %8s %8s %8s %9.1f %11.1f %9.1f %9.1f %9.1f %7.2f" $round $resized $swapped $buffers \
    $moved $changed $share $wns $tns $hold_slow [lindex [dict get $figures typical] 2] \
    [lindex [dict get $figures fast] 2] $slvt
}
if {$round == 1} {
  set base_share [expr {100.0 * $changed_before / $base_instances}]
  write_report eco_round_0.row [record_row 0 - - - - $changed_before [format %.3f $base_share] $before \
    $slvt_start]\n
}
write_report eco_round_$round.row [record_row $round [llength $resized_names] [llength $swapped_names] \
  [llength $buffers] [llength $moved] $changed_total $changed_pct $after [slvt_share $slvt]]\n
set lines [list "ECO record of [$block getName]: rounds at $eco_period ps from the base routed database" ""]
lappend lines "$base_note Round 0 is the base database as the first round read it."
lappend lines "WNS and TNS at $eco_period ps at the slow corner, worst hold at each corner, in ps, on each round's\
  extracted parasitics in the flow's mode. Changed instances are counted against the base by\
  scripts/eco_count.py: cells and macros, taps and fillers left out; limit $share_limit%." ""
lappend lines [format "%-6s %8s %8s %8s %8s %8s %8s %9s %11s %9s %9s %9s %7s" round resized swapped buffers \
  moved changed share_% wns_slow tns_slow hold_slow hold_typ hold_fast slvt_%]
for {set index 0} {$index <= $round} {incr index} {
  set file [open $report_dir/eco_round_$index.row]
  lappend lines [string trimright [read $file]]
  close $file
}
write_report eco_record.txt [join $lines \n]\n
puts [join $lines \n]

if {$count_status} {
  fail "ECO round $round: changed instances over $share_limit% of the base"
}

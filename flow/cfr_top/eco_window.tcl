# cfr_top window ECO on the routed route-ECO database: the delay cells on
# each register input that misses hold or setup are chosen again, so that
# the input sits inside its window between hold at FF and setup at SS.
#
# The up-converter inputs have a narrow window. Their budget counts from a
# reference register whose clock path shares no pessimism removal with the
# input register's, so the 5% derates act on about 440 ps of latency on
# both sides, and the delay cells that the earlier stages put there to
# meet hold at FF cost about 2.6 times their FF delay in setup at SS (an
# HB4xp67_R). On the r25 route-ECO database the flow read 587 inputs under
# 2 ps of hold at FF and 5 under 1.5 ps of setup at SS; for 151 of them
# no added delay at that ratio could meet both. The kit's SLVT delay
# cells cost about 2.1 to 2.2 times their FF delay, the RVT ones 2.6 to
# 2.9, so the same hold costs less setup in a chain of SLVT cells of a
# larger size. For each register input the stage takes the single-load
# cells on its worst hold and setup paths, and changes one of them, or
# two together, to the master that most raises the smaller of two
# margins: hold less window_hold_margin at every corner, and setup less
# window_setup_margin at SS. A delay cell or buffer may take any of the
# window's cells, any other cell only its other flavours. Two together is
# how a path of slow delay cells becomes one of faster, larger cells with
# the same hold: on r25 no single change could do it for the valid inputs.
# Where hold is still the smaller margin, up to window_max_inserts new
# cells go in front of the input.
#
# Round 1 works on the route ECO stage's parasitics. Cells whose size
# changes and new cells are legalized with a free site on each side, as
# in the route ECO stage, and their nets routed again, which moved setup
# at SS by up to 4 ps on r25's inputs. Round 2 then works on the routed
# round's extraction with flavours alone, which keep every wire. There the
# input's own flip-flop may change flavour too, which moves its setup and
# hold times against each other: on r27's final layout the flow read
# in_data[621] at hold 2.5 and setup 0.8 ps with SDFHx1_L, hold 1.6 and
# setup 3.5 with SDFHx1_SL, where no flavour of a delay cell on the path
# gained (flat timing read its setup at -0.3 ps). Such a change is kept
# only where the flip-flop's other pins, its output's paths among them,
# stay above both margins, or lose nothing where they were already under.
#
# The partitions' timing views give each output one arc, longer than the
# shortest path inside: on r25's final layout flat timing read
# u_partition_4's req_mag[15] at the arbiter 21.7 ps sooner after the
# partition's clk pin at FF than the view did (243.4 ps against 265.1),
# and hold there at -16.7 ps where the flow read +3.5. write_timing_model
# leaves derates out (a view written with and without them was the
# same). So while it chooses, the stage scales the views' delays by
# partition_early_derate in place of the SDC's 0.95 for hold, which sets
# that arc at 240.0 ps, below flat timing's. The report gives hold with
# and without it.
#
# Every other cell is locked during legalization.
source $::env(FLOW_DIR)/lib/stage.tcl
source $flow_dir/$level/partition_views.tcl
source $flow_dir/$level/constrained.tcl
source $flow_dir/lib/clocks.tcl
source $flow_dir/$level/hold.tcl

# The route ECO stage's procedures (gap_legalize, drc_report_nets,
# find_db_net, find_db_inst), read from its script without running it
proc source_procs {file} {
  set handle [open $file]
  set text [read $handle]
  close $handle
  set command ""
  set count 0
  foreach line [split $text \n] {
    append command $line \n
    if {![info complete $command]} continue
    if {[regexp {^\s*proc\s} $command]} {
      uplevel #0 $command
      incr count
    }
    set command ""
  }
  if {!$count} {
    fail "ECO window: no procedures in $file"
  }
}
source_procs $flow_dir/$level/eco_route.tcl
foreach name {gap_legalize drc_report_nets find_db_net find_db_inst d_pin_slacks} {
  if {[info procs $name] eq ""} {
    fail "ECO window: procedure $name is missing"
  }
}

set window_corners {slow typical fast}
# margins in ps at the sign-off period: the flow's reference register lies
# 1.1 ps before sign-off's at FF and 2.0 ps after it at SS (r19), and the
# flow read hold at FF 1.9 ps worse than sign-off on r25
set window_hold_margin 2.0
set window_setup_margin 1.5
# the cells that the stage may choose for a delay cell or buffer on a path
set window_cells {}
foreach size {BUFx2 HB1xp67 HB2xp67 HB3xp67 HB4xp67} {
  foreach flavour {SL L R} {
    lappend window_cells ${size}_ASAP7_75t_$flavour
  }
}
# changes of one cell to another master, and new cells, per input
set window_max_changes 6
set window_max_inserts 2
# early derate on the partitions' view arcs while the stage chooses
set partition_early_derate 0.86
# slew limit in ps on the nets of a changed cell
set window_slew_limit 300
# the guarded pins of the input's own flip-flop, while its flavour may change
set window_guard {}
# detailed routing runs again after a DRT-1231 stop at most this often
set window_route_attempts 6
set ::clock_tree_built 1
# The stage runs in two OpenROAD sessions: "route" (round 1, its routing,
# the routed database and its extraction) and "flavour" (round 2 and the
# stage's database). The routed database is written before extraction,
# which drops the detailed router's patches: r26's first database, saved
# after it, had 4,828 patches against 48,477 before the stage, and 24,543
# V1 and V2 vias stacked on bare via pads, which sign-off's DRC read as
# 21,374 V1.M2.EN.2 markers. Round 2 changes flavours alone, so the
# second session needs no extraction.
set window_step $::env(ECO_WINDOW_STEP)
if {$window_step ni {route flavour}} {
  fail "ECO window: step '$window_step' is neither route nor flavour"
}
set state_file $level_dir/5_4_eco_window_state.tcl

proc window_score {name} {
  global window_hold_margin window_setup_margin window_guard
  lassign [d_pin_slacks $name] hold setup
  set score [expr {min($hold - $window_hold_margin, $setup - $window_setup_margin)}]
  # a change that takes a guarded pin under its floor is never chosen
  foreach {pin hold_floor setup_floor} $window_guard {
    set pin_hold [get_property $pin slack_min]
    set pin_setup [get_property $pin slack_max]
    if {([string is double -strict $pin_hold] && $pin_hold < $hold_floor - 0.001)
        || ([string is double -strict $pin_setup] && $pin_setup < $setup_floor - 0.001)} {
      return -1e9
    }
  }
  return $score
}

# The floors of a flip-flop's pins other than its clock and the input
# being scored: each margin, or the pin's own slack where it is already
# under. Slacks that are not numbers (no timed path) are not guarded.
proc window_guard_pins {inst name} {
  global window_hold_margin window_setup_margin
  set guard {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
    set pin_name "[$inst getName]/[[$iterm getMTerm] getName]"
    if {$pin_name eq $name || [[$iterm getMTerm] getName] eq "CLK"} continue
    set pin [sta::find_pin $pin_name]
    if {$pin eq "" || $pin eq "NULL"} {
      fail "ECO window: no timing pin $pin_name"
    }
    set pin_hold [get_property $pin slack_min]
    set pin_setup [get_property $pin slack_max]
    set hold_floor [expr {[string is double -strict $pin_hold] ? min($pin_hold, $window_hold_margin) : -1e9}]
    set setup_floor [expr {[string is double -strict $pin_setup] ? min($pin_setup, $window_setup_margin) : -1e9}]
    lappend guard $pin $hold_floor $setup_floor
  }
  return $guard
}

# The masters that a cell on a path may take: any of the window's cells
# for one of them, unless only its footprint may stay; else the other
# flavours of its own name, which share footprint, pins and layout
proc window_alternatives {inst footprint_only} {
  global window_cells
  set name [[$inst getMaster] getName]
  if {![regexp {^(.*)_ASAP7_75t_(SL|L|R)$} $name -> base flavour]} {
    return {}
  }
  if {!$footprint_only && [lsearch -exact $window_cells $name] >= 0} {
    set names $window_cells
  } else {
    set names [lmap flavour {SL L R} {string cat $base _ASAP7_75t_ $flavour}]
  }
  set masters {}
  foreach other $names {
    if {$other eq $name} continue
    set master [[ord::get_db] findMaster $other]
    if {$master ne "NULL"} {
      lappend masters $master
    }
  }
  return $masters
}

# Single-load cells on the worst hold and setup paths to a register input,
# outside the partitions and apart from registers, with the masters that
# each may take. Returns {cell masters ...}.
proc window_path_cells {name footprint_only} {
  set pin [sta::find_pin $name]
  set cells {}
  foreach kind {min max} {
    foreach path [find_timing_paths -path_delay $kind -to $pin -group_path_count 1 -endpoint_path_count 1] {
      foreach point [get_property $path points] {
        set point_pin [get_property $point pin]
        if {[get_property $point_pin direction] ne "output"} continue
        set iterm [sta::sta_to_db_pin $point_pin]
        if {$iterm eq "NULL" || $iterm eq ""} continue
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[$master isBlock] || [$inst isDoNotTouch]} continue
        if {[regexp {^(DFF|SDF|DHL|DLL|ICG)} [$master getName]]} continue
        if {[llength [[$iterm getNet] getITerms]] != 2} continue
        if {[dict exists $cells [$inst getName]]} continue
        set masters [window_alternatives $inst $footprint_only]
        if {[llength $masters]} {
          dict set cells [$inst getName] $masters
        }
      }
    }
  }
  return $cells
}

# Slew on every pin of the nets on these instances under window_slew_limit
# (the design's limit is 320 ps). A count of the design's violations after
# each change took about a second on this top.
proc window_slews_met {insts} {
  global window_slew_limit
  foreach inst $insts {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
      foreach other [$net getITerms] {
        set name "[[$other getInst] getName]/[[$other getMTerm] getName]"
        set pin [sta::find_pin $name]
        if {$pin eq "" || $pin eq "NULL"} {
          fail "ECO window: no timing pin $name"
        }
        set slew [get_property $pin slew_max]
        if {$slew ne "-INF" && $slew > $window_slew_limit} {
          return 0
        }
      }
    }
  }
  return 1
}

# The best change to one cell, or to two cells together, that beats floor;
# returns {{inst master ...} score}, an empty list where none does
proc window_best_change {cells name floor pairs} {
  set block [ord::get_db_block]
  set best {}
  set best_score $floor
  set names [dict keys $cells]
  set count [llength $names]
  for {set i 0} {$i < $count} {incr i} {
    set first [$block findInst [lindex $names $i]]
    set first_original [$first getMaster]
    foreach first_master [dict get $cells [lindex $names $i]] {
      $first swapMaster $first_master
      set score [window_score $name]
      if {$score > $best_score} {
        set best [list $first $first_master]
        set best_score $score
      }
      if {$pairs} {
        for {set j [expr {$i + 1}]} {$j < $count} {incr j} {
          set second [$block findInst [lindex $names $j]]
          set second_original [$second getMaster]
          foreach second_master [dict get $cells [lindex $names $j]] {
            $second swapMaster $second_master
            set score [window_score $name]
            if {$score > $best_score} {
              set best [list $first $first_master $second $second_master]
              set best_score $score
            }
          }
          $second swapMaster $second_original
        }
      }
    }
    $first swapMaster $first_original
  }
  return [list $best $best_score]
}

# Choose the cells on one register input: single changes while one gains,
# then a change to two cells together, which is how a path of slow delay
# cells becomes one of faster cells with the same hold. With
# footprint_only, cells keep their size and no cell is added. Returns
# {changed new score}: the cells changed with their first master, and the
# new cells.
proc window_input {name prefix footprint_only} {
  global window_max_changes window_max_inserts window_cells
  set block [ord::get_db_block]
  set changed {}
  set new {}
  set score [window_score $name]
  set cells [window_path_cells $name $footprint_only]
  # with flavours alone, the input's own flip-flop is a candidate, its
  # other pins guarded
  set ::window_guard {}
  if {$footprint_only} {
    set register [[sta::sta_to_db_pin [sta::find_pin $name]] getInst]
    if {[regexp {^(DFF|SDF)} [[$register getMaster] getName]] && ![$register isDoNotTouch]} {
      set masters [window_alternatives $register 1]
      if {[llength $masters]} {
        set ::window_guard [window_guard_pins $register $name]
        dict set cells [$register getName] $masters
      }
    }
  }
  set inserts 0
  while 1 {
    for {set change 0} {$change < $window_max_changes} {incr change} {
      lassign [window_best_change $cells $name [expr {$score + 0.2}] 0] best best_score
      if {![llength $best] && $score < 0} {
        lassign [window_best_change $cells $name [expr {$score + 0.2}] 1] best best_score
      }
      if {![llength $best]} break
      set originals {}
      foreach {inst master} $best {
        lappend originals $inst [$inst getMaster]
        $inst swapMaster $master
      }
      if {![window_slews_met [dict keys $originals]]} {
        foreach {inst master} $originals {
          $inst swapMaster $master
        }
        break
      }
      foreach {inst master} $originals {
        if {![dict exists $changed [$inst getName]] && [lsearch -exact $new [$inst getName]] < 0} {
          dict set changed [$inst getName] [$master getName]
        }
      }
      set score $best_score
    }
    lassign [d_pin_slacks $name] hold setup
    if {$footprint_only || $score >= 0 || $inserts >= $window_max_inserts} break
    # a new cell only where hold is the smaller margin
    if {$hold - $::window_hold_margin >= $setup - $::window_setup_margin} break
    set pin [sta::find_pin $name]
    set iterm [sta::sta_to_db_pin $pin]
    lassign [$iterm getAvgXY] ok px py
    set index [incr ::window_insert_index]
    insert_buffer -buffer_cell [lindex $window_cells 0] -net [get_nets -of_objects $pin] -load_pins $pin \
      -buffer_name ${prefix}_$index
    set driver [[$iterm getNet] getFirstOutput]
    if {$driver eq "NULL" || [dict exists $::window_old_insts [[$driver getInst] getName]]} {
      fail "ECO window: no delay cell was inserted before $name"
    }
    set inst [$driver getInst]
    $inst setLocation [expr {round($px)}] [expr {round($py)}]
    $inst setPlacementStatus PLACED
    set inserted [dict create [$inst getName] [window_alternatives $inst 0]]
    lassign [window_best_change $inserted $name [window_score $name] 0] best inserted_score
    if {[llength $best]} {
      $inst swapMaster [lindex $best 1]
    } else {
      set inserted_score [window_score $name]
    }
    if {$inserted_score <= $score + 0.2 || ![window_slews_met [list $inst]]} {
      set in_net [[$inst findITerm A] getNet]
      set out_net [[$inst findITerm Y] getNet]
      $iterm disconnect
      $iterm connect $in_net
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $out_net
      break
    }
    lappend new [$inst getName]
    dict set cells [$inst getName] [window_alternatives $inst 0]
    set score $inserted_score
    incr inserts
  }
  set ::window_guard {}
  return [list $changed $new $score]
}

# One round over the register inputs under either margin, the partitions'
# pins aside. Returns {inputs changed new short}.
proc window_round {round footprint_only} {
  global window_hold_margin window_setup_margin window_cells dont_use
  set ends {}
  foreach {kind margin} [list min $window_hold_margin max $window_setup_margin] {
    foreach path [find_timing_paths -path_delay $kind -group_path_count 20000 -endpoint_path_count 1 \
        -slack_max [expr {$margin - 0.01}]] {
      set pin [get_property $path endpoint]
      if {[get_property $pin direction] ne "input"} continue
      set iterm [sta::sta_to_db_pin $pin]
      if {$iterm eq "NULL" || $iterm eq ""} continue
      if {[[[$iterm getInst] getMaster] isBlock]} continue
      set name [get_full_name $pin]
      if {[lsearch -exact $ends $name] < 0} {
        lappend ends $name
      }
    }
  }
  set total_changed {}
  set total_new {}
  set short {}
  set done 0
  unset_dont_use [get_lib_cells [lmap name $window_cells {string cat */ $name}]]
  foreach name $ends {
    if {[incr done] % 20 == 0} {
      puts "ECO window: round $round, $done of [llength $ends] register inputs,\
        [dict size $total_changed] cells changed, [llength $total_new] new"
    }
    lassign [window_input $name eco_window $footprint_only] changed new score
    dict for {cell master} $changed {
      if {![dict exists $total_changed $cell]} {
        dict set total_changed $cell $master
      }
    }
    set total_new [concat $total_new $new]
    if {$score < 0} {
      lassign [d_pin_slacks $name] hold setup
      lappend short [format "%s hold %.1f setup %.1f" $name $hold $setup]
    }
  }
  set_flow_dont_use $dont_use
  puts "ECO window: round $round, [llength $ends] register inputs, [dict size $total_changed] cells changed,\
    [llength $total_new] new, [llength $short] still under a margin"
  return [list [llength $ends] $total_changed $total_new $short]
}

if {$window_step eq "route"} {
open_top_stage 5_3_eco_route $window_corners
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
foreach corner $window_corners {
  append read_parasitics "read_spef -corner $corner $level_dir/5_3_eco_route.spef\n"
}
eval $read_parasitics
read_constraints $signoff_period
eval $read_parasitics
set partitions [get_cells -quiet -filter "ref_name == cfr_partition" *]
if {[llength $partitions] != 8} {
  fail "ECO window: [llength $partitions] partition copies, not 8"
}
set hold_views [sta::time_sta_ui [sta::worst_slack_cmd min]]
set_timing_derate -early -cell_delay $partition_early_derate $partitions

set slew_before [sta::max_slew_violation_count]
set cap_before [sta::max_capacitance_violation_count]
set hold_before [sta::time_sta_ui [sta::worst_slack_cmd min]]
set setup_before [sta::time_sta_ui [sta::worst_slack_cmd max]]
set holds_before [corner_holds]

foreach name $window_cells {
  if {[[ord::get_db] findMaster $name] eq "NULL"} {
    fail "ECO window: no master $name"
  }
}
set window_old_insts {}
foreach inst [$block getInsts] {
  dict set window_old_insts [$inst getName] [$inst getPlacementStatus]
}
set window_insert_index 0

# Round 1 on the route ECO stage's parasitics: sizes and new cells too
global_route -start_incremental
lassign [window_round 1 0] ends total_changed total_new short

# cells whose footprint changed, and new cells, are placed again
set moved_insts {}
dict for {cell master} $total_changed {
  set inst [$block findInst $cell]
  if {[[$inst getMaster] getWidth] != [[[ord::get_db] findMaster $master] getWidth]} {
    lappend moved_insts $inst
  }
}
set new_insts {}
foreach inst [$block getInsts] {
  if {![dict exists $window_old_insts [$inst getName]]} {
    lappend new_insts $inst
  }
}
set moved_names {}
foreach inst $moved_insts {
  dict set moved_names [$inst getName] 1
}
foreach inst [$block getInsts] {
  if {[dict exists $window_old_insts [$inst getName]] && ![dict exists $moved_names [$inst getName]]
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
set attempts 0
set freed {}
if {[llength $moved_insts] || [llength $new_insts]} {
  detailed_placement
  foreach inst [$block getInsts] {
    if {[dict exists $window_old_insts [$inst getName]] && [dict get $window_old_insts [$inst getName]] eq "PLACED"} {
      $inst setPlacementStatus PLACED
    }
  }
  lassign [gap_legalize [concat $new_insts $moved_insts] 1 12] moved worst_move
  puts [format "ECO window: %d cells moved for a free site on each side, at most %.2f um" $moved $worst_move]
  check_placement -verbose

  set nets {}
  foreach inst [concat $new_insts $moved_insts] {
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
  puts "ECO window: [llength $new_insts] new cells, [llength $moved_insts] resized, [dict size $nets] signal nets routed again"
  global_route -end_incremental -congestion_report_file $report_dir/5_4_congestion.rpt

  # A DRT-1231 stop (a pin without an access point, on a net that was not
  # touched) frees that instance's nets, and the router runs again.
  set_thread_count $::env(NUM_THREADS)
  file delete -force $report_dir/5_4_eco_window_drc.rpt
  for {set attempts 1} {$attempts <= $window_route_attempts} {incr attempts} {
    utl::teeStringBegin
    set failed [catch {detailed_route -output_drc $report_dir/5_4_eco_window_drc.rpt -verbose 1} message]
    set output [utl::teeStringEnd]
    if {!$failed} break
    if {![regexp {Pin (\S+) does not have access point} $output -> pin_name]} {
      fail "ECO window: detailed route stopped: $message"
    }
    if {$attempts == $window_route_attempts} {
      fail "ECO window: DRT-1231 on $pin_name after $attempts attempts"
    }
    set inst_name [string range $pin_name 0 [expr {[string last / $pin_name] - 1}]]
    set inst [find_db_inst $inst_name]
    if {$inst eq "NULL"} {
      fail "ECO window: no instance $inst_name for $pin_name"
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
    puts "ECO window: DRT-1231 on $pin_name, $count nets of [$inst getName] unrouted, attempt [expr {$attempts + 1}]"
  }
} else {
  global_route -end_incremental
}
check_antennas -report_file $report_dir/5_4_eco_window_antennas.txt
check_macros
global_connect
check_supplies
save_stage 5_4_eco_window_routed
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $level_dir/5_4_eco_window.spef

# what the second session reports
set handle [open $state_file w]
foreach name {ends total_changed attempts freed slew_before cap_before hold_before setup_before holds_before
    hold_views} {
  puts $handle [list set $name [set $name]]
}
puts $handle [list set new_names [lmap inst $new_insts {$inst getName}]]
puts $handle [list set moved_count [llength $moved_insts]]
close $handle
exit 0
}

# Round 2 on the extracted parasitics of the routed round 1: flavours
# alone, which keep every wire, for the inputs that routing moved
if {![file exists $state_file]} {
  fail "ECO window: $state_file is missing; run the route step first"
}
source $state_file
open_top_stage 5_4_eco_window_routed $window_corners
set_flow_dont_use $dont_use
set block [ord::get_db_block]
set partitions [get_cells -quiet -filter "ref_name == cfr_partition" *]
if {[llength $partitions] != 8} {
  fail "ECO window: [llength $partitions] partition copies, not 8"
}
set window_old_insts {}
set window_insert_index 0
set new_insts {}
foreach name $new_names {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    fail "ECO window: new cell $name is missing from the routed database"
  }
  lappend new_insts $inst
}
set read_parasitics {}
foreach corner $window_corners {
  append read_parasitics "read_spef -corner $corner $level_dir/5_4_eco_window.spef\n"
}
eval $read_parasitics
read_constraints $signoff_period
eval $read_parasitics
set_timing_derate -early -cell_delay $partition_early_derate $partitions
set hold_routed [sta::time_sta_ui [sta::worst_slack_cmd min]]
set setup_routed [sta::time_sta_ui [sta::worst_slack_cmd max]]
lassign [window_round 2 1] ends_2 changed_2 new_2 short
save_stage 5_4_eco_window

check_top_constrained
# the views as written, as sign-off reads them, then with the early derate
# on their arcs
set_timing_derate -early -cell_delay 0.95 $partitions
report_stage 5_4_eco_window [list $signoff_period $repair_period] $read_parasitics
read_constraints $signoff_period
eval $read_parasitics
set_timing_derate -early -cell_delay 0.95 $partitions
set hold_views_after [sta::time_sta_ui [sta::worst_slack_cmd min]]
set holds_views_after [corner_holds]
set_timing_derate -early -cell_delay $partition_early_derate $partitions
lassign [port_register_report clk $port_clock_window] worst_port outside
set route_violations 0
if {[file exists $report_dir/5_4_eco_window_drc.rpt]} {
  set handle [open $report_dir/5_4_eco_window_drc.rpt]
  set route_violations [regexp -all -line {^violation type:} [read $handle]]
  close $handle
}
set lines [list "5_4_eco_window of [$block getName], at $signoff_period ps on extracted parasitics" ""]
lappend lines [format "round 1          %d register inputs under %.1f ps of hold or %.1f ps of setup" $ends \
  $window_hold_margin $window_setup_margin]
lappend lines [format "cells changed    %d (%d of them resized and placed again)" [dict size $total_changed] \
  $moved_count]
lappend lines [format "new cells        %d" [llength $new_insts]]
lappend lines [format "round 2          %d register inputs, %d cells changed in flavour alone (routed round 1: hold %.1f ps, setup %.1f ps)" \
  $ends_2 [dict size $changed_2] $hold_routed $setup_routed]
lappend lines [format "route attempts   %d, %d violations left" $attempts $route_violations]
lappend lines [format "slew violations  %d before, %d after" $slew_before [sta::max_slew_violation_count]]
lappend lines [format "cap violations   %d before, %d after" $cap_before [sta::max_capacitance_violation_count]]
lappend lines [format "worst hold       %.1f ps before, %.1f ps after (views' arcs at %.2f early)" $hold_before \
  [sta::time_sta_ui [sta::worst_slack_cmd min]] $partition_early_derate]
lappend lines [format "worst hold       %.1f ps before, %.1f ps after (views as written)" $hold_views $hold_views_after]
lappend lines [format "worst setup      %.1f ps before, %.1f ps after" $setup_before \
  [sta::time_sta_ui [sta::worst_slack_cmd max]]]
lappend lines "hold by corner   before $holds_before, after [corner_holds]"
lappend lines "hold by corner   views as written, after $holds_views_after"
lappend lines [format "port registers: worst offset %+.1f ps, %d outside %d ps" $worst_port [llength $outside] \
  $port_clock_window]
foreach pin_name $freed {
  lappend lines "freed after DRT-1231: $pin_name"
}
foreach line $short {
  lappend lines "still under: $line"
}
dict for {name master} $total_changed {
  lappend lines "changed: $name $master to [[[$block findInst $name] getMaster] getName]"
}
dict for {name master} $changed_2 {
  lappend lines "changed in round 2: $name $master to [[[$block findInst $name] getMaster] getName]"
}
foreach inst $new_insts {
  lappend lines "added: [$inst getName] [[$inst getMaster] getName]"
}
write_report 5_4_eco_window_round.txt [join $lines \n]\n
puts [join [lrange $lines 0 14] \n]

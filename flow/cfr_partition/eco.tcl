# cfr_partition timing ECO on the routed database
source $::env(FLOW_DIR)/lib/stage.tcl
source $flow_dir/lib/repair.tcl

set ::clock_tree_built 1
open_stage_corners 5_route $analysis_corners
set_flow_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers
dict for {layer adjustment} $routing_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
set block [ord::get_db_block]

# WNS and TNS at the period last read, and worst hold, at each corner
proc round_figures {} {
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

# master and origin of every instance
proc placement_snapshot {} {
  set snapshot {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set snapshot [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getOrigin] [$inst getOrient]]
  }
  return $snapshot
}

# pins of every signal net
proc net_pins {} {
  set pins {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    set names {}
    foreach iterm [$net getITerms] {
      lappend names [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    dict set pins [$net getName] [lsort $names]
  }
  return $pins
}

proc destroy_wires {nets} {
  foreach net $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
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
write_report 5_2_eco_before_paths_${repair_period}ps.txt [sta::redirect_string_end]

set wns 0.0
set hold 0.0
dict for {corner figures} $before {
  lassign $figures corner_wns corner_tns corner_hold
  set wns [expr {min($wns, $corner_wns)}]
  set hold [expr {min($hold, $corner_hold)}]
}
set instances [llength [std_cells]]
set placed_before [placement_snapshot]

# clock tree cells, which the repair must leave alone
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

set added {}
set resized {}
if {$wns < 0 || $hold < 0} {
  set pins_before [net_pins]
  global_route -start_incremental

  # repair
  if {$wns < 0} {
    repair_timing -setup
  }
  repair_hold $hold_margin $port_hold_margin $repair_period

  # Only new and resized cells are legalized. Every other placed cell is
  # locked meanwhile, so that its wires still fit.
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $placed_before $name] || [$inst getPlacementStatus] ne "PLACED"} continue
    if {[lindex [dict get $placed_before $name] 0] eq [[$inst getMaster] getName]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  global_connect
  check_macros
  check_supplies

  # changed instances
  set moved {}
  set removed {}
  set placed_after [placement_snapshot]
  dict for {name place} $placed_after {
    if {![dict exists $placed_before $name]} {
      lappend added $name
      continue
    }
    set old [dict get $placed_before $name]
    if {[lindex $old 0] ne [lindex $place 0]} {
      lappend resized $name
    } elseif {$old ne $place} {
      lappend moved $name
    }
  }
  dict for {name place} $placed_before {
    if {![dict exists $placed_after $name]} {
      lappend removed $name
    }
  }
  set clock_changes {}
  foreach name [concat $resized $moved $removed] {
    if {[dict exists $clock_cells $name]} {
      lappend clock_changes $name
    }
  }
  if {[llength $clock_changes]} {
    fail "repair changed clock tree cells: [join $clock_changes]"
  }

  # Nets whose pins changed or moved lose their wires. New nets have none.
  set rerouted {}
  dict for {name pins} [net_pins] {
    if {[dict exists $pins_before $name] && [dict get $pins_before $name] ne $pins} {
      dict set rerouted $name [$block findNet $name]
    }
  }
  foreach name [concat $resized $moved] {
    foreach iterm [[$block findInst $name] getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
        dict set rerouted [$net getName] $net
      }
    }
  }
  # The nets of cells that abut a new or resized cell in its row are
  # routed afresh too. Their vias were legal beside an empty site, and in
  # r11 the router left 343 M1 spacing violations next to new buffers
  # through two passes. Clock nets keep their wires.
  set row_cells {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    dict lappend row_cells [[$inst getBBox] yMin] $inst
  }
  foreach name [concat $added $resized] {
    set box [[$block findInst $name] getBBox]
    foreach other [dict get $row_cells [$box yMin]] {
      set other_box [$other getBBox]
      if {[$other_box xMax] < [$box xMin] || [$other_box xMin] > [$box xMax] || [$other getName] eq $name} continue
      foreach iterm [$other getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND CLOCK}} {
          dict set rerouted [$net getName] $net
        }
      }
    }
  }
  destroy_wires [dict values $rerouted]
  puts "ECO: [llength $added] added, [llength $resized] resized, [llength $moved] moved,\
    [llength $removed] removed, [dict size $rerouted] nets rerouted"

  global_route -end_incremental -congestion_report_file $report_dir/5_2_eco_congestion.rpt

  # The router can stop with DRT-1231 on a pin of a net that kept its wires
  # next to a new cell. That net's wires are destroyed too, and the route
  # is run again.
  set_thread_count $::env(NUM_THREADS)
  set attempts 0
  while {1} {
    utl::teeStringBegin
    set status [catch {detailed_route -output_drc $report_dir/5_2_eco_drc.rpt -verbose 1} message]
    set log [utl::teeStringEnd]
    if {!$status} break
    if {$message ne "DRT-1231" || [incr attempts] > 3} {
      fail "detailed route stopped with $message"
    }
    # The message names a net or an instance pin. The database keeps the
    # escapes in hierarchical names, so both spellings are looked up.
    set blocked {}
    foreach line [regexp -all -inline -line {^\[ERROR DRT-1231\].*$} $log] {
      foreach word [split $line " "] {
        set word [string trim $word {().,:'}]
        foreach name [lsort -unique [list $word [string map {\\ {}} $word]]] {
          set net [$block findNet $name]
          set slash [string last / $name]
          if {$net eq "NULL" && $slash > 0} {
            set inst [$block findInst [string range $name 0 [expr {$slash - 1}]]]
            if {$inst ne "NULL"} {
              set iterm [$inst findITerm [string range $name [expr {$slash + 1}] end]]
              if {$iterm ne "NULL"} {
                set net [$iterm getNet]
              }
            }
          }
          if {$net ne "NULL" && ![$net isSpecial]} {
            dict set blocked [$net getName] $net
          }
        }
      }
    }
    if {![dict size $blocked]} {
      fail "detailed route stopped with DRT-1231 on no net that could be found"
    }
    puts "ECO: DRT-1231, wires destroyed on [join [dict keys $blocked]]"
    destroy_wires [dict values $blocked]
  }

  set violations [detailed_route_num_drvs]
  set antenna_violations [check_antennas -report_file $report_dir/5_2_eco_antennas.txt]
  if {$violations || $antenna_violations} {
    write_db $level_dir/5_2_eco_failed.odb
    fail "$violations routing and $antenna_violations antenna violations after the ECO\
      (reports/5_2_eco_drc.rpt, reports/5_2_eco_antennas.txt, 5_2_eco_failed.odb)"
  }
} else {
  puts "ECO: no slack below zero at $repair_period ps, the database is kept as routed"
}

# The database is written before extraction, which drops the router's
# patches.
save_stage 5_2_eco

# timing on extracted parasitics
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $level_dir/5_2_eco.spef
set read_parasitics {}
foreach corner $analysis_corners {
  append read_parasitics "read_spef -corner $corner $level_dir/5_2_eco.spef\n"
}
check_constrained
report_stage 5_2_eco [list $signoff_period $repair_period] $read_parasitics
set after [round_figures]

# round report
set lines {}
lappend lines "5_2_eco of [$block getName], timing at $repair_period ps on extracted parasitics"
lappend lines ""
lappend lines [format "%-8s %14s %14s %14s %14s %14s %14s" corner wns_before_ps wns_after_ps \
  tns_before_ps tns_after_ps hold_before_ps hold_after_ps]
dict for {corner figures} $before {
  lassign $figures wns_before tns_before hold_before
  lassign [dict get $after $corner] wns_after tns_after hold_after
  lappend lines [format "%-8s %14.1f %14.1f %14.1f %14.1f %14.1f %14.1f" $corner $wns_before $wns_after \
    $tns_before $tns_after $hold_before $hold_after]
}
lappend lines ""
lappend lines [format "%-10s %8d" instances $instances]
foreach {label names} [list added $added resized $resized] {
  lappend lines [format "%-10s %8d %8.3f%%" $label [llength $names] [expr {100.0 * [llength $names] / $instances}]]
}
foreach {label names} [list added $added resized $resized] {
  if {[llength $names]} {
    set cells {}
    foreach name [lsort $names] {
      lappend cells "$name [[[$block findInst $name] getMaster] getName]"
    }
    lappend lines "" "$label:" {*}$cells
  }
}
write_report 5_2_eco_round.txt [join $lines \n]\n
puts [join [lrange $lines 0 [expr {[dict size $before] + 6}]] \n]

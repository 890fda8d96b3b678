# Top floorplan, placement, grid and scan targets on the database named by CHECK_DB

set level $::env(LEVEL)
source $::env(FLOW_DIR)/$level/setup.tcl
read_db $::env(CHECK_DB)

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$tech getDbUnitsPerMicron]
set misses 0
set results {}

proc um {value} {
  expr {double($value) / $::dbu}
}

proc result {ok item detail} {
  global misses results
  if {!$ok} {
    incr misses
  }
  lappend results [format "%-4s %-26s %s" [expr {$ok ? "ok" : "MISS"}] $item $detail]
}

set core [$block getCoreArea]
set die [$block getDieArea]

# partitions, by the number in their names
set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "cfr_partition"} {
    regexp {(\d+)$} [$inst getName] -> index
    lappend partitions [list $index $inst]
  }
}
set partitions [lsort -integer -index 0 $partitions]
result [expr {[llength $partitions] == 8}] "partition count" "[llength $partitions] (8)"

# one row, west to east, the east four mirrored
set first [[lindex $partitions 0 1] getBBox]
set row_ok 1
set orient_ok 1
set previous_east ""
set gaps {}
foreach entry $partitions {
  lassign $entry index inst
  set box [$inst getBBox]
  if {[$box yMin] != [$first yMin] || [$box yMax] != [$first yMax]} {
    set row_ok 0
  }
  if {$previous_east ne ""} {
    lappend gaps [um [expr {[$box xMin] - $previous_east}]]
  }
  set previous_east [$box xMax]
  set expected [expr {$index in $mirrored_partitions ? "MY" : "R0"}]
  if {[$inst getOrient] ne $expected} {
    set orient_ok 0
    lappend results "     [$inst getName] is [$inst getOrient], expected $expected"
  }
}
set ordered [expr {[llength $gaps] == 7 && [tcl::mathfunc::min {*}$gaps] > 0}]
result [expr {$row_ok && $ordered}] "one row" [format "y %.3f to %.3f um, west to east in name order" [um [$first yMin]] [um [$first yMax]]]
result $orient_ok "orientation" "partitions $mirrored_partitions in MY, the rest R0"

# channels and spine
set channels [concat [lrange $gaps 0 2] [lrange $gaps 4 end]]
set widest [tcl::mathfunc::max {*}$channels]
result [expr {$widest <= $channel_limit}] "channels" [format "%s um (at most %s)" [join [lmap gap $channels {format %.3f $gap}] " "] $channel_limit]
set spine [lindex $gaps 3]
result [expr {$spine >= $spine_width - 5 && $spine <= $spine_width + 5}] "spine" [format "%.3f um (%s within 5)" $spine $spine_width]

# Placement and track grid. A copy's pins must lie on the top's tracks of
# their layer, which for a mirrored copy also needs the right origin.
set site [[lindex [$block getRows] 0] getSite]
set site_width [$site getWidth]
set row_height [$site getHeight]
foreach entry $partitions {
  set inst [lindex $entry 1]
  set box [$inst getBBox]
  set inside [expr {[$box xMin] >= [$core xMin] && [$box yMin] >= [$core yMin] &&
    [$box xMax] <= [$core xMax] && [$box yMax] <= [$core yMax]}]
  set fixed [expr {[$inst getPlacementStatus] in {FIRM LOCKED}}]
  set on_sites [expr {([$box xMin] - [$core xMin]) % $site_width == 0 && ([$box yMin] - [$core yMin]) % $row_height == 0}]
  set off_track 0
  set pins 0
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
    set pin_box [$iterm getBBox]
    foreach mpin [[$iterm getMTerm] getMPins] {
      set layer [[lindex [$mpin getGeometry] 0] getTechLayer]
      break
    }
    set grid [$block findTrackGrid $layer]
    if {[$layer getDirection] eq "VERTICAL"} {
      set coordinates [$grid getGridX]
      set center [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    } else {
      set coordinates [$grid getGridY]
      set center [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    }
    set origin [lindex $coordinates 0]
    set pitch [expr {[lindex $coordinates 1] - $origin}]
    if {($center - $origin) % $pitch} {
      incr off_track
    }
    incr pins
  }
  result [expr {$inside && $fixed && $on_sites && $off_track == 0}] "grid [$inst getName]" \
    [format "origin %.3f %.3f, %s, %s, %d of %d pins off track" [um [$box xMin]] [um [$box yMin]] \
      [expr {$inside ? "inside the core" : "OUTSIDE the core"}] [$inst getPlacementStatus] $off_track $pins]
}

# Keep-outs: no row and no cell within half a channel beside a partition
# or within the strip halo above and below it
set halo_x [expr {round($channel_width / 2 * $dbu) - 1}]
set halo_y [expr {round($partition_halo_y * $dbu) - 1}]
foreach entry $partitions {
  set inst [lindex $entry 1]
  set box [$inst getBBox]
  set x0 [expr {[$box xMin] - $halo_x}]
  set y0 [expr {[$box yMin] - $halo_y}]
  set x1 [expr {[$box xMax] + $halo_x}]
  set y1 [expr {[$box yMax] + $halo_y}]
  set intruders 0
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[$row_box xMin] < $x1 && [$row_box xMax] > $x0 && [$row_box yMin] < $y1 && [$row_box yMax] > $y0} {
      incr intruders
    }
  }
  foreach other [$block getInsts] {
    if {[[$other getMaster] isBlock]} continue
    set other_box [$other getBBox]
    if {[$other_box xMin] < $x1 && [$other_box xMax] > $x0 && [$other_box yMin] < $y1 && [$other_box yMax] > $y0} {
      incr intruders
    }
  }
  result [expr {$intruders == 0}] "keep-out [$inst getName]" "$intruders rows or cells within the halo"
}

# Utilization of the top's own area: cells and taps over the rows left
# beside the partitions
set row_area 0.0
foreach row [$block getRows] {
  set row_box [$row getBBox]
  set row_area [expr {$row_area + [um [$row_box dx]] * [um [$row_box dy]]}]
}
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set utilization [expr {100.0 * $cell_area / $row_area}]
result [expr {$utilization <= 100.0 * $place_density}] "own utilization" \
  [format "%.1f%% (%.0f um2 of cells and taps in %.0f um2 of rows, at most %.0f%%)" $utilization $cell_area $row_area [expr {100.0 * $place_density}]]

# Sample registers: each input register in the north strip and each output
# register in the south strip, above or below its own partition
set row_box [[lindex $partitions 0 1] getBBox]
set strays {}
set counted 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[regexp {^u_sample_regs/in_(?:valid|data)\\?\[(\d+)\\?\]} $name -> bit]} {
    set north 1
    set antenna [expr {[string match *in_valid* $name] ? $bit : $bit / 32}]
  } elseif {[regexp {^u_sample_regs/dpd_valid\\?\[(\d+)\\?\]} $name -> antenna]} {
    set north 0
  } elseif {[regexp {^u_sample_regs/g_output\\?\[(\d+)\\?\]\.word} $name -> antenna]} {
    set north 0
  } else {
    continue
  }
  if {![[$inst getMaster] isSequential]} continue
  incr counted
  set partition [lindex $partitions [expr {$antenna / 8}] 1]
  set box [$inst getBBox]
  set span [$partition getBBox]
  set above [expr {$north ? [$box yMin] >= [$row_box yMax] : [$box yMax] <= [$row_box yMin]}]
  set over [expr {[$box xMin] >= [$span xMin] - $halo_x && [$box xMax] <= [$span xMax] + $halo_x}]
  if {!$above || !$over} {
    lappend strays $name
  }
}
result [expr {$counted == 64 * 33 * 2 && ![llength $strays]}] "sample registers" \
  "$counted registers, [llength $strays] off their strip or partition [join [lrange $strays 0 3] {, }]"

# lane registers inside their fence in the west margin
foreach region [$block getRegions] {
  set outside 0
  set members 0
  foreach group [$region getGroups] {
    foreach inst [$group getInsts] {
      incr members
      set box [$inst getBBox]
      set inside 0
      foreach fence [$region getBoundaries] {
        if {[$box xMin] >= [$fence xMin] && [$box xMax] <= [$fence xMax] &&
            [$box yMin] >= [$fence yMin] && [$box yMax] <= [$fence yMax]} {
          set inside 1
        }
      }
      if {!$inside} {
        incr outside
      }
    }
  }
  result [expr {$members > 0 && $outside == 0}] "fence [$region getName]" "$outside of $members cells outside"
}

# pin sides and layers
set misplaced {}
set spine_west [[[lindex $partitions 3 1] getBBox] xMax]
set spine_east [[[lindex $partitions 4 1] getBBox] xMin]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set pin [lindex [$bterm getBPins] 0]
  if {$pin eq ""} {
    lappend misplaced "$name unplaced"
    continue
  }
  set box [lindex [$pin getBoxes] 0]
  set layer [[$box getTechLayer] getName]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  if {[regexp {^(upc|dpd)_(valid|data)\[(\d+)\]$} $name -> side kind bit]} {
    set antenna [expr {$kind eq "valid" ? $bit : $bit / 32}]
    set span [[lindex $partitions [expr {$antenna / 8}] 1] getBBox]
    set edge [expr {$side eq "upc" ? [$die yMax] : [$die yMin]}]
    set ok [expr {abs($y - $edge) <= $dbu / 2 && $x >= [$span xMin] && $x <= [$span xMax] && $layer eq $sample_pin_layer}]
  } elseif {$name eq "clk"} {
    set ok [expr {abs($y - [$die yMin]) <= $dbu / 2 && $x > $spine_west && $x < $spine_east}]
  } else {
    set ok [expr {abs($x - [$die xMin]) <= $dbu / 2 && $layer in $west_pin_layers}]
  }
  if {!$ok} {
    lappend misplaced "$name at [um $x] [um $y] on $layer"
  }
}
result [expr {![llength $misplaced]}] "pin sides" [expr {[llength $misplaced] ? [join [lrange $misplaced 0 5] ", "] : "samples over and under their partitions, clk south at the spine, the rest west"}]

# routing layers: signals and clock up to M7, only supply wires above it
set signal_top [lindex [split $signal_layers -] end]
set clock_top [lindex [split $clock_layers -] end]
set high {}
set limit [[$tech findLayer M7] getRoutingLevel]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > $limit} {
        lappend high [$bterm getName]
      }
    }
  }
}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getRoutingLevel] > $limit} {
        lappend high [$net getName]
      }
    }
  }
}
result [expr {$signal_top eq "M7" && $clock_top eq "M7" && ![llength $high]}] "routing layers" \
  "signals $signal_layers, clock $clock_layers, [llength $high] signal shapes above M7"

# Power grid: M7 straps of both nets over every partition, and bumps
foreach entry $partitions {
  set inst [lindex $entry 1]
  set span [$inst getBBox]
  set counts {}
  foreach net_name {VDD VSS} {
    set count 0
    foreach swire [[$block findNet $net_name] getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [[$box getTechLayer] getName] ne "M7"} continue
        if {[$box xMin] >= [$span xMin] && [$box xMax] <= [$span xMax] &&
            [$box yMin] <= [$span yMin] && [$box yMax] >= [$span yMax]} {
          incr count
        }
      }
    }
    lappend counts $count
  }
  result [expr {[lindex $counts 0] > 0 && [lindex $counts 1] > 0}] "straps [$inst getName]" \
    "[lindex $counts 0] VDD and [lindex $counts 1] VSS M7 straps across the partition"
}
set sources $::env(LEVEL_DIR)/power_sources.toml
set bumps 0
if {[file exists $sources]} {
  set file [open $sources]
  set bumps [regexp -all {\["M9"} [read $file]]
  close $file
}
result [expr {$bumps > 0}] "bumps" "$bumps source points in $sources"

# the sign-off configuration carries the same bumps
set written {}
set configured {}
if {[file exists $sources]} {
  set file [open $sources]
  set written [lsort [regexp -all -inline -line {^sources\.\S+ = .*$} [read $file]]]
  close $file
}
set file [open signoff/cfr_top.toml]
set configured [lsort [regexp -all -inline -line {^sources\.\S+ = .*$} [read $file]]]
close $file
result [expr {[llength $written] == 2 && $written eq $configured}] "bumps in sign-off" \
  "[llength $configured] source lists in signoff/cfr_top.toml, [llength $written] written by the floorplan, equal: [expr {$written eq $configured}]"

# scan: top chains from scan_in to scan_out through every top flop once
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    dict set flops [$inst getName] 0
  }
}
proc next_scan_inputs {net} {
  set inputs {}
  set ports {}
  set nets [list $net]
  set seen {}
  while {[llength $nets]} {
    set nets [lassign $nets net]
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    foreach bterm [$net getBTerms] {
      lappend ports [$bterm getName]
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} {
        lappend inputs $inst
      } elseif {[regexp {^(BUF|INV|HB)} $master]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal]} {
            lappend nets [$output getNet]
          }
        }
      }
    }
  }
  return [list $inputs $ports]
}
set top_lengths {}
for {set chain $scan_first_chain} {$chain < $scan_first_chain + $scan_chains} {incr chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set length 0
  set broken ""
  set name ""
  while {1} {
    lassign [next_scan_inputs $net] inputs ports
    if {"scan_out\[$chain\]" in $ports} break
    if {[llength $inputs] != 1} {
      set broken "[llength $inputs] scan inputs after $length flops"
      break
    }
    set name [[lindex $inputs 0] getName]
    if {[dict get $flops $name]} {
      set broken "$name reached twice"
      break
    }
    dict set flops $name 1
    incr length
    set net [[[lindex $inputs 0] findITerm QN] getNet]
  }
  result [expr {$broken eq "" && $length > 0}] "chain $chain" [expr {$broken eq "" ? "$length flops, ends on [string map {\\ {}} $name]" : $broken}]
  lappend top_lengths $length
}

# top chains of one length, within a few flops
set chain_spread 4
set spread [expr {[tcl::mathfunc::max {*}$top_lengths] - [tcl::mathfunc::min {*}$top_lengths]}]
result [expr {$spread <= $chain_spread}] "top chain lengths" \
  "[join $top_lengths {, }] flops, $spread apart (at most $chain_spread)"

# Partition chains: chain 8g + j from scan_in through chain j of
# partitions 4g to 4g + 3 to scan_out, with one lockup latch (transparent
# while clk is low) on every hop from one partition to the next
proc next_chain_element {net} {
  set found {}
  set ports {}
  set nets [list $net]
  set seen {}
  while {[llength $nets]} {
    set nets [lassign $nets net]
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    foreach bterm [$net getBTerms] {
      lappend ports [$bterm getName]
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [$inst getMaster]
      set pin [[$iterm getMTerm] getName]
      if {[regexp {^(BUF|HB)} [$master getName]]} {
        lappend nets [[$inst findITerm Y] getNet]
      } elseif {[$master isBlock] || [string match SDFH* [$master getName]] ||
                ([$master isSequential] && $pin eq "D")} {
        lappend found [list $inst $pin]
      }
    }
  }
  return [list $found $ports]
}
set latch_cell $scan_lockup_cell
set partition_chain_count [expr {[llength $partitions] / 4 * 8}]
set lockups_seen 0
set latch_distance 0.0
set far_latch ""
for {set chain 0} {$chain < $partition_chain_count} {incr chain} {
  set group [expr {$chain / 8}]
  set bit [expr {$chain % 8}]
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set broken ""
  for {set step 0} {$step < 4 && $broken eq ""} {incr step} {
    set partition [expr {4 * $group + $step}]
    if {$step > 0} {
      lassign [next_chain_element $net] found ports
      lassign [lindex $found 0] inst pin
      if {[llength $found] != 1 || [[$inst getMaster] getName] ne $latch_cell || $pin ne "D"} {
        set broken "no lockup latch ahead of u_partition_$partition"
        break
      }
      incr lockups_seen
      set latch $inst
      set net [[$inst findITerm Q] getNet]
    }
    lassign [next_chain_element $net] found ports
    lassign [lindex $found 0] inst pin
    if {[llength $found] != 1 || [$inst getName] ne "u_partition_$partition" || $pin ne "scan_in\[$bit\]"} {
      set broken "does not reach u_partition_$partition/scan_in\[$bit\]"
      break
    }
    if {$step > 0} {
      lassign [[$inst findITerm "scan_in\[$bit\]"] getAvgXY] found pin_x pin_y
      lassign [$latch getLocation] latch_x latch_y
      set distance [um [expr {abs($latch_x - $pin_x) + abs($latch_y - $pin_y)}]]
      if {$distance > $latch_distance} {
        set latch_distance $distance
        set far_latch [$latch getName]
      }
    }
    set net [[$inst findITerm "scan_out\[$bit\]"] getNet]
  }
  if {$broken eq ""} {
    lassign [next_chain_element $net] found ports
    if {[llength $found] || "scan_out\[$chain\]" ni $ports} {
      set broken "does not end on scan_out\[$chain\]"
    }
  }
  result [expr {$broken eq ""}] "chain $chain" [expr {$broken eq "" ? "partitions [expr {4 * $group}] to [expr {4 * $group + 3}], 3 lockup latches" : $broken}]
}
set latches 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $latch_cell} {
    incr latches
  }
}
result [expr {$latches == $lockups_seen}] "lockup latches" "$latches placed, $lockups_seen on partition chain hops"

# Each latch drives its receiving scan_in pin, which it reaches in half a
# cycle, so it stands beside that pin.
set latch_limit 25
result [expr {$lockups_seen && $latch_distance <= $latch_limit}] "lockup latch places" \
  [format "farthest %.1f um from its scan_in pin (%s), at most %d" $latch_distance $far_latch $latch_limit]

# A buffer at every port that switches: an input's buffer is the only
# load of its net, an output's the only driver.
set unbuffered {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getSigType] in {POWER GROUND} || [$bterm getName] eq "clk" || $net eq "NULL"} continue
  set iterms [$net getITerms]
  if {![llength $iterms]} continue
  if {[llength $iterms] != 1 || [$net getBTermCount] != 1 ||
      ![string match BUF* [[[[lindex $iterms 0] getInst] getMaster] getName]]} {
    lappend unbuffered [$bterm getName]
  }
}
result [expr {![llength $unbuffered]}] "port buffers" \
  "[llength $unbuffered] ports without a buffer of their own[expr {[llength $unbuffered] ? ": [join [lrange $unbuffered 0 7] {, }]" : ""}]"

set missed 0
dict for {name seen} $flops {
  if {!$seen} {
    incr missed
  }
}
result [expr {$missed == 0}] "flops on chains" "$missed of [dict size $flops] top flops on no chain"

# taps
set taps 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_WELLTAP"} {
    incr taps
  }
}
result [expr {$taps > 0}] taps "$taps tap cells"

puts [format "die %.3f x %.3f um, core %.3f x %.3f um" [um [$die dx]] [um [$die dy]] [um [$core dx]] [um [$core dy]]]
puts [join $results \n]
if {$misses} {
  puts "check_floorplan_top: $misses misses"
  exit 1
}
puts "check_floorplan_top: every target met"

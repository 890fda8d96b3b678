# Floorplan and scan targets on the placed database named by CHECK_DB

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
set core_width [um [$core dx]]
set core_height [um [$core dy]]
set band_floor [expr {[um [$core yMax]] - $north_band_share * $core_height}]

# Utilization: cells, taps and macros over the core. The floorplan sizes
# the core for 52% from the netlist with scan flops. The bound allows 5
# points either way for the core's rounding and synthesis changes, and up
# to 8 more on top for taps, port buffers and placement repair.
set used 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set used [expr {$used + [um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    lappend macros $inst
  }
}
set utilization [expr {100.0 * $used / ($core_width * $core_height)}]
result [expr {$utilization >= 47.0 && $utilization <= 60.0}] utilization [format "%.1f%% (47 to 60)" $utilization]

# aspect, height over width about 2.5
set aspect [expr {$core_height / $core_width}]
result [expr {$aspect >= 2.25 && $aspect <= 2.75}] aspect [format "1 : %.2f, core %.2f x %.2f um (1 : 2.25 to 2.75)" $aspect $core_width $core_height]

# The kernel column stands below the spine pins, the delay line below the
# north band.
set spine_floor [um [$die yMax]]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  if {[string match in_* [$bterm getName]] || [string match out_* [$bterm getName]]} continue
  foreach pin [$bterm getBPins] {
    set spine_floor [expr {min($spine_floor, [um [[$pin getBBox] yMin]])}]
  }
}

# macro columns, orientation and grid
set site [[lindex [$block getRows] 0] getSite]
set site_width [$site getWidth]
set row_height [$site getHeight]
set m4_grid [$block findTrackGrid [$tech findLayer M4]]
set m4_first [lindex [$m4_grid getGridY] 0]
set m4_pitch [expr {[lindex [$m4_grid getGridY] 1] - $m4_first}]
foreach {master orient edge count_range} {
  fakeregfile_64x64 MY west {4 4}
  fakeram7_256x32 R0 east {2 4}
} {
  set found 0
  foreach inst $macros {
    if {[[$inst getMaster] getName] ne $master} continue
    incr found
    set box [$inst getBBox]
    set name [$inst getName]
    result [expr {[$inst getOrient] eq $orient}] "orientation $name" "[$inst getOrient] (expected $orient)"
    if {$edge eq "west"} {
      set gap [um [expr {[$box xMin] - [$core xMin]}]]
    } else {
      set gap [um [expr {[$core xMax] - [$box xMax]}]]
    }
    set top [um [$box yMax]]
    set ceiling [expr {$edge eq "west" ? $band_floor : $spine_floor}]
    result [expr {$gap >= 0 && $gap < 0.1 && $top <= $ceiling}] "column $name" \
      [format "%.3f um from the %s edge, top at %.2f um (below %.2f)" $gap $edge $top $ceiling]
    set off_track 0
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
      set pin_box [$iterm getBBox]
      if {(([$pin_box yMin] + [$pin_box yMax]) / 2 - $m4_first) % $m4_pitch} {
        incr off_track
      }
    }
    set on_grid [expr {([$box xMin] - [$core xMin]) % $site_width == 0 &&
      ([$box yMin] - [$core yMin]) % $row_height == 0 && $off_track == 0}]
    result $on_grid "grid $name" "origin [um [$box xMin]] [um [$box yMin]] on sites and rows, $off_track pins off the M4 tracks"
  }
  lassign $count_range low high
  result [expr {$found >= $low && $found <= $high}] "count $master" "$found ($low to $high)"
}

# keep-outs: no row and no cell within the halo of a macro
foreach inst $macros {
  set box [$inst getBBox]
  set halo [expr {round($macro_halo * $dbu) - 1}]
  set x0 [expr {[$box xMin] - $halo}]
  set y0 [expr {[$box yMin] - $halo}]
  set x1 [expr {[$box xMax] + $halo}]
  set y1 [expr {[$box yMax] + $halo}]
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
  result [expr {$intruders == 0}] "keep-out [$inst getName]" "$intruders rows or cells within $macro_halo um"
}

# pin sides and layers
set misplaced {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    foreach pin [$bterm getBPins] {
      foreach box [$pin getBoxes] {
        if {[[$box getTechLayer] getName] ne "M6"} {
          lappend misplaced "$name on [[$box getTechLayer] getName]"
        }
      }
    }
    continue
  }
  set pin [lindex [$bterm getBPins] 0]
  if {$pin eq ""} {
    lappend misplaced "$name unplaced"
    continue
  }
  set box [lindex [$pin getBoxes] 0]
  set layer [[$box getTechLayer] getName]
  set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
  set y [um [expr {([$box yMin] + [$box yMax]) / 2}]]
  if {[string match in_* $name]} {
    set ok [expr {$y >= [um [$die yMax]] - 0.5 && $layer eq $sample_pin_layer}]
  } elseif {[string match out_* $name]} {
    set ok [expr {$y <= [um [$die yMin]] + 0.5 && $layer eq $sample_pin_layer}]
  } else {
    set ok [expr {$x >= [um [$die xMax]] - 0.5 && $y >= $band_floor && $layer in $spine_pin_layers}]
  }
  if {!$ok} {
    lappend misplaced "$name at $x $y on $layer"
  }
}
result [expr {![llength $misplaced]}] "pin sides" [expr {[llength $misplaced] ? [join [lrange $misplaced 0 5] ", "] : "in_* north, out_* south, the rest east at the north end"}]

# routing layers: signals to M6, nothing drawn above it
set top_layer [lindex [split $signal_layers -] end]
set high {}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [$box getTechVia]
        if {$via eq "NULL"} {
          set via [$box getBlockVia]
        }
        set layer [$via getTopLayer]
      } else {
        set layer [$box getTechLayer]
      }
      if {[$layer getRoutingLevel] > [[$tech findLayer M6] getRoutingLevel]} {
        lappend high "[$net getName] on [$layer getName]"
      }
    }
  }
}
result [expr {$top_layer eq "M6" && ![llength $high]}] "routing layers" "signals $signal_layers, clock $clock_layers, [llength $high] shapes above M6"

# scan: every flop a scan flop on exactly one chain from scan_in to scan_out
set flops {}
set plain 0
# the scan enable net and its buffer tree
set enable_nets {}
set nets [list [[$block findBTerm $scan_enable_port] getNet]]
while {[llength $nets]} {
  set nets [lassign $nets net]
  if {$net eq "NULL" || [dict exists $enable_nets [$net getName]]} continue
  dict set enable_nets [$net getName] 1
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal]} {
          lappend nets [$output getNet]
        }
      }
    }
  }
}
set loose_enable 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[string match SDFH* [$master getName]]} {
    dict set flops [$inst getName] 0
    set net [[$inst findITerm SE] getNet]
    if {$net eq "NULL" || ![dict exists $enable_nets [$net getName]]} {
      incr loose_enable
    }
  } elseif {[$master isSequential] && ![$master isBlock] && ![string match ICG* [$master getName]]} {
    incr plain
  }
}
result [expr {$plain == 0 && $loose_enable == 0}] "scan flops" "[dict size $flops] scan flops, $plain other flops, $loose_enable with SE off $scan_enable_port"

# Scan inputs and ports reached from a net, through buffers and inverters
# that repair may have put into the chain.
proc chain_loads {net} {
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

set lengths {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
    result 0 "chain $chain" "port missing"
    continue
  }
  set net [$scan_in getNet]
  set length 0
  set broken ""
  while {1} {
    lassign [chain_loads $net] inputs ports
    if {"scan_out\[$chain\]" in $ports} {
      if {[llength $inputs]} {
        set broken "scan_out\[$chain\] shares its net with a scan input"
      }
      break
    }
    if {[llength $inputs] != 1} {
      set broken "[llength $inputs] scan inputs after $length flops"
      break
    }
    set next [lindex $inputs 0]
    set name [$next getName]
    if {[dict get $flops $name]} {
      set broken "$name reached twice"
      break
    }
    dict set flops $name 1
    incr length
    set net [[$next findITerm QN] getNet]
  }
  lappend lengths $length
  result [expr {$broken eq "" && $length > 0}] "chain $chain" [expr {$broken eq "" ? "$length flops" : $broken}]
}
set missed 0
dict for {name seen} $flops {
  if {!$seen} {
    incr missed
  }
}
result [expr {$missed == 0}] "flops on chains" "$missed of [dict size $flops] on no chain, lengths $lengths"

# taps
set taps 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_WELLTAP"} {
    incr taps
  }
}
result [expr {$taps > 0}] taps "$taps tap cells"

puts [join $results \n]
if {$misses} {
  puts "check_floorplan: $misses misses"
  exit 1
}
puts "check_floorplan: every target met"

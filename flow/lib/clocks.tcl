# Port registers and their clock arrival
#
# Sign-off holds every register on a port path to a window round the mean
# clock arrival of all registers (ASAP7: 5% of the period or 30 ps). The
# tree builder balances for skew between registers, not for the mean, and
# left the output-valid registers of the clips up to 55 ps late on small
# leaves at the end of long branches (run record r08). These procedures
# find the port registers and move a late or early one to a leaf of the same
# clock root whose registers sit near the mean.

# Registers and macros reached from a net through combinational cells,
# forward (dir out) or backward (dir in). Returns odb instances.
proc registers_from_net {net dir} {
  set found {}
  set seen {}
  set todo [list $net]
  while {[llength $todo]} {
    set todo [lassign $todo net]
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    if {$dir eq "out"} {
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[$master isSequential] || [$master isBlock]} {
          dict set found [$inst getName] $inst
          continue
        }
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal]} { lappend todo [$output getNet] }
        }
      }
    } else {
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} continue
      set inst [$driver getInst]
      set master [$inst getMaster]
      if {[$master isSequential] || [$master isBlock]} {
        dict set found [$inst getName] $inst
        continue
      }
      foreach input [$inst getITerms] {
        if {[$input isInputSignal]} { lappend todo [$input getNet] }
      }
    }
  }
  return [dict values $found]
}

# Standard-cell registers on port paths: {instance-name direction}, the
# clock, reset and scan-enable ports left out.
proc port_registers {{skip_ports {clk rst_n scan_en}}} {
  set registers {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getName] in $skip_ports} continue
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set dir [expr {[$bterm getIoType] eq "INPUT" ? "out" : "in"}]
    foreach inst [registers_from_net [$bterm getNet] $dir] {
      if {[[$inst getMaster] isBlock]} continue
      dict set registers [$inst getName] [expr {$dir eq "out" ? "in" : "out"}]
    }
  }
  return $registers
}

# The net that a clock net is buffered from: up through buffers only.
proc clock_root {net} {
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { return $net }
    set inst [$driver getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} { return $net }
    set net [[$inst findITerm A] getNet]
  }
}

# {instance-name {corner offset-ps}} for every register, against the mean
# of all registers as sign-off computes it; and the means.
proc register_offsets {clock} {
  lassign [::clock_arrival::measure $clock] name pins means
  if {![dict size $means]} {
    fail "register_offsets: clock $clock has no propagated arrival"
  }
  set offsets {}
  dict for {pin corners} $pins {
    set inst [sta::sta_to_db_inst [$pin instance]]
    dict for {corner time} $corners {
      dict set offsets [$inst getName] $corner \
        [expr {($time - [dict get $means $corner]) * 1e12}]
    }
  }
  return [list $offsets $means]
}

proc worst_offset {corners} {
  set worst 0.0
  dict for {corner offset} $corners {
    if {abs($offset) > abs($worst)} { set worst $offset }
  }
  return $worst
}

# Text lines: each port register outside the window, with its offsets.
proc port_register_report {clock window_ps} {
  lassign [register_offsets $clock] offsets means
  set lines {}
  set worst 0.0
  dict for {name dir} [port_registers] {
    if {![dict exists $offsets $name]} continue
    set corners [dict get $offsets $name]
    set offset [worst_offset $corners]
    if {abs($offset) > abs($worst)} { set worst $offset }
    if {abs($offset) > $window_ps} {
      lappend lines [format "%s (%s) %+.1f ps" $name $dir $offset]
    }
  }
  return [list $worst $lines]
}

# The worst clock offset now of the given registers, in ps at any corner,
# against the given means.
proc registers_offset {insts clock means} {
  estimate_parasitics -placement
  sta::worst_slack_cmd max
  set worst 0.0
  foreach inst $insts {
    set pin [sta::find_pin [$inst getName]/CLK]
    set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
    if {![dict exists $times $clock]} {
      fail "registers_offset: no arrival of $clock at [$inst getName]"
    }
    dict for {corner time} [dict get $times $clock] {
      set offset [expr {($time - [dict get $means $corner]) * 1e12}]
      if {abs($offset) > abs($worst)} { set worst $offset }
    }
  }
  return $worst
}

# Place a chain of count buffers of master from the driver of feed at
# (x0 y0) to the registers at (x1 y1); returns {instances output-net}.
# Layout "driver" puts the first buffer beside the driver and the last
# among the registers, so that the tree's own nets take one more input and
# no wire; layout "even" spaces the buffers so that the tree's net and
# each buffer drive an equal share of the distance. Names count from the
# global ::port_clock_index.
proc chain_shares {count layout} {
  set shares {}
  for {set i 0} {$i < $count} {incr i} {
    if {$layout eq "even"} {
      lappend shares [expr {double($i + 1) / $count}]
    } else {
      lappend shares [expr {$count == 1 ? 0.0 : double($i) / ($count - 1)}]
    }
  }
  return $shares
}

proc clock_chain {master feed count x0 y0 x1 y1 {layout driver}} {
  set block [ord::get_db_block]
  set instances {}
  set net $feed
  foreach share [chain_shares $count $layout] {
    set index [incr ::port_clock_index]
    set buffer [odb::dbInst_create $block $master clkbuf_port_$index]
    set out [odb::dbNet_create $block clknet_port_$index]
    $out setSigType CLOCK
    $buffer setLocation [expr {round($x0 + ($x1 - $x0) * $share)}] [expr {round($y0 + ($y1 - $y0) * $share)}]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $out
    lappend instances $buffer
    set net $out
  }
  return [list $instances $net]
}

# The longest wire, in database units, that one driver of a chain must
# drive: the tree's net to the first buffer, each buffer to the next, and
# the last to its farthest register (Manhattan distances).
proc chain_span {count layout x0 y0 x1 y1 insts} {
  set span 0
  set px $x0
  set py $y0
  foreach share [chain_shares $count $layout] {
    set bx [expr {round($x0 + ($x1 - $x0) * $share)}]
    set by [expr {round($y0 + ($y1 - $y0) * $share)}]
    set span [expr {max($span, abs($bx - $px) + abs($by - $py))}]
    set px $bx
    set py $by
  }
  foreach inst $insts {
    lassign [$inst getLocation] ix iy
    set span [expr {max($span, abs($ix - $px) + abs($iy - $py))}]
  }
  return $span
}

proc remove_clock_chain {instances} {
  foreach buffer [lreverse $instances] {
    set net [[$buffer findITerm Y] getNet]
    foreach iterm [$buffer getITerms] {
      if {[$iterm getNet] ne "NULL"} { $iterm disconnect }
    }
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $net
  }
}

proc move_clock_pins {pins net} {
  foreach pin $pins {
    $pin disconnect
    $pin connect $net
  }
}

# Give the port registers whose clock arrival is further than window_ps
# from the mean at a loaded corner a clock feed of their own, one for the
# registers of each leaf: a chain of one to three buffers of master from a
# net of their tree, the first beside that net's driver and the last among
# the registers. Late registers are fed from an ancestor of their leaf,
# early ones from the leaf itself. Every candidate is timed in place; the
# first within half the window, or else the best, is kept. Returns one
# line a leaf.
#
# With max_span_um above zero, chains of up to four buffers are also tried
# with the buffers spaced evenly, and a chain in which one driver (the
# tree's net, a buffer, or the last buffer to its farthest register) would
# drive more than max_span_um of wire is not tried: a single BUFx12 feed
# that drove 145 um gave 186 ps of slew at its registers once routed (r09).
proc balance_port_registers {clock window_ps buffer {min_chain_ps 10} {max_chain_ps 100} {max_span_um 0}} {
  set block [ord::get_db_block]
  lassign [register_offsets $clock] offsets means
  set master [[ord::get_db] findMaster $buffer]
  if {![info exists ::port_clock_index]} { set ::port_clock_index 0 }
  set dbu [$block getDbUnitsPerMicron]
  set max_span [expr {round($max_span_um * $dbu)}]
  if {$max_span_um > 0} {
    set candidates {1 driver 1 even 2 driver 2 even 3 driver 3 even 4 driver 4 even}
  } else {
    set candidates {1 driver 2 driver 3 driver}
  }

  # registers outside the window, by leaf and side
  set groups {}
  dict for {name dir} [port_registers] {
    if {![dict exists $offsets $name]} continue
    set offset [worst_offset [dict get $offsets $name]]
    if {abs($offset) <= $window_ps} continue
    set inst [$block findInst $name]
    set leaf [[$inst findITerm CLK] getNet]
    dict lappend groups [list [$leaf getName] [expr {$offset > 0}]] $inst
  }

  set lines {}
  dict for {key insts} $groups {
    lassign $key leaf_name late
    set leaf [$block findNet $leaf_name]
    set pins [lmap inst $insts {$inst findITerm CLK}]
    set x 0
    set y 0
    set before 0.0
    foreach inst $insts {
      lassign [$inst getLocation] inst_x inst_y
      incr x $inst_x
      incr y $inst_y
      set offset [worst_offset [dict get $offsets [$inst getName]]]
      if {abs($offset) > abs($before)} { set before $offset }
    }
    set x [expr {$x / [llength $insts]}]
    set y [expr {$y / [llength $insts]}]

    set feeds {}
    if {!$late} {
      lappend feeds $leaf
    } else {
      set net $leaf
      while {1} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} break
        set net [[[$driver getInst] findITerm A] getNet]
        if {$net eq "NULL"} break
        lappend feeds $net
      }
    }

    # Only feeds whose own arrival leaves room for a chain are timed: at
    # every corner between min_chain_ps and max_chain_ps before the mean.
    set best {}
    set best_offset $before
    foreach feed $feeds {
      set driver [$feed getFirstOutput]
      if {$driver eq "NULL"} continue
      set pin [sta::find_pin [[$driver getInst] getName]/[[$driver getMTerm] getName]]
      if {$pin eq "NULL" || $pin eq ""} continue
      set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
      if {![dict exists $times $clock]} continue
      set room 1
      dict for {corner time} [dict get $times $clock] {
        set lead [expr {([dict get $means $corner] - $time) * 1e12}]
        if {$lead < $min_chain_ps || $lead > $max_chain_ps} { set room 0 }
      }
      if {!$room} continue
      lassign [[$driver getInst] getLocation] feed_x feed_y
      foreach {count layout} $candidates {
        if {$max_span > 0 &&
            [chain_span $count $layout $feed_x $feed_y $x $y $insts] > $max_span} continue
        lassign [clock_chain $master $feed $count $feed_x $feed_y $x $y $layout] chain end
        move_clock_pins $pins $end
        set offset [registers_offset $insts $clock $means]
        move_clock_pins $pins $leaf
        remove_clock_chain $chain
        if {abs($offset) < abs($best_offset)} {
          set best [list $feed $count $feed_x $feed_y $layout]
          set best_offset $offset
        }
        if {abs($offset) <= $window_ps / 2.0} break
      }
      if {abs($best_offset) <= $window_ps / 2.0} break
    }
    if {![llength $best]} {
      lappend lines [format "%d registers on %s at %+.1f ps: no better feed, left" \
        [llength $insts] $leaf_name $before]
      continue
    }
    lassign $best feed count feed_x feed_y layout
    lassign [clock_chain $master $feed $count $feed_x $feed_y $x $y $layout] chain end
    move_clock_pins $pins $end
    lappend lines [format "%d registers on %s from %+.1f to %+.1f ps: %d buffers (%s) from %s, %.1f um a driver at most" \
      [llength $insts] $leaf_name $before $best_offset $count $layout [$feed getName] \
      [expr {double([chain_span $count $layout $feed_x $feed_y $x $y $insts]) / $dbu}]]
  }
  estimate_parasitics -placement
  return $lines
}

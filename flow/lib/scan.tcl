# Scan flops and chains, by odb

# Swap every DFFHQN for the SDFH of the same drive, with SE on the scan
# enable. odb's swapMaster refuses masters with more pins, so each flop is
# rebuilt under its own name with D, CLK and QN on their old nets.
proc replace_scan_flops {enable_port} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set enable [[$block findBTerm $enable_port] getNet]
  set count 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> drive vt]} {
      # clock gates and the RTL's scan lockup latches stay as they are
      if {[$master isSequential] && ![$master isBlock] && ![regexp {^(ICG|DLLx1_)} [$master getName]]} {
        fail "[$inst getName] is a [$master getName], which has no scan twin"
      }
      continue
    }
    set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
    if {$scan_master eq "NULL"} {
      fail "no SDFHx${drive}_ASAP7_75t_$vt for [$inst getName]"
    }
    set name [$inst getName]
    set nets {}
    foreach pin {D CLK QN} {
      dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    set scan_inst [odb::dbInst_create $block $scan_master ${name}_scan]
    odb::dbInst_destroy $inst
    $scan_inst rename $name
    dict for {pin net} $nets {
      if {$net ne "NULL"} {
        [$scan_inst findITerm $pin] connect $net
      }
    }
    [$scan_inst findITerm SE] connect $enable
    incr count
  }
  puts "scan: $count flops replaced"
  return $count
}

# Flops ordered by location: equal shares of the flops in horizontal bands
# from north to south, and a serpentine through each band in strips of
# about ten rows.
proc scan_order {flops chains strip} {
  set placed {}
  foreach inst $flops {
    lassign [$inst getLocation] x y
    lappend placed [list $inst $x $y]
  }
  set placed [lsort -integer -decreasing -index 2 $placed]
  set total [llength $placed]
  set orders {}
  for {set chain 0} {$chain < $chains} {incr chain} {
    set first [expr {$chain * $total / $chains}]
    set last [expr {($chain + 1) * $total / $chains - 1}]
    set band [lrange $placed $first $last]
    set top [lindex $band 0 2]
    set rows {}
    foreach entry $band {
      dict lappend rows [expr {int(($top - [lindex $entry 2]) / $strip)}] $entry
    }
    set order {}
    set east_first 1
    foreach row [lsort -integer [dict keys $rows]] {
      set entries [lsort -integer -index 1 [dict get $rows $row]]
      if {$east_first} {
        set entries [lreverse $entries]
      }
      foreach entry $entries {
        lappend order [lindex $entry 0]
      }
      set east_first [expr {!$east_first}]
    }
    lappend orders $order
  }
  return $orders
}

# Stitch chain i from scan_in[i] to scan_out[i]. The RTL ties scan_out
# low and leaves scan_in open, so the tie drivers are removed first.
proc stitch_scan_chains {chains} {
  set block [ord::get_db_block]
  set flops {}
  foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      lappend flops $inst
    }
  }
  set strip [expr {10 * [[[lindex [$block getRows] 0] getSite] getHeight]}]
  set report {}
  set chain 0
  foreach order [scan_order $flops $chains $strip] {
    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
      fail "no scan_in\[$chain\] or scan_out\[$chain\] port"
    }

    # free scan_out from its tie
    set old [$scan_out getNet]
    if {$old ne "NULL"} {
      $scan_out disconnect
      release_driven_net $old
    }

    # chain, from behind the port buffer if there is one
    set previous [$scan_in getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "scan_in\[$chain\]"]
      $scan_in connect $previous
    }
    set previous [port_buffer_output $previous]
    foreach inst $order {
      [$inst findITerm SI] connect $previous
      set output [$inst findITerm QN]
      set previous [$output getNet]
      if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "[$inst getName]_qn"]
        $output connect $previous
      }
    }
    $scan_out connect $previous
    lappend report "chain $chain: [llength $order] flops, [[lindex $order 0] getName] to [[lindex $order end] getName]"
    incr chain
  }
  puts [join $report \n]
  return $report
}

# The net behind a buffer that is the only load of a port's net
proc port_buffer_output {net} {
  set iterms [$net getITerms]
  if {[llength $iterms] != 1} {
    return $net
  }
  set inst [[lindex $iterms 0] getInst]
  if {![string match BUF* [[$inst getMaster] getName]]} {
    return $net
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return $net
}

# Remove a net that nothing reads any more, with drivers left unused.
proc release_driven_net {net} {
  if {[$net getBTermCount]} return
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} return
  }
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend drivers [$iterm getInst]
    }
  }
  foreach iterm [$net getITerms] {
    $iterm disconnect
  }
  odb::dbNet_destroy $net
  foreach inst $drivers {
    set used 0
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        set used 1
      }
    }
    if {$used} continue
    set inputs {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend inputs [$iterm getNet]
        $iterm disconnect
      }
    }
    odb::dbInst_destroy $inst
    foreach input $inputs {
      release_driven_net $input
    }
  }
}

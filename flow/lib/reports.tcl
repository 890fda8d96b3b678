# Stage reports: timing at a period, failing instances, area and flavours

proc write_report {name text} {
  global report_dir
  set file [open $report_dir/$name w]
  puts -nonewline $file $text
  close $file
}

proc std_cells {} {
  set cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP"} continue
    lappend cells $inst
  }
  return $cells
}

# Instances with an output on a data path that fails setup. Clock gate
# outputs carry the clock, whose pin slack means nothing here.
proc failing_instances {} {
  set failing {}
  foreach pin [get_pins -hierarchical -filter "direction == output" *] {
    set slack [get_property $pin slack_max]
    if {$slack ne "INF" && $slack < 0 && ![llength [get_property $pin clocks]]} {
      set name [get_full_name $pin]
      dict set failing [string range $name 0 [expr {[string last / $name] - 1}]] 1
    }
  }
  return [dict size $failing]
}

proc area_summary {} {
  set block [ord::get_db_block]
  set square [expr {double([$block getDbUnitsPerMicron]) ** 2}]
  set core [$block getCoreArea]
  set core_area [expr {[$core dx] * [$core dy] / $square}]
  set cell_area 0
  set tap_area 0
  set macro_area 0
  set cells 0
  set slvt 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / $square}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
    } elseif {[$master getType] eq "CORE_WELLTAP"} {
      set tap_area [expr {$tap_area + $area}]
    } else {
      set cell_area [expr {$cell_area + $area}]
      incr cells
      if {[string match *_SL [$master getName]]} {
        incr slvt
      }
    }
  }
  set used [expr {$cell_area + $tap_area + $macro_area}]
  return [dict create core_area $core_area cell_area $cell_area tap_area $tap_area \
    macro_area $macro_area cells $cells slvt $slvt \
    utilization [expr {100.0 * $used / $core_area}] \
    slvt_share [expr {$cells ? 100.0 * $slvt / $cells : 0}]]
}

# Setup at one period: slack, TNS, worst paths and failing instances. The
# parasitics script runs after the constraints are read, since a load set
# after a SPEF is read is timed wrongly until the SPEF is read again.
proc report_period {stage period {parasitics {estimate_parasitics -placement}}} {
  read_constraints $period
  uplevel #0 $parasitics
  set wns [sta::worst_slack_cmd max]
  set tns [sta::total_negative_slack_cmd max]
  set failing [failing_instances]

  sta::redirect_string_begin
  report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -fields {fanout cap slew} -digits 1
  report_checks -path_delay min -group_path_count 3 -digits 1
  set paths [sta::redirect_string_end]
  write_report ${stage}_paths_${period}ps.txt $paths

  sta::redirect_string_begin
  report_check_types -max_slew -max_capacitance -max_fanout -violators
  set electrical [sta::redirect_string_end]
  write_report ${stage}_electrical_${period}ps.txt $electrical

  return [dict create period $period wns [sta::time_sta_ui $wns] tns [sta::time_sta_ui $tns] \
    failing $failing hold [sta::time_sta_ui [sta::worst_slack_cmd min]] corner_holds [corner_holds]]
}

# Hold slack of each corner, where the session has several
proc corner_holds {} {
  set holds {}
  set scenes [sta::scenes]
  if {[llength $scenes] < 2} {
    return $holds
  }
  foreach scene $scenes {
    dict set holds $scene [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $scene] min]]
  }
  return $holds
}

proc report_stage {stage periods {parasitics {estimate_parasitics -placement}}} {
  set area [area_summary]
  set results {}
  foreach period $periods {
    lappend results [report_period $stage $period $parasitics]
  }
  set corners [dict keys [dict get [lindex $results 0] corner_holds]]

  set lines {}
  lappend lines "$stage of [[ord::get_db_block] getName]"
  lappend lines ""
  set header [format "%-10s %10s %12s %12s %10s %12s" period_ps wns_ps tns_ps hold_ps failing "failing_%"]
  foreach corner $corners {
    append header [format " %12s" hold_${corner}_ps]
  }
  lappend lines $header
  foreach result $results {
    set line [format "%-10s %10.1f %12.1f %12.1f %10d %12.2f" [dict get $result period] [dict get $result wns] \
      [dict get $result tns] [dict get $result hold] [dict get $result failing] \
      [expr {100.0 * [dict get $result failing] / [dict get $area cells]}]]
    foreach corner $corners {
      append line [format " %12.1f" [dict get $result corner_holds $corner]]
    }
    lappend lines $line
  }
  lappend lines ""
  dict for {key value} $area {
    lappend lines [format "%-12s %s" $key [expr {[string is double $value] && ![string is integer $value] ? [format %.2f $value] : $value}]]
  }
  set text [join $lines \n]\n
  write_report ${stage}_summary.txt $text
  puts $text
}

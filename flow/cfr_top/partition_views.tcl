# cfr_partition timing views, one a corner

proc partition_view_file {corner} {
  set view_dir build/cfr_partition/views
  if {[info exists ::env(PARTITION_VIEW_DIR)] && $::env(PARTITION_VIEW_DIR) ne ""} {
    set view_dir $::env(PARTITION_VIEW_DIR)
  }
  return $view_dir/cfr_partition_$corner.lib
}

# The views come from the routed partition, written one corner a session
# by the views stage. Every corner that the session times needs its own.
proc read_partition_views {corners} {
  foreach corner $corners {
    set file [partition_view_file $corner]
    if {![file exists $file]} {
      fail "no cfr_partition timing view for corner $corner: $file is missing"
    }
    read_liberty -corner $corner $file
  }
}

# Database with the views beside the cells, timed at the named corners
proc open_top_stage {stage corners} {
  global level_dir
  read_platform_lef
  read_corner_liberty $corners
  read_partition_views $corners
  read_db $level_dir/$stage.odb
  read_constraints
  set_placement_rc

  # The platform gives M8 and M9 no resistance, which stops every drop
  # analysis on the top's mesh. Values from the kit's extraction rules.
  set_layer_rc -layer M8 -resistance 8.4e-3
  set_layer_rc -layer M9 -resistance 8.9e-3

  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [get_property [get_cells [$inst getName]] liberty_cell] eq ""} {
      fail "[$inst getName] has no timing view"
    }
  }
}

# Clock insertion inside the partition at a corner, in ps: halfway between
# the shortest and the longest clock path to its registers, as the view's
# clock-tree arcs on the clk pin give them for a rising edge.
proc partition_insertion {corner} {
  set file [open [partition_view_file $corner]]
  set text [read $file]
  close $file
  set pattern {pin\("clk"\).*?timing_type : SIDE_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([0-9.]+)"\)}
  set found {}
  foreach side {min max} {
    if {![regexp [string map [list SIDE $side] $pattern] $text -> value]} {
      fail "cfr_partition view for $corner has no $side clock tree path on clk"
    }
    lappend found $value
  }
  return [expr {([lindex $found 0] + [lindex $found 1]) / 2.0}]
}

# For every partition and corner: arrival at its clk pin, that plus the
# insertion inside, and the offset of that sum from the mean arrival of
# the top's own registers. Returns {lines worst-offset-ps}.
proc partition_clock_balance {clock corners} {
  lassign [::clock_arrival::measure $clock] name pins means
  if {![dict size $means]} {
    fail "partition_clock_balance: clock $clock has no propagated arrival"
  }
  set insertion {}
  foreach corner $corners {
    dict set insertion $corner [partition_insertion $corner]
  }
  set lines {}
  set header [format "%-14s" partition]
  foreach corner $corners {
    append header [format " %10s %10s %10s" ${corner}_pin ${corner}_regs ${corner}_off]
  }
  lappend lines $header
  set worst 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set pin [sta::find_pin [$inst getName]/clk]
    set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
    if {![dict exists $times $name]} {
      fail "partition_clock_balance: no arrival of $clock at [$inst getName]/clk"
    }
    set line [format "%-14s" [$inst getName]]
    foreach corner $corners {
      set arrival [expr {[dict get $times $name $corner] * 1e12}]
      set inside [expr {$arrival + [dict get $insertion $corner]}]
      set offset [expr {$inside - [dict get $means $corner] * 1e12}]
      if {abs($offset) > abs($worst)} { set worst $offset }
      append line [format " %10.1f %10.1f %+10.1f" $arrival $inside $offset]
    }
    lappend lines $line
  }
  set line [format "%-14s" "top mean"]
  foreach corner $corners {
    append line [format " %10s %10.1f %10s" "" [expr {[dict get $means $corner] * 1e12}] ""]
  }
  lappend lines $line
  set line [format "%-14s" "insertion"]
  foreach corner $corners {
    append line [format " %10s %10.1f %10s" "" [dict get $insertion $corner] ""]
  }
  lappend lines $line
  return [list $lines $worst]
}

# Legalization of an ECO's new and resized cells beside a routed layout,
# each with free sites on both sides. A copy of the procedure of the top's
# route ECO stage (flow/cfr_top/eco_route.tcl), which keeps its own so that
# the base flow's inputs stay as they are. The placer's own padding crashed
# in checkPadding on the top's database (route ECO stage, and the first
# ECO round of run r23).

# Free intervals of each row: every other instance's box and every hard
# blockage is occupied. Each new cell goes to the nearest site-aligned spot,
# within max_rows rows of where it is, that leaves gap_sites free sites on
# both sides. Returns the number of cells moved and the longest move in um.
proc gap_legalize {new_insts gap_sites max_rows} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  # rows by their lower edge; a row line may be split into segments
  set lines {}
  set height 0
  foreach row [$block getRows] {
    set box [$row getBBox]
    set row_height [expr {[$box yMax] - [$box yMin]}]
    if {$height && $row_height != $height} {
      fail "legalization: rows of unequal height"
    }
    set height $row_height
    dict lappend lines [$box yMin] [list [$box xMin] [$box xMax] [[$row getSite] getWidth] [$row getOrient]]
  }
  set ys [lsort -integer [dict keys $lines]]
  set y_first [lindex $ys 0]
  set count [expr {([lindex $ys end] - $y_first) / $height + 1}]
  set is_new {}
  foreach inst $new_insts {
    dict set is_new [$inst getName] 1
  }
  set occupied [lrepeat $count {}]
  set boxes {}
  foreach inst [$block getInsts] {
    if {[dict exists $is_new [$inst getName]]} continue
    set box [$inst getBBox]
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} continue
    set box [$blockage getBBox]
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    set first [expr {max(0, ($y0 - $y_first) / $height)}]
    set last [expr {min($count - 1, ($y1 - 1 - $y_first) / $height)}]
    for {set index $first} {$index <= $last} {incr index} {
      lset occupied $index [concat [lindex $occupied $index] [list [list $x0 $x1]]]
    }
  }
  set moved 0
  set worst 0
  foreach inst $new_insts {
    lassign [$inst getLocation] tx ty
    set width [[$inst getMaster] getWidth]
    set home [expr {($ty - $y_first) / $height}]
    set best {}
    for {set step 0} {$step <= $max_rows} {incr step} {
      foreach index [lsort -unique [list [expr {$home - $step}] [expr {$home + $step}]]] {
        if {$index < 0 || $index >= $count} continue
        set ry [expr {$y_first + $index * $height}]
        if {![dict exists $lines $ry]} continue
        set dy [expr {abs($ry - $ty)}]
        if {[llength $best] && $dy >= [lindex $best 0]} continue
        set spans [lsort -integer -index 0 [lindex $occupied $index]]
        foreach segment [dict get $lines $ry] {
          lassign $segment rx0 rx1 site orient
          set gap [expr {$gap_sites * $site}]
          set start $rx0
          foreach span [concat $spans [list [list $rx1 $rx1]]] {
            lassign $span s0 s1
            if {$s1 <= $start} continue
            set s0 [expr {min($s0, $rx1)}]
            # free from start to s0; a segment's ends need no gap
            set low [expr {$start == $rx0 ? $rx0 : $start + $gap}]
            set high [expr {$s0 == $rx1 ? $rx1 - $width : $s0 - $gap - $width}]
            set low [expr {$rx0 + (($low - $rx0 + $site - 1) / $site) * $site}]
            set high [expr {$rx0 + (($high - $rx0) / $site) * $site}]
            if {$high >= $low} {
              set x [expr {min(max($tx, $low), $high)}]
              set x [expr {$rx0 + (($x - $rx0) / $site) * $site}]
              if {$x < $low} { set x $low }
              set cost [expr {abs($x - $tx) + $dy}]
              if {![llength $best] || $cost < [lindex $best 0]} {
                set best [list $cost $x $ry $orient $index]
              }
            }
            set start [expr {max($start, $s1)}]
            if {$start >= $rx1} break
          }
        }
      }
      if {[llength $best] && [lindex $best 0] <= ($step + 1) * $height} break
    }
    if {![llength $best]} {
      fail "legalization: no spot with free sites for [$inst getName]"
    }
    lassign $best cost x y orient index
    if {$x != $tx || $y != $ty} {
      incr moved
      set worst [expr {max($worst, $cost)}]
    }
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    lset occupied $index [concat [lindex $occupied $index] [list [list $x [expr {$x + $width}]]]]
  }
  return [list $moved [expr {double($worst) / $dbu}]]
}

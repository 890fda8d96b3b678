# cfr_top clock tree: partition tree, register trees hung from it, repair at both corners
source $::env(FLOW_DIR)/lib/stage.tcl
source $flow_dir/lib/clocks.tcl
source $flow_dir/$level/partition_views.tcl
source $flow_dir/$level/constrained.tcl
source $flow_dir/$level/hold.tcl

open_top_stage 3_place $analysis_corners
set_flow_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers
set_wire_rc -clock -layer $clock_wire_layer
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cells_before [llength [std_cells]]

# partition row, west to east
set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend partitions $inst
  }
}
set partitions [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $partitions]
set row_south [[[lindex $partitions 0] getBBox] yMin]
set row_north [[[lindex $partitions 0] getBBox] yMax]
set spine_x [expr {([[[lindex $partitions 3] getBBox] xMax] + [[[lindex $partitions 4] getBBox] xMin]) / 2}]
set core [$block getCoreArea]
set clock_port [$block findBTerm clk]
set port_net [$clock_port getNet]
set port_y [[$clock_port getBBox] yMin]
set partition_pins {}
set centres {}
foreach inst $partitions {
  set iterm [$inst findITerm clk]
  lassign [$iterm getAvgXY] found x y
  lappend partition_pins [list $x $y]
  lappend centres [expr {([[$inst getBBox] xMin] + [[$inst getBBox] xMax]) / 2}]
}

# Register groups: the spine, and the north and south strips cut into
# one column per partition. The tree builder does not balance the
# registers behind a clock gate against those beside it on a listed net
# (the ungated output valids came 65 to 95 ps early, and the parser's
# read data, whose gate feeds 273 registers, 280 ps late). So the gated
# output registers of each south column form a group of their own, and
# so does every other clock gate.
proc register_group {x y} {
  global row_south row_north centres
  if {$y >= $row_south && $y < $row_north} {
    return spine
  }
  set column 0
  set best ""
  set index 0
  foreach centre $centres {
    if {$best eq "" || abs($x - $centre) < $best} {
      set best [expr {abs($x - $centre)}]
      set column $index
    }
    incr index
  }
  return [expr {$y >= $row_north ? "north" : "south"}]_$column
}

# The partitions' registers see the clock about 350 ps (slow corner)
# after their clk pins, and the top's registers must see it then too. The
# partitions get a tree of their own, and every group of top registers
# gets a tree fed from the partition tree by a delay trunk, a strip column
# from its own partition's clk pin.
# The clock path that a boundary path does not share with its partition
# is then only that partition's insertion and the trunk, not the whole
# die, and the 5% derates cost little.
set sinks {}
set members {}
set gate_count 0
set partition_sinks {}
foreach iterm [$port_net getITerms] {
  if {![$iterm isInputSignal]} continue
  set inst [$iterm getInst]
  if {[[$inst getMaster] isBlock]} {
    lappend partition_sinks $iterm
    continue
  }
  lassign [$inst getLocation] x y
  set group [register_group $x $y]
  if {[string match ICG* [[$inst getMaster] getName]]} {
    if {[string match south_* $group]} {
      append group _gated
    } else {
      append group _gate[incr gate_count]
    }
    set gated [[$inst findITerm GCLK] getNet]
    if {$gated ne "NULL"} {
      foreach load [$gated getITerms] {
        if {[$load isInputSignal]} {
          dict set members [[$load getInst] getName] $group
        }
      }
    }
  } else {
    dict set members [$inst getName] $group
  }
  dict lappend sinks $group $iterm
}
if {[llength $partition_sinks] != [llength $partitions]} {
  fail "[llength $partition_sinks] partition clk pins on the clock net, [llength $partitions] partitions"
}

set root_master [[ord::get_db] findMaster $clock_root_buffer]
set tree_master [[ord::get_db] findMaster $partition_tree_buffer]
proc region_root {name x y iterms {master ""}} {
  global block root_master
  if {$master eq ""} {
    set master $root_master
  }
  set root [odb::dbInst_create $block $master clkbuf_${name}_root]
  set net [odb::dbNet_create $block clk_$name]
  $net setSigType CLOCK
  $root setLocation $x $y
  $root setPlacementStatus PLACED
  [$root findITerm Y] connect $net
  move_clock_pins $iterms $net
  return $root
}

# Partition tree, by hand. The clk pins stand in a row at equal steps
# except across the spine, so a binary tree with every node halfway
# between its two halves gives every pin the same buffers and the same
# wire. The tree builder's own tree for these eight pins spread them over
# 300 ps.
set tree_y [expr {$row_north + round(3 * $dbu)}]
set tree_index 0
proc tree_buffer {x net {y ""}} {
  global block tree_master tree_y tree_index
  if {$y eq ""} {
    set y $tree_y
  }
  set buffer [odb::dbInst_create $block $tree_master clkbuf_partitions_$tree_index]
  set out [odb::dbNet_create $block clknet_partitions_$tree_index]
  incr tree_index
  $out setSigType CLOCK
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $out
  return $out
}

# Branch from a node at x on net to the pins {x sink} of one half, with
# repeaters on a run longer than tree_span um, at height y. Each sink has
# a buffer of its own beside it: fed straight from a node 55 um away, with
# the register trunks on the same net, a pin saw 165 ps of slew and its
# node took 124 ps (slow). A sink is a partition's clk pin, or a column
# number whose net is kept in south_leaves.
proc partition_branch {net x pins {y ""}} {
  global dbu tree_span south_leaves
  if {[llength $pins] == 1} {
    lassign [lindex $pins 0] pin_x sink
    set out [tree_buffer $pin_x $net $y]
    if {[string is integer $sink]} {
      dict set south_leaves $sink $out
    } else {
      $sink connect $out
    }
    return
  }
  set centre 0
  foreach pin $pins {
    incr centre [lindex $pin 0]
  }
  set centre [expr {$centre / [llength $pins]}]
  set steps [expr {int(ceil(abs($centre - $x) / double($dbu) / $tree_span))}]
  for {set step 1} {$step < $steps} {incr step} {
    set net [tree_buffer [expr {round($x + ($centre - $x) * double($step) / $steps)}] $net $y]
  }
  set net [tree_buffer $centre $net $y]
  set half [expr {[llength $pins] / 2}]
  partition_branch $net $centre [lrange $pins 0 [expr {$half - 1}]] $y
  partition_branch $net $centre [lrange $pins $half end] $y
}

set pins {}
foreach iterm $partition_sinks {
  lappend pins [list [lindex [$iterm getAvgXY] 1] $iterm]
  $iterm disconnect
}
set pins [lsort -integer -index 0 $pins]
set partition_root [region_root partitions $spine_x $tree_y {} $tree_master]
[$partition_root findITerm A] connect $port_net
set half [expr {[llength $pins] / 2}]
foreach side [list [lrange $pins 0 [expr {$half - 1}]] [lrange $pins $half end]] {
  partition_branch [$block findNet clk_partitions] $spine_x $side
}
puts "clock: partition tree of $tree_index buffers"

# South tree. Fed across the row in a channel from a partition's clk pin,
# the south strip's registers need about 150 ps more than the partitions'
# insertion (a BUFx12 that drives the 250 um took 160 ps, and the output
# word registers sit behind clock gates). Fed from the partition tree's
# upper nodes instead, their long feeds slowed every partition pin by
# 150 ps. So the south strip has a copy of the partition tree of its own,
# fed from the spine trunk once that is built, and from the clock pin
# until then.
set south_y [expr {$row_south - round(3 * $dbu)}]
set south_leaves {}
set net [tree_buffer $spine_x $port_net $south_y]
set south_root [[$net getFirstOutput] getInst]
set columns {}
set column 0
foreach pin $pins {
  lappend columns [list [lindex $pin 0] $column]
  incr column
}
foreach side [list [lrange $columns 0 [expr {$half - 1}]] [lrange $columns $half end]] {
  partition_branch $net $spine_x $side $south_y
}
puts "clock: partition and south trees of $tree_index buffers"

set group_roots {}
dict for {group iterms} $sinks {
  set x 0
  set y 0
  foreach iterm $iterms {
    lassign [[$iterm getInst] getLocation] inst_x inst_y
    incr x $inst_x
    incr y $inst_y
  }
  set x [expr {$x / [llength $iterms]}]
  set y [expr {$y / [llength $iterms]}]
  if {[string match north_* $group]} {
    set y [expr {($row_north + [$core yMax]) / 2}]
  } elseif {[string match south_* $group]} {
    set y [expr {([$core yMin] + $row_south) / 2}]
  }
  set root [region_root $group $x $y $iterms]
  [$root findITerm A] connect $port_net
  dict set group_roots $group $root
  puts [format "clock: %4d sinks in %-8s root at (%.1f %.1f) um" [llength $iterms] $group \
    [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}

# Nets behind the clock gates are listed too, since a listed tree stops at
# gates that are not listed.
set tree_nets {}
dict for {group root} $group_roots {
  lappend tree_nets clk_$group
}
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set gated [[$inst findITerm GCLK] getNet]
  if {$gated ne "NULL"} {
    lappend tree_nets [$gated getName]
  }
}

# trees
clock_tree_synthesis -clk_nets [join $tree_nets " "] -buf_list $clock_buffers -root_buf $clock_root_buffer \
  -sink_clustering_enable -repair_clock_nets -no_insertion_delay
detailed_placement

set trunk_master [[ord::get_db] findMaster $trunk_buffer]
set trunk_index 0
proc trunk {feed root points} {
  global block trunk_master root_master tree_master trunk_index
  set masters [dict create root $root_master tree $tree_master trunk $trunk_master]
  set instances {}
  set net $feed
  foreach point $points {
    lassign $point x y master
    set buffer [odb::dbInst_create $block [dict get $masters $master] clkbuf_trunk_$trunk_index]
    set out [odb::dbNet_create $block clknet_trunk_$trunk_index]
    incr trunk_index
    $out setSigType CLOCK
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $out
    lappend instances $buffer
    set net $out
  }
  set input [$root findITerm A]
  $input disconnect
  $input connect $net
  return $instances
}

proc line_points {count x0 y0 x1 y1} {
  set points {}
  for {set i 0} {$i < $count} {incr i} {
    set share [expr {$count == 1 ? 0.0 : double($i) / ($count - 1)}]
    lappend points [list [expr {round($x0 + ($x1 - $x0) * $share)}] [expr {round($y0 + ($y1 - $y0) * $share)}] trunk]
  }
  return $points
}

# Trunk of the partition tree: tree buffers up the spine from the clock
# pin, one per tree_span um. A chain of the small trunk buffer every
# trunk_span um took 300 ps (slow) for these 270 um, a third of the top's
# latency, and the 5% derates on each port path's hold grow with it.
lassign [$partition_root getLocation] root_x root_y
set count [expr {max(1, int(ceil(($root_y - $port_y) / double($dbu) / $tree_span)))}]
set points {}
for {set index 0} {$index < $count} {incr index} {
  lappend points [list $root_x [expr {$port_y + ($root_y - $port_y) * $index / $count}] tree]
}
set spine_trunk [trunk $port_net $partition_root $points]

# The south tree takes the clock from the spine trunk's last buffer, by a
# buffer of its own beside it, so that its branches match the partition
# tree's from there on and the south trunks only stand in for the
# partitions' insertion. Fed from the clock pin, the south groups needed
# 14 trunk buffers and came 25 to 40 ps late at the slow corner and 30 ps
# early at the fast one, since a chain of buffers slows more from the fast
# corner to the slow one than the partitions' insertion does. Fed down the
# spine from the partition root, their leaves came 120 ps after the
# partition pins, too late for the gated registers. A path between a
# partition and the south strip shares the clock up to the tap.
set tap [lindex $spine_trunk end]
lassign [$tap getLocation] tap_x tap_y
set input [$south_root findITerm A]
$input disconnect
$input connect [tree_buffer $tap_x [[$tap findITerm Y] getNet] $tap_y]

# A north column's trunk starts beside its partition's clk pin, a south
# column's beside its south leaf, and the spine's at the north end of the
# spine. In r10 the south trunks crossed the row in a channel, where no
# cell can stand, and one that had a single buffer drove the crossing and
# the run to its root, 0.50 ns of slew at the root once routed.
proc group_start {group} {
  global partition_pins spine_x row_north row_south dbu
  if {[string match spine* $group]} {
    return [list $spine_x [expr {$row_north + round(2 * $dbu)}]]
  }
  regexp {_(\d+)(_gated|_gate\d+)?$} $group -> column
  set pin_x [lindex $partition_pins $column 0]
  if {[string match north_* $group]} {
    return [list $pin_x [expr {$row_north + round(1 * $dbu)}]]
  }
  return [list $pin_x [expr {$row_south - round(4 * $dbu)}]]
}

proc group_points {group count} {
  global group_roots
  lassign [[dict get $group_roots $group] getLocation] root_x root_y
  lassign [group_start $group] start_x start_y
  return [line_points $count $start_x $start_y $root_x $root_y]
}

# Nets that can feed a group's trunk, latest first: the nets from its
# partition's clk pin, or for the south strip its column's south leaf, up
# to the clock pin. The spine takes the pin of the partition west of it.
proc group_feeds {group} {
  global block partitions port_net south_leaves
  if {[string match spine* $group]} {
    set net [[[lindex $partitions [expr {[llength $partitions] / 2 - 1}]] findITerm clk] getNet]
  } else {
    regexp {_(\d+)(_gated|_gate\d+)?$} $group -> column
    if {[string match south_* $group]} {
      set net [dict get $south_leaves $column]
    } else {
      set net [[[lindex $partitions $column] findITerm clk] getNet]
    }
  }
  set feeds [list $net]
  while {$net ne $port_net} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    set net [[[$driver getInst] findITerm A] getNet]
    lappend feeds $net
  }
  return $feeds
}

proc group_feed {group} {
  global feed_levels
  return [lindex [group_feeds $group] [dict get $feed_levels $group]]
}

proc remove_trunk {group instances} {
  global group_roots port_net
  set input [[dict get $group_roots $group] findITerm A]
  $input disconnect
  $input connect $port_net
  remove_clock_chain $instances
}

# Mean arrival at each corner, in ps, of the registers of each group,
# gated ones included, and of each partition's registers (clk pin plus
# insertion).
proc group_arrivals {} {
  global block analysis_corners partitions members
  estimate_parasitics -placement
  lassign [register_offsets clk] offsets means
  set values {}
  dict for {name corners} $offsets {
    if {[dict exists $members $name]} {
      set group [dict get $members $name]
    } else {
      lassign [[$block findInst $name] getLocation] x y
      set group [register_group $x $y]
    }
    dict for {corner offset} $corners {
      dict lappend values [list $group $corner] [expr {$offset + [dict get $means $corner] * 1e12}]
    }
  }
  set arrivals {}
  dict for {key list} $values {
    dict set arrivals {*}$key [expr {[tcl::mathop::+ {*}$list] / [llength $list]}]
  }
  foreach corner $analysis_corners {
    set insertion [partition_insertion $corner]
    set index 0
    foreach inst $partitions {
      set pin [sta::find_pin [$inst getName]/clk]
      set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
      dict set arrivals partition_$index $corner [expr {[dict get $times clk $corner] * 1e12 + $insertion}]
      incr index
    }
  }
  return $arrivals
}

# The group's target: its own partition's registers, or for the spine
# the mean of all partitions' registers. The north columns hold the upc
# input registers and are clocked port_register_skew ps early, and the
# south columns with the dpd output registers as much late.
proc group_target {arrivals group corner} {
  global partitions port_register_skew
  if {![string match spine* $group]} {
    regexp {_(\d+)(_gated|_gate\d+)?$} $group -> column
    set target [dict get $arrivals partition_$column $corner]
    if {[regexp {^north_\d+$} $group]} {
      return [expr {$target - $port_register_skew}]
    }
    if {[regexp {^south_\d+(_gated)?$} $group]} {
      return [expr {$target + $port_register_skew}]
    }
    return $target
  }
  set sum 0.0
  for {set index 0} {$index < [llength $partitions]} {incr index} {
    set sum [expr {$sum + [dict get $arrivals partition_$index $corner]}]
  }
  return [expr {$sum / [llength $partitions]}]
}

proc arrival_lines {title arrivals} {
  set lines [list $title]
  foreach group [lsort -dictionary [dict keys $arrivals]] {
    set line [format "  %-12s" $group]
    dict for {corner time} [dict get $arrivals $group] {
      append line [format " %s %7.1f" $corner $time]
    }
    lappend lines $line
  }
  return $lines
}

# Trunk lengths. Every trunk first gets its repeaters, one per trunk_span
# um of its run in the strip. A trial with trunk_trial more buffers in
# each trunk gives the delay of one buffer at each corner, and each trunk
# then gets the buffers that bring its registers nearest its target at
# both corners.
set ::clock_tree_built 1
read_constraints
set counts {}
set trunks {}
set feed_levels {}
dict for {group root} $group_roots {
  lassign [$root getLocation] root_x root_y
  lassign [group_start $group] start_x start_y
  set run [expr {(abs($root_x - $start_x) + abs($root_y - $start_y)) / double($dbu)}]
  set count [expr {max(1, int(ceil($run / $trunk_span)))}]
  dict set counts $group $count
  dict set feed_levels $group 0
  dict set trunks $group [trunk [group_feed $group] $root [group_points $group $count]]
}

# A group that is late on its shortest trunk moves its feed one net up.
for {set round 0} {$round < 4} {incr round} {
  set base [group_arrivals]
  set moved 0
  dict for {group root} $group_roots {
    set late 0
    foreach corner $analysis_corners {
      if {[dict get $base $group $corner] > [group_target $base $group $corner] + $port_clock_window / 2.0} {
        set late 1
      }
    }
    if {!$late || [dict get $feed_levels $group] >= [llength [group_feeds $group]] - 1} continue
    remove_trunk $group [dict get $trunks $group]
    dict incr feed_levels $group
    dict set trunks $group [trunk [group_feed $group] $root [group_points $group [dict get $counts $group]]]
    incr moved
  }
  if {!$moved} break
}
if {$moved} {
  set base [group_arrivals]
}
set log [arrival_lines "repeaters only, feed levels: $feed_levels" $base]

dict for {group root} $group_roots {
  remove_trunk $group [dict get $trunks $group]
  dict set trunks $group [trunk [group_feed $group] $root [group_points $group [expr {[dict get $counts $group] + $trunk_trial}]]]
}
set trial [group_arrivals]

dict for {group root} $group_roots {
  set best 0
  set best_error 1e9
  for {set extra 0} {$extra <= $trunk_limit} {incr extra} {
    set error 0.0
    foreach corner $analysis_corners {
      set step [expr {([dict get $trial $group $corner] - [dict get $base $group $corner]) / $trunk_trial}]
      set time [expr {[dict get $base $group $corner] + $extra * $step}]
      set error [expr {max($error, abs($time - [group_target $base $group $corner]))}]
    }
    if {$error < $best_error} {
      set best $extra
      set best_error $error
    }
  }
  remove_trunk $group [dict get $trunks $group]
  dict set counts $group [expr {[dict get $counts $group] + $best}]
  dict set trunks $group [trunk [group_feed $group] $root [group_points $group [dict get $counts $group]]]
}
set balanced [group_arrivals]

# The trunks share the partition tree's nets, so the trial's prediction
# is a few buffers off. Two more rounds correct each trunk from what was
# measured.
for {set round 0} {$round < 2} {incr round} {
  set changed 0
  dict for {group root} $group_roots {
    set best 0
    set best_error 1e9
    foreach delta {0 -1 1 -2 2 -3 3} {
      if {[dict get $counts $group] + $delta < 1} continue
      set error 0.0
      foreach corner $analysis_corners {
        set step [expr {([dict get $trial $group $corner] - [dict get $base $group $corner]) / $trunk_trial}]
        set time [expr {[dict get $balanced $group $corner] + $delta * $step}]
        set error [expr {max($error, abs($time - [group_target $balanced $group $corner]))}]
      }
      if {$error < $best_error - 1.0} {
        set best $delta
        set best_error $error
      }
    }
    if {!$best} continue
    remove_trunk $group [dict get $trunks $group]
    dict incr counts $group $best
    dict set trunks $group [trunk [group_feed $group] $root [group_points $group [dict get $counts $group]]]
    incr changed
  }
  if {!$changed} break
  set balanced [group_arrivals]
}
set lengths {}
dict for {group count} $counts {
  lappend lengths "$group $count"
}
lappend log {*}[arrival_lines "balanced, trunk buffers: [join $lengths {, }]" $balanced]
puts [join $log \n]
detailed_placement

# Port registers far from the mean clock arrival get a clock feed of their
# own, as in the partition, ahead of repair.
estimate_parasitics -placement
set feeds [balance_port_registers clk $port_clock_window $port_feed_buffer 10 150 $port_feed_span]
detailed_placement
global_connect
save_stage 4_1_tree

# Port budgets now count from the tree's mean arrival.
read_constraints $repair_period
estimate_parasitics -placement
repair_design
repair_timing -setup
repair_top_hold

# legalization
detailed_placement
optimize_mirroring
global_connect
check_macros
check_supplies

# reports
read_constraints
estimate_parasitics -placement
sta::redirect_string_begin
foreach corner $analysis_corners {
  puts "== $corner"
  report_clock_skew -setup -scenes $corner -digits 1
  report_clock_skew -hold -scenes $corner -digits 1
  report_clock_latency -scenes $corner -digits 1
}
report_cts
write_report 4_cts_clock.txt [sta::redirect_string_end]

lassign [partition_clock_balance clk $analysis_corners] balance_lines worst_partition
lassign [port_register_report clk $port_clock_window] worst_port outside
set lines $log
lappend lines "" "partition registers against the top's mean arrival, ps" {*}$balance_lines
lappend lines "" "port register clock feeds" {*}$feeds
lappend lines "" [format "port registers: worst offset %+.1f ps, %d outside %d ps" $worst_port [llength $outside] $port_clock_window] \
  {*}$outside
write_report 4_cts_balance.txt [join $lines \n]\n
puts [join [lrange $lines 0 end-[llength $outside]] \n]

check_top_constrained
report_stage 4_cts [list $signoff_period $repair_period]
puts "cells: $cells_before before the tree, [llength [std_cells]] after repair"

save_stage 4_cts

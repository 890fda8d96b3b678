# cfr_top placement: lane registers, global placement, scan chains, repair, legalization
source $::env(FLOW_DIR)/lib/stage.tcl
source $flow_dir/lib/scan.tcl

# Global placement is timed with scan_en's setup left out (flow mode of
# the scan constraints). Its net has no buffers until the tree below is
# built, and timed against its 2 ns budget its 5,600 loads pulled logic
# across the die (r25: a configuration parser gate by the west fence
# moved 173 um east, and the tree stage then missed setup by 95 ps there).
set ::scan_enable_untimed 1
open_stage 2_floorplan
set_flow_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers 0.25
set block [ord::get_db_block]
set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]

# The platform gives M8 and M9 no resistance, which stops any drop
# analysis on the mesh. Values from the kit's extraction rules.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

proc um {value} {
  expr {$value / double($::dbu)}
}

# partitions, west to east
set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "cfr_partition"} {
    lappend partitions $inst
  }
}
set partitions [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $partitions]

# Port buffers first, so that the placer times port nets as repair will
# build them.
buffer_ports

# Lane registers: the first register behind every configuration lane
# input and the last one ahead of every lane output go into a region in
# the west margin, beside the north strip where the lane pins are.
set lane_registers {}
set ends [concat \
  [get_fanout -from [get_ports {cfg_valid cfg_data[*] rsp_ready}] -endpoints_only -flat] \
  [get_fanin -to [get_ports {cfg_ready rsp_valid rsp_data[*]}] -startpoints_only -flat]]
foreach pin $ends {
  if {[string first / [get_full_name $pin]] < 0} continue
  dict set lane_registers [[[sta::sta_to_db_pin $pin] getInst] getName] 1
}
set first_partition [[lindex $partitions 0] getBBox]
set core [$block getCoreArea]
set halo [expr {round($channel_width / 2 * $dbu)}]
# The fence is exclusive, and only these registers would go there anyway.
set region [odb::dbRegion_create $block west_lanes]
$region setRegionType EXCLUSIVE
set group [odb::dbGroup_create $region west_lanes]
odb::dbBox_create $region [$core xMin] [expr {[$first_partition yMax] + round($partition_halo_y * $dbu)}] \
  [expr {[$first_partition xMin] - $halo}] [$core yMax]
foreach name [dict keys $lane_registers] {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    fail "lane register $name not found"
  }
  $group addInst $inst
}
puts "place: [dict size $lane_registers] lane registers in the west margin"

# Configuration lane stages. A command leaves the parser's word register in
# the west fence and reaches a partition's ctl pins through two more
# registers: the parser's ctl_* register and that partition's cfg_ctl_stage.
# Left to the placer, the stage registers sat beside their partitions and
# the parser's beside the word register, which put the whole ~800 um to
# u_partition_7 into one cycle (r12 global route: -116.7 ps at 980 ps). So
# the parser's command and response registers, and the arbiter's budget
# that the word register writes, go into a fence a third of the way east
# from the west fence to the farthest ctl pin, and each stage into a fence
# halfway from there to its partition's pins. Every leg is then a third of
# the longest distance or less. The fences lie in the north strip, where the
# ctl pins come out of the channels.
proc inst_base_name {inst} {
  string map {\\ {}} [$inst getName]
}
proc is_register {inst} {
  regexp {^(SDF|DFF|DHL|DLL)} [[$inst getMaster] getName]
}
set strip_y0 [expr {[$first_partition yMax] + round($partition_halo_y * $dbu)}]
set strip_y1 [$core yMax]
set west_x [expr {[$first_partition xMin] - $halo}]
set ctl_pin_x {}
foreach inst $partitions {
  set pin_box [[$inst findITerm ctl_valid] getBBox]
  lappend ctl_pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
}
set far_x [tcl::mathfunc::max {*}$ctl_pin_x]
set middle_x [expr {$west_x + ($far_x - $west_x) / 3}]

# a fence of the strip's height centred on x, wide enough for the cells at
# half density
proc lane_fence {name insts center_x} {
  global block dbu strip_y0 strip_y1
  if {![llength $insts]} {
    fail "lane fence $name has no registers"
  }
  set area 0.0
  foreach inst $insts {
    set master [$inst getMaster]
    set area [expr {$area + [$master getWidth] * double([$master getHeight])}]
  }
  set height [expr {$strip_y1 - $strip_y0}]
  set width [expr {max(round(4 * $dbu), round($area / 0.5 / $height))}]
  set x0 [expr {round($center_x - $width / 2.0)}]
  set region [odb::dbRegion_create $block $name]
  $region setRegionType EXCLUSIVE
  set group [odb::dbGroup_create $region $name]
  odb::dbBox_create $region $x0 $strip_y0 [expr {$x0 + $width}] $strip_y1
  foreach inst $insts {
    $group addInst $inst
  }
  puts [format "place: fence %s, %d registers, x %.1f to %.1f um" $name [llength $insts] \
    [expr {$x0 / double($dbu)}] [expr {($x0 + $width) / double($dbu)}]]
}

set middle_registers {}
set stage_registers {}
foreach inst [$block getInsts] {
  if {![is_register $inst]} continue
  set name [inst_base_name $inst]
  if {[regexp {^u_cfg_parser/(ctl_valid|ctl_write|ctl_addr|ctl_wdata|partition_rvalid|partition_rdata|done_seen)\M} $name]
      || [regexp {^u_peak_arbiter/budget\M} $name]} {
    if {[dict exists $lane_registers [$inst getName]]} continue
    lappend middle_registers $inst
  } elseif {[regexp {^g_ctl_stage\[(\d+)\]\.} $name -> index]} {
    dict lappend stage_registers $index $inst
  }
}
lane_fence lane_middle $middle_registers $middle_x
if {[dict size $stage_registers] != [llength $partitions]} {
  fail "[dict size $stage_registers] configuration stages found, [llength $partitions] expected"
}
dict for {index insts} $stage_registers {
  lane_fence lane_stage_$index $insts [expr {($middle_x + [lindex $ctl_pin_x $index]) / 2}]
}

# The top's reset pipeline ends in one register for each region: the
# parser, the input sample registers (north strip), the output sample
# registers (south strip), and the arbiter with the lane stages. A single
# register for all of them was about 600 um from its farthest sinks
# wherever it stood (r13 global route: -86.1 ps at 980 ps). Each goes into
# a small fence amid its sinks.
set reset_x [list [expr {($west_x + $middle_x) / 2}] [expr {([$core xMin] + [$core xMax]) / 2}] \
  [expr {([$core xMin] + [$core xMax]) / 2}] [expr {($middle_x + ([$core xMin] + [$core xMax]) / 2) / 2}]]
set south_y [expr {([$core yMin] + [$first_partition yMin]) / 2}]
set north_y [expr {($strip_y0 + $strip_y1) / 2}]
set reset_y [list $north_y $north_y $south_y $north_y]
set size [expr {round(4 * $dbu)}]
set reset_registers {}
foreach inst [$block getInsts] {
  if {[is_register $inst] && [regexp {^u_reset_ctrl/g_top\[(\d+)\]\.} [inst_base_name $inst] -> index]} {
    dict set reset_registers $index $inst
  }
}
if {[dict size $reset_registers] != [llength $reset_x]} {
  fail "[dict size $reset_registers] top reset registers found, [llength $reset_x] expected"
}
dict for {index inst} $reset_registers {
  set x [lindex $reset_x $index]
  set y [lindex $reset_y $index]
  set region [odb::dbRegion_create $block top_reset_$index]
  $region setRegionType EXCLUSIVE
  set group [odb::dbGroup_create $region top_reset_$index]
  odb::dbBox_create $region [expr {$x - $size / 2}] [expr {$y - $size / 2}] [expr {$x + $size / 2}] [expr {$y + $size / 2}]
  $group addInst $inst
  puts [format "place: top reset register %d fenced at (%.1f, %.1f) um" $index [expr {$x / double($dbu)}] \
    [expr {$y / double($dbu)}]]
}

# Arbiter request registers. The placer put some of them beside their
# partitions' request pins, up to 250 um from the arbiter, and five wire
# buffers then sat inside the one-cycle grant loop (request_mag[0][2] to
# second_valid, -7.5 ps at 941 ps after placement, -3.8 ps at sign-off in
# r15). Fenced into the spine, the long wire is on the partition's output
# path instead, which has 60% of the period outside the partition. The
# fence is inclusive, so the arbiter's own logic may join them there, and
# holds for global placement only.
set spine_x0 [expr {[[[lindex $partitions 3] getBBox] xMax] + $halo}]
set spine_x1 [expr {[[[lindex $partitions 4] getBBox] xMin] - $halo}]
set request_registers {}
foreach inst [$block getInsts] {
  if {[is_register $inst] && [regexp {^u_peak_arbiter/request_(mag|valid)\M} [inst_base_name $inst]]} {
    lappend request_registers $inst
  }
}
if {![llength $request_registers]} {
  fail "no arbiter request registers found"
}
set region [odb::dbRegion_create $block arbiter_requests]
$region setRegionType INCLUSIVE
set group [odb::dbGroup_create $region arbiter_requests]
odb::dbBox_create $region $spine_x0 [$first_partition yMin] $spine_x1 [$first_partition yMax]
foreach inst $request_registers {
  $group addInst $inst
}
puts [format "place: %d arbiter request registers fenced in the spine, x %.1f to %.1f um" \
  [llength $request_registers] [um $spine_x0] [um $spine_x1]]

# Global placement, timing-driven only. The partition abstracts block M1
# to M6 over their whole outline, so the placer's congestion estimate reads
# every tile beside them as overflowed and its routability loop can't
# converge. Top congestion is judged at global routing instead.
# The timing-driven placer's rebuffering stopped the run on the scan
# enable's net, which reaches every scan flop (RSZ-2008, "wire step options
# empty", r14). The net is left alone until placement is done, and
# repair_design buffers it after.
set scan_enable_buffer [[lindex [[[$block findBTerm scan_en] getNet] getITerms] 0] getInst]
set scan_enable_net [[$scan_enable_buffer findITerm Y] getNet]
$scan_enable_net setDoNotTouch 1
global_placement -timing_driven -density $place_density -pad_left 1 -pad_right 1
$scan_enable_net setDoNotTouch 0

# The request fence has done its work once the registers are placed. The
# legalizer keeps every other cell out of a region, inclusive or not, and
# could not place repair's large buffers in the spine beside it (DPL-0036).
set group [$block findGroup arbiter_requests]
foreach inst [$group getInsts] {
  $group removeInst $inst
}
odb::dbGroup_destroy $group
odb::dbRegion_destroy [$block findRegion arbiter_requests]

# Top chains, each starting and ending beside its pins on the west edge,
# and all of one length. Each takes a band of rows, runs east through the
# upper half of the band and back west through the lower half. The first
# two take the upper rows of the north strip and the third the lower rows
# of the south strip. The fourth takes what lies between, the north
# strip's lowest rows with the spine under them and then the south strip's
# upper rows. The two chains that reach the south strip begin and end on
# west margin flops, so that the hops down the west margin are flop to
# flop with a whole cycle rather than port paths with half of one.
proc u_turn {flops} {
  set placed {}
  foreach inst $flops {
    lassign [$inst getLocation] x y
    lappend placed [list $inst $x $y]
  }
  set placed [lsort -integer -index 2 $placed]
  set middle [lindex $placed [expr {[llength $placed] / 2}] 2]
  set out {}
  set back {}
  foreach entry $placed {
    if {[lindex $entry 2] >= $middle} {
      lappend out $entry
    } else {
      lappend back $entry
    }
  }
  set order {}
  foreach entry [concat [lsort -integer -index 1 $out] [lsort -integer -decreasing -index 1 $back]] {
    lappend order [lindex $entry 0]
  }
  return $order
}

proc by_height {flops} {
  set placed {}
  foreach inst $flops {
    lappend placed [list $inst [lindex [$inst getLocation] 1]]
  }
  set order {}
  foreach entry [lsort -integer -decreasing -index 1 $placed] {
    lappend order [lindex $entry 0]
  }
  return $order
}

set row_box [[lindex $partitions 0] getBBox]
set north_strip {}
set south_strip {}
set west_flops {}
set spine_flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  lassign [$inst getLocation] x y
  if {$x < [$row_box xMin]} {
    lappend west_flops $inst
  } elseif {$y >= [$row_box yMax]} {
    lappend north_strip $inst
  } elseif {$y < [$row_box yMin]} {
    lappend south_strip $inst
  } else {
    lappend spine_flops $inst
  }
}
set north_side [by_height [concat $north_strip $spine_flops]]
set south_side [lreverse [by_height $south_strip]]
set west_flops [by_height $west_flops]
set share [expr {([llength $north_side] + [llength $south_side] + [llength $west_flops]) / $scan_chains}]
set south_share [expr {$share - 2}]
if {[llength $north_side] < 2 * $share || [llength $south_side] < $south_share || [llength $west_flops] < 4} {
  fail "[llength $north_side] north, [llength $south_side] south and [llength $west_flops] west flops do not fill top chains of $share"
}
set west_half [expr {[llength $west_flops] / 2 + 1}]
set orders [list \
  [u_turn [lrange $north_side 0 [expr {$share - 1}]]] \
  [u_turn [lrange $north_side $share [expr {2 * $share - 1}]]] \
  [concat [lindex $west_flops 0] [u_turn [lrange $south_side 0 [expr {$south_share - 1}]]] [lindex $west_flops 1]] \
  [concat [lrange $west_flops 2 $west_half] [u_turn [lrange $north_side [expr {2 * $share}] end]] \
    [u_turn [lrange $south_side $south_share end]] [lrange $west_flops [expr {$west_half + 1}] end]]]
if {[llength $orders] != $scan_chains} {
  fail "$scan_chains top chains expected, [llength $orders] built"
}

set report {}
set chain $scan_first_chain
foreach order $orders {
  if {![llength $order]} {
    fail "top chain $chain has no flops"
  }
  while {[string match */u_sync/* [[lindex $order end] getName]]} {
    set order [linsert [lrange $order 0 end-1] 0 [lindex $order end]]
  }
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
    fail "no scan_in\[$chain\] or scan_out\[$chain\] port"
  }
  set old [$scan_out getNet]
  if {$old ne "NULL"} {
    $scan_out disconnect
    release_driven_net $old
  }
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

# Lockup latches. A partition chain leaves one partition and enters the
# next through a lockup latch of the RTL, transparent while clk is low.
# The latch stands in the north strip beside the receiving scan_in pin.
# The views time that pin in func too, and from the latch it has only half
# a cycle: placed at the scan_out pin (r10), each latch drove 110 um of
# wire and missed setup by 46 to 93 ps.
set lockups 0
foreach inst [$block getInsts] {
  if {![string match DLLx1_* [[$inst getMaster] getName]]} continue
  set loads {}
  foreach load [[[$inst findITerm Q] getNet] getITerms] {
    if {[$load isInputSignal] && [[[$load getInst] getMaster] isBlock]} {
      lappend loads $load
    }
  }
  if {[llength $loads] != 1} {
    fail "lockup latch [$inst getName] drives [llength $loads] partition pins, not one"
  }
  set load [lindex $loads 0]
  if {![string match {scan_in*} [[$load getMTerm] getName]]} {
    fail "lockup latch [$inst getName] drives [[$load getInst] getName]/[[$load getMTerm] getName]"
  }
  lassign [$load getAvgXY] found x y
  set receiver [$load getInst]
  $inst setLocation $x [expr {[[$receiver getBBox] yMax] + round(($partition_halo_y + 0.5) * $dbu)}]
  $inst setPlacementStatus PLACED
  incr lockups
}
if {$lockups != $partition_chain_hops} {
  fail "$lockups lockup latches found, $partition_chain_hops chain hops between partitions expected"
}
puts "place: $lockups lockup latches"

# Sign-off wants a buffer at every port that switches. The chain ends were
# joined after buffer_ports, and repair_design removes buffers that it did
# not insert itself, so each port's buffer is checked here and the net
# between port and buffer gets dont_touch. A buffer by a west-edge pin
# joins the lane fence, which no other cell may enter.
set buffer_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
set lane_fence [$block findGroup west_lanes]
set lane_box [lindex [[$block findRegion west_lanes] getBoundaries] 0]
set added 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getSigType] in {POWER GROUND} || [$bterm getName] eq "clk" || $net eq "NULL"} continue
  set iterms [$net getITerms]
  if {![llength $iterms]} continue

  # an input's buffer is the only load of its net, an output's the only driver
  set inst [[lindex $iterms 0] getInst]
  if {[llength $iterms] == 1 && [$net getBTermCount] == 1 && [string match BUF* [[$inst getMaster] getName]]} {
    $net setDoNotTouch 1
    continue
  }

  set name [string map {[ _ ] _} [$bterm getName]]
  set inner [odb::dbNet_create $block "${name}_port_net"]
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $inner
  }
  set inst [odb::dbInst_create $block $buffer_master "${name}_port_buffer"]
  if {[$bterm getIoType] eq "INPUT"} {
    [$inst findITerm A] connect $net
    [$inst findITerm Y] connect $inner
  } else {
    [$inst findITerm A] connect $inner
    [$inst findITerm Y] connect $net
  }
  set box [$bterm getBBox]
  set x [expr {max([$box xMin], [$core xMin])}]
  set y [expr {min(max([$box yMin], [$core yMin]), [$core yMax] - [[$inst getMaster] getHeight])}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  if {$x >= [$lane_box xMin] && $x < [$lane_box xMax] && $y >= [$lane_box yMin] && $y < [$lane_box yMax]} {
    $lane_fence addInst $inst
  }
  $net setDoNotTouch 1
  puts "place: port buffer for [$bterm getName]"
  incr added
}
puts "place: $added port buffers added"

# Scan enable tree. The scan_en port buffer drives every scan flop's SE,
# every clock gate's test enable and the eight partitions' scan_en pins,
# about 5,600 loads in the north and south strips, the spine and beside the
# partitions' north ends. Left to repair_design, that net became one chain
# of large buffers strung across the die, 6 ns at SS against the 5 ns that
# shift gives it (r24). So the loads are taken region by region: the north
# strip with the partition pins below it, the south strip, and each column
# between partitions. A region's loads are split by location, halving the
# longer side each time, into groups of at most the fanout of the level,
# each driven by a buffer at its centre; those buffers are split again
# the same way until one group is left. Its buffer stands at its load
# nearest the port buffer, so that every net of the tree stays inside one
# region and repair_design buffers it along the strip, not over a
# partition, where the legalizer would move its repeaters away.
proc bisect_loads {loads size {groups 0}} {
  if {$groups == 0} {
    set groups [expr {([llength $loads] + $size - 1) / $size}]
  }
  if {$groups <= 1} {
    return [list $loads]
  }
  set xs [lmap load $loads {lindex $load 1}]
  set ys [lmap load $loads {lindex $load 2}]
  set dx [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set dy [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -integer -index [expr {$dx >= $dy ? 1 : 2}] $loads]
  set first [expr {$groups / 2}]
  set cut [expr {([llength $sorted] * $first + $groups / 2) / $groups}]
  concat [bisect_loads [lrange $sorted 0 [expr {$cut - 1}]] $size $first] \
    [bisect_loads [lrange $sorted $cut end] $size [expr {$groups - $first}]]
}

set scan_enable_buffer [[lindex [[[$block findBTerm $scan_enable_port] getNet] getITerms] 0] getInst]
if {![string match BUF* [[$scan_enable_buffer getMaster] getName]]} {
  fail "$scan_enable_port drives [$scan_enable_buffer getName], not its port buffer"
}
lassign [$scan_enable_buffer getLocation] root_x root_y
set net [[$scan_enable_buffer findITerm Y] getNet]
set band_y0 [tcl::mathfunc::min {*}[lmap partition $partitions {[$partition getBBox] yMin}]]
set band_y1 [tcl::mathfunc::max {*}[lmap partition $partitions {[$partition getBBox] yMax}]]
set north_reach [expr {round(20 * $dbu)}]
set regions {}
foreach pin [get_pins -of_objects [get_nets [$net getName]]] {
  set iterm [sta::sta_to_db_pin $pin]
  if {![$iterm isInputSignal]} continue
  lassign [$iterm getAvgXY] found x y
  if {$y >= $band_y1 - $north_reach} {
    set region north
  } elseif {$y < $band_y0} {
    set region south
  } else {
    set column 0
    foreach partition $partitions {
      if {[[$partition getBBox] xMax] <= $x} {
        incr column
      }
    }
    set region column_$column
  }
  dict lappend regions $region [list $pin $x $y]
}
set tree_buffers 0
dict for {region loads} $regions {
  set level 0
  set cell [lindex $scan_enable_tree 1]
  while {1} {
    if {2 * $level < [llength $scan_enable_tree]} {
      lassign [lrange $scan_enable_tree [expr {2 * $level}] [expr {2 * $level + 1}]] size cell
    }
    set groups [bisect_loads $loads $size]
    set index 0
    foreach group $groups {
      if {[llength $groups] == 1} {
        # the region's root, at its load nearest the port buffer
        set best {}
        foreach load $group {
          set distance [expr {abs([lindex $load 1] - $root_x) + abs([lindex $load 2] - $root_y)}]
          if {$best eq "" || $distance < [lindex $best 0]} {
            set best [list $distance [lindex $load 1] [lindex $load 2]]
          }
        }
        lassign [lrange $best 1 2] x y
      } else {
        set sum_x 0
        set sum_y 0
        foreach load $group {
          set sum_x [expr {$sum_x + [lindex $load 1]}]
          set sum_y [expr {$sum_y + [lindex $load 2]}]
        }
        set x [expr {round($sum_x / double([llength $group]))}]
        set y [expr {round($sum_y / double([llength $group]))}]
      }
      set name scan_en_tree_${region}_${level}_$index
      insert_buffer -buffer_cell $cell -net [get_nets [$net getName]] -load_pins [lmap load $group {lindex $load 0}] \
        -location [list [um $x] [um $y]] -buffer_name $name -net_name $name
      incr index
      incr tree_buffers
    }
    puts "place: scan enable tree, $region level $level: [llength $loads] loads in $index groups of $cell"
    if {$index == 1} break
    # the new buffers' inputs are the next level's loads
    set loads {}
    foreach pin [get_pins -of_objects [get_nets [$net getName]]] {
      set iterm [sta::sta_to_db_pin $pin]
      if {![$iterm isInputSignal]} continue
      if {![string match scan_en_tree_${region}_${level}_* [[$iterm getInst] getName]]} continue
      lassign [$iterm getAvgXY] found x y
      lappend loads [list $pin $x $y]
    }
    if {[llength $loads] != $index} {
      fail "scan enable tree, $region level $level: [llength $loads] buffer inputs found, $index inserted"
    }
    incr level
  }
}
if {!$tree_buffers} {
  fail "no scan enable tree built"
}
save_stage 3_1_global_place

# Repair to the ECO period, so that the base build keeps the 39 ps between
# the two periods as margin.
unset ::scan_enable_untimed
read_constraints $repair_period
estimate_parasitics -placement
repair_design

repair_timing -setup

# legalization
detailed_placement
optimize_mirroring
global_connect
check_macros
check_supplies

# Every endpoint must have a requirement. The partitions have no timing
# view yet, so an endpoint whose every startpoint is a partition pin has
# no arrival and is set apart, and so is one that only an exception
# times (the reset synchronizer). Any other is an error.
read_constraints
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks
set log [sta::redirect_string_end]
set behind_partitions {}
set unconstrained {}
foreach line [split $log \n] {
  set name [string trim $line]
  if {$name eq "" || [string match Warning:* $name]} continue
  set pin [get_pins -quiet $name]
  if {![llength $pin]} {
    set pin [get_ports -quiet $name]
  }
  if {![llength $pin]} {
    lappend unconstrained "$name (not a pin)"
    continue
  }
  if {[llength [get_pins -quiet $name]] && [get_property $pin slack_max] ne "INF"} continue
  set sources 0
  set outside 0
  foreach start [get_fanin -to $pin -startpoints_only -flat] {
    incr sources
    if {[string first / [get_full_name $start]] < 0 ||
        [[[[sta::sta_to_db_pin $start] getInst] getMaster] getName] ne "cfr_partition"} {
      incr outside
    }
  }
  if {$sources && !$outside} {
    lappend behind_partitions $name
  } else {
    lappend unconstrained $name
  }
}
write_report check_setup.txt "unconstrained endpoints of the top's own logic: [llength $unconstrained]\n[join $unconstrained \n]\n\nendpoints fed only by partition pins, untimed until the partition has a timing view: [llength $behind_partitions]\n[join $behind_partitions \n]\n"
if {[llength $unconstrained]} {
  puts [join [lrange $unconstrained 0 20] \n]
  fail "[llength $unconstrained] unconstrained endpoints (reports/check_setup.txt)"
}
puts "place: [llength $behind_partitions] endpoints behind partition pins, untimed"

report_stage 3_place [list $signoff_period $repair_period]

# Chain description for a shift test: every element from scan_in to
# scan_out in shift order. Each scan flop drives its successor from QN,
# so it inverts. A partition segment is that partition's chain of the
# same number, and a lockup latch passes its data unchanged.
proc chain_elements {chain} {
  set block [ord::get_db_block]
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set elements {}
  set seen {}
  while {1} {
    set next {}
    set ended 0
    set nets [list $net]
    while {[llength $nets]} {
      set nets [lassign $nets net]
      if {$net eq "NULL" || [dict exists $seen [$net getName]]} continue
      dict set seen [$net getName] 1
      foreach bterm [$net getBTerms] {
        if {[$bterm getName] eq "scan_out\[$chain\]"} {
          set ended 1
        }
      }
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        set pin [[$iterm getMTerm] getName]
        if {[string match BUF* $master] || [string match HB* $master]} {
          lappend nets [[$inst findITerm Y] getNet]
        } elseif {[string match SDFH* $master] && $pin eq "SI"} {
          lappend next [list [$inst getName] flop $master QN]
        } elseif {[string match DLL* $master] && $pin eq "D"} {
          lappend next [list [$inst getName] lockup $master Q]
        } elseif {[[$inst getMaster] isBlock] && [regexp {^scan_in\[(\d+)\]$} $pin -> bit]} {
          lappend next [list [$inst getName] partition "chain $bit" scan_out\[$bit\]]
        }
      }
    }
    if {$ended && ![llength $next]} {
      return $elements
    }
    if {[llength $next] != 1} {
      fail "scan chain $chain splits or stops after [llength $elements] elements"
    }
    lassign [lindex $next 0] name kind detail output
    lappend elements [list $name $kind $detail]
    set net [[[$block findInst $name] findITerm $output] getNet]
  }
}

set lines [list "# shift order from scan_in; a flop drives the next element from QN and inverts, a lockup latch does not" \
  "# a partition segment is that partition's chain of the given number, described in its own report"]
foreach bterm [lsort -dictionary [lmap bterm [$block getBTerms] {$bterm getName}]] {
  if {![regexp {^scan_in\[(\d+)\]$} $bterm -> chain]} continue
  set elements [chain_elements $chain]
  set counts [dict create flop 0 lockup 0 partition 0]
  foreach element $elements {
    dict incr counts [lindex $element 1]
  }
  lappend lines [format "chain %d: %d flops, %d lockup latches, %d partition segments, scan_in\[%d\] to scan_out\[%d\]" \
    $chain [dict get $counts flop] [dict get $counts lockup] [dict get $counts partition] $chain $chain]
  set index 0
  foreach element $elements {
    lappend lines [format "  %5d %-9s %-24s %s" [incr index] [lindex $element 1] [lindex $element 2] [lindex $element 0]]
  }
}
write_report scan_chains.txt [join $lines \n]\n

save_stage 3_place
write_def $level_dir/3_place.def

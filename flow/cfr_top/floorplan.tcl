# cfr_top floorplan: partition row, pins, taps, power grid and bumps
source $::env(FLOW_DIR)/lib/stage.tcl
source $flow_dir/lib/scan.tcl

# netlist, with the partition abstract named by the make file
read_platform
read_lef $::env(PARTITION_LEF)
read_verilog $level_dir/synth.v
link_design $level
set_flow_dont_use $dont_use
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$tech getDbUnitsPerMicron]

# scan-ready flops
replace_scan_flops $scan_enable_port
read_constraints

# partitions, west to east
set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "cfr_partition"} {
    lappend partitions $inst
  }
}
set partitions [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $partitions]
if {[llength $partitions] != 8} {
  fail "expected 8 cfr_partition instances, found [llength $partitions]"
}
set master [[lindex $partitions 0] getMaster]
set partition_width [$master getWidth]
set partition_height [$master getHeight]

# Grids, in database units: the placement site, and the pitches of every
# layer that carries a partition signal pin
foreach lib [[ord::get_db] getLibs] {
  set site [$lib findSite asap7sc7p5t]
  if {$site ne "NULL"} break
}
set site_width [$site getWidth]
set row_height [$site getHeight]
set core_margin_dbu [expr {round($core_margin * $dbu)}]
set pin_layers {}
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] in {POWER GROUND}} continue
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      dict set pin_layers [[$box getTechLayer] getName] 1
    }
  }
}
set pin_layers [dict keys $pin_layers]
puts "floorplan: partition [expr {$partition_width / double($dbu)}] x [expr {$partition_height / double($dbu)}] um, pins on $pin_layers"

# Track pitch and offset of a layer, read from the platform's track script
# since the block has no track grid yet.
proc track_rule {layer} {
  global platform_dir dbu
  set file [open $platform_dir/openRoad/make_tracks.tcl]
  set text [read $file]
  close $file
  if {![regexp -line "^make_tracks $layer -x_offset (\\S+) -x_pitch (\\S+) -y_offset (\\S+) -y_pitch (\\S+)" $text -> x_offset x_pitch y_offset y_pitch]} {
    fail "no tracks for $layer"
  }
  set direction [[[[ord::get_db] getTech] findLayer $layer] getDirection]
  if {$direction eq "VERTICAL"} {
    return [list [expr {round($x_pitch * $dbu)}] [expr {round($x_offset * $dbu)}]]
  }
  return [list [expr {round($y_pitch * $dbu)}] [expr {round($y_offset * $dbu)}]]
}

# Nearest position to a wanted one that lies on the site or row grid from
# the core edge and keeps the partition's pins on the top's tracks. A copy
# in R0 needs an origin on a multiple of each pitch. In MY its pins sit at
# origin + width - x, so the origin must be 2 offset - width modulo a
# vertical pitch.
proc partition_origin {wanted axis mirrored} {
  global pin_layers partition_width site_width row_height core_margin_dbu
  set step [expr {$axis eq "x" ? $site_width : $row_height}]
  set rules {}
  foreach layer $pin_layers {
    set vertical [expr {[[[[ord::get_db] getTech] findLayer $layer] getDirection] eq "VERTICAL"}]
    if {($axis eq "x") != $vertical} continue
    lassign [track_rule $layer] pitch offset
    set residue 0
    if {$axis eq "x" && $mirrored} {
      set residue [expr {(2 * $offset - $partition_width) % $pitch}]
    }
    lappend rules $pitch $residue
  }
  set base [expr {$core_margin_dbu + $step * round(double($wanted - $core_margin_dbu) / $step)}]
  for {set distance 0} {$distance < 10000} {incr distance} {
    foreach candidate [list [expr {$base + $distance * $step}] [expr {$base - $distance * $step}]] {
      set fits 1
      foreach {pitch residue} $rules {
        if {($candidate - $residue) % $pitch} {
          set fits 0
        }
      }
      if {$fits} {
        return $candidate
      }
    }
  }
  fail "no grid position near $wanted on $axis"
}

proc um {value} {
  expr {$value / double($::dbu)}
}

# Row of partitions. Each position is taken from the wanted margin,
# channel or spine, then moved onto the grids.
set south [partition_origin [expr {round($strip_height * $dbu)}] y 0]
set origins {}
set x [expr {round($west_margin * $dbu)}]
set index 0
foreach inst $partitions {
  set mirrored [expr {$index in $mirrored_partitions}]
  set origin [partition_origin $x x $mirrored]
  lappend origins $origin
  set gap [expr {$index == 3 ? $spine_width : $channel_width}]
  set x [expr {$origin + $partition_width + round($gap * $dbu)}]
  incr index
}
set north [expr {$south + $partition_height}]
set core_east [expr {[lindex $origins end] + $partition_width + round($east_margin * $dbu) - $core_margin_dbu}]
set core_east [expr {$core_margin_dbu + $site_width * round(double($core_east - $core_margin_dbu) / $site_width)}]
set core_north [expr {$north + round($strip_height * $dbu) - $core_margin_dbu}]
set core_north [expr {$core_margin_dbu + $row_height * round(double($core_north - $core_margin_dbu) / $row_height)}]
set die_east [expr {$core_east + $core_margin_dbu}]
set die_north [expr {$core_north + $core_margin_dbu}]

initialize_floorplan \
  -die_area [list 0 0 [um $die_east] [um $die_north]] \
  -core_area [list $core_margin $core_margin [um $core_east] [um $core_north]] \
  -site asap7sc7p5t
source $platform_dir/openRoad/make_tracks.tcl

set index 0
foreach inst $partitions origin $origins {
  set orientation [expr {$index in $mirrored_partitions ? "MY" : "R0"}]
  place_macro -macro_name [$inst getName] -location [list [um $origin] [um $south]] -orientation $orientation -exact
  incr index
}

# channel and spine widths as placed
set gaps {}
for {set index 1} {$index < 8} {incr index} {
  lappend gaps [format %.3f [um [expr {[lindex $origins $index] - [lindex $origins [expr {$index - 1}]] - $partition_width}]]]
}
set spine_west [expr {[lindex $origins 3] + $partition_width}]
set spine_east [lindex $origins 4]
puts [format "floorplan: die %.3f x %.3f um, partitions at y %.3f, west margin %.3f, gaps %s" \
  [um $die_east] [um $die_north] [um $south] [um [lindex $origins 0]] $gaps]
foreach gap [concat [lrange $gaps 0 2] [lrange $gaps 4 end]] {
  if {$gap > $channel_limit} {
    fail "channel of $gap um is wider than $channel_limit um"
  }
}

# Sample pins, each straight above or below the partition pin that its
# register feeds or is fed from, so that every bit runs on one track.
suppress_message PPL 70
lassign [track_rule $sample_pin_layer] pitch offset
set pin_width [[$tech findLayer $sample_pin_layer] getWidth]
set pin_size [list [um $pin_width] 0.192]
set antennas_per_partition 8
foreach inst $partitions {
  regexp {(\d+)$} [$inst getName] -> partition
  foreach {top_side partition_side edge_y} [list upc in $die_north dpd out 0] {
    for {set local 0} {$local < $antennas_per_partition} {incr local} {
      set antenna [expr {$partition * $antennas_per_partition + $local}]
      set pairs [list ${top_side}_valid\[$antenna\] ${partition_side}_valid\[$local\]]
      for {set bit 0} {$bit < 32} {incr bit} {
        lappend pairs ${top_side}_data\[[expr {32 * $antenna + $bit}]\] ${partition_side}_data\[[expr {32 * $local + $bit}]\]
      }
      foreach {port pin} $pairs {
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL"} {
          fail "[$inst getName] has no pin $pin"
        }
        set box [$iterm getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        if {($x - $offset) % $pitch} {
          fail "[$inst getName]/$pin is off the $sample_pin_layer tracks"
        }
        place_pin -pin_name $port -layer $sample_pin_layer -location [list [um $x] [um $edge_y]] \
          -pin_size $pin_size -force_to_die_boundary
      }
    }
  }
}

# Clock on the south edge at the middle of the spine
lassign [track_rule $clock_pin_layer] pitch offset
set x [expr {($spine_west + $spine_east) / 2}]
set x [expr {$offset + $pitch * (($x - $offset) / $pitch)}]
place_pin -pin_name clk -layer $clock_pin_layer -location [list [um $x] 0] \
  -pin_size [list [um [[$tech findLayer $clock_pin_layer] getWidth]] 0.192] -force_to_die_boundary

# Configuration, response, scan and reset pins on the west edge, centred
# on the north strip, alternating layers
set names {}
foreach pattern {rst_n cfg_valid cfg_data* cfg_ready rsp_valid rsp_data* rsp_ready scan_en scan_in* scan_out*} {
  set bits {}
  foreach bterm [$block getBTerms] {
    if {[string match $pattern [$bterm getName]]} {
      lappend bits [$bterm getName]
    }
  }
  lappend names {*}[lsort -dictionary $bits]
}
set span [expr {round([llength $names] * $west_pin_pitch * $dbu)}]
set y [expr {($north + $core_north + $span) / 2}]
if {$y > $core_north || $y - $span < $north} {
  fail "west pins do not fit beside the north strip"
}
set index 0
foreach name $names {
  set layer [lindex $west_pin_layers [expr {$index % [llength $west_pin_layers]}]]
  lassign [track_rule $layer] pitch offset
  set pin_y [expr {$offset + $pitch * (($y - $offset) / $pitch)}]
  place_pin -pin_name $name -layer $layer -location [list 0 [um $pin_y]] \
    -pin_size [list 0.192 [um [[$tech findLayer $layer] getWidth]]] -force_to_die_boundary
  set y [expr {$y - round($west_pin_pitch * $dbu)}]
  incr index
}

# every signal pin placed
set unplaced 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    puts "unplaced pin [$bterm getName]"
    incr unplaced
  }
}
if {$unplaced} {
  fail "$unplaced pins have no place"
}

# Taps every 25 um. The rows are cut around each partition as its keep-out,
# by half a channel to the sides, so that no row is left in a channel, and
# by the strip halo to the north and south.
set halo_x [expr {$site_width * ceil(double(round($channel_width * $dbu)) / 2 / $site_width) / $dbu}]
tapcell -distance 25 -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $halo_x -halo_width_y $partition_halo_y

# Power grid: M1 and M2 rails in the strips, spine and west margin, M7
# straps across the whole row that land on the partitions' M6 pins, and
# M8 and M9 meshes up to the bumps
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# The via cut pitches keep the V6 to V8 arrays at the rule deck's spacing,
# which pdngen's defaults break.
define_pdn_grid -name core -voltage_domains CORE -pins $bump_layer
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M7 -width $strap_width_m7 -spacing [expr {5.4 - $strap_width_m7}] -pitch 10.8 -offset 2.7
# M8 carries no signal: its straps are as wide as the deck allows (2 um)
# and every 5.4 um. At 1.6 um every 10.8 um (r18), a quarter of M8's
# resistance took the worst VDD drop from 16.4 to 12.7 mV.
add_pdn_stripe -grid core -layer M8 -width $strap_width_m8 -spacing [expr {5.4 - $strap_width_m8}] -pitch 10.8 -offset 5.4
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing [expr {$bump_pitch / 2.0 - 1.6}] -pitch $bump_pitch -offset [expr {$bump_pitch / 4.0}]
add_pdn_connect -grid core -layers {M1 M2}
# The M2 to M7 stack needs the cut pitch as well: pdngen's default V6
# array here stood 34 nm apart, and r18's sign-off found 60,197
# V6.S.1-2-3 markers (45 nm) in the top's own grid.
add_pdn_connect -grid core -layers {M2 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

define_pdn_grid -name partition -voltage_domains CORE -macro -cells cfr_partition
# Over a partition's M6 pins a pitch of 0.078 um put the V6 cuts 34 nm
# apart, and the deck wants 45 nm (V6.S.1-2-3, 58,965 markers in r14).
add_pdn_connect -grid partition -layers {M6 M7} -cut_pitch {0.34 0.08}
pdngen

# M7 straps over each partition's centre. Sign-off's static drop feeds a
# partition's current into each of its M6 supply pins at the pin's middle,
# the partition's centre line, and from there the current runs along the
# thin M6 pin to the nearest V6 array. On r18 those were 2.3 to 3.1 um away
# on u_partition_6, and with M6 at a quarter of its resistance the worst
# VDD drop fell from 16.4 to 8.5 mV (2.34% to 1.21%). So each partition
# gets a VDD strap on its centre line and a VSS strap on either side of it,
# centre_strap_gap um away, with V6 arrays on every pin of their net and
# V7 arrays on every M8 strap of their net, as pdngen made them elsewhere.
proc block_via {net bottom top pattern} {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} continue
      set via [$box getBlockVia]
      if {$via eq "NULL"} continue
      if {[[$via getBottomLayer] getName] eq $bottom && [[$via getTopLayer] getName] eq $top &&
          [string match $pattern [$via getName]]} {
        lassign [$box getViaXY] vx vy
        if {2 * $vx != [$box xMin] + [$box xMax] || 2 * $vy != [$box yMin] + [$box yMax]} {
          fail "centre straps: via [$via getName] is not centred on its origin"
        }
        return $via
      }
    }
  }
  fail "centre straps: no $bottom to $top via matching $pattern on [$net getName]"
}

proc centre_straps {partitions width_um gap_um} {
  global block dbu
  set width [expr {round($width_um * $dbu)}]
  set half [expr {$width / 2}]
  set gap [expr {round($gap_um * $dbu)}]
  set m7 [[[ord::get_db] getTech] findLayer M7]
  set clearance [expr {round(0.1 * $dbu)}]
  set nets [dict create VDD [$block findNet VDD] VSS [$block findNet VSS]]
  # existing M7 and M8 straps of each net
  set m7_boxes {}
  set m8_boxes {}
  dict for {name net} $nets {
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia]} continue
        set layer [[$box getTechLayer] getName]
        set rect [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        if {$layer eq "M7"} { dict lappend m7_boxes $name $rect }
        if {$layer eq "M8"} { dict lappend m8_boxes $name $rect }
      }
    }
  }
  # pdngen's arrays for an M7 strap on a partition's M6 pin and on M8
  set vias [dict create]
  dict for {name net} $nets {
    dict set vias $name v6 [block_via $net M6 M7 via6_7_${width}_288_*]
    dict set vias $name v7 [block_via $net M7 M8 via7_8_${width}_*]
  }
  set site [expr {round(0.054 * $dbu)}]
  set reach [expr {round(1.0 * $dbu)}]
  set near [expr {round(0.3 * $dbu)}]
  set count 0
  set served 0
  set missed 0
  foreach inst $partitions {
    set bbox [$inst getBBox]
    set centre [expr {([$bbox xMin] + [$bbox xMax]) / 2}]
    set y_low [$bbox yMin]
    set y_high [$bbox yMax]
    # the partition's M6 pins, in die coordinates
    set pins {}
    set master [$inst getMaster]
    foreach mterm [$master getMTerms] {
      set name [$mterm getName]
      if {![dict exists $nets $name]} continue
      foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
          if {[$box getTechLayer] eq "NULL" || [[$box getTechLayer] getName] ne "M6"} continue
          switch [$inst getOrient] {
            R0 { set x0 [expr {[$bbox xMin] + [$box xMin]}]; set x1 [expr {[$bbox xMin] + [$box xMax]}] }
            MY { set x0 [expr {[$bbox xMax] - [$box xMax]}]; set x1 [expr {[$bbox xMax] - [$box xMin]}] }
            default { fail "centre straps: [$inst getName] in [$inst getOrient]" }
          }
          dict lappend pins $name [list $x0 [expr {$y_low + [$box yMin]}] $x1 [expr {$y_low + [$box yMax]}]]
        }
      }
    }
    # Each strap goes to the nearest free spot within reach_um of its
    # target: it keeps clearance from the other net's straps, and a strap
    # of its own net that already lies within near_um of the target serves
    # instead of a new one.
    foreach {name offset} [list VDD 0 VSS [expr {-$gap}] VSS $gap] {
      set target [expr {$centre + $offset}]
      set other [expr {$name eq "VDD" ? "VSS" : "VDD"}]
      set placed ""
      for {set step 0} {$step <= $reach / $site && $placed eq ""} {incr step} {
        foreach x [lsort -unique [list [expr {$target - $step * $site}] [expr {$target + $step * $site}]]] {
          set x0 [expr {$x - $half}]
          set x1 [expr {$x + $half}]
          set free 1
          foreach rect [dict get $m7_boxes $other] {
            lassign $rect ox0 oy0 ox1 oy1
            if {$ox0 < $x1 + $clearance && $ox1 > $x0 - $clearance && $oy0 < $y_high && $oy1 > $y_low} {
              set free 0
            }
          }
          foreach rect [dict get $m7_boxes $name] {
            lassign $rect ox0 oy0 ox1 oy1
            if {$ox0 < $x1 + $clearance && $ox1 > $x0 - $clearance && $oy0 < $y_high && $oy1 > $y_low} {
              # a strap of the same net here: it serves if it is near the
              # target, and no new one may overlap it
              if {abs(($ox0 + $ox1) / 2 - $target) <= $near} {
                set placed served
              }
              set free 0
            }
          }
          if {$placed ne ""} break
          if {$free} {
            set placed $x
            break
          }
        }
      }
      if {$placed eq "served"} {
        incr served
        continue
      }
      if {$placed eq ""} {
        puts [format "floorplan: no room for a %s centre strap over %s near %.3f um" $name [$inst getName] \
          [expr {double($target) / $dbu}]]
        incr missed
        continue
      }
      set x $placed
      set x0 [expr {$x - $half}]
      set x1 [expr {$x + $half}]
      set net [dict get $nets $name]
      set swire [odb::dbSWire_create $net ROUTED]
      odb::dbSBox_create $swire $m7 $x0 $y_low $x1 $y_high STRIPE
      dict lappend m7_boxes $name [list $x0 $y_low $x1 $y_high]
      set v6 0
      foreach rect [dict get $pins $name] {
        lassign $rect px0 py0 px1 py1
        if {$px0 > $x0 || $px1 < $x1} continue
        odb::dbSBox_create $swire [dict get $vias $name v6] $x [expr {($py0 + $py1) / 2}] STRIPE
        incr v6
      }
      set v7 0
      foreach rect [dict get $m8_boxes $name] {
        lassign $rect mx0 my0 mx1 my1
        if {$mx0 > $x0 || $mx1 < $x1 || $my0 < $y_low || $my1 > $y_high} continue
        odb::dbSBox_create $swire [dict get $vias $name v7] $x [expr {($my0 + $my1) / 2}] STRIPE
        incr v7
      }
      if {!$v6 || !$v7} {
        fail "centre straps: $name strap over [$inst getName] has $v6 V6 and $v7 V7 arrays"
      }
      puts [format "floorplan: %s centre strap over %s at %.3f um (target %.3f), %d V6 and %d V7 arrays" \
        $name [$inst getName] [expr {double($x) / $dbu}] [expr {double($target) / $dbu}] $v6 $v7]
      incr count
    }
    # the centre line needs a strap of each net near it
    foreach name {VDD VSS} {
      set best ""
      foreach rect [dict get $m7_boxes $name] {
        lassign $rect ox0 oy0 ox1 oy1
        if {$oy0 >= $y_high || $oy1 <= $y_low} continue
        set distance [expr {abs(($ox0 + $ox1) / 2 - $centre)}]
        if {$best eq "" || $distance < $best} { set best $distance }
      }
      if {$best eq "" || $best > $gap + $reach} {
        fail "centre straps: no $name strap within [expr {double($gap + $reach) / $dbu}] um of [$inst getName]'s centre"
      }
    }
  }
  puts "floorplan: $count centre straps over [llength $partitions] partitions, $served served by a grid strap,\
    $missed without room"
}
centre_straps $partitions $strap_width_m7 $centre_strap_gap

# Bumps: VDD and VSS each on a square of bump_pitch, offset from each other
# by half a pitch both ways, every one centred on an M9 strap of its net.
# A bump's pad lands on its strap along bump_pad um, so each bump is
# written as points every bump_point_step um along the strap under the pad
# (layer, x and y in um), as the sign-off power sources. One point a bump
# put the whole current through one node of the thin M9 (r14: 4.12%).
set straps {}
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne $bump_layer} continue
      dict lappend straps $net_name [list [expr {([$box xMin] + [$box xMax]) / 2}] [$box yMin] [$box yMax]]
    }
  }
}
set pitch [expr {round($bump_pitch * $dbu)}]
set pad_half [expr {round($bump_pad * $dbu / 2)}]
set point_step [expr {round($bump_point_step * $dbu)}]
set lines [list "# generated by flow/cfr_top/floorplan.tcl: bumps at a $bump_pitch um pitch per net, $bump_pad um pads" "\[power\]"]
foreach net_name {VDD VSS} first_y [list [expr {$pitch / 4}] [expr {3 * $pitch / 4}]] {
  set points {}
  set bumps 0
  foreach strap [lsort -integer -unique -index 0 [dict get $straps $net_name]] {
    lassign $strap x y_low y_high
    for {set y $first_y} {$y < $die_north} {incr y $pitch} {
      if {$y < $y_low || $y > $y_high} continue
      incr bumps
      for {set offset [expr {-$pad_half}]} {$offset <= $pad_half} {incr offset $point_step} {
        set point_y [expr {min(max($y + $offset, $y_low), $y_high)}]
        lappend points [format {["%s", %.3f, %.3f]} $bump_layer [um $x] [um $point_y]]
      }
    }
  }
  if {![llength $points]} {
    fail "no bump lands on a $bump_layer strap of $net_name"
  }
  puts "floorplan: $bumps $net_name bumps, [llength $points] source points"
  lappend lines "sources.$net_name = \[[join $points {, }]\]"
}
set file [open $level_dir/power_sources.toml w]
puts $file [join $lines \n]
close $file

check_supplies
check_macros 0
save_stage 2_floorplan

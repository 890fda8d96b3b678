# cfr_partition floorplan: outline, macros, pins, taps and power grid
source $::env(FLOW_DIR)/lib/stage.tcl
source $flow_dir/lib/scan.tcl

# netlist
read_platform
read_verilog $level_dir/synth.v
link_design $level
set_flow_dont_use $dont_use
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$tech getDbUnitsPerMicron]

# scan-ready flops
replace_scan_flops $scan_enable_port
read_constraints

# Core from the cell and macro area. Width and height are multiples of
# 2.16 um, which is on the site (0.054), row (0.27) and M4/M5 track (0.048)
# grids at once, so macros and pins placed on it stay on every grid.
set grid 2.16
set cell_area 0.0
set macro_area 0.0
set delay_macros {}
set kernel_macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    switch [$master getName] {
      fakeregfile_64x64 { lappend delay_macros $inst }
      fakeram7_256x32 { lappend kernel_macros $inst }
      default { fail "unexpected macro [$inst getName] ([$master getName])" }
    }
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_area [expr {($cell_area + $macro_area) / $core_utilization}]
set core_width [expr {$grid * round(sqrt($core_area / $core_aspect) / $grid)}]
set core_height [expr {$grid * round($core_width * $core_aspect / $grid)}]
if {[llength $core_size]} {
  lassign $core_size core_width core_height
}
puts [format "floorplan: cells %.1f um2, macros %.1f um2, core %.2f x %.2f um" \
  $cell_area $macro_area $core_width $core_height]

initialize_floorplan \
  -die_area [list 0 0 [expr {$core_width + 2 * $core_margin}] [expr {$core_height + 2 * $core_margin}]] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]] \
  -site asap7sc7p5t
source $platform_dir/openRoad/make_tracks.tcl

set core_west $core_margin
set core_east [expr {$core_margin + $core_width}]
set core_south $core_margin
set core_north [expr {$core_margin + $core_height}]
set band_floor [expr {$core_north - $grid * ceil($north_band_share * $core_height / $grid)}]

proc on_grid {value grid} {
  expr {$grid * floor($value / $grid + 1e-6)}
}

# Delay-line column on the west edge, mirrored so that its pins face east,
# from below the north band down to the south edge
set delay_macros [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $delay_macros]
set macro_height [expr {double([[[lindex $delay_macros 0] getMaster] getHeight]) / $dbu}]
set count [llength $delay_macros]
set span [expr {$band_floor - $macro_halo - $core_south}]
set pitch [expr {$count > 1 ? ($span - $macro_height) / ($count - 1) : 0}]
if {$pitch < $macro_height} {
  fail "delay-line column does not fit: $count macros in $span um"
}
set index 0
foreach inst $delay_macros {
  set y [on_grid [expr {$band_floor - $macro_halo - $macro_height - $index * $pitch}] $grid]
  if {$index == $count - 1} {
    set y $core_south
  }
  place_macro -macro_name [$inst getName] -location [list $core_west $y] -orientation MY
  incr index
}

# Pins: samples in on the north edge and out on the south edge, antenna by
# antenna from west to east, everything else at the north end of the east
# edge, alternating M4 and M6.
proc port_bits {pattern} {
  set bits {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[string match $pattern [$bterm getName]]} {
      lappend bits [$bterm getName]
    }
  }
  return [lsort -dictionary $bits]
}

proc sample_pins {direction} {
  set names {}
  set antennas [llength [port_bits "${direction}_valid\\\[*"]]
  for {set antenna 0} {$antenna < $antennas} {incr antenna} {
    lappend names "${direction}_valid\[$antenna\]"
    for {set bit 31} {$bit >= 0} {incr bit -1} {
      lappend names "${direction}_data\[[expr {32 * $antenna + $bit}]\]"
    }
  }
  return $names
}

proc track_step {layer} {
  set layer [[[ord::get_db] getTech] findLayer $layer]
  set grid [[ord::get_db_block] findTrackGrid $layer]
  if {[$layer getDirection] eq "VERTICAL"} {
    return [list [expr {[lindex [$grid getGridX] 1] - [lindex [$grid getGridX] 0]}] [lindex [$grid getGridX] 0]]
  }
  return [list [expr {[lindex [$grid getGridY] 1] - [lindex [$grid getGridY] 0]}] [lindex [$grid getGridY] 0]]
}

# Pin size as x and y for place_pin: the wire width across the routing
# direction and 0.192 um along it. A pin drawn across its layer leaves the
# router no access point.
proc pin_size {layer} {
  set layer [[[ord::get_db] getTech] findLayer $layer]
  set width [expr {double([$layer getWidth]) / $::dbu}]
  if {[$layer getDirection] eq "HORIZONTAL"} {
    return [list 0.192 $width]
  }
  return [list $width 0.192]
}

# The placer reports every pin that it pulls 5 nm inside the die edge.
suppress_message PPL 70
set die_north [expr {$core_north + $core_margin}]
lassign [track_step $sample_pin_layer] step offset
set step [expr {double($step) / $dbu}]
set offset [expr {double($offset) / $dbu}]
foreach direction {in out} edge_y [list $die_north 0] {
  set names [sample_pins $direction]
  set spacing [expr {$step * floor(($core_width - 2 * $grid) / [llength $names] / $step)}]
  if {$spacing < 2 * $step} {
    fail "$direction pins do not fit on the edge"
  }
  set x [expr {$offset + $step * ceil(($core_west + $grid - $offset) / $step)}]
  foreach name $names {
    place_pin -pin_name $name -layer $sample_pin_layer -location [list $x $edge_y] \
      -pin_size [pin_size $sample_pin_layer] -force_to_die_boundary
    set x [expr {$x + $spacing}]
  }
}

# spine pins, from the north end down
set names {}
foreach port $spine_ports {
  set bits [port_bits $port]
  if {![llength $bits]} {
    set bits [port_bits "$port\\\[*"]
  }
  if {![llength $bits]} {
    fail "spine port $port not found"
  }
  lappend names {*}$bits
}
set die_east [expr {$core_east + $core_margin}]
set y [expr {$core_north - $grid}]
set index 0
foreach name $names {
  set layer [lindex $spine_pin_layers [expr {$index % [llength $spine_pin_layers]}]]
  lassign [track_step $layer] step offset
  set step [expr {double($step) / $dbu}]
  set offset [expr {double($offset) / $dbu}]
  set pin_y [expr {$offset + $step * floor(($y - $offset) / $step)}]
  place_pin -pin_name $name -layer $layer -location [list $die_east $pin_y] \
    -pin_size [pin_size $layer] -force_to_die_boundary
  set y [expr {$y - $spine_pin_pitch}]
  incr index
}
set spine_floor $y
if {$spine_floor < $band_floor} {
  fail "spine pins run below the north band"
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

# Kernel column on the east edge below the spine pins, pins facing west
set kernel_macros [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $kernel_macros]
set macro_width [expr {double([[[lindex $kernel_macros 0] getMaster] getWidth]) / $dbu}]
set macro_height [expr {double([[[lindex $kernel_macros 0] getMaster] getHeight]) / $dbu}]
set x [expr {$core_west + [on_grid [expr {$core_east - $macro_width - $core_west}] 0.054]}]
set top [expr {$spine_floor - $grid - $macro_halo}]
foreach inst $kernel_macros {
  set y [on_grid [expr {$top - $macro_height}] $grid]
  if {$y < $core_south} {
    fail "kernel column does not fit below the spine pins"
  }
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation R0
  set top [expr {$y - $macro_gap}]
}

# Taps every 25 um, rows cut around the macros as their keep-out
tapcell -distance 25 -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# Power grid: M1 and M2 rails, M5 and M6 straps with the supply pins on
# M6, a last M5 pair at the east edge, and M5 straps over the SRAMs' M4 supply pins
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
# One more pair at the east edge, the mirror of the west pair: the pitch
# leaves the last pair about 4.5 um from the east edge, and the rail ends
# beyond it were fed from one side only (the worst VSS drop of r11 and r13,
# at a clock buffer at the east end of its row).
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 \
  -offset [expr {$core_width - 0.3 - 0.312}] -number_of_straps 1
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

define_pdn_grid -name sram -voltage_domains CORE -macro -cells {fakeram7_256x32 fakeregfile_64x64} \
  -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 1.0
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}
pdngen

check_supplies
check_macros 0
save_stage 2_floorplan

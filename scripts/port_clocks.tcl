# Clock arrival of every port register against the mean of all registers,
# at one corner, on the routed database and its parasitics, or on a
# global-route database routed again here when CHECK_SPEF is empty. Fails
# when a register is further than PORT_CLOCK_WINDOW_PS from the mean.
source $::env(FLOW_DIR)/lib/stage.tcl
source $flow_dir/lib/clocks.tcl
source $flow_dir/$level/partition_views.tcl

set corner $::env(CHECK_CORNER)
set window $::env(PORT_CLOCK_WINDOW_PS)
set db_file $::env(CHECK_DB)
set spef_file $::env(CHECK_SPEF)
set files [list $db_file]
if {$spef_file ne ""} {
  lappend files $spef_file
}
foreach file $files {
  if {![file exists $file]} {
    fail "port_clocks: $file is missing"
  }
}

read_platform_lef
read_corner_liberty [list $corner]
read_partition_views [list $corner]
read_db $db_file
set ::clock_tree_built 1
read_constraints
if {$spef_file ne ""} {
  read_spef $spef_file
} else {
  set_routing_layers -signal $signal_layers -clock $clock_layers
  dict for {layer adjustment} $routing_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
  }
  pin_access
  global_route
  estimate_parasitics -global_routing
}

set registers [port_registers]
if {![dict size $registers]} {
  fail "port_clocks: no port registers found"
}
lassign [register_offsets clk] offsets means
set checked 0
set outside {}
set worst 0.0
dict for {name dir} $registers {
  if {![dict exists $offsets $name $corner]} {
    fail "port_clocks: no clock arrival at $name"
  }
  set offset [dict get $offsets $name $corner]
  incr checked
  if {abs($offset) > abs($worst)} { set worst $offset }
  if {abs($offset) > $window} {
    lappend outside [format "  %s (%s) %+.1f ps" $name $dir $offset]
  }
}
set lines [list "corner $corner, mean arrival [format %.1f [expr {[dict get $means $corner] * 1e12}]] ps" \
  "port registers $checked, worst offset [format %+.1f $worst] ps, window $window ps"]
if {[llength $outside]} {
  lappend lines "outside the window: [llength $outside]" {*}$outside "FAIL"
} else {
  lappend lines "PASS"
}
set text [join $lines \n]
puts $text
set file [open $::env(CHECK_REPORT) w]
puts $file $text
close $file
if {[llength $outside]} { exit 1 }

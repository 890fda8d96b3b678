# Flat timing of cfr_top with every partition copy read from its routed
# netlist and parasitics, at one corner and in one mode (sta). The top's
# sign-off reads each partition as its timing view; this run checks the
# paths that cross the hierarchy with both levels' wires and trees.
# sta names the message filter differently from OpenROAD
if {[info commands suppress_message] eq ""} {
  proc suppress_message {tool id} { suppress_msg $id }
}
source $::env(FLOW_DIR)/lib/stage.tcl

set corner $::env(FLAT_CORNER)
set mode $::env(FLAT_MODE)
set top_netlist $::env(FLAT_TOP_NETLIST)
set top_spef $::env(FLAT_TOP_SPEF)
set partition_netlist $::env(FLAT_PARTITION_NETLIST)
set partition_spef $::env(FLAT_PARTITION_SPEF)
foreach file [list $top_netlist $top_spef $partition_netlist $partition_spef] {
  if {![file exists $file]} {
    fail "flat_timing: $file is missing"
  }
}

read_corner_liberty [list $corner]
read_verilog $partition_netlist
read_verilog $top_netlist
link_design cfr_top

set copies [get_cells -quiet u_partition_*]
if {[llength $copies] != 8} {
  fail "flat_timing: [llength $copies] partition copies found, 8 expected"
}
read_spef $top_spef
foreach copy $copies {
  read_spef -path [get_full_name $copy] $partition_spef
}

# Port reference. The top's sign-off reads each partition as a timing view,
# so its mean clock arrival is over the top's own registers. Here the
# partitions' registers are in the design too, and would pull the mean 14
# to 33 ps later. FLAT_REFERENCE=all gives that flat mean instead, which
# the check below must refuse.
set reference_scope top
if {[info exists ::env(FLAT_REFERENCE)]} {
  set reference_scope $::env(FLAT_REFERENCE)
}
proc mean_by_corner {pins} {
  set sums {}
  dict for {pin corners} $pins {
    dict for {corner time} $corners {
      dict lappend sums $corner $time
    }
  }
  return [dict map {corner values} $sums {expr {[tcl::mathop::+ {*}$values] / [llength $values]}}]
}

proc top_port_reference {clock} {
  lassign [::clock_arrival::measure $clock] name pins means
  if {![dict size $means]} {
    fail "flat_timing: no propagated arrival for $clock"
  }
  set own [dict filter $pins script {pin corners} {
    expr {![string match u_partition_*/* [sta::get_full_name $pin]]}
  }]
  set top_means [mean_by_corner $own]
  set candidates $own
  set scope_means $top_means
  if {$::reference_scope eq "all"} {
    set candidates $pins
    set scope_means $means
  }

  # the register nearest the scope's mean at every corner, as sign-off picks
  set ranked {}
  dict for {pin corners} $candidates {
    set rising [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
    if {![dict exists $rising $name]} continue
    set off 0
    dict for {corner time} [dict get $rising $name] {
      set off [expr {max($off, abs($time - [dict get $scope_means $corner]))}]
    }
    lappend ranked [list $off [sta::get_full_name $pin] $pin]
  }
  if {![llength $ranked]} {
    fail "flat_timing: no register of the reference scope takes $clock upright"
  }
  lassign [lindex [lsort -real -index 0 [lsort -index 1 $ranked]] 0] off label pin
  set ::reference_label $label
  set ::reference_counts [list [dict size $own] [dict size $pins]]
  set ::reference_means [dict map {corner time} $top_means {expr {$time * 1e12}}]
  set arrival [dict get [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1] $name]
  set ::reference_arrival [dict map {corner time} $arrival {expr {$time * 1e12}}]
  return [list -clock $name -reference_pin $pin]
}

set ::clock_tree_built 1
set ::SIGNOFF_MODE $mode
sta::redirect_string_begin
foreach file $constraint_files {
  read_sdc $file
}
set log [sta::redirect_string_end]
puts -nonewline $log
if {[regexp -line {^(\[WARNING|Warning \d+:)[^\n]*} $log warning]} {
  fail "flat_timing: constraints: $warning"
}

# The reference must be one of the top's own registers, and sit at their
# mean arrival within the spread that sign-off's choice allows (5 ps).
if {![info exists ::reference_label]} {
  fail "flat_timing: the SDC did not take the port reference from this script"
}
if {[string match u_partition_*/* $::reference_label]} {
  fail "flat_timing: port reference $::reference_label is inside a partition, not one of the top's registers"
}
lassign $::reference_counts own_count all_count
set reference_line "port reference $::reference_label, over $own_count of $all_count registers:"
dict for {name mean} $::reference_means {
  set arrival [dict get $::reference_arrival $name]
  append reference_line [format " %s mean %.1f ps, reference %.1f ps" $name $mean $arrival]
  if {abs($arrival - $mean) > 5.0} {
    fail "flat_timing: port reference $::reference_label is [format %.1f [expr {$arrival - $mean}]] ps from the top's mean arrival"
  }
}
puts $reference_line

# Drivers with no parasitics are allowed only where nothing loads their net
# (the tree's dummy loads, unread SRAM outputs).
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
  fail "flat_timing: no parasitic annotation report"
}
set loaded {}
foreach line [split $annotation \n] {
  if {![regexp {^\s+(\S+)$} $line -> name]} continue
  set net [get_nets -quiet -of_objects [get_pins $name]]
  if {![llength $net]} continue
  if {[llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
    lappend loaded $name
  }
}
if {[llength $loaded]} {
  fail "flat_timing: [llength $loaded] loaded drivers without parasitics, first [lindex $loaded 0]"
}
set annotation "$unannotated unannotated drivers, none with a load"

set setup [sta::worst_slack_cmd max]
set hold [sta::worst_slack_cmd min]
sta::redirect_string_begin
puts "corner $corner, mode $mode"
puts $reference_line
puts [format "setup_wns_ps %.1f" [expr {$setup * 1e12}]]
puts [format "hold_wns_ps %.1f" [expr {$hold * 1e12}]]
report_tns -digits 1
report_checks -path_delay max -group_path_count 3 -digits 1
report_checks -path_delay min -group_path_count 3 -digits 1
puts $annotation
set text [sta::redirect_string_end]

set file [open $::env(FLAT_REPORT) w]
puts $file $text
close $file
puts $text
if {$setup < 0 || $hold < 0} {
  puts "FAIL: negative slack"
  exit 1
}
puts "PASS"

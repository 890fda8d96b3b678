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

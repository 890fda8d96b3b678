# Every endpoint timed. The reset pin has no input delay, so the first
# stage of its synchronizer is timed by its maximum-delay exception alone,
# and check_setup lists it although it has a slack.
proc check_top_constrained {} {
  global report_dir
  sta::redirect_string_begin
  check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks
  set log [sta::redirect_string_end]
  set untimed {}
  foreach line [split $log \n] {
    set name [string trim $line]
    if {$name eq "" || [string match Warning:* $name]} continue
    set pin [get_pins -quiet $name]
    if {[llength $pin] && [get_property $pin slack_max] ne "INF"} continue
    lappend untimed $name
  }
  set file [open $report_dir/check_setup.txt w]
  puts $file $log
  puts $file "untimed: [llength $untimed]"
  close $file
  if {[llength $untimed]} {
    puts [join [lrange $untimed 0 20] \n]
    fail "[llength $untimed] unconstrained or unclocked points (reports/check_setup.txt)"
  }
}

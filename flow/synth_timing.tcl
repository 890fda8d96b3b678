# Timing of the synthesized netlist in sta, ideal clocks and no wires. A
# level's hardened blocks stay black boxes here.
source $::env(FLOW_DIR)/lib/stage.tcl

read_platform_liberty
read_verilog $level_dir/synth.v
link_design $level
read_constraints
check_constrained [expr {![llength $black_boxes]}]

set text ""
foreach period [list $signoff_period $repair_period] {
  read_constraints $period
  append text "period $period ps\n"
  sta::redirect_string_begin
  report_worst_slack -max -digits 1
  report_tns -digits 1
  report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -digits 1
  append text [sta::redirect_string_end]
}
write_report synth_timing.txt $text
puts $text

# cfr_top finish: fill, final database, netlist, DEF and parasitics
source $::env(FLOW_DIR)/lib/stage.tcl
source $flow_dir/lib/clocks.tcl
source $flow_dir/$level/partition_views.tcl
source $flow_dir/$level/constrained.tcl

set ::clock_tree_built 1
open_top_stage $::env(FINAL_SOURCE) $analysis_corners

# Every row filled, so that the wells run unbroken between taps. The rows
# hold RVT, LVT and SLVT cells (the clock trunks), and each flavour's
# implant needs fillers of its own (DPL-0050).
set fillers {}
foreach cell $filler_cells {
  lappend fillers $cell [regsub {_R$} $cell _L] [regsub {_R$} $cell _SL]
}
filler_placement [lsort -unique $fillers]
global_connect
check_placement -verbose
check_supplies

# Net names apart from instance names. insert_buffer gives the scan
# enable tree's buffers and their output nets one name each, which
# Verilog does not allow in one module, so each such net takes a _net
# suffix.
set instance_names {}
foreach inst [[ord::get_db_block] getInsts] {
  dict set instance_names [$inst getName] 1
}
set renamed 0
foreach net [[ord::get_db_block] getNets] {
  set name [$net getName]
  if {![dict exists $instance_names $name]} continue
  set new_name ${name}_net
  if {[[ord::get_db_block] findNet $new_name] ne "NULL" || [dict exists $instance_names $new_name]} {
    fail "net $name shares its name with an instance, and $new_name is taken"
  }
  $net rename $new_name
  incr renamed
}
puts "finish: $renamed nets renamed apart from instances"

# final views, written before extraction, which drops the router's patches
save_stage final
write_def $level_dir/final.def
set physical_only {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] in {CORE_WELLTAP CORE_SPACER}} {
      lappend physical_only [$master getName]
    }
  }
}
write_verilog -remove_cells $physical_only $level_dir/final.v

# extraction and final timing
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $level_dir/final.spef
set read_parasitics {}
foreach corner $analysis_corners {
  append read_parasitics "read_spef -corner $corner $level_dir/final.spef\n"
}
# The SDC's port budgets take the register nearest the mean arrival as
# they are read, so the parasitics are read first as well.
eval $read_parasitics
check_top_constrained
report_stage final [list $signoff_period $repair_period] $read_parasitics

# clock balance against the partitions, and the port registers' spread
lassign [partition_clock_balance clk $analysis_corners] balance_lines worst_partition
lassign [port_register_report clk $port_clock_window] worst_port outside
set lines [list "partition registers against the top's mean arrival, ps" {*}$balance_lines ""]
lappend lines [format "port registers: worst offset %+.1f ps, %d outside %d ps" $worst_port [llength $outside] $port_clock_window] \
  {*}$outside
write_report final_balance.txt [join $lines \n]\n

sta::redirect_string_begin
foreach corner $analysis_corners {
  puts "== $corner"
  report_clock_skew -setup -scenes $corner -digits 1
  report_clock_skew -hold -scenes $corner -digits 1
  report_clock_latency -scenes $corner -digits 1
}
report_check_types -max_slew -max_capacitance -max_fanout -violators
write_report final_clock.txt [sta::redirect_string_end]

# cfr_partition finish: fill, final database, netlist, DEF and parasitics
source $::env(FLOW_DIR)/lib/stage.tcl

set ::clock_tree_built 1
open_stage_corners $::env(FINAL_SOURCE) $analysis_corners
set block [ord::get_db_block]

# Every row filled, so that the wells run unbroken between taps
# The rows hold RVT and LVT cells, and each flavour's implant needs
# fillers of its own (DPL-0050).
set fillers {}
foreach cell $filler_cells {
  lappend fillers $cell [regsub {_R$} $cell _L]
}
filler_placement [lsort -unique $fillers]
global_connect
check_placement -verbose
check_supplies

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
check_constrained
report_stage final [list $signoff_period $repair_period] $read_parasitics

sta::redirect_string_begin
foreach corner $analysis_corners {
  puts "== $corner"
  report_clock_skew -setup -scenes $corner -digits 1
  report_clock_skew -hold -scenes $corner -digits 1
  report_clock_latency -scenes $corner -digits 1
}
report_check_types -max_slew -max_capacitance -max_fanout -violators
write_report final_clock.txt [sta::redirect_string_end]

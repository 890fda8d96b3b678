# Hold repair at every loaded corner, with the kit's hold buffers
proc repair_top_hold {} {
  global hold_margin hold_buffer_cells hold_buffer_percent
  set cells [get_lib_cells $hold_buffer_cells]
  if {![llength $cells]} {
    fail "no hold buffer cells match $hold_buffer_cells"
  }
  unset_dont_use $cells
  repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent
  set_dont_use $cells
}

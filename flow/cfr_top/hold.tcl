# Hold repair at every loaded corner, with the kit's hold buffers alone
# (hold_buffer_cells unless others are named). Every other buffer is
# barred meanwhile, and the stage's own list is set again after.
proc repair_top_hold {{patterns ""}} {
  global hold_margin hold_buffer_cells hold_buffer_percent dont_use
  if {$patterns eq ""} {
    set patterns $hold_buffer_cells
  }
  set cells [get_lib_cells $patterns]
  if {![llength $cells]} {
    fail "no hold buffer cells match $patterns"
  }
  set buffers [get_lib_cells */BUF*]
  set_dont_use $buffers
  unset_dont_use $cells
  repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent
  set_dont_use $cells
  unset_dont_use $buffers
  set_flow_dont_use $dont_use
}

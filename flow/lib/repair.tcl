# Repair after the clock tree

# Hold at every loaded corner, then once more with a larger margin on port
# paths, which the top times against its own tree. The port margin tightens
# the SDC's hold budgets on both sides: inputs arrive port_margin earlier,
# and a minimum output delay of -port_margin asks port_margin more of each
# output. The constraints are read afresh at the end.
proc repair_hold {margin port_margin period} {
  repair_timing -hold -hold_margin $margin
  set outside [at_mean_arrival clk]
  set_input_delay {*}$outside -min [expr {-$port_margin}] [all_inputs -no_clocks]
  set_output_delay {*}$outside -min [expr {-$port_margin}] [all_outputs]
  repair_timing -hold -hold_margin $margin
  read_constraints $period
}

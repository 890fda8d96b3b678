# cfr_partition timing, in ps and fF

# Mode from sign-off (func or shift). The flow reads mode "flow", which times
# capture and shift paths together at the functional period with scan_en
# free, so that shift paths get hold repair too.
set mode func
if {[info exists ::env(SIGNOFF_MODE)]} { set mode $::env(SIGNOFF_MODE) }
if {[info exists ::SIGNOFF_MODE]} { set mode $::SIGNOFF_MODE }
if {$mode ni {func shift flow}} { error "cfr_partition.sdc: unknown mode '$mode'" }

set period 980
if {[info exists ::CLOCK_PERIOD_PS]} { set period $::CLOCK_PERIOD_PS }
if {$mode eq "shift"} { set period 10000 }

# clk
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [get_clocks clk]
}

# derates
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The SRAMs have a typical view only, so their own delays get 10% either way.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram7_256x32]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram7_256x32]
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeregfile_64x64]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeregfile_64x64]

# Scan enable is held at 0 in func. In shift and in the flow it is free,
# with the budget that the scan constraints give it, so that its own paths
# to every scan flop and clock gate are timed.
if {$mode eq "func"} {
  set_case_analysis 0 [get_ports scan_en]
}

# Drivers and loads. The timing views for the top are written without the
# driving cell, which write_timing_model would count into every arc.
if {!([info exists ::timing_view] && $::timing_view)} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# sample ports, north and south edges
set sample_inputs [get_ports {in_valid[*] in_data[*]}]
set sample_outputs [get_ports {out_valid[*] out_data[*]}]
set_input_delay {*}$outside -max [expr {0.50 * $period}] $sample_inputs
set_input_delay {*}$outside -min 0 $sample_inputs
set_output_delay {*}$outside -max [expr {0.50 * $period}] $sample_outputs
set_output_delay {*}$outside -min 0 $sample_outputs

# spine ports, east edge (rst_n comes registered from the top)
set spine_inputs [get_ports {rst_n gnt_valid ctl_valid ctl_write ctl_addr[*] ctl_wdata[*]}]
set spine_outputs [get_ports {req_valid req_mag[*] rel_count[*] ctl_done ctl_rvalid ctl_rdata[*]}]
set_input_delay {*}$outside -max [expr {0.60 * $period}] $spine_inputs
set_input_delay {*}$outside -min 0 $spine_inputs
set_output_delay {*}$outside -max [expr {0.60 * $period}] $spine_outputs
set_output_delay {*}$outside -min 0 $spine_outputs

# cfr_top timing, in ps and fF

# Mode from sign-off (func or shift), or "flow", which times capture and
# shift paths together at the functional period with scan_en free.
set mode func
if {[info exists ::env(SIGNOFF_MODE)]} { set mode $::env(SIGNOFF_MODE) }
if {[info exists ::SIGNOFF_MODE]} { set mode $::SIGNOFF_MODE }
if {$mode ni {func shift flow}} { error "cfr_top.sdc: unknown mode '$mode'" }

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

# The SRAMs inside the partitions have a typical view only.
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

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# The partition's views carry no transition limit on their pins, so the
# nets into them are held to the cells' 320 ps too. Without it, repair
# left a 600 um net into u_partition_7 at 2.3 ns.
set_max_transition 320 [current_design]

# Flat timing measures the same mean over the top's own registers, which
# it names in ::top_port_reference, since the partitions' registers would
# move the mean there.
source /opt/signoff/sdc.tcl
if {[info procs ::top_port_reference] ne ""} {
  set outside [::top_port_reference clk]
} else {
  set outside [at_mean_arrival clk]
}

# up-converter bus, north edge
set_input_delay {*}$outside -max [expr {0.65 * $period}] [get_ports {upc_valid[*] upc_data[*]}]
set_input_delay {*}$outside -min 0 [get_ports {upc_valid[*] upc_data[*]}]

# DPD bus, south edge
set_output_delay {*}$outside -max [expr {0.65 * $period}] [get_ports {dpd_valid[*] dpd_data[*]}]
set_output_delay {*}$outside -min 0 [get_ports {dpd_valid[*] dpd_data[*]}]

# configuration lane, west edge
set_input_delay {*}$outside -max [expr {0.45 * $period}] [get_ports {cfg_valid cfg_data[*]}]
set_input_delay {*}$outside -min 0 [get_ports {cfg_valid cfg_data[*]}]
set_output_delay {*}$outside -max [expr {0.45 * $period}] [get_ports cfg_ready]
set_output_delay {*}$outside -min 0 [get_ports cfg_ready]

# response lane, west edge
set_output_delay {*}$outside -max [expr {0.40 * $period}] [get_ports {rsp_valid rsp_data[*]}]
set_output_delay {*}$outside -min 0 [get_ports {rsp_valid rsp_data[*]}]
set_input_delay {*}$outside -max [expr {0.40 * $period}] [get_ports rsp_ready]
set_input_delay {*}$outside -min 0 [get_ports rsp_ready]

# The reset pin is asynchronous and enters through cfr_sync, so it is
# bounded to one functional period from the pin, in every mode, with no
# hold check.
set_max_delay -ignore_clock_latency 980 -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

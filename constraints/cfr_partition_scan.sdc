# cfr_partition scan ports, in ps

set mode func
if {[info exists ::env(SIGNOFF_MODE)]} { set mode $::env(SIGNOFF_MODE) }
if {[info exists ::SIGNOFF_MODE]} { set mode $::SIGNOFF_MODE }

source /opt/signoff/sdc.tcl
set period [get_property [get_clocks clk] period]
set outside [at_mean_arrival clk]

# Chain ends. The chain is a real path in every mode, so its ends keep a
# budget in func too.
set_input_delay {*}$outside -max [expr {0.50 * $period}] [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max [expr {0.50 * $period}] [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]

# scan_en changes only between shift and capture. In shift it is timed at
# the shift period with a spine input's budget, 60% of the period, as it
# comes from the top's tree on the east edge. The flow times it at the
# functional period with the whole cycle, which is stricter. In func it is
# held at 0.
if {$mode eq "shift"} {
  set_input_delay {*}$outside -max [expr {0.60 * $period}] [get_ports scan_en]
  set_input_delay {*}$outside -min 0 [get_ports scan_en]
}
if {$mode eq "flow"} {
  set_input_delay {*}$outside -max 0 [get_ports scan_en]
  set_input_delay {*}$outside -min 0 [get_ports scan_en]
}

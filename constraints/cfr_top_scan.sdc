# cfr_top scan ports, in ps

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

# The flow leaves scan_en free, so that shift paths get hold repair at the
# functional period. Its setup is left out there, because scan_en changes
# only between shift and capture, and sign-off times it at the shift
# period. At the top its net spans the die and reaches about 4,900 flops
# and clock gates.
if {$mode eq "flow"} {
  set_input_delay {*}$outside -max 0 [get_ports scan_en]
  set_input_delay {*}$outside -min 0 [get_ports scan_en]
  set_false_path -setup -from [get_ports scan_en]
}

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

# The partition chains begin and end up to 900 um from their pins on the
# west edge, so these port paths take more than half a functional period.
# They carry data only while scan_en is 1: in func it is held at 0, and
# every scan flop inside the partitions then takes D, not SI. Their setup
# is timed in shift alone, at 10 ns, and their hold in every mode.
if {$mode ne "shift"} {
  set_false_path -setup -from [get_ports {scan_in[*]}] -through [get_pins {u_partition_*/scan_in[*]}]
  set_false_path -setup -through [get_pins {u_partition_*/scan_out[*]}] -to [get_ports {scan_out[*]}]
}

# scan_en changes only between shift and capture. In shift it is timed at
# the shift period, setup and hold, with half the period for the pin, as
# the chain ends have. In func it is held at 0. The flow leaves it free,
# so that its paths get hold repair, and gives its setup a fixed 2 ns in
# place of the functional period, which it need not meet: the net spans
# the die and reaches about 5,600 flops, clock gates and partition pins.
# 2 ns is under half of the 5 ns that shift leaves it, and it keeps the
# net's buffer tree under repair from placement on.
if {$mode eq "shift"} {
  set_input_delay {*}$outside -max [expr {0.50 * $period}] [get_ports scan_en]
  set_input_delay {*}$outside -min 0 [get_ports scan_en]
}
# The flow's global placement runs before the net's buffer tree is built,
# and leaves scan_en's setup out.
if {$mode eq "flow"} {
  set_input_delay {*}$outside -max 0 [get_ports scan_en]
  set_input_delay {*}$outside -min 0 [get_ports scan_en]
  if {[info exists ::scan_enable_untimed] && $::scan_enable_untimed} {
    set_false_path -setup -from [get_ports scan_en]
  } else {
    set_max_delay 2000 -from [get_ports scan_en]
  }
}

# Constraints of one sign-off mode at the revision's period, as they read
# on its routed database, for the hand-off
source $::env(FLOW_DIR)/lib/stage.tcl
if {$level eq "cfr_top"} {
  source $flow_dir/$level/partition_views.tcl
}

set mode $::env(ECO_MODE)
read_platform_lef
read_corner_liberty {slow}
if {$level eq "cfr_top"} {
  read_partition_views {slow}
}
read_db $level_dir/final.odb
set ::clock_tree_built 1
read_spef $level_dir/final.spef

# The mode is set here rather than by read_constraints, which reads the
# flow's own mode. The port budgets take the register nearest the mean
# clock arrival, so the parasitics are read first.
set ::CLOCK_PERIOD_PS $::env(ECO_PERIOD_PS)
set ::SIGNOFF_MODE $mode
sta::redirect_string_begin
foreach file $constraint_files {
  read_sdc $file
}
set log [sta::redirect_string_end]
puts -nonewline $log
if {[regexp -line {^(\[WARNING|Warning \d+:)[^\n]*} $log warning]} {
  fail "constraints: $warning"
}
write_sdc -no_timestamp -digits 2 $level_dir/views/${level}_$mode.sdc

# Timing view at one corner, and the abstract, of the routed top, with each
# partition copy timed by its own view at that corner, for the hand-off
source $::env(FLOW_DIR)/lib/stage.tcl
source $flow_dir/$level/partition_views.tcl

set corner $::env(VIEW_CORNER)
set view_dir $level_dir/views
file mkdir $view_dir

read_platform_lef
read_corner_liberty [list $corner]
read_partition_views [list $corner]
read_db $level_dir/final.odb
set ::clock_tree_built 1

# The flow's constraints without the inputs' driving cell, which
# write_timing_model would count into every arc through the clock port
# (about 25 ps), as the partition's views are written. The copies lie in
# the level's build folder.
set ::SIGNOFF_MODE flow
sta::redirect_string_begin
foreach file $constraint_files {
  set in [open $file]
  set text [read $in]
  close $in
  set kept [lsearch -all -inline -not -regexp [split $text \n] {^\s*set_driving_cell\s}]
  set copy $level_dir/views/[file rootname [file tail $file]]_view.sdc
  set out [open $copy w]
  puts $out [join $kept \n]
  close $out
  read_sdc $copy
}
set log [sta::redirect_string_end]
puts -nonewline $log
if {[regexp -line {^(\[WARNING|Warning \d+:)[^\n]*} $log warning]} {
  fail "constraints: $warning"
}
read_spef $level_dir/final.spef

write_timing_model -library_name ${level}_$corner -cell_name $level $view_dir/${level}_$corner.lib
if {$corner eq "typical"} {
  write_abstract_lef -bloat_occupied_layers $view_dir/$level.lef
}

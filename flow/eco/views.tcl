# Timing view at one corner, and the abstract, of a level's ECO revision,
# written as the base views are but at the revision's period
source $::env(FLOW_DIR)/lib/stage.tcl
if {$level eq "cfr_top"} {
  source $flow_dir/$level/partition_views.tcl
}

set corner $::env(VIEW_CORNER)
set view_dir $level_dir/views
file mkdir $view_dir

read_platform_lef
read_corner_liberty [list $corner]
if {$level eq "cfr_top"} {
  read_partition_views [list $corner]
}
read_db $level_dir/final.odb
set ::clock_tree_built 1
set ::timing_view 1
read_constraints $::env(ECO_PERIOD_PS)
read_spef $level_dir/final.spef

write_timing_model -library_name ${level}_$corner -cell_name $level $view_dir/${level}_$corner.lib
if {$corner eq "typical"} {
  write_abstract_lef -bloat_occupied_layers $view_dir/$level.lef
}

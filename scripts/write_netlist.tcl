# Netlist of a stage database, for the project's own simulations. A net
# that shares its name with an instance (the top's scan enable tree before
# its finish stage) takes a _net suffix here, since Verilog allows no such
# pair in one module; the database is not written back.
read_db $::env(NETLIST_DB)
set block [ord::get_db_block]
set instance_names {}
foreach inst [$block getInsts] {
  dict set instance_names [$inst getName] 1
}
foreach net [$block getNets] {
  set name [$net getName]
  if {![dict exists $instance_names $name]} continue
  if {[$block findNet ${name}_net] ne "NULL" || [dict exists $instance_names ${name}_net]} {
    puts "ERROR: net $name shares its name with an instance, and ${name}_net is taken"
    exit 1
  }
  $net rename ${name}_net
}
write_verilog $::env(NETLIST_OUT)

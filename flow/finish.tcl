# ------------------------------------------------------------------
# finish.tcl    Final database, netlist and DEF
# ------------------------------------------------------------------

source flow/backend.tcl
set_thread_count $threads
read_views slow $build/5_4_round.odb

check_placement

# Verilog keeps instances and nets in one name space, so a net that
# shares its name with an instance is renamed before the netlist is
# written.
set block [ord::get_db_block]
foreach net [$block getNets] {
  if {[$block findInst [$net getName]] ne "NULL"} {
    $net rename [$net getName]_net
  }
}

write_db $build/6_final.odb
write_def $build/6_final.def
write_verilog -remove_cells $fill_cells $build/6_final.v

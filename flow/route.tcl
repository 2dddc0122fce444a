# ------------------------------------------------------------------
# route.tcl    Detailed route on Metal2 to Metal5
# ------------------------------------------------------------------

source flow/backend.tcl
set_thread_count $route_threads
read_views slow $build/5_1_grt.odb
read_guides $build/5_1_grt.guide

# The kit's decap cells break rule M1.b, so fill cells alone, placed
# before the router so that it sees them.
filler_placement $fill_cells
global_connect
check_placement

set_routing_layers -signal $signal_layers -clock $signal_layers
detailed_route -output_drc $reports/route_drc.rpt \
  -droute_end_iter 64 -verbose 1
write_db $build/5_2_route_first.odb

# Antenna repair on the routed nets, with a new route after each round.
# The diodes need free sites, so the fill cells come out first and go
# back once the rounds are done. The sixth pass went from 14 nets to
# one (Metal2, ratio 524) in two rounds, so a third round is allowed.
set refill 0
for {set round 0} {$round < 3} {incr round} {
  if {![check_antennas -report_file $reports/route_antennas_$round.txt]} break
  remove_fillers
  set refill 1
  repair_antennas -iterations 5 -ratio_margin 10
  detailed_route -output_drc $reports/route_drc_$round.rpt \
    -droute_end_iter 64 -verbose 1
}
if {$refill} {
  filler_placement $fill_cells
  global_connect
  check_placement
}
check_antennas -report_file $reports/route_antennas.txt

write_db $build/5_2_route.odb

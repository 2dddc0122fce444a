# ------------------------------------------------------------------
# grt.tcl    Global route, functional repair and antenna repair
# ------------------------------------------------------------------

source flow/backend.tcl
set_thread_count $threads
read_views {slow fast} $build/4_cts.odb
set ::clock_tree_built 1
read_sdc constraints/func.sdc
forwarded_clock_hold_aside
source $platform/setRC.tcl
set_routing_layers -signal $signal_layers -clock $signal_layers
set_dont_use $dont_use

# ------------------------------------------------------------------
# Layer adjustments
# ------------------------------------------------------------------
# Metal2 carries the cells' pin access and is kept loosest. The SRAMs
# block Metal1 to Metal4 over their area, so Metal5 carries the long
# nets across them. Reductions of 0.65 on Metal2 and 0.5 on Metal3 did
# not leave global route without overflow after 30 extra iterations.

set route_adjustments {Metal2 0.35 Metal3 0.25 Metal4 0.1 Metal5 0.1}

# The tree's root nets come with a double-spacing rule. With overflow
# left after the congestion iterations, the router drops one such rule
# and starts the iterations again, which ran for over two hours in the
# fourth and fifth passes, so the rules are taken off before routing.
set ndr_nets 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
    incr ndr_nets
  }
}
puts "non-default rules taken off $ndr_nets nets"
dict for {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

global_route -congestion_iterations 30 -allow_congestion -verbose \
  -congestion_report_file $reports/grt_congestion.rpt

# ------------------------------------------------------------------
# Repair on global routes
# ------------------------------------------------------------------

estimate_parasitics -global_routing
report_worst_slack -max -digits 3 > $reports/grt_before_repair.txt
report_worst_slack -min -digits 3 >> $reports/grt_before_repair.txt
report_tns -digits 3 >> $reports/grt_before_repair.txt

# With overflow left, the incremental router reroutes every repaired net
# through the congestion iterations, and the fifth pass's repair_design
# had not finished its first step after 25 minutes. So the repair runs
# on placement parasitics, with the setup margin raised by the 0.6 ns
# that setup loses from placement to global route, and the design is
# routed again after it. Setup repair leaves buffers in place, because
# those on test-mode paths are the hold delay of shift and capture,
# which this functional session does not see. It swaps no pins, because
# a pin swap in the sixth pass ignored the ULPI cone's dont_touch nets
# (ODB-0372).
estimate_parasitics -placement
repair_design -slew_margin $repair_slew_margin -cap_margin $repair_cap_margin
repair_timing -setup -setup_margin [expr {$setup_margin + 0.6}] -max_utilization 85 \
  -skip_buffer_removal -skip_pin_swap
repair_timing -hold -hold_margin $hold_margin -max_utilization 85
detailed_placement
check_placement
global_route -congestion_iterations 30 -allow_congestion \
  -congestion_report_file $reports/grt_congestion_repair.rpt

# The hold stages keep the ULPI input cone's nets dont_touch, which
# stops diode insertion on them. No timing repair follows, so the mark
# is cleared for the antenna rounds of detailed routing. Those rounds
# alone repair antennas, because with overflow left the incremental
# global route of a diode round here had not ended after 15 minutes.
foreach net [[ord::get_db_block] getNets] {
  $net setDoNotTouch 0
}
check_antennas -report_file $reports/grt_antennas.txt

# ------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------

estimate_parasitics -global_routing
report_checks -path_delay max -group_path_count 50 -endpoint_path_count 1 \
  -fields {slew cap fanout} -digits 3 > $reports/grt_setup_paths.txt
report_checks -path_delay min -group_path_count 50 -endpoint_path_count 1 \
  -digits 3 > $reports/grt_hold_paths.txt
report_worst_slack -max -digits 3 > $reports/grt_summary.txt
report_worst_slack -min -digits 3 >> $reports/grt_summary.txt
report_tns -digits 3 >> $reports/grt_summary.txt
report_design_area >> $reports/grt_summary.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $reports/grt_summary.txt

write_guides $build/5_1_grt.guide
write_db $build/5_1_grt.odb

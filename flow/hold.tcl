# ------------------------------------------------------------------
# hold.tcl    Hold repair in one test mode after the clock tree
# ------------------------------------------------------------------
# The mode comes from MODE and the corner from CORNER. Each is read in a
# session of its own, because the modes' case analysis and clocks differ
# and two corners in one session mix the forwarded clocks' latencies.
# Only hold is repaired here: setup is the functional mode's and is
# repaired again at global route.

source flow/backend.tcl
source flow/hold_cells.tcl
set_thread_count $threads
set mode     $::env(MODE)
set input    $::env(INPUT)
set output   $::env(OUTPUT)

set corner   [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "fast"}]

# Hold alone, at one corner alone, so that generated and forwarded
# clocks take that corner's latency.
read_views $corner $input
set ::clock_tree_built 1
read_sdc constraints/$mode.sdc

# Outputs to the forwarded ULPI clocks are repaired here with 0.25 ns
# of hold margin over the constraint's uncertainty. In the sixth pass,
# repaired with the common margin at placement, 13 of the 28 ULPI data
# outputs came to -0.152 ns at the fast corner once routed, since the
# clock's branch to its pad and the data's last stage changed by up
# to 0.19 ns, while the same outputs kept over 2 ns of setup at slow.
# The raised uncertainty is this session's only: the committed SDC is
# unchanged.
set forwarded_hold_margin 0.25
foreach clock [get_clocks -quiet {ulpi_a_clk ulpi_b_clk ulpi_d_clk}] {
  set_clock_uncertainty -hold [expr {0.05 + $forwarded_hold_margin}] $clock
}

# ------------------------------------------------------------------
# ULPI input cone
# ------------------------------------------------------------------
# The nets from the ULPI input pads through logic to the first
# registers and pads carry the round trip and the raw dir and nxt, so
# repair never delays them. Capture delay goes on the capture muxes'
# test inputs, and other delay where a path enters the cone.

set cone [ulpi_input_cone]
foreach name [dict keys [dict get $cone nets]] {
  set_dont_touch [get_nets $name]
}
puts "ULPI input cone: [dict size [dict get $cone nets]] nets, [dict size [dict get $cone insts]] cells"

source $platform/setRC.tcl
set_routing_layers -signal $signal_layers -clock $signal_layers
set_dont_use $dont_use
estimate_parasitics -placement

report_worst_slack -min -digits 3 > $reports/hold_${mode}_${corner}_before.txt
repair_timing -hold -hold_margin $hold_margin -max_utilization 80
detailed_placement
estimate_parasitics -placement

# ------------------------------------------------------------------
# Delay cells at the endpoints left
# ------------------------------------------------------------------
# repair_timing leaves paths into ports alone, because the port nets
# are not to be touched, and gave up on some scan-in paths. A delay
# cell goes in front of each endpoint pin still short of hold, or of
# the pad pins on the path where the endpoint is a port
# (hold_cells.tcl).

set cell_delay [dict get {fast 0.4 slow 0.75} $corner]
hold_delay_cells ${mode}_${corner} $cone $hold_margin $cell_delay {
  detailed_placement
  estimate_parasitics -placement
}
check_placement
estimate_parasitics -placement
report_worst_slack -min -digits 3 > $reports/hold_${mode}_${corner}_after.txt
report_worst_slack -max -digits 3 >> $reports/hold_${mode}_${corner}_after.txt
report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 \
  -digits 3 > $reports/hold_${mode}_${corner}_paths.txt

write_db $output

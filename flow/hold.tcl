# ------------------------------------------------------------------
# hold.tcl    Hold repair in one test mode after the clock tree
# ------------------------------------------------------------------
# The mode comes from MODE and the corner from CORNER. Each is read in a
# session of its own, because the modes' case analysis and clocks differ
# and two corners in one session mix the forwarded clocks' latencies.
# Only hold is repaired here: setup is the functional mode's and is
# repaired again at global route.

source flow/backend.tcl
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
source $platform/setRC.tcl
set_routing_layers -signal $signal_layers -clock $signal_layers
set_dont_use $dont_use
estimate_parasitics -placement

report_worst_slack -min -digits 3 > $reports/hold_${mode}_${corner}_before.txt
repair_timing -hold -hold_margin $hold_margin -max_utilization 80
detailed_placement
check_placement
estimate_parasitics -placement
report_worst_slack -min -digits 3 > $reports/hold_${mode}_${corner}_after.txt
report_worst_slack -max -digits 3 >> $reports/hold_${mode}_${corner}_after.txt
report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 \
  -digits 3 > $reports/hold_${mode}_${corner}_paths.txt

write_db $output

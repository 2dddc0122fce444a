# ------------------------------------------------------------------
# repair.tcl    Design repair, legalization and setup repair
# ------------------------------------------------------------------

source flow/backend.tcl
set_thread_count $threads
read_views slow $build/3_2_scan.odb
read_sdc constraints/func.sdc
source $platform/setRC.tcl
set_routing_layers -signal $signal_layers -clock $signal_layers
set_dont_use $dont_use

# ------------------------------------------------------------------
# Repair and legalization
# ------------------------------------------------------------------

repair_tie_fanout sg13g2_tiehi/L_HI
repair_tie_fanout sg13g2_tielo/L_LO
estimate_parasitics -placement

# The scan enable reaches every flop and functional clock gate, but
# case analysis holds it in every mode, and repair_design leaves a
# constant net alone. The test pins are freed for this repair so that
# the net gets its buffer tree, and held again afterwards.
unset_case_analysis [get_ports test_mode]
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin $repair_slew_margin -cap_margin $repair_cap_margin
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]
set_placement_padding -global -left 1 -right 1
detailed_placement

estimate_parasitics -placement
file mkdir $reports
report_worst_slack -max -digits 3 > $reports/place_repair_design.txt
report_tns -digits 3 >> $reports/place_repair_design.txt
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 \
  -digits 3 >> $reports/place_repair_design.txt

repair_timing -setup -max_utilization 80
detailed_placement
optimize_mirroring
check_placement -verbose

# ------------------------------------------------------------------
# Timing at the slow corner
# ------------------------------------------------------------------

estimate_parasitics -placement
report_checks -path_delay max -group_path_count 100 -endpoint_path_count 1 \
  -fields {slew cap fanout} -digits 3 > $reports/place_setup_paths.txt
report_checks -path_delay max -format end -group_path_count 1000 > $reports/place_setup_ends.txt
report_worst_slack -max -digits 3 > $reports/place_summary.txt
report_tns -digits 3 >> $reports/place_summary.txt
report_design_area >> $reports/place_summary.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $reports/place_summary.txt

write_db $build/3_place.odb
write_def $build/3_place.def
write_verilog $build/3_place.v

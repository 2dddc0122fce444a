# ------------------------------------------------------------------
# eco.tcl    Repair on the extracted layout, and a new route
# ------------------------------------------------------------------
# The routed database is extracted as sign-off extracts it and repaired
# for slew, capacitance, setup and hold. Cells that were placed at
# routing stay where they are, and the design is routed again.
#
# Not yet part of the flow to the final database. Its one run, on the
# seventh pass, took hold from -0.080 to -0.003 ns and left no antenna
# net, but setup went from met to -1.141 ns at slow: the buffers that
# its repair_design inserted (buf_1, such as fanout29893) drive 200 fF
# and more after the new route, because the nets that the repair
# changes had no parasitics but wire load models (EST-0027).

source flow/backend.tcl
set_thread_count $route_threads
read_views {slow fast} $build/5_2_route.odb
set ::clock_tree_built 1
read_sdc constraints/func.sdc
forwarded_clock_hold_aside
source $platform/setRC.tcl
set_routing_layers -signal $signal_layers -clock $signal_layers
set_dont_use $dont_use

set db    [ord::get_db]
set tech  [ord::get_db_tech]
set block [ord::get_db_block]

# ------------------------------------------------------------------
# ULPI input cone
# ------------------------------------------------------------------
# As in the hold stages: the nets from the ULPI input pads through
# logic to the first registers and pads carry the round trip and the
# raw dir and nxt, so repair leaves them alone.

set cone_nets {}
set nets {}
foreach port [get_ports {ulpi_*_data* ulpi_*_dir ulpi_*_nxt}] {
  lappend nets [[[pad_inst [get_full_name $port]] findITerm p2c] getNet]
}
while {[llength $nets]} {
  set net  [lindex $nets 0]
  set nets [lrange $nets 1 end]
  if {[dict exists $cone_nets [$net getName]]} continue
  dict set cone_nets [$net getName] 1
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst   [$iterm getInst]
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isSequential] || [string match sg13g2_IOPad* [$master getName]]} continue
    foreach driven [$inst getITerms] {
      if {[$driven isOutputSignal] && [$driven getNet] ne "NULL"} {
        lappend nets [$driven getNet]
      }
    }
  }
}
foreach name [dict keys $cone_nets] {
  [$block findNet $name] setDoNotTouch 1
}
puts "ULPI input cone: [dict size $cone_nets] nets"

# ------------------------------------------------------------------
# Hold delay cells
# ------------------------------------------------------------------
# The hold stages' delay cells keep their master. In the seventh pass
# the setup repair at global route, in a session with two corners where
# the forwarded ULPI clocks take the slow latency at the fast corner,
# made four of them buf_1 on the ULPI d output enable paths, and
# sign-off read those outputs' hold at -0.441 ns (slow) and -0.324 ns
# (fast). They go back to the delay cell, and no repair here resizes
# or removes any of them.

set delay_master [$db findMaster sg13g2_dlygate4sd3_1]
set restored {}
set delay_cells 0
foreach inst [$block getInsts] {
  if {![string match hold_delay_* [$inst getName]]} continue
  incr delay_cells
  if {[$inst getMaster] ne $delay_master} {
    $inst swapMaster $delay_master
    dict set restored [$inst getName] 1
  }
  set_dont_touch [get_cells [$inst getName]]
}
puts "hold delay cells: $delay_cells, [dict size $restored] given back their delay cell master"

# ------------------------------------------------------------------
# Extraction
# ------------------------------------------------------------------
# The kit's OpenRCX rules, with the resistance per cut that sign-off's
# extraction sets. The rules are nominal: the slow corner reads the
# capacitance times 1.12 and the fast corner times 0.88, as sign-off
# does, by the unit line of a copy of the parasitics file.

set rules $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
set cut_ohms {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2}
set cap_units {slow 1.12 fast 0.88}

proc extract_corners {name} {
  global rules build cap_units
  extract_parasitics -ext_model_file $rules
  set nominal $build/${name}.spef
  write_spef $nominal
  set file [open $nominal]
  set text [read $file]
  close $file
  dict for {corner unit} $cap_units {
    if {![regsub -line {^\*C_UNIT 1 PF$} $text "*C_UNIT $unit PF" scaled]} {
      error "extract_corners: no '*C_UNIT 1 PF' line in $nominal"
    }
    set file [open $build/${name}_$corner.spef w]
    puts -nonewline $file $scaled
    close $file
    read_spef -corner $corner $build/${name}_$corner.spef
  }
}

dict for {layer ohms} $cut_ohms {
  [$tech findLayer $layer] setResistance $ohms
}
define_process_corner -ext_model_index 0 X
extract_corners 5_3_eco_before

file mkdir $reports
report_worst_slack -max -digits 3 > $reports/eco_before.txt
report_worst_slack -min -digits 3 >> $reports/eco_before.txt
report_tns -digits 3 >> $reports/eco_before.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $reports/eco_before.txt
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 \
  -fields {slew cap fanout} -digits 3 > $reports/eco_setup_before.txt
report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 \
  -digits 3 > $reports/eco_hold_before.txt

# ------------------------------------------------------------------
# Cells as routed
# ------------------------------------------------------------------

set placed {}
foreach inst [$block getInsts] {
  dict set placed [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}

# ------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------
# On the extracted parasitics, which the repair updates by estimate for
# the nets it changes. Setup repair leaves buffers in place, for the
# same reason as at global route, and swaps no pins.

set eco_setup_margin 0.05

remove_fillers

repair_design -slew_margin $repair_slew_margin -cap_margin $repair_cap_margin
repair_timing -setup -setup_margin $eco_setup_margin -max_utilization 85 \
  -skip_buffer_removal -skip_pin_swap
repair_timing -hold -hold_margin $hold_margin -max_utilization 85

# Cells present at routing stay; new, resized and restored cells are
# legalized
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $placed $name] && ![dict exists $restored $name] &&
      [lindex [dict get $placed $name] 1] eq [[$inst getMaster] getName] &&
      ![$inst isFixed]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
set_placement_padding -global -left 1 -right 1
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
set_placement_padding -global -left 0 -right 0
check_placement

# ------------------------------------------------------------------
# Route again
# ------------------------------------------------------------------
# The whole design is routed again on the repaired netlist, from a new
# global route with the global-route stage's layer adjustments. Two
# trials that kept the wires of the unchanged nets failed on the sixth
# pass's routed database: the detailed router stopped on reading some
# of those wires back (DRT-1010, non-orthogonal wire, on 45 nets), and
# with those nets' wires taken off too it took up every net again and
# stood at 221,617 violations a third of the way into its first
# iteration, against about 5,000 in a route from scratch.

set route_adjustments {Metal2 0.35 Metal3 0.25 Metal4 0.1 Metal5 0.1}

set unrouted 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
  odb::dbWire_destroy [$net getWire]
  incr unrouted
}
puts "ECO: wires taken off $unrouted nets"

dict for {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_iterations 30 -allow_congestion -verbose \
  -congestion_report_file $reports/eco_congestion.rpt

filler_placement $fill_cells
global_connect
check_placement
detailed_route -output_drc $reports/eco_drc.rpt -droute_end_iter 64 -verbose 1

# Antenna rounds as after the first detailed route
foreach net [$block getNets] {
  $net setDoNotTouch 0
}
set refill 0
for {set round 0} {$round < 3} {incr round} {
  if {![check_antennas -report_file $reports/eco_antennas_$round.txt]} break
  remove_fillers
  set refill 1
  repair_antennas -iterations 5 -ratio_margin 10
  detailed_route -output_drc $reports/eco_drc_$round.rpt -droute_end_iter 64 -verbose 1
}
if {$refill} {
  filler_placement $fill_cells
  global_connect
  check_placement
}
check_antennas -report_file $reports/eco_antennas.txt

# ------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------

extract_corners 5_3_eco_after
report_worst_slack -max -digits 3 > $reports/eco_after.txt
report_worst_slack -min -digits 3 >> $reports/eco_after.txt
report_tns -digits 3 >> $reports/eco_after.txt
report_design_area >> $reports/eco_after.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $reports/eco_after.txt
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 \
  -fields {slew cap fanout} -digits 3 > $reports/eco_setup_paths.txt
report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 \
  -digits 3 > $reports/eco_hold_paths.txt

write_db $build/5_3_eco.odb

# ------------------------------------------------------------------
# cts.tcl    Clock trees, SRAM clock taps and functional repair
# ------------------------------------------------------------------

source flow/backend.tcl
set_thread_count $threads
read_views {slow fast} $build/3_place.odb
read_sdc constraints/func.sdc
source $platform/setRC.tcl
set_routing_layers -signal $signal_layers -clock $signal_layers
set_dont_use $dont_use

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ------------------------------------------------------------------
# SRAM clock pins off the tree
# ------------------------------------------------------------------
# Each SRAM is clocked from a tap at its group gate, ahead of its pin
# registers on the tree, so that its inputs meet hold without delay
# cells and its read path gains the same time. The pins leave the net
# while the tree is built and join the tap afterwards.

set sram_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach pin {A_CLK A_BIST_CLK} {
    set iterm [$inst findITerm $pin]
    dict lappend sram_clocks [[$iterm getNet] getName] $iterm
    $iterm disconnect
  }
}

# ------------------------------------------------------------------
# Group gate buffers
# ------------------------------------------------------------------
# A group gate is the kit's only gate cell, of drive 1. A strong buffer
# at its output takes the group's whole tree, so that the gate drives
# only buffers beside it.

set gate_buffer [$db findMaster $clock_root]
set buffered 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1"} continue
  set driver [[[$inst findITerm CLK] getNet] getFirstOutput]
  if {$driver ne "NULL" && [[[$driver getInst] getMaster] getName] eq "sg13g2_slgcp_1"} continue
  set gated [[$inst findITerm GCLK] getNet]
  set buffer [odb::dbInst_create $block $gate_buffer clock_group_buffer_$buffered]
  set net [odb::dbNet_create $block clock_group_net_$buffered]
  $net setSigType CLOCK
  foreach load [$gated getITerms] {
    if {[$load isOutputSignal]} continue
    $load disconnect
    $load connect $net
  }
  [$buffer findITerm A] connect $gated
  [$buffer findITerm X] connect $net
  lassign [$inst getLocation] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  incr buffered
}
global_connect
detailed_placement

# ------------------------------------------------------------------
# Tree
# ------------------------------------------------------------------
# The kit's fanout limit of 8 binds the leaves, so clusters hold eight
# sinks at most.

clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root \
  -sink_clustering_enable -sink_clustering_size $cluster_size \
  -sink_clustering_max_diameter $cluster_diameter \
  -distance_between_buffers $buffer_distance -repair_clock_nets

# ------------------------------------------------------------------
# SRAM clock taps
# ------------------------------------------------------------------
# One buffer at each SRAM's clock pins, driven from the net at the
# group gate's output, which now feeds the top of that group's tree.

# The taps of one gate hang on a trunk buffer beside it, so that the
# gate itself drives only two buffers and keeps its group's latency.
set tap_master   [$db findMaster $sram_tap_buffer]
set trunk_master [$db findMaster $clock_root]
set trunks 0
dict for {root pins} $sram_clocks {
  set gate_net [$block findNet $root]
  set trunk    [odb::dbInst_create $block $trunk_master clock_sram_trunk_$trunks]
  set root_net [odb::dbNet_create $block clock_sram_trunk_net_$trunks]
  $root_net setSigType CLOCK
  [$trunk findITerm A] connect $gate_net
  [$trunk findITerm X] connect $root_net
  lassign [[[$gate_net getFirstOutput] getInst] getLocation] x y
  $trunk setLocation $x $y
  $trunk setPlacementStatus PLACED
  incr trunks
  foreach {clock bist_clock} $pins {
    set macro [$clock getInst]
    set name  [$macro getName]
    regsub -all {[^A-Za-z0-9_]} $name _ base
    set tap [odb::dbInst_create $block $tap_master clock_tap_$base]
    set net [odb::dbNet_create $block clock_tap_net_$base]
    $net setSigType CLOCK
    [$tap findITerm A] connect $root_net
    [$tap findITerm X] connect $net
    $clock connect $net
    $bist_clock connect $net
    set pin_box   [$clock getBBox]
    set macro_box [$macro getBBox]
    set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    if {[$pin_box yMin] - [$macro_box yMin] < [$macro_box yMax] - [$pin_box yMax]} {
      set y [expr {[$macro_box yMin] - 14 * $dbu}]
    } else {
      set y [expr {[$macro_box yMax] + 10 * $dbu}]
    }
    $tap setLocation $x $y
    $tap setPlacementStatus PLACED
  }
}

set_placement_padding -global -left 1 -right 1
detailed_placement

# ------------------------------------------------------------------
# Repair with the tree in place
# ------------------------------------------------------------------

set ::clock_tree_built 1
read_sdc constraints/func.sdc
forwarded_clock_hold_aside
estimate_parasitics -placement

file mkdir $reports
report_clock_skew > $reports/cts_skew.txt
report_worst_slack -max -digits 3 > $reports/cts_before_repair.txt
report_worst_slack -min -digits 3 >> $reports/cts_before_repair.txt

repair_design -slew_margin $repair_slew_margin -cap_margin $repair_cap_margin
repair_timing -setup -setup_margin $setup_margin -max_utilization 80
repair_timing -hold -hold_margin $hold_margin -max_utilization 80
detailed_placement
optimize_mirroring
check_placement -verbose

# ------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------

estimate_parasitics -placement
report_clock_skew >> $reports/cts_skew.txt
report_checks -path_delay max -group_path_count 50 -endpoint_path_count 1 \
  -fields {slew cap fanout} -digits 3 > $reports/cts_setup_paths.txt
report_checks -path_delay min -group_path_count 50 -endpoint_path_count 1 \
  -fields {slew cap fanout} -digits 3 > $reports/cts_hold_paths.txt
report_worst_slack -max -digits 3 > $reports/cts_summary.txt
report_worst_slack -min -digits 3 >> $reports/cts_summary.txt
report_tns -digits 3 >> $reports/cts_summary.txt
report_design_area >> $reports/cts_summary.txt

write_db $build/4_1_cts.odb

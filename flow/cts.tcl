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
# Gate buffers
# ------------------------------------------------------------------
# A clock gate is the kit's only gate cell, of drive 1. A strong buffer
# at its output takes the gate's whole tree, so that the gate drives
# only the buffer beside it. The sixth pass buffered only the group
# gates: the functional gate of the queue's head registers then drove
# a 208 fF routed net to the root of its tree, with 1.23 ns of slew at
# the slow corner, and clocked those registers about 1 ns late, which
# placement did not see (hold -0.854 ns in every mode). The sixth
# pass's 348 functional gates each had 4 to 86 registers, spread over a
# half perimeter of 170 um at the median and 1,149 um at the 90th
# percentile, so every gate gets its buffer: a buf_16 for each group
# gate (driven from a pad or test mux) and a buf_8 for each functional
# gate (driven from a group gate). The list is taken before the first
# buffer goes in, so that no gate is judged by a buffer's output.

set gates {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1"} continue
  set driver [[[$inst findITerm CLK] getNet] getFirstOutput]
  if {$driver ne "NULL" && [[[$driver getInst] getMaster] getName] eq "sg13g2_slgcp_1"} {
    lappend gates [list $inst sg13g2_buf_8 clock_gate_buffer_]
  } else {
    lappend gates [list $inst $clock_root clock_group_buffer_]
  }
}
set counts {clock_group_buffer_ 0 clock_gate_buffer_ 0}
foreach entry $gates {
  lassign $entry inst master prefix
  set gated [[$inst findITerm GCLK] getNet]
  if {$gated eq "NULL"} continue
  set buffered [dict get $counts $prefix]
  dict incr counts $prefix
  set netprefix [string map {buffer_ net_} $prefix]
  set buffer [odb::dbInst_create $block [$db findMaster $master] $prefix$buffered]
  set net [odb::dbNet_create $block $netprefix$buffered]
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
}
puts "gate buffers: [dict get $counts clock_group_buffer_] group, [dict get $counts clock_gate_buffer_] functional, of [llength $gates] clock gates"
global_connect
detailed_placement

# ------------------------------------------------------------------
# Tree
# ------------------------------------------------------------------
# The kit's fanout limit of 8 binds the leaves, so clusters hold eight
# sinks at most.

clock_tree_synthesis -buf_list $clock_buffers -root_buf $tree_top_buffer \
  -sink_clustering_enable -sink_clustering_size $cluster_size \
  -sink_clustering_max_diameter $cluster_diameter \
  -distance_between_buffers $buffer_distance -repair_clock_nets

# ------------------------------------------------------------------
# SRAM clock taps
# ------------------------------------------------------------------
# One buffer at each SRAM's clock pins, driven from the net at the
# group gate's output, which now feeds the top of that group's tree.

# The taps of one gate hang on trunk buffers beside it, so that the
# gate itself drives only a few buffers and keeps its group's latency.
# A trunk takes five taps at most, within the kit's fanout limit of 8.
set tap_master   [$db findMaster $sram_tap_buffer]
set trunk_master [$db findMaster $clock_root]
set trunks 0
set trunk_taps 5
set sram_trunks {}
dict for {root pins} $sram_clocks {
  for {set first 0} {$first < [llength $pins]} {incr first [expr {2 * $trunk_taps}]} {
    dict set sram_trunks [list $root $first] [lrange $pins $first [expr {$first + 2 * $trunk_taps - 1}]]
  }
}
dict for {key pins} $sram_trunks {
  set gate_net [$block findNet [lindex $key 0]]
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

# ------------------------------------------------------------------
# Clock fanout
# ------------------------------------------------------------------
# The second pass's tree left a group root buffer with 16 loads, over
# the kit's limit of 8. The loads of such a buffer are split by x into
# groups of eight, each behind a new buffer of the driver's size, so
# that all of them gain the same stage.

set fanout_limit 8
set fanout_split 0
set wide_drivers {}
foreach inst [$block getInsts] {
  if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} continue
  set net [[$inst findITerm X] getNet]
  if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} continue
  set loads [lsearch -all -inline -not [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : ""}}] ""]
  if {[llength $loads] > $fanout_limit} {
    lappend wide_drivers [list $inst $net $loads]
  }
}
foreach wide $wide_drivers {
  lassign $wide inst net loads
  set sorted [lsort -integer -index 1 [lmap iterm $loads {list $iterm [lindex [[$iterm getInst] getLocation] 0]}]]
  for {set first 0} {$first < [llength $sorted]} {incr first $fanout_limit} {
    set group  [lrange $sorted $first [expr {$first + $fanout_limit - 1}]]
    set buffer [odb::dbInst_create $block [$inst getMaster] clock_fanout_buffer_$fanout_split]
    set output [odb::dbNet_create $block clock_fanout_net_$fanout_split]
    $output setSigType CLOCK
    set x 0
    set y 0
    foreach load $group {
      set iterm [lindex $load 0]
      lassign [[$iterm getInst] getLocation] load_x load_y
      set x [expr {$x + $load_x}]
      set y [expr {$y + $load_y}]
      $iterm disconnect
      $iterm connect $output
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $output
    $buffer setLocation [expr {$x / [llength $group]}] [expr {$y / [llength $group]}]
    $buffer setPlacementStatus PLACED
    incr fanout_split
  }
  puts "clock fanout: [$inst getName] drove [llength $loads] loads"
}
global_connect

set_placement_padding -global -left 1 -right 1
detailed_placement

# ------------------------------------------------------------------
# Early registers
# ------------------------------------------------------------------
# The tree builder balances the gated groups against free sinks only
# coarsely. In the first pass the shift phase counter, a free sink at
# the root, was clocked 2.6 ns ahead of the core mean, and some ULPI
# port registers 0.64 ns ahead of the usb mean. Each leaf net's early
# sinks are moved behind a chain of buffers sized to the shortfall.

set ::clock_tree_built 1
read_sdc constraints/func.sdc
estimate_parasitics -placement

proc slow_arrivals {clock} {
  sta::worst_slack_cmd max
  set found {}
  foreach pin [all_registers -edge_triggered -clock_pins] {
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    if {[[$inst getMaster] isBlock]} continue
    set vertex [lindex [$pin vertices] 0]
    set paths [$vertex path_iterator rise max]
    set time ""
    while {[$paths has_next]} {
      set path [$paths next]
      if {[regexp {^\S+ slow \S+ (\S+) \^ \(clock} [$path tag] -> name] && $name eq $clock} {
        set time [expr {1e9 * [$path arrival]}]
      }
    }
    $paths finish
    if {$time ne ""} {
      dict set found [$inst findITerm [get_property $pin lib_pin_name]] $time
    }
  }
  return $found
}

set delay_master   [$db findMaster sg13g2_buf_2]
set stage_delay    0.12
set early_window   0.35
set delayed        0
set balance_report [open $reports/cts_balance.txt w]
foreach clock {core_clk usb_clk} {
  for {set round 0} {$round < 2} {incr round} {
    set arrivals [slow_arrivals $clock]
    set values [dict values $arrivals]
    set mean [expr {[::tcl::mathop::+ {*}$values] / [llength $values]}]
    puts $balance_report [format "%s round %d: %d registers, mean %.3f ns, earliest %.3f ns, latest %.3f ns" \
      $clock $round [llength $values] $mean [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
    set early {}
    dict for {iterm time} $arrivals {
      if {$time < $mean - $early_window} {
        dict lappend early [[$iterm getNet] getName] [list $iterm $time]
      }
    }
    if {![dict size $early]} break
    dict for {net sinks} $early {
      set iterms [lmap sink $sinks {lindex $sink 0}]
      set times  [lmap sink $sinks {lindex $sink 1}]
      set stages [expr {max(1, int(($mean - [tcl::mathfunc::max {*}$times]) / $stage_delay))}]
      set x 0
      set y 0
      foreach iterm $iterms {
        lassign [[$iterm getInst] getLocation] px py
        set x [expr {$x + $px}]
        set y [expr {$y + $py}]
      }
      set x [expr {$x / [llength $iterms]}]
      set y [expr {$y / [llength $iterms]}]
      set source [$block findNet $net]
      for {set stage 0} {$stage < $stages} {incr stage} {
        set buffer [odb::dbInst_create $block $delay_master clock_delay_$delayed]
        set output [odb::dbNet_create $block clock_delay_net_$delayed]
        $output setSigType CLOCK
        [$buffer findITerm A] connect $source
        [$buffer findITerm X] connect $output
        foreach iterm $iterms {
          $iterm disconnect
          $iterm connect $output
        }
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        set source $output
        incr delayed
      }
      puts $balance_report [format "  %s: %d sinks, %d stages" $net [llength $iterms] $stages]
    }
    global_connect
    detailed_placement
    estimate_parasitics -placement
  }
}
close $balance_report

source flow/port_balance.tcl

# ------------------------------------------------------------------
# Leaves across the SRAMs
# ------------------------------------------------------------------
# An SRAM blocks Metal1 to Metal4, so a leaf wire from a driver on one
# side of a macro to registers on the other is routed around it, which
# the placement estimate does not see. In the routed second pass, 45 of
# the 74 registers over the sign-off clock slew sat on such leaves, at
# up to 0.215 ns at typical, 3.4 times their slow placement figure.
# Registers across a macro from their driver are moved behind a buf_8
# at the centroid of each group.

set halo [expr {round($macro_halo * $dbu)}]
set macro_boxes {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  lappend macro_boxes [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
    [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
}

# Loads split at the widest gap along the longer side of their box
proc leaf_groups {loads diameter} {
  set xs [lmap load $loads {lindex $load 1}]
  set ys [lmap load $loads {lindex $load 2}]
  set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $loads] < 2 || max($width, $height) <= $diameter} {
    return [list $loads]
  }
  set axis   [expr {$width >= $height ? 1 : 2}]
  set sorted [lsort -integer -index $axis $loads]
  set cut 1
  set widest -1
  for {set i 1} {$i < [llength $sorted]} {incr i} {
    set gap [expr {[lindex $sorted $i $axis] - [lindex $sorted [expr {$i - 1}] $axis]}]
    if {$gap > $widest} {
      set widest $gap
      set cut $i
    }
  }
  concat [leaf_groups [lrange $sorted 0 [expr {$cut - 1}]] $diameter] \
    [leaf_groups [lrange $sorted $cut end] $diameter]
}

# One buffer in front of a group of leaf loads, at their centroid
proc split_leaf {output group} {
  global block slew_buffer split_buffers
  set buffer [odb::dbInst_create $block $slew_buffer clock_split_buffer_$split_buffers]
  set net    [odb::dbNet_create $block clock_split_net_$split_buffers]
  $net setSigType CLOCK
  set x 0
  set y 0
  foreach load $group {
    lassign $load iterm load_x load_y
    set x [expr {$x + $load_x}]
    set y [expr {$y + $load_y}]
    if {[[$iterm getInst] isDoNotTouch]} continue
    $iterm disconnect
    $iterm connect $net
  }
  [$buffer findITerm A] connect $output
  [$buffer findITerm X] connect $net
  $buffer setLocation [expr {$x / [llength $group]}] [expr {$y / [llength $group]}]
  $buffer setPlacementStatus PLACED
  incr split_buffers
}

set crossing {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
  # Spare flops are dont_touch, and their pins cannot be moved
  if {[[$inst getMaster] isBlock] || [$inst isDoNotTouch]} continue
  set iterm  [$inst findITerm [get_property $pin lib_pin_name]]
  set driver [[$iterm getNet] getFirstOutput]
  if {$driver eq "NULL"} continue
  lassign [$inst getLocation] x y
  lassign [[$driver getInst] getLocation] driver_x driver_y
  foreach box $macro_boxes {
    lassign $box x_min y_min x_max y_max
    if {$x > $x_min && $x < $x_max && $driver_x > $x_min && $driver_x < $x_max &&
        min($y, $driver_y) < $y_min && max($y, $driver_y) > $y_max} {
      dict lappend crossing [[$iterm getNet] getName] [list $iterm $x $y]
      break
    }
  }
}

set slew_buffer   [$db findMaster sg13g2_buf_8]
set split_buffers 0
set crossing_report [open $reports/cts_crossing.txt w]
dict for {name loads} $crossing {
  set output [$block findNet $name]
  set groups [leaf_groups $loads [expr {$cluster_diameter * $dbu}]]
  foreach group $groups {
    split_leaf $output $group
  }
  puts $crossing_report "$name: [llength $loads] registers across a macro, [llength $groups] groups"
}
close $crossing_report
global_connect
detailed_placement
estimate_parasitics -placement

# ------------------------------------------------------------------
# Clock slew at the registers
# ------------------------------------------------------------------
# Functional clock gates (drive 1) and leaf buffers on long leaves gave
# registers up to 0.53 ns of clock slew at the slow corner. A gate gets
# a buf_8 of its own, and a buf_2, buf_4 or buf_8 is sized up one step.
# A buf_16 leaf is limited by its wire, so its loads are split into
# groups no wider than a sink cluster, each behind a buf_8 at its
# centroid. The limit leaves room for routing. On the second pass's
# leaves over 0.15 ns at placement, the routed slew at typical came to
# at most 1.08 times this slow placement figure, so 0.125 ns here
# stands for at most 0.135 ns against the 0.15 ns of sign-off. Repair
# and legalization later move some registers, which has added up to
# 0.004 ns.

set slew_limit 0.125
set larger {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_8 sg13g2_buf_16}

set slew_report [open $reports/cts_slew.txt w]
set gate_buffers 0
for {set round 0} {$round < 5} {incr round} {
  set drivers {}
  foreach pin [all_registers -edge_triggered -clock_pins] {
    if {[get_property $pin slew_max] <= $slew_limit} continue
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    if {[[$inst getMaster] isBlock]} continue
    set driver [[[$inst findITerm [get_property $pin lib_pin_name]] getNet] getFirstOutput]
    if {$driver ne "NULL"} {
      dict set drivers [[$driver getInst] getName] [[$driver getMTerm] getName]
    }
  }
  puts $slew_report "round $round: [dict size $drivers] drivers of registers over $slew_limit ns"
  if {![dict size $drivers]} break
  dict for {name pin} $drivers {
    set inst   [$block findInst $name]
    set master [[$inst getMaster] getName]
    set output [[$inst findITerm $pin] getNet]
    set loads  {}
    foreach load [$output getITerms] {
      if {[$load isOutputSignal]} continue
      lassign [[$load getInst] getLocation] x y
      lappend loads [list $load $x $y]
    }
    if {[dict exists $larger $master]} {
      $inst swapMaster [$db findMaster [dict get $larger $master]]
      puts $slew_report "  $name $master to [dict get $larger $master]"
    } elseif {$master eq "sg13g2_buf_16"} {
      set groups [leaf_groups $loads [expr {$cluster_diameter * $dbu}]]
      if {[llength $groups] < 2} {
        # One cluster far from its driver: the wire limits the slew, so a
        # buf_8 at the cluster's centroid takes the loads.
        set x 0
        set y 0
        foreach load $loads {
          set x [expr {$x + [lindex $load 1]}]
          set y [expr {$y + [lindex $load 2]}]
        }
        lassign [$inst getLocation] driver_x driver_y
        set distance [expr {(abs($x / [llength $loads] - $driver_x) + abs($y / [llength $loads] - $driver_y)) / double($dbu)}]
        if {$distance > $buffer_distance} {
          split_leaf $output $loads
          puts $slew_report [format "  %s %s, %d loads in one cluster %.0f um away, buf_8 at the cluster" \
            $name $master [llength $loads] $distance]
        } else {
          puts $slew_report "  $name $master, [llength $loads] loads in one cluster, left as is"
        }
        continue
      }
      foreach group $groups {
        split_leaf $output $group
      }
      puts $slew_report "  $name $master, [llength $loads] loads split into [llength $groups] groups"
    } else {
      set buffer [odb::dbInst_create $block $slew_buffer clock_slew_buffer_$gate_buffers]
      set net    [odb::dbNet_create $block clock_slew_net_$gate_buffers]
      $net setSigType CLOCK
      foreach load $loads {
        set iterm [lindex $load 0]
        if {[[$iterm getInst] isDoNotTouch]} continue
        $iterm disconnect
        $iterm connect $net
      }
      [$buffer findITerm A] connect $output
      [$buffer findITerm X] connect $net
      lassign [$inst getLocation] x y
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      incr gate_buffers
      puts $slew_report "  $name $master, buf_8 added"
    }
  }
  global_connect
  detailed_placement
  estimate_parasitics -placement
}
close $slew_report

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

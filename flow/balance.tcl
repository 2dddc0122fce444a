# ------------------------------------------------------------------
# balance.tcl    Test-mode balance of the usb and spi roots
# ------------------------------------------------------------------

source flow/backend.tcl
set_thread_count $threads
read_views slow $build/4_1_cts.odb
set ::clock_tree_built 1
read_sdc constraints/capture.sdc
source $platform/setRC.tcl
set_routing_layers -signal $signal_layers -clock $signal_layers
estimate_parasitics -placement

set db    [ord::get_db]
set block [ord::get_db_block]

# ------------------------------------------------------------------
# Domains by clock mux
# ------------------------------------------------------------------
# In capture every domain is clocked from the core_clk pad, so a flop's
# domain is found from the tree: the flops below the usb and spi muxes.

proc tree_sinks {net} {
  set sinks {}
  set visited {}
  set nets [list $net]
  while {[llength $nets]} {
    set net  [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {[dict exists $visited [$net getName]]} continue
    dict set visited [$net getName] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set master [[$iterm getInst] getMaster]
      set name   [$master getName]
      set pin    [[$iterm getMTerm] getName]
      if {[string match sg13g2_*lgcp* $name] || [regexp {^sg13g2_(buf|inv|mux2)_} $name]} {
        if {$pin ni {A A0 A1 CLK}} continue
        foreach output [[$iterm getInst] getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      } elseif {[$master isSequential] && $pin eq "CLK"} {
        lappend sinks $iterm
      }
    }
  }
  return $sinks
}

foreach domain {usb spi} {
  set mux($domain) [$block findInst u_clock_reset.u_${domain}_clock_mux.u_cell]
  set members($domain) [tree_sinks [[$mux($domain) findITerm X] getNet]]
}

# Mean rising arrival at the clock pins of a set of flops, in ns
proc mean_arrival {iterms} {
  sta::worst_slack_cmd max
  set total 0.0
  set count 0
  foreach iterm $iterms {
    set pin [get_pins -quiet [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    if {![llength $pin]} continue
    set vertex [lindex [$pin vertices] 0]
    set paths [$vertex path_iterator rise max]
    while {[$paths has_next]} {
      set path [$paths next]
      if {[regexp {\^ \(clock} [$path tag]]} {
        set total [expr {$total + 1e9 * [$path arrival]}]
        incr count
        break
      }
    }
    $paths finish
  }
  return [expr {$total / $count}]
}

# Core flops are the edge-triggered flops outside the two muxes' trees
set others {}
foreach domain {usb spi} {
  foreach iterm $members($domain) {
    dict set others $iterm 1
  }
}
set core_members {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
  if {[[$inst getMaster] isBlock]} continue
  set iterm [$inst findITerm [get_property $pin lib_pin_name]]
  if {![dict exists $others $iterm]} {
    lappend core_members $iterm
  }
}

# ------------------------------------------------------------------
# Test input delay chains
# ------------------------------------------------------------------
# The spi tree is far shorter than the core tree, so in the test modes
# its flops would be clocked early. A chain of buffers at each mux's
# test input brings the domain's mean arrival in capture at slow to the
# core mean. The functional input is not touched.

# A domain that comes out late is fed from the core_clk net one buffer
# nearer the pad, where the mux's test input hangs on the core_clk pad
# tree. In the eleventh pass the usb tree in capture ran 0.27 ns after
# the core tree here and 0.31 ns after it in the routed layout, from
# the usb mux's test input two buffers and 0.7 mm of wire below the
# core_clk pad.
proc raise_test_input {mux} {
  set test   [$mux findITerm A1]
  set driver [[$test getNet] getFirstOutput]
  if {$driver eq "NULL"} { return 0 }
  set inst [$driver getInst]
  if {![regexp {^sg13g2_buf_} [[$inst getMaster] getName]]} { return 0 }
  set upper [[$inst findITerm A] getNet]
  if {$upper eq "NULL"} { return 0 }
  # Only inside the tree: the upper net is driven by a buffer too, and
  # the buffer passed over keeps other loads
  set above [$upper getFirstOutput]
  if {$above eq "NULL" || ![regexp {^sg13g2_buf_} [[[$above getInst] getMaster] getName]]} { return 0 }
  if {[llength [[$test getNet] getITerms]] < 3} { return 0 }
  $test disconnect
  $test connect $upper
  return 1
}

set delay_master [$db findMaster sg13g2_buf_2]
set stage_delay  0.12
set delayed      0
set report [open $reports/balance.txt w]
for {set round 0} {$round < 3} {incr round} {
  set core_mean [mean_arrival $core_members]
  set line [format "round %d: core %.3f ns (%d flops)" $round $core_mean [llength $core_members]]
  set changed 0
  foreach domain {usb spi} {
    set mean [mean_arrival $members($domain)]
    append line [format ", %s %.3f ns (%d flops)" $domain $mean [llength $members($domain)]]
    set stages [expr {int(round(($core_mean - $mean) / $stage_delay))}]
    if {$stages <= -1 && [raise_test_input $mux($domain)]} {
      append line [format ", %s test input one buffer up" $domain]
      set changed 1
      continue
    }
    if {$stages < 1} continue
    set test   [$mux($domain) findITerm A1]
    set source [$test getNet]
    $test disconnect
    lassign [$mux($domain) getLocation] x y
    for {set stage 0} {$stage < $stages} {incr stage} {
      set buffer [odb::dbInst_create $block $delay_master clock_test_delay_$delayed]
      set output [odb::dbNet_create $block clock_test_delay_net_$delayed]
      $output setSigType CLOCK
      [$buffer findITerm A] connect $source
      [$buffer findITerm X] connect $output
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      set source $output
      incr delayed
    }
    $test connect $source
    append line [format ", %s test input +%d stages" $domain $stages]
    set changed 1
  }
  puts $report $line
  if {!$changed} break
  global_connect
  set_placement_padding -global -left 1 -right 1
  detailed_placement
  set_placement_padding -global -left 0 -right 0
  estimate_parasitics -placement
}
close $report
check_placement

write_db $build/4_1_balance.odb

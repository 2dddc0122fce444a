# ------------------------------------------------------------------
# eco_setup.tcl    Setup repair on the extracted layout, func at slow
# ------------------------------------------------------------------
# The last session of the ECO, after the hold sessions. The database
# comes from INPUT, the parasitics of the routed layout at slow from
# SPEF; the repaired database goes to OUTPUT, and the names of the nets
# that the route must take again to OUTPUT with .nets in place of .odb.
#
# repair_timing -setup works on the paths that miss at slow with their
# extracted parasitics. It may size cells up and insert buffers; it
# removes no buffer, swaps no pin and clones no gate. The ULPI input
# cone and every hold delay cell are kept as they are. Then each SRAM
# output whose extracted load is near its capacitance limit gets a
# buffer beside its pin. Resized cells
# and new cells are legalized among the other routed cells, which stay
# locked. Every net on a resized or moved cell, and every net whose
# pins changed, is listed for the ECO route.
#
# Reports are named TAG_*.txt, TAG being eco_setup_func_slow unless
# given. MARGIN, if given, is the setup margin in ns in place of the
# flow's. With GRT_INCREMENTAL=1 the session opens an incremental global
# route from the database's guides before the repair and closes it
# after legalization, which gives the changed nets new guides.

source flow/backend.tcl
source flow/hold_cells.tcl
set_thread_count $threads
set input  $::env(INPUT)
set output $::env(OUTPUT)
set spef   $::env(SPEF)
set tag    [expr {[info exists ::env(TAG)] ? $::env(TAG) : "eco_setup_func_slow"}]
if {[info exists ::env(MARGIN)]} {
  set setup_margin $::env(MARGIN)
}
set incremental [expr {[info exists ::env(GRT_INCREMENTAL)] && $::env(GRT_INCREMENTAL) eq "1"}]

read_views slow $input
set ::clock_tree_built 1
read_sdc constraints/func.sdc
source $platform/setRC.tcl
set_routing_layers -signal $signal_layers -clock $signal_layers
set_dont_use $dont_use

set block [ord::get_db_block]

set cone [ulpi_input_cone]
foreach name [dict keys [dict get $cone nets]] {
  set_dont_touch [get_nets $name]
}
foreach inst [$block getInsts] {
  if {[string match hold_delay_* [$inst getName]]} {
    set_dont_touch [get_cells [$inst getName]]
  }
}

# Pins of each signal net, and each cell's master and place
proc net_pins {} {
  set pins {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} continue
    set names {}
    foreach iterm [$net getITerms] {
      lappend names [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    dict set pins [$net getName] [lsort $names]
  }
  return $pins
}
proc cell_states {} {
  set states {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set states [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $states
}
set pins_before  [net_pins]
set cells_before [cell_states]

remove_fillers
estimate_parasitics -placement
read_spef $spef

file mkdir $reports
report_worst_slack -max -digits 3 > $reports/${tag}_before.txt
report_tns -digits 3 >> $reports/${tag}_before.txt
report_worst_slack -min -digits 3 >> $reports/${tag}_before.txt
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 \
  -digits 3 > $reports/${tag}_paths_before.txt

if {$incremental} {
  global_route -start_incremental
}
repair_timing -setup -setup_margin $setup_margin -max_utilization 90 \
  -skip_pin_swap -skip_gate_cloning -skip_buffer_removal -skip_size_down
if {[remove_buffer_chains 4] > 0} {
  repair_timing -setup -setup_margin $setup_margin -max_utilization 90 \
    -skip_pin_swap -skip_gate_cloning -skip_buffer_removal -skip_size_down -skip_buffering
}

# ------------------------------------------------------------------
# SRAM outputs over their capacitance limit
# ------------------------------------------------------------------
# Among the macros' pins, Liberty limits only the SRAMs' outputs (64 fF
# at slow). In the ninth pass three outputs of u_queue_a's descriptor
# SRAM drove 66 to 75 fF of routed wire, each to a repeater that the
# placement repair had put about 250 um from the SRAM. Each SRAM output
# whose extracted load is over 90% of its limit gets a buf_4 beside its
# pin, which takes over the routed net and its loads.

proc output_limits {lib} {
  set file [open $lib]
  set text [read $file]
  close $file
  set limits {}
  foreach {all bus limit} [regexp -all -inline \
      {bus\s*\((\w+)\)\s*\{[^\}]*?direction\s*:\s*output\s*;[^\}]*?max_capacitance\s*:\s*([0-9.]+)} $text] {
    dict set limits $bus $limit
  }
  return $limits
}

set limit_share 0.9
set limits {}
foreach lib [corner_libs slow] {
  foreach macro $macros {
    if {[string match */${macro}_* $lib]} {
      dict set limits $macro [output_limits $lib]
    }
  }
}
set output_buffer [[ord::get_db] findMaster sg13g2_buf_4]
set output_buffers 0
set cap_report [open $reports/${tag}_sram_outputs.txt w]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![dict exists $limits $master]} continue
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    regexp {^(\w+)} [[$iterm getMTerm] getName] -> bus
    if {![dict exists $limits $master $bus]} continue
    set limit [dict get $limits $master $bus]
    set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
    set net [get_nets -of_objects $pin]
    with_output_to_variable text [list report_net -digits 5 [get_full_name $net]]
    if {![regexp {Total capacitance:\s*([0-9.]+)(?:-([0-9.]+))?} $text -> low high]} {
      error "no capacitance for [get_full_name $net]"
    }
    set load [expr {$high ne "" ? $high : $low}]
    if {$load <= $limit_share * $limit} continue
    set old [$iterm getNet]
    set new [odb::dbNet_create $block sram_output_net_$output_buffers]
    set buffer [odb::dbInst_create $block $output_buffer sram_output_buffer_$output_buffers]
    foreach load_iterm [$old getITerms] {
      if {$load_iterm eq $iterm} continue
      $load_iterm disconnect
      $load_iterm connect $new
    }
    [$buffer findITerm A] connect $old
    [$buffer findITerm X] connect $new
    # The output's routed guides lead to its former loads, not to the
    # buffer. Without them the ECO's route guides the net over the
    # bounding box of the pin and the buffer, as it does a new net.
    $old clearGuides
    # Beside the pin, on the macro's edge that carries it: the bottom edge
    # of an upright macro, the top edge of a mirrored one
    set box   [$iterm getBBox]
    set outer [$inst getBBox]
    set gap   [expr {5 * [$block getDbUnitsPerMicron]}]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    if {[$box yMin] + [$box yMax] > [$outer yMin] + [$outer yMax]} {
      set y [expr {[$outer yMax] + $gap}]
    } else {
      set y [expr {[$outer yMin] - $gap - [$output_buffer getHeight]}]
    }
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    incr output_buffers
    puts $cap_report [format "%s/%s: %.1f fF against %.1f fF, buf_4 %s" [$inst getName] \
      [[$iterm getMTerm] getName] [expr {1e3 * $load}] [expr {1e3 * $limit}] [$buffer getName]]
  }
}
puts $cap_report "$output_buffers SRAM outputs buffered"
close $cap_report
global_connect

# ------------------------------------------------------------------
# Drivers over their slew or capacitance limit
# ------------------------------------------------------------------
# The tenth pass's sign-off found, besides the pads, one buf_1 driving
# 301.4 fF against its 300 fF and a descriptor SRAM input at 0.627 ns of
# slew against 0.595 ns, both at slow on the extracted layout. Each
# driver of a pin over its Liberty slew or capacitance limit here is
# sized up one step in its family. Pads are left as they are (the
# board's load on their outside pins is over the pads' own limits, and
# sign-off holds it to their tables' range instead), and so are the
# dont_touch cells; repair_design is not used, because the timer counts
# antenna diodes as fanout.

proc limit_violators {} {
  with_output_to_variable text {report_check_types -max_slew -max_capacitance -violators -digits 4}
  set pins {}
  foreach line [split $text "\n"] {
    if {[regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+ \(VIOLATED\)$} $line -> pin]} {
      dict set pins $pin 1
    }
  }
  return [dict keys $pins]
}

proc larger_master {master} {
  global dont_use
  if {![regexp {^(sg13g2_\w+?)_(\d+)$} [$master getName] -> family size]} {
    return ""
  }
  set best ""
  set best_size 0
  foreach lib [[ord::get_db] getLibs] {
    foreach candidate [$lib getMasters] {
      if {![regexp "^${family}_(\\d+)\$" [$candidate getName] -> other]} continue
      if {$other <= $size || ($best ne "" && $other >= $best_size)} continue
      set banned 0
      foreach pattern $dont_use {
        if {[string match $pattern [$candidate getName]]} { set banned 1 }
      }
      if {$banned} continue
      set best $candidate
      set best_size $other
    }
  }
  return $best
}

set sized_report [open $reports/${tag}_limits.txt w]
set sized 0
foreach name [limit_violators] {
  if {![regexp {^(.*)/([^/]+)$} $name -> inst_name pin_name]} continue
  # The timer prints bus bits plain, the database keeps them escaped
  # (done\[22\]_reg), which the eleventh pass's ECO missed.
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} {
    set inst [$block findInst [string map {[ \\[ ] \\]} $inst_name]]
  }
  if {$inst eq "NULL"} {
    puts $sized_report "$name: not a cell pin, left"
    continue
  }
  set iterm [$inst findITerm $pin_name]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
  set driver [expr {[$iterm isOutputSignal] ? $iterm : [[$iterm getNet] getFirstOutput]}]
  if {$driver eq "NULL"} continue
  set cell [$driver getInst]
  set master [$cell getMaster]
  if {[$master isPad] || [string match sg13g2_IOPad* [$master getName]]} {
    puts $sized_report "$name: pad, left"
    continue
  }
  if {[$cell isDoNotTouch]} {
    puts $sized_report "$name: driver [$cell getName] dont_touch, left"
    continue
  }
  set larger [larger_master $master]
  if {$larger eq ""} {
    puts $sized_report "$name: driver [$cell getName] [$master getName] has no larger size, left"
    continue
  }
  $cell swapMaster $larger
  incr sized
  puts $sized_report "$name: driver [$cell getName] [$master getName] to [$larger getName]"
}
puts $sized_report "$sized drivers sized up"
close $sized_report

# Resized and new cells are legalized, every other cell stays locked. As
# in the hold sessions, a cell may move far along its row but only ten
# rows up or down: an SRAM output buffer placed beside a pin that faces
# the full channel between the descriptor SRAMs otherwise goes across
# the SRAM, and its net to the loads in the channel has no legal route
# there on the vertical layers.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $cells_before $name] || [$inst isFixed]} continue
  if {[lindex [dict get $cells_before $name] 0] ne [[$inst getMaster] getName]} continue
  $inst setPlacementStatus LOCKED
  lappend locked $inst
}
detailed_placement -max_displacement {480 40}
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement
if {$incremental} {
  global_route -end_incremental
}

# ------------------------------------------------------------------
# Changed nets and reports
# ------------------------------------------------------------------

set changed {}
dict for {name names} [net_pins] {
  if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $names} {
    dict set changed $name 1
  }
}
set resized 0
set moved   0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $cells_before $name]} continue
  lassign [dict get $cells_before $name] master x y orient
  set state [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  if {$state eq [dict get $cells_before $name]} continue
  if {$master ne [lindex $state 0]} { incr resized } else { incr moved }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set changed [$net getName] 1
    }
  }
}
set file [open [file rootname $output].nets w]
puts $file [join [lsort [dict keys $changed]] "\n"]
close $file
puts "setup ECO: $resized cells resized, $moved moved, [dict size $changed] nets changed"

foreach name [dict keys $changed] {
  set net [get_nets -quiet $name]
  if {[llength $net]} {
    est::estimate_parasitic_net $net
  }
}
report_worst_slack -max -digits 3 > $reports/${tag}_after.txt
report_tns -digits 3 >> $reports/${tag}_after.txt
report_worst_slack -min -digits 3 >> $reports/${tag}_after.txt
report_design_area >> $reports/${tag}_after.txt
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 \
  -digits 3 > $reports/${tag}_paths.txt

write_db $output

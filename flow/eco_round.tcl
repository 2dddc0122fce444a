# ------------------------------------------------------------------
# eco_round.tcl    Setup sizing on the ECO's routed layout, func at slow
# ------------------------------------------------------------------
# The second setup round, after the ECO's route. The database comes
# from INPUT and the parasitics of its routed layout at slow from SPEF;
# the sized database goes to OUTPUT, and the names of the nets that the
# route must take again to OUTPUT with .nets in place of .odb. MARGIN
# is the setup margin in ns.
#
# OpenROAD's repair_timing stops on this database: at its first resize
# it crashes in the global router's net callback, and with an
# incremental global route opened first it stops with RSZ-0074, since
# the guides that the ECO's route made for its new nets are no routed
# trees. So the round sizes cells itself, with the timer alone. While
# an endpoint misses MARGIN, each cell that drives a pin of its worst
# path is tried one size up in its family; the size that gives the
# endpoint the most slack is kept, as long as the design's worst setup
# slack falls below neither where it was nor the margin. The wires keep their
# extracted parasitics while cells are tried. Hold delay cells, the
# clock tree, registers, pads, macros and every dont_touch cell are
# left as they are, and so is the ULPI input cone. An endpoint that no
# size helps is reported and left. Sized cells are legalized among the
# other cells, which stay locked, and every net on a sized or moved
# cell goes to the route. A larger size only makes a path faster, so
# hold can only lose; the round does not judge hold, and sign-off does.

source flow/backend.tcl
source flow/hold_cells.tcl
set_thread_count $threads
set input  $::env(INPUT)
set output $::env(OUTPUT)
set spef   $::env(SPEF)
set margin $::env(MARGIN)
set tag    round_setup_func_slow

read_views slow $input
set ::clock_tree_built 1
read_sdc constraints/func.sdc
source $platform/setRC.tcl
set_routing_layers -signal $signal_layers -clock $signal_layers
set_dont_use $dont_use

set block [ord::get_db_block]

set kept {}
set cone [ulpi_input_cone]
foreach name [dict keys [dict get $cone nets]] {
  set net [$block findNet $name]
  if {$net eq "NULL"} continue
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      dict set kept [[$iterm getInst] getName] 1
    }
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
  -digits 3 -fields {cap slew} > $reports/${tag}_paths_before.txt

# ------------------------------------------------------------------
# Sizes
# ------------------------------------------------------------------

# The next size up in a cell's family, or "" where there is none or the
# cell is not to be sized
proc larger_master {inst} {
  global dont_use kept
  set master [$inst getMaster]
  set name [$master getName]
  if {[$inst isDoNotTouch] || [$inst isFixed] || [dict exists $kept [$inst getName]]} { return "" }
  if {[$master isBlock] || [$master isPad]} { return "" }
  if {[regexp {^sg13g2_(dlygate|s?dfr|sdfbb|dl|s?lgcp|tie|antenna|fill|decap|sighold|IOPad)} $name]} { return "" }
  if {[string match hold* [$inst getName]] || [string match clk* [$inst getName]] \
        || [string match clock_* [$inst getName]]} { return "" }
  if {![regexp {^(sg13g2_\w+?)_(\d+)$} $name -> family size]} { return "" }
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

proc endpoint_slack {pin} {
  return [get_property [get_pins $pin] slack_max]
}
proc worst_setup {} {
  return [sta::worst_slack -max]
}
# Slack of each endpoint under the margin, worst first
proc endpoints_under {limit} {
  set list {}
  foreach path_end [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 -slack_max $limit] {
    lappend list [list [get_full_name [$path_end pin]] [expr {[$path_end slack] * 1e9}]]
  }
  return $list
}
# The cells that drive the data pins of an endpoint's worst path
proc path_drivers {endpoint} {
  set path_end [lindex [find_timing_paths -path_delay max -to [get_pins $endpoint] -group_path_count 1 -endpoint_path_count 1] 0]
  set cells {}
  set previous ""
  foreach pin [[$path_end path] pins] {
    set name [get_full_name $pin]
    # The path runs back from the endpoint; it leaves the data part at the
    # launching register's clock pin
    if {[get_property $pin direction] eq "output"} {
      regexp {^(.*)/[^/]+$} $name -> cell
      if {$cell ne $previous} { lappend cells $cell }
      set previous $cell
    }
    if {[get_property $pin is_register_clock]} break
  }
  return $cells
}

set sized_report [open $reports/${tag}_sizes.txt w]
puts $sized_report "Setup sizing at slow in func, margin $margin ns, on the extracted ECO layout"
set stuck {}
set sized 0
for {set step 0} {$step < 400} {incr step} {
  set target ""
  foreach entry [endpoints_under $margin] {
    lassign $entry endpoint slack
    if {![dict exists $stuck $endpoint]} {
      set target $endpoint
      break
    }
  }
  if {$target eq ""} break
  set floor [worst_setup]
  set best ""
  set best_slack $slack
  foreach name [path_drivers $target] {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
    }
    if {$inst eq "NULL"} continue
    set larger [larger_master $inst]
    if {$larger eq ""} continue
    set master [$inst getMaster]
    $inst swapMaster $larger
    set trial [endpoint_slack $target]
    set worst [worst_setup]
    $inst swapMaster $master
    if {$worst < min($floor, $margin) - 1e-4} continue
    if {$trial > $best_slack + 1e-3} {
      set best [list $inst $larger $master]
      set best_slack $trial
    }
  }
  if {$best eq ""} {
    dict set stuck $target 1
    puts $sized_report [format "%s: %.3f ns, no size helps, left" $target $slack]
    continue
  }
  lassign $best inst larger master
  $inst swapMaster $larger
  incr sized
  puts $sized_report [format "%s: %.3f to %.3f ns, %s %s to %s" $target $slack $best_slack \
    [$inst getName] [$master getName] [$larger getName]]
}
puts $sized_report "$sized cells sized up; worst setup slack [format %.3f [worst_setup]] ns on the extracted wires"
close $sized_report

# ------------------------------------------------------------------
# Legalization
# ------------------------------------------------------------------
# A sized cell may move far along its row but only ten rows up or down,
# as in the ECO's sessions, so that it stays on its side of an SRAM.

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
puts "setup round: $resized cells resized, $moved moved, [dict size $changed] nets changed"

report_worst_slack -max -digits 3 > $reports/${tag}_after.txt
report_tns -digits 3 >> $reports/${tag}_after.txt
report_worst_slack -min -digits 3 >> $reports/${tag}_after.txt
report_design_area >> $reports/${tag}_after.txt
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 \
  -digits 3 -fields {cap slew} > $reports/${tag}_paths.txt

write_db $output

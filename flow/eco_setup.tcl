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
# cone and every hold delay cell are kept as they are. Resized cells
# and new cells are legalized among the other routed cells, which stay
# locked. Every net on a resized or moved cell, and every net whose
# pins changed, is listed for the ECO route.

source flow/backend.tcl
source flow/hold_cells.tcl
set_thread_count $threads
set input  $::env(INPUT)
set output $::env(OUTPUT)
set spef   $::env(SPEF)
set tag    eco_setup_func_slow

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

repair_timing -setup -setup_margin $setup_margin -max_utilization 90 \
  -skip_pin_swap -skip_gate_cloning -skip_buffer_removal -skip_size_down

# Resized and new cells are legalized, every other cell stays locked
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $cells_before $name] || [$inst isFixed]} continue
  if {[lindex [dict get $cells_before $name] 0] ne [[$inst getMaster] getName]} continue
  $inst setPlacementStatus LOCKED
  lappend locked $inst
}
detailed_placement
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

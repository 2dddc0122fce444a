# ------------------------------------------------------------------
# eco_hold.tcl    Hold repair on the extracted layout, one mode a session
# ------------------------------------------------------------------
# The mode comes from MODE, the corner from CORNER, the database from
# INPUT, the parasitics of the routed layout at that corner from SPEF;
# the repaired database goes to OUTPUT, and the names of the nets whose
# pins it changed to OUTPUT with .nets in place of .odb. One corner a
# session, as sign-off judges, so that the forwarded ULPI clocks take
# that corner's latency.
#
# Every cell of the routed layout keeps its place and master. Hold
# delay goes in as new cells only, first by repair_timing -hold, which
# keeps setup, then by delay cells at the endpoints that it leaves (the
# scan inputs and ports, whose nets the ULPI input cone holds). The new
# cells are legalized among the locked routed cells. Nets that the
# repair changes get the calibrated placement estimate; all others keep
# their extracted parasitics.

source flow/backend.tcl
source flow/hold_cells.tcl
set_thread_count $threads
set mode   $::env(MODE)
set corner $::env(CORNER)
set input  $::env(INPUT)
set output $::env(OUTPUT)
set spef   $::env(SPEF)
set tag    eco_${mode}_${corner}

read_views $corner $input
set ::clock_tree_built 1
read_sdc constraints/$mode.sdc
source $platform/setRC.tcl
set_routing_layers -signal $signal_layers -clock $signal_layers
set_dont_use $dont_use

set block [ord::get_db_block]

# The ULPI input cone and the hold stages' delay cells are kept as they
# are.
set cone [ulpi_input_cone]
foreach name [dict keys [dict get $cone nets]] {
  set_dont_touch [get_nets $name]
}
set delay_cells 0
foreach inst [$block getInsts] {
  if {[string match hold_delay_* [$inst getName]]} {
    set_dont_touch [get_cells [$inst getName]]
    incr delay_cells
  }
}
puts "ULPI input cone: [dict size [dict get $cone nets]] nets; hold delay cells kept: $delay_cells"

# The pins of every signal net and the cells as routed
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
set pins_before [net_pins]
set routed {}
foreach inst [$block getInsts] {
  dict set routed [$inst getName] 1
}

# Placement estimate for what changes, extracted parasitics for the rest.
# The fill cells come out first: an edit after the estimate leaves it
# with nets to update, and repair then stops (EST-0104).
remove_fillers
estimate_parasitics -placement
read_spef $spef

file mkdir $reports
report_worst_slack -min -digits 3 > $reports/${tag}_before.txt
report_worst_slack -max -digits 3 >> $reports/${tag}_before.txt
report_tns -digits 3 >> $reports/${tag}_before.txt

# New cells are legalized with the routed cells locked. A cell may move
# far along its row but only ten rows up or down, so that one placed in
# a full channel between SRAMs stays in it rather than going across an
# SRAM, which no legal route crosses on the vertical layers.
proc legalize_new_cells {} {
  global routed
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[dict exists $routed [$inst getName]] && ![$inst isFixed]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement -max_displacement {480 40}
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}

# Placement estimate for the nets of the new cells
proc estimate_new_nets {} {
  global routed
  set nets {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[dict exists $routed [$inst getName]]} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
        dict set nets [$net getName] 1
      }
    }
  }
  foreach name [dict keys $nets] {
    est::estimate_parasitic_net [get_nets $name]
  }
}

repair_timing -hold -hold_margin $hold_margin -max_utilization 90 -skip_pin_swap
legalize_new_cells
estimate_new_nets

set cell_delay [dict get {fast 0.4 typ 0.55 slow 0.75} $corner]
set placed [hold_delay_cells $tag $cone $hold_margin $cell_delay {
  legalize_new_cells
  estimate_new_nets
}]
puts "hold delay cells at endpoints: $placed"
check_placement

# ------------------------------------------------------------------
# Changed nets and reports
# ------------------------------------------------------------------

set pins_after [net_pins]
set changed {}
dict for {name names} $pins_after {
  if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $names} {
    lappend changed $name
  }
}
set file [open [file rootname $output].nets w]
puts $file [join [lsort $changed] "\n"]
close $file
puts "nets changed: [llength $changed]"

report_worst_slack -min -digits 3 > $reports/${tag}_after.txt
report_worst_slack -max -digits 3 >> $reports/${tag}_after.txt
report_tns -digits 3 >> $reports/${tag}_after.txt
report_design_area >> $reports/${tag}_after.txt
report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 \
  -digits 3 > $reports/${tag}_paths.txt

write_db $output

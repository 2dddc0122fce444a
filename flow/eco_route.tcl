# ------------------------------------------------------------------
# eco_route.tcl    Route of the nets that the hold ECO changed
# ------------------------------------------------------------------
# The database comes from INPUT and the names of the changed nets from
# the files in NETS. The global router takes up only those nets, from
# the guides that the routed database keeps for all others, and the
# detailed router routes them again with every other wire in place.

source flow/backend.tcl
set_thread_count $route_threads
read_views slow $::env(INPUT)
set_routing_layers -signal $signal_layers -clock $signal_layers

set block [ord::get_db_block]

# The hold sessions' dont_touch marks would stop the pin reconnection
# below and the antenna diodes, and no timing repair follows.
foreach net [$block getNets] {
  $net setDoNotTouch 0
}
foreach inst [$block getInsts] {
  $inst setDoNotTouch 0
}

set changed {}
foreach path $::env(NETS) {
  set file [open $path]
  foreach name [split [string trim [read $file]] "\n"] {
    set net [$block findNet $name]
    if {$name ne "" && $net ne "NULL" && ![$net isSpecial]} {
      dict set changed $name 1
    }
  }
  close $file
}
puts "ECO route: [dict size $changed] changed nets"

# The global-route stage's layer adjustments
set route_adjustments {Metal2 0.35 Metal3 0.25 Metal4 0.1 Metal5 0.1}
dict for {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# The incremental router takes up the nets whose connections change
# while it is open, so each changed net has one pin connected again.
global_route -start_incremental
foreach name [dict keys $changed] {
  set net   [$block findNet $name]
  set iterm [lindex [$net getITerms] 0]
  if {$iterm eq ""} continue
  $iterm disconnect
  $iterm connect $net
}
global_route -end_incremental -congestion_report_file $reports/eco_congestion.rpt

set unrouted 0
foreach name [dict keys $changed] {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr unrouted
  }
}
puts "ECO route: wires taken off $unrouted nets"

filler_placement $fill_cells
global_connect
check_placement
detailed_route -output_drc $reports/eco_drc.rpt -droute_end_iter 64 -verbose 1

# Antenna rounds as after the first detailed route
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

write_db $::env(OUTPUT)

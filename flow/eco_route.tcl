# ------------------------------------------------------------------
# eco_route.tcl    Route of the nets that the hold ECO changed
# ------------------------------------------------------------------
# The database comes from INPUT and the names of the changed nets from
# the files in NETS. Their wires come off, and the detailed router
# routes them again, from the guides that the routed database keeps and
# from guides made here for the new nets, with every other wire in
# place. The stage fails if any signal net is left without a wire.

source flow/backend.tcl
set_thread_count $route_threads
# Reports are named TAG_drc.rpt and TAG_antennas*.txt, TAG being eco
# unless given
set tag [expr {[info exists ::env(TAG)] ? $::env(TAG) : "eco"}]
read_views slow $::env(INPUT)
set_routing_layers -signal $signal_layers -clock $signal_layers

set block [ord::get_db_block]
set tech  [ord::get_db_tech]

# The hold sessions' dont_touch marks would stop the antenna diodes,
# and no timing repair follows.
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

# ------------------------------------------------------------------
# Route guides for the new nets
# ------------------------------------------------------------------
# The changed nets that were routed before keep their guides. The nets
# that the hold sessions created have none, and an incremental global
# route opened in this session takes up no net ("rerouting 0 nets",
# seen on the eighth pass, whose sign-off then found 102 such nets
# open). Each signal net without a guide gets one over its pins' bounding
# box, widened by a global-route cell on each side, on Metal1 to Metal5.
# Most new nets join a delay cell to the pin it was placed beside, so
# their boxes are small. A port balance buffer or an SRAM output buffer
# can drive a net across an SRAM, which blocks Metal1 to Metal4, so
# Metal5 is in the guide too. With Metal1 to Metal4 only, the eleventh
# pass's ECO route left 64 shorts on Metal5 after 30 iterations.

set grid_x [[$block getGCellGrid] getGridX]
set gcell  [expr {[lindex $grid_x 1] - [lindex $grid_x 0]}]
set die    [$block getDieArea]
set guide_layers {}
foreach name {Metal1 Metal2 Metal3 Metal4 Metal5} {
  lappend guide_layers [$tech findLayer $name]
}
set guided 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [llength [$net getGuides]]} continue
  set boxes {}
  foreach iterm [$net getITerms] {
    lappend boxes [$iterm getBBox]
  }
  foreach bterm [$net getBTerms] {
    lappend boxes [$bterm getBBox]
  }
  if {[llength $boxes] < 2} continue
  set x0 [$die xMax]; set y0 [$die yMax]; set x1 [$die xMin]; set y1 [$die yMin]
  foreach box $boxes {
    set x0 [expr {min($x0, [$box xMin])}]
    set y0 [expr {min($y0, [$box yMin])}]
    set x1 [expr {max($x1, [$box xMax])}]
    set y1 [expr {max($y1, [$box yMax])}]
  }
  set x0 [expr {max([$die xMin], (int(floor(double($x0) / $gcell)) - 1) * $gcell)}]
  set y0 [expr {max([$die yMin], (int(floor(double($y0) / $gcell)) - 1) * $gcell)}]
  set x1 [expr {min([$die xMax], (int(ceil(double($x1) / $gcell)) + 1) * $gcell)}]
  set y1 [expr {min([$die yMax], (int(ceil(double($y1) / $gcell)) + 1) * $gcell)}]
  foreach layer $guide_layers {
    odb::dbGuide_create $net $layer $layer [odb::new_Rect $x0 $y0 $x1 $y1] 0
  }
  incr guided
}
puts "ECO route: guides made for $guided nets"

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
detailed_route -output_drc $reports/${tag}_drc.rpt -droute_end_iter 64 -verbose 1

# Antenna rounds as after the first detailed route
set refill 0
for {set round 0} {$round < 3} {incr round} {
  if {![check_antennas -report_file $reports/${tag}_antennas_$round.txt]} break
  remove_fillers
  set refill 1
  repair_antennas -iterations 5 -ratio_margin 10
  detailed_route -output_drc $reports/${tag}_drc_$round.rpt -droute_end_iter 64 -verbose 1
}
if {$refill} {
  filler_placement $fill_cells
  global_connect
  check_placement
}
check_antennas -report_file $reports/${tag}_antennas.txt

# Every signal net with two pins or more must have a wire
set open {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] ne "NULL"} continue
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] >= 2} {
    lappend open [$net getName]
  }
}
if {[llength $open]} {
  error "ECO route: [llength $open] nets without a wire: [lrange $open 0 9]"
}

write_db $::env(OUTPUT)

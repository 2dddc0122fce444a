# ------------------------------------------------------------------
# eco_guides.tcl    Changed nets whose guides miss a pin lose them
# ------------------------------------------------------------------
# The hold sessions split routed nets, and a new net can keep the part
# of the old guides around the load while its delay cell is legalized
# beyond a macro. The detailed router then stays inside guides that
# miss the cell, and crosses the macro on Metal4 into its supply pins.
# Each pin of a changed net that no guide of the net touches gets a
# guide on Metal1 to Metal5 over the box that joins it to the nearest
# guide, widened by a global-route cell, so that the router can reach
# it and cross a macro on Metal5.

read_db $::env(INPUT)
set block [ord::get_db_block]

set changed {}
foreach path $::env(NETS) {
  set file [open $path]
  foreach name [split [string trim [read $file]] "\n"] {
    set net [$block findNet $name]
    if {$name ne "" && $net ne "NULL" && ![$net isSpecial]} {
      dict set changed $name $net
    }
  }
  close $file
}

proc covered {box guides} {
  foreach guide $guides {
    set rect [$guide getBox]
    if {[$rect xMin] <= [$box xMax] && [$rect xMax] >= [$box xMin]
        && [$rect yMin] <= [$box yMax] && [$rect yMax] >= [$box yMin]} {
      return 1
    }
  }
  return 0
}

proc distance {box rect} {
  set dx [expr {max(0, max([$rect xMin] - [$box xMax], [$box xMin] - [$rect xMax]))}]
  set dy [expr {max(0, max([$rect yMin] - [$box yMax], [$box yMin] - [$rect yMax]))}]
  return [expr {$dx + $dy}]
}

set tech   [ord::get_db_tech]
set gcell  [expr {[lindex [[$block getGCellGrid] getGridX] 1] - [lindex [[$block getGCellGrid] getGridX] 0]}]
set die    [$block getDieArea]
set layers {}
foreach name {Metal1 Metal2 Metal3 Metal4 Metal5} {
  lappend layers [$tech findLayer $name]
}

set extended 0
set pins 0
set longest 0
dict for {name net} $changed {
  set guides [$net getGuides]
  if {![llength $guides]} continue
  set boxes {}
  foreach iterm [$net getITerms] {
    lappend boxes [$iterm getBBox]
  }
  foreach bterm [$net getBTerms] {
    lappend boxes [$bterm getBBox]
  }
  set added 0
  foreach box $boxes {
    if {[covered $box $guides]} continue
    set nearest ""
    foreach guide $guides {
      set rect [$guide getBox]
      if {$nearest eq "" || [distance $box $rect] < [distance $box $nearest]} {
        set nearest $rect
      }
    }
    set longest [expr {max($longest, [distance $box $nearest])}]
    set x0 [expr {max([$die xMin], min([$box xMin], [$nearest xMin]) - $gcell)}]
    set y0 [expr {max([$die yMin], min([$box yMin], [$nearest yMin]) - $gcell)}]
    set x1 [expr {min([$die xMax], max([$box xMax], [$nearest xMax]) + $gcell)}]
    set y1 [expr {min([$die yMax], max([$box yMax], [$nearest yMax]) + $gcell)}]
    foreach layer $layers {
      odb::dbGuide_create $net $layer $layer [odb::new_Rect $x0 $y0 $x1 $y1] 0
    }
    incr pins
    set added 1
  }
  incr extended $added
}
puts "ECO guides: $pins pins of $extended of [dict size $changed] changed nets outside their guides, the farthest [expr {$longest / 1000.0}] um away"

write_db $::env(OUTPUT)

# ------------------------------------------------------------------
# grid_shapes.tcl    Supply wires, vias and pins as text
# ------------------------------------------------------------------

source flow/backend.tcl

set database [expr {[info exists ::env(EM_DB)] ? $::env(EM_DB) : "build/flow/6_final.odb"}]
set output   [expr {[info exists ::env(EM_SHAPES)] ? $::env(EM_SHAPES) : "build/reports/em/grid_shapes.txt"}]
set rails    {VDD VSS}

if {![file readable $database]} {
  error "grid_shapes: no database at '$database'"
}
file delete $output
file mkdir [file dirname $output]

foreach lef [list $tech_lef $cell_lef $pad_lef $bond_lef] {
  read_lef $lef
}
foreach macro $macros {
  read_lef $kit/sg13g2_sram/lef/$macro.lef
}
read_db $database

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc microns {values} {
  global dbu
  set result {}
  foreach value $values {
    lappend result [format %.4f [expr {$value / double($dbu)}]]
  }
  return $result
}

proc corners {box} {
  microns [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# Cut layer and cut count of a via, from its definition
proc via_cuts {via} {
  set cut ""
  set count 0
  foreach box [$via getBoxes] {
    set layer [$box getTechLayer]
    if {$layer ne "NULL" && [$layer getType] eq "CUT"} {
      set cut [$layer getName]
      incr count
    }
  }
  return [list $cut $count]
}

# ------------------------------------------------------------------
# Shapes
# ------------------------------------------------------------------
# One line a shape, in um:
#   wire NET LAYER XMIN YMIN XMAX YMAX SHAPE
#   via  NET CUT BOTTOM TOP XMIN YMIN XMAX YMAX CUTS VIA
#   metal NET LAYER XMIN YMIN XMAX YMAX VIA
#   pin  NET LAYER XMIN YMIN XMAX YMAX OWNER
# A via's box is its whole extent, and each of its metal boxes follows
# it. Pins are the port pins and the supply pins of the cells and
# macros on the net.

set channel [open $output.part w]
set counts {}
foreach rail $rails {
  set net [$block findNet $rail]
  if {$net eq "NULL"} {
    close $channel
    error "grid_shapes: no net $rail"
  }

  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      if {[$box isVia]} {
        set via [$box getTechVia]
        if {$via eq "NULL"} {
          set via [$box getBlockVia]
        }
        lassign [via_cuts $via] cut count
        if {$cut eq "" || $count == 0} {
          close $channel
          error "grid_shapes: via [$via getName] of $rail has no cuts"
        }
        puts $channel [join [list via $rail $cut [[$via getBottomLayer] getName] [[$via getTopLayer] getName] \
          {*}[corners $box] $count [$via getName]]]
        dict incr counts "$rail via"
        lassign [$box getViaXY] x y
        foreach part [$via getBoxes] {
          set layer [$part getTechLayer]
          if {$layer eq "NULL" || [$layer getType] ne "ROUTING"} continue
          puts $channel [join [list metal $rail [$layer getName] {*}[microns [list \
            [expr {$x + [$part xMin]}] [expr {$y + [$part yMin]}] [expr {$x + [$part xMax]}] [expr {$y + [$part yMax]}]]] \
            [$via getName]]]
        }
      } else {
        puts $channel [join [list wire $rail [[$box getTechLayer] getName] {*}[corners $box] [$box getWireShapeType]]]
        dict incr counts "$rail wire"
      }
    }
  }

  foreach port [$net getBTerms] {
    foreach pin [$port getBPins] {
      foreach box [$pin getBoxes] {
        puts $channel [join [list pin $rail [[$box getTechLayer] getName] {*}[corners $box] port:[$port getName]]]
        dict incr counts "$rail pin"
      }
    }
  }

  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$inst isPlaced]} continue
    foreach geometry [$iterm getGeometries] {
      lassign $geometry layer rect
      if {[$layer getType] ne "ROUTING"} continue
      puts $channel [join [list pin $rail [$layer getName] {*}[corners $rect] [[$inst getMaster] getName]]]
      dict incr counts "$rail pin"
    }
  }
}
close $channel
file rename -force $output.part $output

dict for {kind count} $counts {
  puts [format "grid_shapes %-10s %7d" $kind $count]
}

# ------------------------------------------------------------------
# area_causes.tcl    Standard-cell area by cause and stage
# ------------------------------------------------------------------
# Reads the stage databases named in AREA_STAGES (label=file pairs) and
# prints the standard-cell area of each cause at each stage, fill and
# decap cells aside. A cause is told by the instance name that the
# stage which made the cell gives it. Cells of the placed netlist keep
# their names, so their growth after placement is counted as sizing.

set stages $::env(AREA_STAGES)
set output [expr {[info exists ::env(AREA_OUT)] ? $::env(AREA_OUT) : "build/reports/area_causes.txt"}]

set causes {
  "clock tree"            {^clkbuf|^clkload|^clock_(gate|split|group|fanout|sram|tap|slew)_}
  "early register delay"  {^clock_delay_}
  "port balance"          {^(clock|eco)_port_}
  "test clock delay"      {^clock_test_delay_}
  "hold cells"            {^hold}
  "antenna diodes"        {^ANTENNA}
  "design repair"         {^(place|fanout|wire|load_slew|max_cap|max_length)[0-9]}
  "timing repair"         {^(rebuffer|split|gate_clone)[0-9]}
  "SRAM output buffers"   {^sram_output_buffer_}
  "functional change"     {^eco_(cell|tie|open|fanout|drive)_}
  "revision ties"         {^u_registers\.u_revision\.}
  "spare cells"           {^spare_}
}

proc add {variable key value} {
  upvar $variable totals
  if {![dict exists $totals $key]} {
    dict set totals $key 0.0
  }
  dict set totals $key [expr {[dict get $totals $key] + $value}]
}

proc cause_of {name} {
  global causes
  foreach {cause pattern} $causes {
    if {[regexp $pattern $name]} {
      return $cause
    }
  }
  return ""
}

# ------------------------------------------------------------------
# Stages
# ------------------------------------------------------------------

set labels {}
set placed {}
set table {}
foreach stage $stages {
  lassign [split $stage =] label file
  if {![file exists $file]} {
    puts "FAIL  no database $file for stage $label"
    exit 1
  }
  lappend labels $label
  set db [odb::dbDatabase_create]
  odb::read_db $db $file
  set block [[$db getChip] getBlock]
  set totals {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![string match CORE* [$master getType]]} continue
    if {[regexp {^sg13g2_(fill|decap)} [$master getName]]} continue
    set area [expr {[$master getWidth] * double([$master getHeight]) / 1e6}]
    set name [$inst getName]
    set cause [cause_of $name]
    if {$cause eq "" && [llength $labels] == 1} {
      dict set placed $name $area
      set cause "placed netlist"
    } elseif {$cause eq "" && [dict exists $placed $name]} {
      add totals "placed netlist" [dict get $placed $name]
      set cause "sizing"
      set area [expr {$area - [dict get $placed $name]}]
    } elseif {$cause eq ""} {
      set cause "other"
    }
    add totals $cause $area
  }
  dict set table $label $totals
  odb::dbDatabase_destroy $db
}

# ------------------------------------------------------------------
# Table
# ------------------------------------------------------------------
set first [lindex $labels 0]
set rows [concat {"placed netlist"} [dict keys $causes] {sizing other}]
set channel [open $output w]
set header [format "%-22s" cause]
foreach label $labels {
  append header [format " %12s" $label]
}
append header [format " %12s %8s" growth "share"]
puts $channel $header

set last [lindex $labels end]
set total_first 0.0
set total_last 0.0
foreach label [list $first $last] {
  set sum 0.0
  dict for {cause area} [dict get $table $label] {
    set sum [expr {$sum + $area}]
  }
  if {$label eq $first} { set total_first $sum } else { set total_last $sum }
}
foreach row $rows {
  set line [format "%-22s" $row]
  foreach label $labels {
    set totals [dict get $table $label]
    set area [expr {[dict exists $totals $row] ? [dict get $totals $row] : 0.0}]
    append line [format " %12.0f" $area]
  }
  set start [expr {[dict exists $table $first $row] ? [dict get $table $first $row] : 0.0}]
  set end   [expr {[dict exists $table $last $row] ? [dict get $table $last $row] : 0.0}]
  append line [format " %12.0f %7.1f%%" [expr {$end - $start}] [expr {100.0 * ($end - $start) / $total_first}]]
  puts $channel $line
}
set line [format "%-22s" total]
foreach label $labels {
  set sum 0.0
  dict for {cause area} [dict get $table $label] {
    set sum [expr {$sum + $area}]
  }
  append line [format " %12.0f" $sum]
}
append line [format " %12.0f %7.1f%%" [expr {$total_last - $total_first}] [expr {100.0 * ($total_last - $total_first) / $total_first}]]
puts $channel $line
close $channel

set channel [open $output r]
puts [read $channel]
close $channel

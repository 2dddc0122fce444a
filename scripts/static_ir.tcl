# ------------------------------------------------------------------
# static_ir.tcl    Static drop of both rails fed at the bond pads
# ------------------------------------------------------------------

source flow/backend.tcl
set_thread_count $threads

set database [expr {[info exists ::env(IR_DB)] ? $::env(IR_DB) : ""}]
set mode     [expr {[info exists ::env(IR_MODE)] ? $::env(IR_MODE) : "func"}]
set vcd      [expr {[info exists ::env(IR_VCD)] ? $::env(IR_VCD) : ""}]
set scale    [expr {[info exists ::env(IR_SCALE)] ? $::env(IR_SCALE) : 1.25}]
set limit    [expr {[info exists ::env(IR_LIMIT_PCT)] ? $::env(IR_LIMIT_PCT) : 2.0}]
set output   [expr {[info exists ::env(IR_OUT)] ? $::env(IR_OUT) : "build/ir"}]
set currents [expr {[info exists ::env(IR_CURRENTS)] ? $::env(IR_CURRENTS) : 1}]
set supply   1.20

if {$database eq "" || ![file readable $database]} {
  error "static_ir: no database at '$database'"
}
if {$vcd ne "" && (![file isfile $vcd] || ![file readable $vcd])} {
  error "static_ir: no activity file at '$vcd'"
}
file mkdir $output

# ------------------------------------------------------------------
# Activity file
# ------------------------------------------------------------------
# The VCD scope is the one that holds scan_en and the most signals,
# which is the design under test in a testbench.

proc vcd_scope {file} {
  set channel [open $file r]
  set path {}
  set counts {}
  while {[gets $channel line] >= 0} {
    foreach {keyword kind name} [regexp -all -inline {\S+} $line] break
    switch -- $keyword {
      {$scope}   { lappend path $name; dict incr counts [join $path /] 0 }
      {$upscope} { set path [lrange $path 0 end-1] }
      {$var} {
        set scope [join $path /]
        dict incr counts $scope
        if {[lindex [regexp -all -inline {\S+} $line] 4] eq "scan_en"} {
          dict set holders $scope 1
        }
      }
      {$enddefinitions} break
    }
  }
  close $channel
  set best ""
  set most -1
  if {[info exists holders]} {
    foreach scope [dict keys $holders] {
      if {[dict get $counts $scope] > $most} {
        set best $scope
        set most [dict get $counts $scope]
      }
    }
  }
  return $best
}

if {$vcd ne ""} {
  set scope [vcd_scope $vcd]
  if {$scope eq ""} {
    error "static_ir: no scope with scan_en in $vcd"
  }
}

# ------------------------------------------------------------------
# Design at the typical corner
# ------------------------------------------------------------------

read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
read_liberty $kit/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib
foreach macro $macros {
  read_liberty $kit/sg13g2_sram/lib/${macro}_typ_1p20V_25C.lib
}
read_db $database
read_sdc constraints/$mode.sdc
source $platform/setRC.tcl
estimate_parasitics -placement

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ------------------------------------------------------------------
# Activity
# ------------------------------------------------------------------

# OpenSTA's VCD reader takes a token that starts with '#' as a time,
# also where it is the identifier of a vector or real after its value
# ("r10 #A#"), and stops on it (stoll). The simulator hands out such
# identifiers as the design's signal count moves; the tenth pass's scan
# shift VCD gave one to a testbench real. Such identifiers are renamed
# in a copy, which is then read.
proc vcd_without_hash_codes {file copy} {
  set channel [open $file r]
  set codes {}
  while {[gets $channel line] >= 0} {
    set words [regexp -all -inline {\S+} $line]
    if {[lindex $words 0] eq {$var}} {
      dict set codes [lindex $words 3] 1
    } elseif {[lindex $words 0] eq {$enddefinitions}} {
      break
    }
  }
  close $channel
  set renamed {}
  set next 0
  foreach code [dict keys $codes] {
    if {[string index $code 0] ne "#"} continue
    while {[dict exists $codes "~$next"]} { incr next }
    dict set renamed $code "~$next"
    incr next
  }
  if {![dict size $renamed]} {
    return $file
  }
  set input  [open $file r]
  set output [open $copy w]
  set header 1
  while {[gets $input line] >= 0} {
    if {$header} {
      set words [regexp -all -inline {\S+} $line]
      if {[lindex $words 0] eq {$var} && [dict exists $renamed [lindex $words 3]]} {
        set line [join [lreplace $words 3 3 [dict get $renamed [lindex $words 3]]] " "]
      } elseif {[lindex $words 0] eq {$enddefinitions}} {
        set header 0
      }
    } elseif {[regexp {^([bBrR]\S*) (\S+)$} $line -> value code]} {
      if {[dict exists $renamed $code]} {
        set line "$value [dict get $renamed $code]"
      }
    } elseif {[regexp {^([01xXzZ])(\S+)$} $line -> value code]} {
      if {[dict exists $renamed $code]} {
        set line "$value[dict get $renamed $code]"
      }
    }
    puts $output $line
  }
  close $input
  close $output
  puts "activity: [dict size $renamed] VCD identifiers starting with '#' renamed in $copy"
  return $copy
}

if {$vcd ne ""} {
  read_vcd -scope $scope [vcd_without_hash_codes $vcd $output/activity.vcd]
  set activity "$vcd, scope $scope"
} else {
  set activity "OpenSTA default, 0.1 transitions a clock period at the inputs, propagated"
}

# ------------------------------------------------------------------
# Instance power
# ------------------------------------------------------------------
# The solver takes each pad's Liberty power, which mixes its core and
# I/O supplies, and adds any power set by set_pdnsim_inst_power to the
# power that it finds itself. Each pad is therefore given minus its own
# power, so that its current is zero.

set scene [sta::cmd_scene]
set core_power 0.0
set pad_power  0.0
set powers {}
foreach cell [get_cells *] {
  set inst [sta::sta_to_db_inst $cell]
  set power [lindex [sta::instance_power $cell $scene] end]
  if {[string match PAD* [[$inst getMaster] getType]]} {
    set pad_power [expr {$pad_power + $power}]
    set_pdnsim_inst_power -inst [$inst getName] -power [expr {-$power}]
  } else {
    set core_power [expr {$core_power + $power}]
    lappend powers [$inst getName] $power
  }
}
if {!([string is double -strict $core_power] && $core_power > 0.0 && $core_power < 100.0)} {
  error "static_ir: core power of $core_power W cannot be solved"
}

# ------------------------------------------------------------------
# Sources at the bond pads
# ------------------------------------------------------------------

set sources {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "bondpad_70x70"} continue
  set net [[$inst findITerm pad] getNet]
  if {$net eq "NULL" || [$net getName] ni {VDD VSS}} continue
  set box [$inst getBBox]
  dict lappend sources [$net getName] [list \
    [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
    [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}] \
    [expr {([$box xMax] - [$box xMin]) / double($dbu)}]]
}

# The database carries the platform's layer resistances, which are
# fitted for signal wires. The grid is solved with the kit's sheet and
# cut resistances from the technology LEF instead, set in kohm as the
# Liberty units are, once the power is known.
proc kit_resistances {lef} {
  set channel [open $lef r]
  set layer ""
  set found {}
  while {[gets $channel line] >= 0} {
    set words [regexp -all -inline {[^\s;]+} $line]
    switch -- [lindex $words 0] {
      LAYER {
        if {$layer eq "" && [llength $words] == 2} {
          set layer [lindex $words 1]
          set width ""
        }
      }
      END {
        if {[lindex $words 1] eq $layer} {
          set layer ""
        }
      }
      WIDTH {
        if {$layer ne "" && $width eq "" && [llength $words] == 2} {
          set width [lindex $words 1]
        }
      }
      RESISTANCE {
        if {$layer eq "" || [dict exists $found $layer]} continue
        if {[lindex $words 1] eq "RPERSQ" && $width ne ""} {
          dict set found $layer [list routing [expr {[lindex $words 2] / $width}]]
        } elseif {[string is double -strict [lindex $words 1]]} {
          dict set found $layer [list cut [lindex $words 1]]
        }
      }
    }
  }
  close $channel
  return $found
}

set tech [ord::get_db_tech]
dict for {name value} [kit_resistances $tech_lef] {
  lassign $value kind ohms
  set layer [$tech findLayer $name]
  if {$layer eq "NULL"} continue
  if {$kind eq "routing" && [$layer getRoutingLevel] > 0} {
    set_layer_rc -layer $name -resistance [expr {$ohms / 1000.0}]
  } elseif {$kind eq "cut" && [$layer getLowerLayer] ne "NULL" && [[$layer getLowerLayer] getRoutingLevel] > 0} {
    set_layer_rc -via $name -resistance [expr {$ohms / 1000.0}]
  }
}

set check_power 0.0
foreach cell [get_cells *] {
  if {![string match PAD* [[[sta::sta_to_db_inst $cell] getMaster] getType]]} {
    set check_power [expr {$check_power + [lindex [sta::instance_power $cell $scene] end]}]
  }
}
if {abs($check_power - $core_power) > 1e-3 * $core_power} {
  error "static_ir: core power moved from $core_power to $check_power W when the layer resistances were set"
}

set_pdnsim_net_voltage -net VDD -voltage $supply
set_pdnsim_net_voltage -net VSS -voltage 0.0

# Worst and mean drop of a rail, in volts, from the solver's voltage file
proc worst_drop {file rail} {
  global supply
  set channel [open $file r]
  gets $channel
  set worst 0.0
  set sum   0.0
  set count 0
  while {[gets $channel line] >= 0} {
    set fields [split $line ,]
    set volts [lindex $fields end]
    set drop [expr {$rail eq "VDD" ? $supply - $volts : $volts}]
    set sum [expr {$sum + $drop}]
    incr count
    if {$drop > $worst} {
      set worst $drop
      set place $fields
    }
  }
  close $channel
  if {$count == 0} {
    error "static_ir: $file holds no voltages"
  }
  return [list $worst [lindex $place 0] [lindex $place 3] [lindex $place 4] [expr {$sum / $count}]]
}

proc solve {rail stem} {
  global output sources supply
  if {![dict exists $sources $rail]} {
    error "static_ir: $rail has no bond pad"
  }
  set file [open $output/$rail.vsrc w]
  foreach source [dict get $sources $rail] {
    lassign $source x y size
    puts $file [format "%.3f,%.3f,%.3f,%.2f" $x $y $size [expr {$rail eq "VDD" ? $supply : 0.0}]]
  }
  close $file

  # Segment currents at the load only, since the scaled solve's are
  # the same times the scale
  set options {}
  if {$stem eq "load" && $::currents} {
    set options [list -enable_em -em_outfile $output/$rail.$stem.current.csv]
  }
  analyze_power_grid -net $rail -vsrc $output/$rail.vsrc -voltage_file $output/$rail.$stem.csv {*}$options
  return [worst_drop $output/$rail.$stem.csv $rail]
}

# ------------------------------------------------------------------
# Drop at the load and at the scaled load
# ------------------------------------------------------------------
# Each instance is given the scale less one times its own power.

set drops {}
foreach rail {VDD VSS} {
  dict set drops $rail load [solve $rail load]
}
foreach {name power} $powers {
  set_pdnsim_inst_power -inst $name -power [expr {($scale - 1.0) * $power}]
}
foreach rail {VDD VSS} {
  dict set drops $rail scaled [solve $rail scaled]
}

puts ""
puts [format "mode %s, activity %s" $mode $activity]
puts [format "core power %.2f mW at %.2f V, pads' %.2f mW left out, load scaled by %.2f" \
  [expr {1000 * $core_power}] $supply [expr {1000 * $pad_power}] $scale]
puts [format "sources VDD %d bond pads, VSS %d bond pads" \
  [llength [dict get $sources VDD]] [llength [dict get $sources VSS]]]
set failures 0
foreach rail {VDD VSS} {
  set load   [lindex [dict get $drops $rail load] 0]
  lassign [dict get $drops $rail scaled] scaled where x y mean
  set share  [expr {100.0 * $scaled / $supply}]
  set ratio  [expr {$load > 0 ? $scaled / $load : 0.0}]
  set linear [expr {abs($ratio - $scale) <= 0.01 * $scale}]
  set ok     [expr {$linear && $share <= $limit}]
  if {!$ok} {
    incr failures
  }
  puts [format "%-4s %-3s drop %6.2f mV at load, %6.2f mV at %.2f x (%.3f %% of %.2f V, limit %.1f %%), mean %.2f mV, ratio %.3f, worst at %s (%s, %s)" \
    [expr {$ok ? "PASS" : "FAIL"}] $rail [expr {1000 * $load}] [expr {1000 * $scaled}] $scale \
    $share $supply $limit [expr {1000 * $mean}] $ratio $where $x $y]
}
if {$failures} {
  error "static_ir: $failures rails fail"
}

# ------------------------------------------------------------------
# port_balance.tcl    Port registers of each clock near their mean
# ------------------------------------------------------------------
# Sourced by cts.tcl once the tree is built and the early registers are
# delayed, with func.sdc read and the placement parasitics estimated.
#
# Sign-off holds the registers on port paths within 3% of the period of
# their mean arrival at every corner: 0.5 ns for usb_clk in func and
# mbist, 0.6 ns for core_clk in capture. In the ninth pass the tree put
# u_link_d's port registers on leaves of a deep branch of their group's
# tree, 0.33 to 0.46 ns after the mean of the usb port registers at
# this stage and 0.52 ns after it at sign-off; in capture the same
# registers came 0.64 ns after the mean of the core_clk port registers.
#
# A register is a port register when a timed path runs from an input
# (other than a clock) to its data pin, or from it to an output. Late
# port registers are re-driven: those of one leaf move to a buf_8 of
# their own beside the driver of the nearest net up their branch
# (through buffers only, so that no clock gate is passed) that arrives
# early enough and drives fewer than the kit's fanout limit of 8. A
# chain of buf_2 stages in front of the buf_8 then brings them to the
# mean of the other port registers. Early port registers move behind a
# chain alone, fed from their own leaf.

# The ECO stage sources this file too, on the extracted routed layout,
# with its own window, clocks, report, cell prefix and refresh.
foreach {name value} [list port_window 0.15 port_lead 0.15 port_stage_delay 0.12 \
                        port_clocks {usb_clk core_clk} port_prefix clock_port_ \
                        port_report_file $reports/cts_ports.txt port_corner slow port_early 1] {
  if {![info exists $name]} {
    set $name $value
  }
}
if {[info procs port_refresh] eq ""} {
  proc port_refresh {} {
    global_connect
    detailed_placement
    estimate_parasitics -placement
  }
}
set port_report [open $port_report_file w]

# Instances of the port registers, with the clock ports left out. Every
# path to an output counts, not only the worst: a ULPI data output is
# driven from nxt_q, data_taken_q and data_hold_q through a mux. A path
# through an asynchronous set or reset pin is not a port path.
proc port_registers {} {
  set inputs {}
  foreach port [all_inputs] {
    if {[get_name $port] ni {core_clk usb_clk spi_sclk}} {
      lappend inputs $port
    }
  }
  set found {}
  foreach end [find_timing_paths -from $inputs -path_delay max \
                 -group_path_count 100000 -endpoint_path_count 1] {
    set pin [$end pin]
    if {[$pin is_top_level_port] || [$end check_role] ne "setup"} continue
    dict set found [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getName] 1
  }
  foreach end [find_timing_paths -to [all_outputs] -path_delay max -unique_paths_to_endpoint \
                 -group_path_count 100000 -endpoint_path_count 100] {
    # The path's pins run from its end back through the launching
    # register to the clock's source: the first clock pin is the
    # register's.
    set start ""
    set asynchronous 0
    foreach pin [[$end path] pins] {
      if {[$pin is_top_level_port]} continue
      set name [get_property $pin lib_pin_name]
      if {$name in {RESET_B SET_B}} {
        set asynchronous 1
      }
      if {$name eq "CLK"} {
        set start $pin
        break
      }
    }
    if {$asynchronous || $start eq ""} continue
    set pin $start
    dict set found [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getName] 1
  }
  return [dict keys $found]
}

# Rising arrival of a clock at a pin at the slow corner, in ns
proc clock_arrival {pin clock} {
  set vertex [lindex [$pin vertices] 0]
  set paths [$vertex path_iterator rise max]
  set time ""
  while {[$paths has_next]} {
    set path [$paths next]
    if {[regexp {^\S+ (\S+) \S+ (\S+) \^ \(clock} [$path tag] -> corner name]
        && $corner eq $::port_corner && $name eq $clock} {
      set time [expr {1e9 * [$path arrival]}]
    }
  }
  $paths finish
  return $time
}

# Port registers of a clock: a dict of clock iterm to arrival
proc port_arrivals {names clock} {
  sta::worst_slack_cmd max
  set wanted {}
  foreach name $names {
    dict set wanted $name 1
  }
  set found {}
  foreach pin [all_registers -edge_triggered -clock_pins] {
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    if {![dict exists $wanted [$inst getName]] || [[$inst getMaster] isBlock]} continue
    set time [clock_arrival $pin $clock]
    if {$time ne ""} {
      dict set found [$inst findITerm [get_property $pin lib_pin_name]] $time
    }
  }
  return $found
}

# The nearest net up a leaf's branch, through buffers only, whose
# driver's output arrives by the given time and which has room for a
# load under the fanout limit
proc early_source {net clock by} {
  global cluster_size
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { return "" }
    set inst [$driver getInst]
    if {![regexp {^sg13g2_buf_} [[$inst getMaster] getName]]} { return "" }
    set input [[$inst findITerm A] getNet]
    if {$input eq "NULL"} { return "" }
    set upper [$input getFirstOutput]
    if {$upper eq "NULL"} { return "" }
    set pin  [get_pins -quiet [string map {[ \\[ ] \\]} [[$upper getInst] getName]]/[[$upper getMTerm] getName]]
    set time [expr {[llength $pin] ? [clock_arrival $pin $clock] : ""}]
    set loads [llength [lsearch -all -inline -not [lmap i [$input getITerms] {$i isOutputSignal}] 1]]
    if {$time ne "" && $time <= $by && $loads < $cluster_size} {
      return [list $input $time]
    }
    set net $input
  }
}

# A chain of buf_2 stages from a source net, ending at the given point;
# returns the chain's output net
proc delay_chain {source stages x y} {
  global block db port_delayed port_prefix
  set master [$db findMaster sg13g2_buf_2]
  for {set stage 0} {$stage < $stages} {incr stage} {
    set buffer [odb::dbInst_create $block $master ${port_prefix}delay_$port_delayed]
    set output [odb::dbNet_create $block ${port_prefix}delay_net_$port_delayed]
    $output setSigType CLOCK
    [$buffer findITerm A] connect $source
    [$buffer findITerm X] connect $output
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set source $output
    incr port_delayed
  }
  return $source
}

proc centroid {iterms} {
  set x 0
  set y 0
  foreach iterm $iterms {
    lassign [[$iterm getInst] getLocation] px py
    set x [expr {$x + $px}]
    set y [expr {$y + $py}]
  }
  list [expr {$x / [llength $iterms]}] [expr {$y / [llength $iterms]}]
}

set port_names   [port_registers]
set port_delayed 0
set port_drivers 0
set port_master  [$db findMaster sg13g2_buf_8]
puts $port_report "[llength $port_names] port registers"

foreach clock $port_clocks {
  set moved {}
  for {set round 0} {$round < 3} {incr round} {
    set arrivals [port_arrivals $port_names $clock]
    if {![dict size $arrivals]} break
    set values [dict values $arrivals]
    set mean [expr {[::tcl::mathop::+ {*}$values] / [llength $values]}]
    set late  {}
    set early {}
    set rest  {}
    dict for {iterm time} $arrivals {
      if {$time > $mean + $port_window} {
        dict lappend late [[$iterm getNet] getName] [list $iterm $time]
      } elseif {$port_early && $time < $mean - $port_window} {
        dict lappend early [[$iterm getNet] getName] [list $iterm $time]
      } else {
        lappend rest $time
      }
    }
    puts $port_report [format "%s round %d: %d port registers, mean %.3f ns, earliest %.3f ns, latest %.3f ns" \
      $clock $round [llength $values] $mean [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
    if {![dict size $late] && ![dict size $early]} break
    # The others' mean is the target; with none inside the window, the mean
    set target [expr {[llength $rest] ? [::tcl::mathop::+ {*}$rest] / [llength $rest] : $mean}]
    set changed 0

    dict for {name sinks} $late {
      set iterms [lmap sink $sinks {lindex $sink 0}]
      set latest [tcl::mathfunc::max {*}[lmap sink $sinks {lindex $sink 1}]]
      if {[dict exists $moved $name]} {
        puts $port_report [format "  %s: %d late, latest %.3f ns, already re-driven" $name [llength $iterms] $latest]
        continue
      }
      set found  [early_source [$block findNet $name] $clock [expr {$target - $port_lead}]]
      if {![llength $found]} {
        puts $port_report [format "  %s: %d late, latest %.3f ns, no earlier net with room" $name [llength $iterms] $latest]
        continue
      }
      # The buf_8 goes beside the source net's driver, so that the wire
      # to the registers hangs on the buf_8. At the registers' centroid
      # the tenth pass's routed wires loaded the shared tap net to 0.5 pF
      # and made its other leaves 0.4 ns late.
      #
      # A source net near the tree's root lies far from the registers. In
      # the eleventh pass two such buf_8 (sized up to buf_16 later) drove
      # their registers over wires of 1.0 to 1.3 mm, and the routed clock
      # slew at typical came to 177 ps against sign-off's 150 ps. Where
      # the registers' centroid lies more than the tree's buffer distance
      # from the source driver, a second buf_8 at the centroid drives
      # them, and the long wire carries one input pin. The extra stage
      # is allowed for by asking the source to arrive one stage earlier
      # where such a net exists.
      lassign $found source time
      lassign [[[$source getFirstOutput] getInst] getLocation] x y
      lassign [centroid $iterms] centre_x centre_y
      set distance [expr {(abs($centre_x - $x) + abs($centre_y - $y)) / double($dbu)}]
      set repeated [expr {$distance > $buffer_distance}]
      if {$repeated} {
        set earlier [early_source [$block findNet $name] $clock [expr {$target - $port_lead - $port_stage_delay}]]
        if {[llength $earlier]} {
          lassign $earlier source time
          lassign [[[$source getFirstOutput] getInst] getLocation] x y
          set distance [expr {(abs($centre_x - $x) + abs($centre_y - $y)) / double($dbu)}]
        }
      }
      set buffer [odb::dbInst_create $block $port_master ${port_prefix}buffer_$port_drivers]
      set output [odb::dbNet_create $block ${port_prefix}net_$port_drivers]
      $output setSigType CLOCK
      [$buffer findITerm A] connect $source
      [$buffer findITerm X] connect $output
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      set sink_net $output
      if {$repeated} {
        set far    [odb::dbInst_create $block $port_master ${port_prefix}far_buffer_$port_drivers]
        set output [odb::dbNet_create $block ${port_prefix}far_net_$port_drivers]
        $output setSigType CLOCK
        [$far findITerm A] connect $sink_net
        [$far findITerm X] connect $output
        $far setLocation $centre_x $centre_y
        $far setPlacementStatus PLACED
      }
      foreach iterm $iterms {
        $iterm disconnect
        $iterm connect $output
      }
      # A chain added later goes in front of the buffer at the source
      dict set moved [$output getName] $buffer
      incr port_drivers
      set changed 1
      puts $port_report [format "  %s: %d late, latest %.3f ns, moved to %s from %s (%.3f ns)%s" \
        $name [llength $iterms] $latest [$buffer getName] [$source getName] $time \
        [expr {$repeated ? [format ", %.0f um away, second buf_8 at the registers" $distance] : ""}]]
    }

    dict for {name sinks} $early {
      set iterms [lmap sink $sinks {lindex $sink 0}]
      set latest [tcl::mathfunc::max {*}[lmap sink $sinks {lindex $sink 1}]]
      set stages [expr {int(round(($target - $latest) / $port_stage_delay))}]
      if {$stages < 1} continue
      if {[dict exists $moved $name]} {
        # A re-driven group that came out early: the chain goes in
        # front of its buf_8
        set buffer [dict get $moved $name]
        set input  [$buffer findITerm A]
        set source [$input getNet]
        lassign [$buffer getLocation] x y
        $input disconnect
        $input connect [delay_chain $source $stages $x $y]
      } else {
        lassign [centroid $iterms] x y
        set output [delay_chain [$block findNet $name] $stages $x $y]
        foreach iterm $iterms {
          $iterm disconnect
          $iterm connect $output
        }
      }
      set changed 1
      puts $port_report [format "  %s: %d early, latest %.3f ns, %d stages" $name [llength $iterms] $latest $stages]
    }
    if {!$changed} break
    port_refresh
  }
}
close $port_report

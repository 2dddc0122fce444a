# ------------------------------------------------------------------
# hold.tcl    Hold repair in one test mode after the clock tree
# ------------------------------------------------------------------
# The mode comes from MODE and the corner from CORNER. Each is read in a
# session of its own, because the modes' case analysis and clocks differ
# and two corners in one session mix the forwarded clocks' latencies.
# Only hold is repaired here: setup is the functional mode's and is
# repaired again at global route.

source flow/backend.tcl
set_thread_count $threads
set mode     $::env(MODE)
set input    $::env(INPUT)
set output   $::env(OUTPUT)

set corner   [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "fast"}]

# Hold alone, at one corner alone, so that generated and forwarded
# clocks take that corner's latency.
read_views $corner $input
set ::clock_tree_built 1
read_sdc constraints/$mode.sdc

# Outputs to the forwarded ULPI clocks are repaired here with 0.25 ns
# of hold margin over the constraint's uncertainty. In the sixth pass,
# repaired with the common margin at placement, 13 of the 28 ULPI data
# outputs came to -0.152 ns at the fast corner once routed, since the
# clock's branch to its pad and the data's last stage changed by up
# to 0.19 ns, while the same outputs kept over 2 ns of setup at slow.
# The raised uncertainty is this session's only: the committed SDC is
# unchanged.
set forwarded_hold_margin 0.25
foreach clock [get_clocks -quiet {ulpi_a_clk ulpi_b_clk ulpi_d_clk}] {
  set_clock_uncertainty -hold [expr {0.05 + $forwarded_hold_margin}] $clock
}

# ------------------------------------------------------------------
# ULPI input cone
# ------------------------------------------------------------------
# The nets from the ULPI input pads through logic to the first
# registers and pads carry the round trip and the raw dir and nxt, so
# repair never delays them. Capture delay goes on the capture muxes'
# test inputs, and other delay where a path enters the cone.

set block      [ord::get_db_block]
set cone_nets  {}
set cone_insts {}
set nets {}
foreach port [get_ports {ulpi_*_data* ulpi_*_dir ulpi_*_nxt}] {
  lappend nets [[[pad_inst [get_full_name $port]] findITerm p2c] getNet]
}
while {[llength $nets]} {
  set net  [lindex $nets 0]
  set nets [lrange $nets 1 end]
  if {[dict exists $cone_nets [$net getName]]} continue
  dict set cone_nets [$net getName] 1
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst   [$iterm getInst]
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isSequential] || [string match sg13g2_IOPad* [$master getName]]} continue
    dict set cone_insts [$inst getName] 1
    foreach driven [$inst getITerms] {
      if {[$driven isOutputSignal] && [$driven getNet] ne "NULL"} {
        lappend nets [$driven getNet]
      }
    }
  }
}
foreach name [dict keys $cone_nets] {
  set_dont_touch [get_nets $name]
}
puts "ULPI input cone: [dict size $cone_nets] nets, [dict size $cone_insts] cells"

source $platform/setRC.tcl
set_routing_layers -signal $signal_layers -clock $signal_layers
set_dont_use $dont_use
estimate_parasitics -placement

report_worst_slack -min -digits 3 > $reports/hold_${mode}_${corner}_before.txt
repair_timing -hold -hold_margin $hold_margin -max_utilization 80
detailed_placement
estimate_parasitics -placement

# ------------------------------------------------------------------
# Delay cells at the endpoints left
# ------------------------------------------------------------------
# repair_timing leaves paths into ports alone, because the port nets
# are not to be touched, and gave up on some scan-in paths. A delay
# cell goes in front of each endpoint pin still short of hold, or of
# the pad pins on the path where the endpoint is a port. On a path
# through a capture mux it goes on the mux's test input, and on a path
# into the ULPI input cone where the path enters it, so that the ULPI
# round trip keeps its time.

set db         [ord::get_db]
set block      [ord::get_db_block]
set delay_cell [$db findMaster sg13g2_dlygate4sd3_1]
set delayed    0

# A miss takes a chain sized from its slack, with each cell counted a
# little slower than it is, so that a chain never overshoots by much.
set cell_delay [dict get {fast 0.4 slow 0.75} $corner]
set chain_max  12
for {set round 0} {$round < 6} {incr round} {
  set loads {}
  set endpoints {}
  set raw_misses 0
  foreach path_end [find_timing_paths -path_delay min -group_path_count 2000 \
                      -endpoint_path_count 1 -slack_max 0.0] {
    lappend endpoints [list [get_property $path_end endpoint] [get_property $path_end slack] [[$path_end path] pins]]
  }
  foreach endpoint $endpoints {
    lassign $endpoint pin slack path_pins
    set cells [expr {min($chain_max, max(1, int(ceil(($hold_margin - $slack) / $cell_delay))))}]

    # A capture mux's test input on the path takes the delay
    set target {}
    foreach path_pin $path_pins {
      if {[get_property $path_pin is_port]} continue
      set cell [[sta::sta_to_db_inst [get_cells -of_objects $path_pin]] getName]
      if {[string match *capture.u_cell $cell] && [get_property $path_pin lib_pin_name] eq "A1"} {
        set target [list $cell A1]
        break
      }
    }

    # Else the first pin where the path enters the cone, unless the
    # path starts in it
    set raw 0
    if {![llength $target]} {
      foreach path_pin [lreverse $path_pins] {
        if {[get_property $path_pin direction] ne "input" || [get_property $path_pin is_port]} continue
        set cell [[sta::sta_to_db_inst [get_cells -of_objects $path_pin]] getName]
        if {![dict exists $cone_insts $cell]} continue
        set net [[[[$block findInst $cell] findITerm [get_property $path_pin lib_pin_name]] getNet] getName]
        if {[dict exists $cone_nets $net]} {
          set raw 1
        } else {
          set target [list $cell [get_property $path_pin lib_pin_name]]
        }
        break
      }
    }
    # A scan-in path leaves the cone for an SCD pin, which only the
    # shift uses, so its delay goes in front of that pin
    if {$raw && [get_property $pin lib_pin_name] eq "SCD"} {
      set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
      set target [list [$inst getName] SCD]
      set raw 0
    }
    if {$raw} {
      incr raw_misses
      continue
    }
    if {[llength $target]} {
      dict set loads $target $cells
    } elseif {[get_property $pin is_port]} {
      set pad [pad_inst [get_full_name $pin]]
      foreach iterm [$pad getITerms] {
        if {[$iterm getIoType] ne "INPUT" || [$iterm getSigType] ne "SIGNAL" || [$iterm getNet] eq "NULL"} continue
        set pad_pin [get_pins -quiet -of_objects [get_cells -quiet [$pad getName]] -filter "lib_pin_name == [[$iterm getMTerm] getName]"]
        if {[llength $pad_pin] && [get_property $pad_pin slack_min] < 0.0} {
          dict set loads [list [$pad getName] [[$iterm getMTerm] getName]] 1
        }
      }
    } else {
      set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
      dict set loads [list [$inst getName] [get_property $pin lib_pin_name]] $cells
    }
  }
  if {![dict size $loads]} {
    puts "hold delay cells, round $round: none placed, $raw_misses misses from a raw ULPI input"
    break
  }
  dict for {key cells} $loads {
    lassign $key name pin_name
    set inst  [$block findInst $name]
    set iterm [$inst findITerm $pin_name]
    for {set count 0} {$count < $cells} {incr count} {
      set net [$iterm getNet]
      if {$net eq "NULL"} break
      set cell [odb::dbInst_create $block $delay_cell hold_delay_${mode}_${corner}_${round}_$delayed]
      set wire [odb::dbNet_create $block hold_delay_net_${mode}_${corner}_${round}_$delayed]
      set kept [$net isDoNotTouch]
      $net setDoNotTouch 0
      [$cell findITerm A] connect $net
      [$cell findITerm X] connect $wire
      $iterm disconnect
      $iterm connect $wire
      $net setDoNotTouch $kept
      set anchor $inst
      set driver [$net getFirstOutput]
      if {[string match sg13g2_IOPad* [[$inst getMaster] getName]] && $driver ne "NULL"} {
        set anchor [$driver getInst]
      }
      lassign [$anchor getLocation] x y
      $cell setLocation $x $y
      $cell setPlacementStatus PLACED
      incr delayed
    }
  }
  puts "hold delay cells, round $round: [dict size $loads] places, $raw_misses misses from a raw ULPI input"
  global_connect
  detailed_placement
  estimate_parasitics -placement
}
check_placement
estimate_parasitics -placement
report_worst_slack -min -digits 3 > $reports/hold_${mode}_${corner}_after.txt
report_worst_slack -max -digits 3 >> $reports/hold_${mode}_${corner}_after.txt
report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 \
  -digits 3 > $reports/hold_${mode}_${corner}_paths.txt

write_db $output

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

# The ULPI input nets carry the round trip and the raw dir and nxt
# logic, so repair never delays them. Hold delay for capture goes on
# the capture muxes' test inputs, and for shift on the scan data pins.
foreach port [get_ports {ulpi_*_data* ulpi_*_dir ulpi_*_nxt}] {
  set pad [pad_inst [get_full_name $port]]
  set_dont_touch [get_nets -of_objects [get_pins [$pad getName]/p2c]]
}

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
# the pad pins on the path where the endpoint is a port. Behind a
# capture mux it goes on the mux's test-mode input, so that the ULPI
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
  foreach path_end [find_timing_paths -path_delay min -group_path_count 2000 \
                      -endpoint_path_count 1 -slack_max 0.0] {
    lappend endpoints [list [get_property $path_end endpoint] [get_property $path_end slack]]
  }
  foreach endpoint $endpoints {
    lassign $endpoint pin slack
    set cells [expr {min($chain_max, max(1, int(ceil(($hold_margin - $slack) / $cell_delay))))}]
    if {[get_property $pin is_port]} {
      set pad [pad_inst [get_full_name $pin]]
      foreach iterm [$pad getITerms] {
        if {[$iterm getIoType] ne "INPUT" || [$iterm getSigType] ne "SIGNAL" || [$iterm getNet] eq "NULL"} continue
        set pad_pin [get_pins -quiet -of_objects [get_cells -quiet [$pad getName]] -filter "lib_pin_name == [[$iterm getMTerm] getName]"]
        if {[llength $pad_pin] && [get_property $pad_pin slack_min] < 0.0} {
          dict set loads [list [$pad getName] [[$iterm getMTerm] getName]] 1
        }
      }
    } else {
      set inst   [sta::sta_to_db_inst [get_cells -of_objects $pin]]
      set driver [[[$inst findITerm [get_property $pin lib_pin_name]] getNet] getFirstOutput]
      if {$driver ne "NULL" && [string match *capture.u_cell [[$driver getInst] getName]]} {
        dict set loads [list [[$driver getInst] getName] A1] $cells
      } else {
        dict set loads [list [$inst getName] [get_property $pin lib_pin_name]] $cells
      }
    }
  }
  if {![dict size $loads]} break
  dict for {key cells} $loads {
    lassign $key name pin_name
    set inst  [$block findInst $name]
    set iterm [$inst findITerm $pin_name]
    for {set count 0} {$count < $cells} {incr count} {
      set net [$iterm getNet]
      if {$net eq "NULL"} break
      set cell [odb::dbInst_create $block $delay_cell hold_delay_${mode}_${corner}_${round}_$delayed]
      set wire [odb::dbNet_create $block hold_delay_net_${mode}_${corner}_${round}_$delayed]
      [$cell findITerm A] connect $net
      [$cell findITerm X] connect $wire
      $iterm disconnect
      $iterm connect $wire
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
  puts "hold delay cells, round $round: [dict size $loads]"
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

# ------------------------------------------------------------------
# hold_cells.tcl    ULPI input cone and hold delay cells at endpoints
# ------------------------------------------------------------------
# Procedures shared by the hold stages after the clock tree (hold.tcl)
# and the hold repair on the routed layout (eco_hold.tcl).

# The nets from the ULPI input pads through logic to the first
# registers and pads carry the round trip and the raw dir and nxt, so
# repair never delays them. Returns a dict with the cone's nets and
# cells, each a dict keyed by name.
proc ulpi_input_cone {} {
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
  return [dict create nets $cone_nets insts $cone_insts]
}

# Delay cells in front of each endpoint pin still short of hold, or of
# the pad pins on the path where the endpoint is a port. On a path
# through a capture mux they go on the mux's test input, on a path into
# the ULPI input cone where the path enters it, and on a scan-in path
# in front of the SCD pin, so that the ULPI round trip keeps its time.
# A miss takes a chain sized from its slack, each cell counted a little
# slower than it is (cell_delay), so that a chain never overshoots by
# much. After each round, refresh is evaluated to bring the parasitics
# up to date. Returns the number of cells placed.
proc hold_delay_cells {prefix cone margin cell_delay refresh} {
  set db         [ord::get_db]
  set block      [ord::get_db_block]
  set delay_cell [$db findMaster sg13g2_dlygate4sd3_1]
  set cone_nets  [dict get $cone nets]
  set cone_insts [dict get $cone insts]
  set delayed    0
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
      set cells [expr {min($chain_max, max(1, int(ceil(($margin - $slack) / $cell_delay))))}]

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
          # A pad pin on the cone (a data pad's output enable, which dir
          # releases) takes no delay: a path to it from a register enters
          # the cone at a gate, where it is delayed when it is the port's
          # worst path.
          if {[dict exists $cone_nets [[$iterm getNet] getName]]} continue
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
        set cell [odb::dbInst_create $block $delay_cell hold_delay_${prefix}_${round}_$delayed]
        set wire [odb::dbNet_create $block hold_delay_net_${prefix}_${round}_$delayed]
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
    uplevel #0 $refresh
  }
  return $delayed
}

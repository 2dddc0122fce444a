# ------------------------------------------------------------------
# views.tcl    Hand-off views of the final database
# ------------------------------------------------------------------
# VIEW names the view: abstract, parasitics, liberty (with CORNER and
# SIDE) or sdc (with MODE). Each timing view is written in a session of
# its own, because a second corner or mode in one session would mix the
# clocks' latencies and the modes' constraints.

source flow/backend.tcl
set_thread_count $threads
set view     $::env(VIEW)
set views    [expr {[info exists ::env(VIEWS)] ? $::env(VIEWS) : "build/views"}]
set corner   [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "slow"}]
set database $build/6_final.odb
set spef     $views/naxos_umb.spef
set parts    $views/parts

file mkdir $views $parts
if {$view ne "liberty"} {
  read_views $corner $database
  set block [ord::get_db_block]
}

# ------------------------------------------------------------------
# Abstract
# ------------------------------------------------------------------

# Every layer is blocked over the whole die, because the pad ring, the
# grid and the core routing leave no room for a wire to pass.
if {$view eq "abstract"} {
  write_abstract_lef -bloat_occupied_layers $views/naxos_umb.lef

  set file [open $views/naxos_umb.lef]
  set pins [regexp -all -line {^\s*PIN\s} [read $file]]
  close $file
  set ports [llength [$block getBTerms]]
  puts "abstract pins $pins of $ports ports"
  if {$pins != $ports} {
    error "abstract has $pins pins for $ports ports"
  }
}

# ------------------------------------------------------------------
# Parasitics
# ------------------------------------------------------------------

# The kit's OpenRCX rules hold one process corner, so one extraction
# serves the slow and the fast timing views alike.
if {$view eq "parasitics"} {
  set rules $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $rules
  write_spef $spef
}

# ------------------------------------------------------------------
# Timing model
# ------------------------------------------------------------------
# write_timing_model leaves inout ports out, so the ULPI data pads would
# have no arcs. The model is written from two copies of the final
# netlist, with those ports declared as inputs and then as outputs, and
# the second session merges the data pins' arcs of the first into its
# own. The port delays on the other side are dropped with a warning,
# and write_timing_model sets port delays aside anyway.

if {$view eq "liberty"} {
  set side $::env(SIDE)

  # Netlist with the inout ports turned to one side
  set file [open $views/naxos_umb.v]
  set netlist [read $file]
  close $file
  set buses [regexp -all -inline -line {^\s*inout\s+(?:\[\d+:\d+\]\s+)?(\w+);} $netlist]
  set inouts [lmap {line name} $buses {set name}]
  regsub -all -line {^(\s*)inout(\s)} $netlist "\\1$side\\2" netlist
  set file [open $parts/naxos_umb_$side.v w]
  puts -nonewline $file $netlist
  close $file

  foreach lef [list $tech_lef $cell_lef $pad_lef $bond_lef] {
    read_lef $lef
  }
  foreach macro $macros {
    read_lef $kit/sg13g2_sram/lef/$macro.lef
  }
  foreach lib [corner_libs $corner] {
    read_liberty $lib
  }
  read_verilog $parts/naxos_umb_$side.v
  link_design naxos_umb

  # Timed on the extracted parasitics. The SDC drives the pads with the
  # board's 2 ns transition and no driving cell, whose delay at a clock
  # port write_timing_model would add into every arc.
  read_spef $spef
  set ::clock_tree_built 1
  read_sdc constraints/func.sdc

  # Forwarded clocks taken out, because the model would relate each
  # forwarded clock pin to itself. Their pins then take arcs from
  # usb_clk, the clock that the board drives.
  foreach clock [all_clocks] {
    if {[get_property $clock is_generated] &&
        [get_property [get_property $clock sources] direction] eq "output"} {
      delete_generated_clock $clock
    }
  }

  set model $parts/naxos_umb_${corner}_$side.lib
  write_timing_model -library_name naxos_umb_$corner -cell_name naxos_umb $model

  if {$side eq "output"} {
    set file [open $parts/naxos_umb_${corner}_input.lib]
    set inputs [split [read $file] \n]
    close $file
    set file [open $model]
    set outputs [split [read $file] \n]
    close $file

    # Arcs of the data pins as inputs, by pin
    set arcs {}
    set pin {}
    foreach line $inputs {
      if {[regexp {^    (?:pin|bus)\("([^"]+)"\) \{} $line -> name]} {
        set pin $name
        regsub {\[\d+\]$} $name {} bus
        set group [expr {$bus in $inouts}]
        set timing 0
      } elseif {$line eq "    \}"} {
        set pin {}
      } elseif {$pin ne {} && $group} {
        if {$line eq "      timing() \{"} {
          set timing 1
        }
        if {$timing} {
          dict lappend arcs $pin $line
        }
      } elseif {[regexp {related_pin : "(\w+)(?:\[\d+\])?"} $line -> name] && $name in $inouts} {
        error "input arc from $name into pin $pin is not merged"
      }
    }

    # Data pins as inouts, with the arcs of both sides
    set merged {}
    set pin {}
    set bus {}
    set bare {}
    foreach line $outputs {
      if {[regexp {^    (?:pin|bus)\("([^"]+)"\) \{} $line -> name]} {
        set pin $name
        regsub {\[\d+\]$} $name {} bus
        set group [expr {$bus in $inouts && $bus ne $name}]
        set timing 0
      } elseif {$line eq "    \}" && $pin ne {}} {
        if {$group} {
          if {!$timing || ![dict exists $arcs $pin]} {
            lappend bare $pin
          } else {
            lappend merged {*}[dict get $arcs $pin]
            dict unset arcs $pin
          }
        }
        set pin {}
      } elseif {$line eq "      timing() \{"} {
        set timing 1
      }
      if {$bus in $inouts} {
        regsub {direction : output;} $line {direction : inout;} line
      }
      lappend merged $line
    }
    if {[llength $bare] || [dict size $arcs]} {
      error "data pins without arcs on both sides: $bare [dict keys $arcs]"
    }
    set file [open $views/naxos_umb_$corner.lib w]
    puts -nonewline $file [join $merged \n]
    close $file
  }
}

# ------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------

if {$view eq "sdc"} {
  set mode $::env(MODE)
  set ::clock_tree_built 1
  read_sdc constraints/$mode.sdc
  write_sdc -no_timestamp $views/naxos_umb_$mode.sdc
}

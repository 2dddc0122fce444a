# ------------------------------------------------------------------
# scan.sdc    Data pads in scan capture and shift
# ------------------------------------------------------------------

set clock_pads   {core_clk usb_clk spi_sclk}
set test_pads    {test_mode scan_en}
set forwarded    {ulpi_a_clk ulpi_b_clk ulpi_d_clk}

set data_inputs  {}
foreach port $signal_inputs {
  set name [get_full_name $port]
  if {$name ni $clock_pads && $name ni $test_pads && !($::naxos_mode in {capture shift} && $name eq "rst_n")} {
    lappend data_inputs $port
  }
}
set data_outputs {}
foreach port $signal_outputs {
  if {[get_full_name $port] ni $forwarded} {
    lappend data_outputs $port
  }
}

# ------------------------------------------------------------------
# Capture
# ------------------------------------------------------------------

if {$::naxos_mode eq "capture"} {
  set_input_delay  -clock core_clk -max 8.0 $data_inputs
  set_input_delay  -clock core_clk -min 0.0 $data_inputs
  set_output_delay -clock core_clk -max 9.0 $data_outputs
  set_output_delay -clock core_clk -min 0.0 $data_outputs
}

# ------------------------------------------------------------------
# Shift
# ------------------------------------------------------------------
# Each pad is timed against the group clock of the registers that it
# meets, found by tracing the netlist through logic, because the groups
# follow the units.

proc naxos_group_clocks {port direction} {
  set clocks {}
  set nets [get_nets [get_full_name $port]]
  set visited {}
  while {[llength $nets] && [llength $visited] < 5000} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {$net eq "NULL" || [get_full_name $net] in $visited} continue
    lappend visited [get_full_name $net]
    set side [expr {$direction eq "forward" ? "direction != output" : "direction != input"}]
    foreach pin [get_pins -quiet -of_objects $net -filter $side] {
      set cell [get_cells -of_objects $pin]
      set register [get_pins -quiet -of_objects $cell -filter "is_register_clock"]
      if {[llength $register]} {
        foreach clock_pin $register {
          foreach clock [get_property $clock_pin clocks] {
            set name [get_name $clock]
            if {[string match shift_group* $name] && $name ni $clocks} {
              lappend clocks $name
            }
          }
        }
        continue
      }
      set onward [expr {$direction eq "forward" ? "direction != input" : "direction != output"}]
      foreach next [get_pins -quiet -of_objects $cell -filter $onward] {
        if {$next ne $pin} {
          lappend nets {*}[get_nets -quiet -of_objects $next]
        }
      }
    }
  }
  return [lsort $clocks]
}

# A pad that meets no group register is timed against shift_clk. Chain
# k enters on ulpi_a_data[k] and leaves on ulpi_b_data[k] in group k/2,
# so those pads take that group's clock alone. Traced, they would also
# take the groups of the functional logic behind them, which the scan
# enable and the scan-out multiplexers' select deselect in shift.

proc naxos_chain_clock {port} {
  if {[regexp {^ulpi_[ab]_data\[(\d)\]$} [get_full_name $port] -> chain]} {
    return shift_group[expr {$chain / 2}]
  }
  return {}
}

if {$::naxos_mode eq "shift"} {
  foreach port $data_inputs {
    set clocks [naxos_chain_clock $port]
    if {![llength $clocks]} {
      set clocks [naxos_group_clocks $port forward]
    }
    if {![llength $clocks]} {
      set clocks shift_clk
    }
    set delay {}
    foreach clock $clocks {
      set_input_delay -clock $clock -max 16.0 {*}$delay $port
      set_input_delay -clock $clock -min 0.0 -add_delay $port
      set delay -add_delay
    }
  }
  foreach port $data_outputs {
    set clocks [naxos_chain_clock $port]
    if {![llength $clocks]} {
      set clocks [naxos_group_clocks $port backward]
    }
    if {![llength $clocks]} {
      set clocks shift_clk
    }
    set delay {}
    foreach clock $clocks {
      set_output_delay -clock $clock -max 18.0 {*}$delay $port
      set_output_delay -clock $clock -min 0.0 -add_delay $port
      set delay -add_delay
    }
  }
}

# ------------------------------------------------------------------
# Scan data outside shift
# ------------------------------------------------------------------
# Every SCE pin is driven by the one scan enable gate (test_mode AND
# scan_en), whose inputs are both case-analysed pads, so in func, mbist
# and capture every scan flop selects D, and in shift every one selects
# SCD. The deselected input's paths are never captured. OpenSTA times
# them whatever the when conditions say, so they are taken out below.
# The crossing bound of one core period stays on SCD outside shift. The
# flops exist from the scan stage on, so the lists are empty before it.

set scan_data [get_pins -quiet -hierarchical -filter "lib_pin_name == SCD" *]
if {$::naxos_mode ne "shift" && [llength $scan_data]} {
  # SCE is 0 by case analysis, so SCD from a register is bounded only
  set_max_delay $core_period -ignore_clock_latency -from [all_registers] -to $scan_data

  # A scan-in pad's path counts from its forwarded clock's latency and
  # input delay, together about 16 ns at slow, so it is bounded to two
  # usb_clk periods. The bound names no port, because an input under a
  # -from exception counts as asynchronous in the crossing search, and
  # the bound above takes every path from a register.
  set_max_delay [expr {2 * $usb_period}] -ignore_clock_latency -to $scan_data

  # SCD is never captured outside shift, so no hold check
  set_false_path -hold -to $scan_data
}

set functional_data {}
foreach pin $scan_data {
  lappend functional_data [get_pins -of_objects [get_cells -of_objects $pin] -filter "lib_pin_name == D"]
}
if {$::naxos_mode eq "shift" && [llength $functional_data]} {
  # SCE is 1 by case analysis, so no scan flop captures D while shifting
  set_false_path -to $functional_data
}

# ------------------------------------------------------------------
# gpio.sdc    Reset and GPIO pads
# ------------------------------------------------------------------

if {$::naxos_mode in {func mbist}} {
  # vbus_a, vbus_b and overcurrent_n enter synchronizers, and rst_n
  # enters the reset synchronizers, so only the wire to the first stage
  # is bounded, and hold is not checked. The bound is two core periods,
  # because the capture mode's hold delay on these pads (about 7 ns at
  # slow) stays on the functional path.
  set asynchronous [get_ports {vbus_a vbus_b overcurrent_n rst_n}]
  set_max_delay [expr {2 * $core_period}] -ignore_clock_latency -from $asynchronous
  set_false_path -hold -from $asynchronous

  # port_power and irq are registers read by the board at no clock, so
  # the path from the register to the pad is bounded, to one core
  # period, and hold is not checked.
  set registered [get_ports {port_power irq}]
  set_max_delay $core_period -ignore_clock_latency -to $registered
  set_false_path -hold -to $registered
}

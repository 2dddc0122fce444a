# ------------------------------------------------------------------
# spi.sdc    SPI register port
# ------------------------------------------------------------------
# spi_miso is launched on the rising SCLK edge that samples spi_mosi,
# so it has a whole SCLK period before the master samples it.

if {$::naxos_mode in {func mbist}} {
  set inputs  [get_ports {spi_cs_n spi_mosi}]
  set outputs [get_ports spi_miso]

  set_input_delay  -clock spi_sclk -max 40.0 $inputs
  set_input_delay  -clock spi_sclk -min 0.0  $inputs
  set_output_delay -clock spi_sclk -max 45.0 $outputs
  set_output_delay -clock spi_sclk -min 0.0  $outputs
}

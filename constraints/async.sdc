# Asynchronous pins, bounded by async_bound from the mode file

set async_inputs [get_ports {rst_n host_ready spi_sclk spi_cs_n spi_mosi}]

# The reset pad and the host ready and SPI inputs enter through synchronizers (and the reset
# also asynchronously into them), so only their delay to the first stage is bounded.
set_max_delay $async_bound -ignore_clock_latency -from $async_inputs
# Asynchronous to every clock, so no hold check applies.
set_false_path -hold -from $async_inputs

# MISO is read by the SPI master many core cycles after the SCLK edge that it follows.
set_max_delay $async_bound -ignore_clock_latency -to [get_ports spi_miso]
# Asynchronous to the SPI master, so no hold check applies.
set_false_path -hold -to [get_ports spi_miso]

# Tester clocks for scan shift and capture

# Both scan clocks come from the tester at 25 MHz with one waveform, so paths between the
# core and pixel domains are timed as ordinary synchronous paths.
create_clock -name core_clk -period 40.0 [get_ports core_clk]
create_clock -name cam_clk -period 40.0 [get_ports cam_clk]
create_clock -name tap_tck -period 50.0 [get_ports tap_tck]

set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# Clock domain crossings

# The BIST start request, a pulse of one tap_tck cycle, still crosses into core_clk through a
# synchronizer; bounded to one tester period.
set_max_delay 40.0 -ignore_clock_latency -from [get_clocks tap_tck] -to [get_clocks core_clk]
# Synchronized into core_clk, so no hold check applies.
set_false_path -hold -from [get_clocks tap_tck] -to [get_clocks core_clk]

# BIST status crosses into tap_tck through synchronizers; bounded to one tester period.
set_max_delay 40.0 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks tap_tck]
# Synchronized into tap_tck or stable when read, so no hold check applies.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks tap_tck]

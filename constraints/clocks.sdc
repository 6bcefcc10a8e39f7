# Functional clocks

create_clock -name core_clk -period 8.333 [get_ports core_clk]
create_clock -name cam_clk -period 16.666 [get_ports cam_clk]
create_clock -name tap_tck -period 50.0 [get_ports tap_tck]

# The host bus clock is a toggle register on core_clk, forwarded through its pad, so the host
# outputs are timed against the clock as it leaves the chip.
create_generated_clock -name host_clk -source [get_ports core_clk] -divide_by 2 [get_ports host_clk]

set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# Clock domain crossings

# Pixel FIFO Gray pointers and the camera reset synchronizer cross from core_clk to cam_clk;
# one core period bounds the skew between the pointer bits.
set_max_delay 8.333 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks cam_clk]
# Synchronizers on the cam_clk side start a new hold window, so no hold check applies.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks cam_clk]

# The FIFO write pointer and the overflow toggle cross from cam_clk to core_clk through
# two-flop synchronizers; bounded to one core period like the read side.
set_max_delay 8.333 -ignore_clock_latency -from [get_clocks cam_clk] -to [get_clocks core_clk]
# Synchronized into core_clk, so no hold check applies.
set_false_path -hold -from [get_clocks cam_clk] -to [get_clocks core_clk]

# The BIST start request is a pulse of one tap_tck cycle, at least six core cycles long, and
# crosses into core_clk through a synchronizer; one core period keeps the crossing shorter than
# any synchronizer stage.
set_max_delay 8.333 -ignore_clock_latency -from [get_clocks tap_tck] -to [get_clocks core_clk]
# Synchronized into core_clk, so no hold check applies.
set_false_path -hold -from [get_clocks tap_tck] -to [get_clocks core_clk]

# BIST done and running cross into tap_tck through synchronizers, and the pass bits are read
# only while done is high, when they are stable; bounded to one core period.
set_max_delay 8.333 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks tap_tck]
# Synchronized into tap_tck or stable when read, so no hold check applies.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks tap_tck]

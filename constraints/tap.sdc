# TAP pins, the same in every mode

set_input_delay -clock tap_tck -max 20.0 [get_ports {tap_tdi tap_tms}]
set_input_delay -clock tap_tck -min 0.0 [get_ports {tap_tdi tap_tms}]

# TDO is launched on the falling TCK edge and sampled on the next rising one, so the 20 ns
# budget leaves 5 ns from the falling edge at the tap_tck pin.
set_output_delay -clock tap_tck -max 20.0 [get_ports tap_tdo]
set_output_delay -clock tap_tck -min 0.0 [get_ports tap_tdo]

# TRST resets the TAP asynchronously, straight from its pad; bounded by the TAP pin budget.
set_max_delay 20.0 -ignore_clock_latency -from [get_ports tap_trst_n]
# Asynchronous reset of the TAP, so no hold check applies.
set_false_path -hold -from [get_ports tap_trst_n]

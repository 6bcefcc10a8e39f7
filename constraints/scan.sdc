# Scan and other data pins in shift and capture, at the tester's 16 ns budget

set tester_inputs [get_ports {scan_en test_mode cam_data[*] cam_fval cam_lval cam_dval}]
set_input_delay -clock cam_clk -max 16.0 $tester_inputs
set_input_delay -clock cam_clk -min 0.0 $tester_inputs

set tester_outputs [get_ports {host_clk host_data[*] host_valid}]
set_output_delay -clock core_clk -max 16.0 $tester_outputs
set_output_delay -clock core_clk -min 0.0 $tester_outputs

# Camera bus, budgets at the pins against the forwarded pixel clock

set camera_inputs [get_ports {cam_data[*] cam_fval cam_lval cam_dval}]
set_input_delay -clock cam_clk -max 7.0 $camera_inputs
set_input_delay -clock cam_clk -min 1.0 $camera_inputs

# Host bus, budgets at the pins against the forwarded host_clk

set host_outputs [get_ports {host_data[*] host_valid}]
set_output_delay -clock host_clk -max 7.5 $host_outputs
set_output_delay -clock host_clk -min 0.0 $host_outputs

# The host registers load only at the core_clk edge at which host_clk rises, so they hold for
# two core cycles; the testbench asserts that they change at no other edge.
set_multicycle_path 2 -setup -start -from [get_clocks core_clk] -to $host_outputs
# Hold stays at the edge that launches the data.
set_multicycle_path 1 -hold -start -from [get_clocks core_clk] -to $host_outputs

# The shot count module alone, at the period of the change's cones (ECO_SPEED_PERIOD in mk/eco.mk).
create_clock -name clk_core -period 3.0 [get_ports clk]
set_input_delay 0 -clock clk_core [delete_from_list [all_inputs] [get_ports clk]]
set_output_delay 0 -clock clk_core [all_outputs]

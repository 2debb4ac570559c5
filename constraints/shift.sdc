# CLOCKS
# In test mode the clock muxes give every domain clk_core, and the transmit mux passes it straight to the tx_clk pin.
create_clock -name clk_core -period 40.0 [get_ports clk_core]
create_generated_clock -name tx_clk -source [get_ports clk_core] -divide_by 1 [get_ports tx_clk]

set_clock_uncertainty -setup 1.2 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# MODE
# Scan shift: test clocks and reset bypass selected, every scan flop takes its scan input.
set_case_analysis 1 [get_ports test_mode]
# Scan enable is held high for the whole shift.
set_case_analysis 1 [get_ports scan_en]
# The tester keeps rst_n released while it shifts, so the reset bypass never pulses the flops.
set_case_analysis 1 [get_ports rst_n]

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

# BOARD
set_driving_cell -lib_cell sg13g2_buf_8 -pin X [all_inputs]
set_load 10.0 [all_outputs]
set_max_fanout 8 [current_design]

# SCAN PORTS
set_input_delay -clock clk_core -min 0.0 [get_ports scan_in*]
set_input_delay -clock clk_core -max 10.0 [get_ports scan_in*]
set_output_delay -clock clk_core -min 0.0 [get_ports scan_out*]
set_output_delay -clock clk_core -max 10.0 [get_ports scan_out*]

# FUNCTIONAL PORTS
# The functional pins are idle while the chains shift, and nothing they carry is captured or strobed. They are bounded like
# asynchronous pins so that every port is constrained.
set idle_inputs [get_ports {rx_frame rx_data* spi_mosi}]
set idle_outputs [get_ports {tx_frame tx_data* spi_miso irq}]
set_output_delay -clock clk_core 0.0 $idle_outputs

# Functional inputs change at any time relative to the shift clock.
set_max_delay 7.4074 -ignore_clock_latency -from $idle_inputs
# Functional inputs have no clock in shift, so they have no hold check.
set_false_path -hold -from $idle_inputs

# Functional outputs are not strobed during shift. Their hold check stays.
set_max_delay 7.4074 -ignore_clock_latency -to $idle_outputs

# ASYNCHRONOUS PINS
# shot_strobe enters a two-flop synchronizer in every mode.
set_max_delay 7.4074 -ignore_clock_latency -from [get_ports shot_strobe]
# shot_strobe has no clock, so it has no hold check.
set_false_path -hold -from [get_ports shot_strobe]

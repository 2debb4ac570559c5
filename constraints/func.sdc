# CLOCKS
create_clock -name clk_core -period 7.4074 [get_ports clk_core]
create_clock -name rx_clk -period 12.5 [get_ports rx_clk]
create_clock -name spi_sck -period 50.0 [get_ports spi_sck]

# The divided clock starts at the transmit clock mux rather than at the divider flop, because the tree builder fails on a
# clock defined at a divider's own output.
set tx_mux_out [get_pins u_core.u_clock_reset.u_tx_clk_mux.u_cell/X]
create_generated_clock -name tx_clk_div -source [get_ports clk_core] -divide_by 2 $tx_mux_out
create_generated_clock -name tx_clk -source $tx_mux_out -divide_by 1 [get_ports tx_clk]

set_clock_uncertainty -setup 0.2222 [get_clocks clk_core]
set_clock_uncertainty -hold 0.05 [get_clocks clk_core]
set_clock_uncertainty -setup 0.375 [get_clocks rx_clk]
set_clock_uncertainty -hold 0.05 [get_clocks rx_clk]
set_clock_uncertainty -setup 0.4444 [get_clocks {tx_clk_div tx_clk}]
set_clock_uncertainty -hold 0.05 [get_clocks {tx_clk_div tx_clk}]
set_clock_uncertainty -setup 1.5 [get_clocks spi_sck]
set_clock_uncertainty -hold 0.05 [get_clocks spi_sck]

# MODE
# Function mode: the clock muxes pass the pad clocks and the tx divider runs.
set_case_analysis 0 [get_ports test_mode]
# Scan enable is low in function. The layout flow sets SCAN_EN_FREE=1 so that the shift paths get hold repair as well.
if {![info exists ::env(SCAN_EN_FREE)] || !$::env(SCAN_EN_FREE)} { set_case_analysis 0 [get_ports scan_en] }

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

# BOARD
set_driving_cell -lib_cell sg13g2_buf_8 -pin X [all_inputs]
set_load 10.0 [all_outputs]
set_max_fanout 8 [current_design]

# RECEIVE LINK
set rx_inputs [get_ports {rx_frame rx_data*}]
set_input_delay -clock rx_clk -min 3.0 $rx_inputs
set_input_delay -clock rx_clk -max 6.5 $rx_inputs

# TRANSMIT LINK
# The window counts from the forwarded clock at its own pin. Data is launched on the falling edge of tx_clk_div and
# captured by the board on the next rising edge of tx_clk.
set tx_outputs [get_ports {tx_frame tx_data*}]
set_output_delay -clock tx_clk -min -3.0 $tx_outputs
set_output_delay -clock tx_clk -max 4.0 $tx_outputs

# SPI
set spi_inputs [get_ports {spi_mosi spi_cs_n}]
set_input_delay -clock spi_sck -min 0.0 $spi_inputs
set_input_delay -clock spi_sck -max 22.0 $spi_inputs
set_output_delay -clock spi_sck -min 0.0 [get_ports spi_miso]
set_output_delay -clock spi_sck -max 25.0 [get_ports spi_miso]

# SCAN PORTS
# In function scan_en is low, so scan_in only reaches scan inputs that no flop takes. It is a static pin here, bounded like
# an asynchronous pin.
set_max_delay 7.4074 -ignore_clock_latency -from [get_ports scan_in*]
# A static pin has no hold check.
set_false_path -hold -from [get_ports scan_in*]
# scan_out is held low by test_mode in function, so it has no path to constrain.

# INTERRUPT
set_output_delay -clock clk_core -min 0.0 [get_ports irq]
set_output_delay -clock clk_core -max 0.0 [get_ports irq]

# CROSSINGS
# Every path between two asynchronous clocks ends in a synchronizer or in a register that a synchronized handshake enables.
# Each direction is bounded by one core period of data path delay and has no hold check.

# Position and frame error toggles into their synchronizers, and the position words that their edges copy.
set_max_delay 7.4074 -ignore_clock_latency -from [get_clocks rx_clk] -to [get_clocks clk_core]
# Hold is meaningless between asynchronous clocks.
set_false_path -hold -from [get_clocks rx_clk] -to [get_clocks clk_core]

# CONTROL.RX_RESET into the soft reset synchronizer of the receive link.
set_max_delay 7.4074 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks rx_clk]
# Hold is meaningless between asynchronous clocks.
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks rx_clk]

# Request toggle and NOT_READY into their synchronizers, and the held command, address and data that the request copies.
set_max_delay 7.4074 -ignore_clock_latency -from [get_clocks spi_sck] -to [get_clocks clk_core]
# Hold is meaningless between asynchronous clocks.
set_false_path -hold -from [get_clocks spi_sck] -to [get_clocks clk_core]

# Read data, stable from 800 ns before it is loaded at edge 40, and core_ready into its two-flop synchronizer.
set_max_delay 7.4074 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks spi_sck]
# Hold is meaningless between asynchronous clocks.
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks spi_sck]

# ASYNCHRONOUS PINS
# rst_n asserts every domain at once and is released through synchronizers, or at SPI frames that start 1 us later.
set_max_delay 7.4074 -ignore_clock_latency -from [get_ports rst_n]
# rst_n has no clock, so it has no hold check.
set_false_path -hold -from [get_ports rst_n]

# shot_strobe enters a two-flop synchronizer.
set_max_delay 7.4074 -ignore_clock_latency -from [get_ports shot_strobe]
# shot_strobe has no clock, so it has no hold check.
set_false_path -hold -from [get_ports shot_strobe]

# irq is a level that the host samples at any time, so its setup check is a bound on the path alone. Hold stays timed.
set_max_delay 7.4074 -ignore_clock_latency -to [get_ports irq]

# Sanjo-DCU, one flat level with its pad ring, IHP SG13G2.
kind = "block"
kit = "ihp-sg13g2"

# Planned size: about 33,000 cells with four lanes.
cells = 33000

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal2"

[decks]
density = true

[timing]
# Crossings and asynchronous inputs are bounded by one core period.
max_delay_ns = 7.4074

# CLOCKS, functional mode
# Setup uncertainty is 3% of each period, hold uncertainty 50 ps.
[[timing.clock]]
name = ["clk_core"]
modes = ["func"]
period_ns = 7.4074
uncertainty_ns = [0.05, 0.2222]

[[timing.clock]]
name = ["rx_clk"]
modes = ["func"]
period_ns = 12.5
uncertainty_ns = [0.05, 0.375]

# Internal divided clock tx_clk_div and forwarded clock tx_clk, clk_core / 2.
[[timing.clock]]
name = ["tx_clk*"]
modes = ["func"]
period_ns = 14.8148
uncertainty_ns = [0.05, 0.4444]

[[timing.clock]]
name = ["spi_sck"]
modes = ["func"]
period_ns = 50.0
uncertainty_ns = [0.05, 1.5]

# CLOCKS, scan shift at 25 MHz from the clk_core pad
[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

# RECEIVE, west: launched on rx_clk rising, at the pins 3.0 to 6.5 ns later
[[timing.port]]
name = ["rx_data*", "rx_frame"]
modes = ["func"]
input_ns = [3.0, 6.5]
against = "pin"

# TRANSMIT, east: valid from 4.0 ns before to 3.0 ns after each tx_clk rising edge
[[timing.port]]
name = ["tx_data*", "tx_frame"]
modes = ["func"]
output_ns = [-3.0, 4.0]
against = "pin"

# SPI, north, mode 0
[[timing.port]]
name = ["spi_mosi", "spi_cs_n"]
modes = ["func"]
input_ns = [0.0, 22.0]
against = "pin"

[[timing.port]]
name = ["spi_miso"]
modes = ["func"]
output_ns = [0.0, 25.0]
against = "pin"

# SCAN, tester budget of a quarter of the shift period
[[timing.port]]
name = ["scan_in*"]
modes = ["shift"]
input_ns = [0.0, 10.0]
against = "pin"

[[timing.port]]
name = ["scan_out*"]
modes = ["shift"]
output_ns = [0.0, 10.0]
against = "pin"

# BOARD, every port: 10 pF on outputs
[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_8"
load_ff = 10000.0

# THROUGHPUT AND LATENCY, from the bench's FIGURE lines
[[goal]]
figure = "bench_max_shot_cycles"
max = 170

# The 27-cycle sample less one cycle of synchronizer jitter and one idle cycle for SPI.
[[goal]]
figure = "bench_max_predictor_cycles"
max = 25

[[goal]]
figure = "bench_max_latency_cycles"
max = 35

# OUTLINE, fixed at RTL freeze: a 2,250 x 2,860 um die around a core of
# 1,528.8 x 2,139.5 um, sized for 53% starting utilization and 1.4 aspect
[[goal]]
figure = "die_area_um2"
max = 6435000

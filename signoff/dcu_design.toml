# The part of the configuration that both speed grades share. Each grade's configuration includes its locked limits
# and this file, and names its design description and constraints in [vars].
design = "$design"

[files]
synth = "$layout/synth/dcu.v"
def = "$layout/final/dcu.def"
gds = "$layout/final/dcu.gds"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"


# PLATFORM
# The kit's cell views with the I/O pads and bond pads added, because the layout holds the pad ring.
[platform]
lef = ["$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_tech.lef", "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef", "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_io.lef", "$FLOW_HOME/platforms/ihp-sg13g2/lef/bondpad_70x70.lef"]
gds = ["$FLOW_HOME/platforms/ihp-sg13g2/gds/sg13g2_stdcell.gds", "$FLOW_HOME/platforms/ihp-sg13g2/gds/sg13g2_io.gds", "$FLOW_HOME/platforms/ihp-sg13g2/gds/bondpad_70x70.gds"]
netlist = ["$FLOW_HOME/platforms/ihp-sg13g2/cdl/sg13g2_stdcell.cdl", "$FLOW_HOME/platforms/ihp-sg13g2/cdl/sg13g2_io.cdl"]

# DECKS
# The chip has over 10,000 cells, so the kit's extra rules are left out as at a release.
[decks]
extra_rules = false

# MODES
[[mode]]
name = "func"
sdc = ["$func_sdc"]

[[mode]]
name = "shift"
sdc = ["$shift_sdc"]

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops, chains and lockup latches are added after synthesis; the RTL carries the ports only"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain changes clock tree"

# BOARD LOAD
# The output pads' own capacitance limit lies below the 10 pF board load, which their tables cover.
[[timing.macro_pin]]
name = ["u_pad_tx_clk/pad", "u_pad_tx_frame/pad", "g_pad_tx_data*/pad", "u_pad_spi_miso/pad", "u_pad_irq/pad", "g_pad_scan_out*/pad"]
reason = "the pads' Liberty limit of about 2 pF is below the board's 10 pF, inside the range of their delay tables"

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["shot_strobe"]
reason = "an outside pin, asynchronous by the specification"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_rx_link.x_toggle", "u_core.u_rx_link.y_toggle", "u_core.u_rx_link.yaw_toggle", "u_core.u_rx_link.error_toggle", "u_core.u_reg_file.rx_soft_reset", "u_core.u_spi_target.request_toggle", "u_core.u_spi_target.not_ready", "u_core.u_reg_file.core_ready"]
reason = "toggles and levels into two-flop synchronizers"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_rx_link.x_hold", "u_core.u_rx_link.y_hold", "u_core.u_rx_link.yaw_hold"]
reason = "position words, stable from before their toggle flips until after the core copies them"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_spi_target.request_write", "u_core.u_spi_target.request_addr", "u_core.u_spi_target.request_wdata"]
reason = "SPI request held from before its toggle flips until the next frame, at least 3.6 us later"

[[crossing]]
scheme = "other"
from = ["u_core.u_reg_file.read_data"]
reason = "read data is loaded into the SPI shift register at edge 40, 800 ns after the request, and the core settles it within 40 core cycles (296 ns at 135 MHz, 267 ns at 150 MHz)"

[[crossing]]
scheme = "other"
from = ["rst_n"]
to = ["u_core.u_spi_target.*"]
reason = "the SPI frame logic has no synchronizer because spi_sck stops between frames; the host waits 1 us after rst_n rises before the first frame"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "rst_n asserts the rx_clk domain and the core's asynchronous side at once, and the memory side of clk_core at a clk_core edge through two flops behind the synchronizer's second stage, so that no coefficient or grid macro pin moves between edges; it is released through the synchronizers in clk_core (four flops, both sides at one edge) and rx_clk (two flops)"

# CORNERS
# The kit's three, each with the I/O pad library of the same process corner and 1.2 V core supply.
[[corner]]
name = "slow_1p08V_125C"
role = "slow"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
role = "typical"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
role = "fast"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

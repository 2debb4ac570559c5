# GENERAL
set design_top dcu
set thread_count 4
set random_seed 7
set build_dir build/dcu
# The speed grades build side by side, each in the folder that make passes.
if {[info exists ::env(LAYOUT_DIR)]} { set build_dir $::env(LAYOUT_DIR) }

set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set sram_masters {
  RM_IHPSG13_1P_256x64_c2_bm_bist
  RM_IHPSG13_2P_256x32_c2_bm_bist
  RM_IHPSG13_1P_256x48_c2_bm_bist
  RM_IHPSG13_1P_64x64_c2_bm_bist
}

# Sign-off reads the platform's LEFs, so the layout is made with the same ones.
set lef_files [list \
  $platform_dir/lef/sg13g2_tech.lef \
  $platform_dir/lef/sg13g2_stdcell.lef \
  $platform_dir/lef/sg13g2_io.lef \
  $platform_dir/lef/bondpad_70x70.lef]
set liberty_files [list \
  $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $platform_dir/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib]
foreach master $sram_masters {
  set lef $platform_dir/lef/$master.lef
  if {![file exists $lef]} {
    set lef $sram_dir/lef/$master.lef
  }
  lappend lef_files $lef
  lappend liberty_files $sram_dir/lib/${master}_slow_1p08V_125C.lib
}

# FLOORPLAN
set site CoreSite
set die_size {2250 2860}             ;# frozen outline, width and height
set core_size {1528.8 2139.48}       ;# 566 rows
set core_utilization 0.53            ;# planned start, for the floorplan check

set pad_width 80
set pad_depth 180
set bondpad_master bondpad_70x70
set bondpad_size 70
set signal_port_layer Metal5         ;# ports over their bond pads, on the top signal layer
set sealring_offset 70
set corner_master sg13g2_Corner
set pad_gap_min 10
set pad_gap 20

# Pads by side, counted from the west or south end of each row. Signal pads go
# by port name, supply pads by the suffix of their u_pad_ instance.
set pads_west {
  vss_w iovss_w
  rx_data[0] rx_data[1] rx_data[2] rx_clk rx_data[3] rx_data[4] rx_data[5] rx_frame
  iovdd_w vdd_w
}
set pads_east {
  vss_e iovss_e0 iovdd_e0
  tx_data[0] tx_data[1] tx_data[2] tx_data[3] tx_data[4] tx_data[5] tx_data[6] tx_data[7]
  tx_clk tx_frame
  tx_data[8] tx_data[9] tx_data[10] tx_data[11] tx_data[12] tx_data[13] tx_data[14] tx_data[15]
  iovdd_e1 iovss_e1 vdd_e
}
set pads_north {
  vss_n iovss_n
  spi_sck spi_cs_n spi_mosi spi_miso irq
  iovdd_n vdd_n
}
set pads_south {
  vss_s iovss_s
  scan_in[0] scan_in[1] scan_in[2] scan_in[3] shot_strobe rst_n
  clk_core
  test_mode scan_en scan_out[0] scan_out[1] scan_out[2] scan_out[3]
  iovdd_s vdd_s
}

set io_filler_masters {
  sg13g2_Filler10000 sg13g2_Filler4000 sg13g2_Filler2000
  sg13g2_Filler1000 sg13g2_Filler400 sg13g2_Filler200
}

set macro_halo 40
set macro_channel_min 40
set predictor_channel 140            ;# between the facing pin edges of hist and coef
set shot_channel 140
set lane_channel 260
set lane_exit_channel 100            ;# from the lanes up to the shot buffers
set rx_corridor_min 120
set south_strip 40
set grid_west_gap 60
set west_strip 90                    ;# rx capture flops beside the rx pads
set east_strip 110                   ;# transmit flops beside the east pads
set shot_east_gap 220                ;# beat nets fan out to the transmit flops
set rx_flop_reach 100
set tx_flop_reach 100

set signal_layers {Metal1 Metal5}
set grid_layers {TopMetal1 TopMetal2}
set macro_grid_layer Metal5

# Tracks on the cells' grid: 0.48 um in x and 0.42 um in y.
set track_pitch {0.48 0.42}

# PDN
set ring_width 5.0
set ring_spacing 2.0
set ring_offset 4.5
set strap_width 2.2
set strap_pitch 75.6
set strap_offset 13.6
set rail_width 0.44
set macro_strap_width 1.8
set macro_strap_pitch 15.0

# SCAN
set scan_chain_count 4
set lockup_latch_master sg13g2_dllrq_1
set tie_high_master sg13g2_tiehi
set scan_swap {
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
  sg13g2_dfrbp_1 sg13g2_sdfrbp_1
  sg13g2_dfrbp_2 sg13g2_sdfrbp_2
}

# SPARE CELLS
# Islands of one recipe on a checkerboard lattice: every point of the core lies
# within half the pitch (x plus y) of a lattice point. The recipe follows the
# cell mix of the control logic. The islands are fixed before global placement,
# and their reach is checked after it.
set spare_recipe {
  sg13g2_sdfrbpq_1 2 sg13g2_slgcp_1 1
  sg13g2_a22oi_1 2 sg13g2_inv_1 2 sg13g2_nand2_1 2 sg13g2_o21ai_1 1 sg13g2_a21oi_1 1
  sg13g2_nor2_1 1 sg13g2_buf_2 1 sg13g2_xnor2_1 1 sg13g2_nor2b_1 1 sg13g2_nand2b_1 1
  sg13g2_a21o_1 1
}
set spare_tie_low sg13g2_tielo
set spare_tie_high sg13g2_tiehi
set spare_tie_high_pins {RESET_B}
set spare_tie_fanout 8               ;# the kit's default fanout limit
set spare_island_width 32
set spare_pitch 400
set spare_search_step 10
set spare_reach 500
set spare_channel_max 300            ;# facing SRAM edges closer than this enclose a channel
set spare_pad_clearance 30           ;# round the pad-side regions of each core edge
# Channel islands by the two macros' instance paths, at fractions of their
# common edge. The grid channel's island stands at its west end, by the
# predictor registers along the west edge.
set spare_channel_islands {
  u_core.u_pred_x.u_coef u_core.u_pred_x.u_hist {0.25 0.75}
  u_core.u_pred_y.u_hist u_core.u_pred_y.u_coef {0.25 0.75}
  u_core.u_corr.u_shot.u_shot_b u_core.u_corr.u_shot.u_shot_a {0.2 0.5 0.8}
  u_core.u_corr.u_shot.u_shot_a u_core.u_pred_y.u_hist {0.5}
  u_core.u_corr.u_grid.u_grid_ee u_core.u_corr.u_grid.u_grid_oe {0.1}
}
set spare_channel_clearance 10       ;# um from an island to either halo
set spare_control_units {
  u_core.u_reg_file. u_core.u_spi_target. u_core.u_corr.u_shot. u_core.u_pred_x. u_core.u_pred_y.
}
set spare_control_excluded {
  u_core.u_pred_x.u_predict_mult. u_core.u_pred_x.u_update_mult.
  u_core.u_pred_y.u_predict_mult. u_core.u_pred_y.u_update_mult.
}

# PLACE
set place_density 0.62
set timing_derate 0.05
set layer_adjustments {Metal1 0.8 Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15}
set tie_share_reach 60              ;# um between the loads of one shared tie cell
set tie_share_fanout 8              ;# the kit's fanout limit
set dont_use_cells {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2 sg13g2_IOPad*}

# CLOCK TREE
# The fast corner is loaded from the clock tree on, so that hold is repaired
# where it binds. The SRAM views of that corner are characterized at -55 C.
set fast_liberty_files [list \
  $platform_dir/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
  $platform_dir/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib]
foreach master $sram_masters {
  lappend fast_liberty_files $sram_dir/lib/${master}_fast_1p32V_m55C.lib
}
set clock_gate_master sg13g2_slgcp_1
set clock_gate_region 450            ;# gates whose sinks span more are copied, one copy a region of this pitch
set clock_gate_min_sinks 32
set cts_cluster_size 8               ;# the kit's fanout limit holds on clocks too
set cts_cluster_diameter 60
set cts_buffers {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set cts_max_skew 0.3                 ;# bound for the tree builder, under the 0.6 ns allowed on clk_core
set sram_clock_buffer sg13g2_buf_4
set sram_clock_quantile 0.05         ;# SRAM clock pins are brought up to this point of the flops' arrivals
set sram_clock_buffers_max 6
set sram_clock_early {u_core.u_pred_x.u_coef u_core.u_pred_y.u_coef}   ;# coefficient macros, reads start at their clock
set sram_clock_early_buffers 1       ;# fewer than the rule gives, at those macros
set tx_clock_inverter sg13g2_inv_2
set tx_clock_leaf sg13g2_buf_8
set tx_pad_inverter sg13g2_inv_8   ;# every transmit lane's pad driver, where repair put inverters
set tx_pad_predriver sg13g2_inv_2    ;# the inverter in front of it
set cts_options {}                   ;# options of the router's own, from the tool hooks
# Setup margins by path class, at the clock tree and global route stages.
# The classes are those of The 150 MHz wall, taken by the units below. Each
# global route margin covers the class's worst optimistic difference between
# that stage and the routed layout. The clock tree stage takes the same
# margins, because global route repairs again before any wire is drawn
# (doc/plan.rst, Setup margins).
set cts_setup_class_margins {sram_read 0.18 read_back 0.41 predictor 0.38 lanes 0.30 pad 0.5 other 0.64}
set grt_setup_class_margins {sram_read 0.18 read_back 0.41 predictor 0.38 lanes 0.30 pad 0.5 other 0.64}
set setup_class_units {
  predictor {u_core.u_pred_x. u_core.u_pred_y.}
  lanes {u_core.u_corr.g_lane[ u_core.u_corr.u_settings. u_core.u_corr.u_grid. u_core.u_corr.u_shot.}
}
set read_back_ends {u_core.u_reg_file.read_data[ u_core.u_corr.u_settings.bus_rdata[}
set hold_margin 0.04                 ;# small, since hold is repaired again on sign-off's extraction
set sram_hold_margin 0.06

# GLOBAL ROUTE
# The placement adjustments left about 80 gcell edges over their adjusted
# capacity, in the channel mouths beside the shot buffers and grid banks. The
# detailed router needs less reserve than that on this die.
set grt_layer_adjustments {Metal1 0.6 Metal2 0.4 Metal3 0.35 Metal4 0.1 Metal5 0.1}
set route_min_wns -0.2               ;# clk_core setup, slow corner, to go on to detailed routing
set antenna_cell sg13g2_antennanp
set antenna_margin 10                ;# percent below the technology's ratios

# DETAILED ROUTE
set route_thread_count 8

# FILL
# Decap cells are left out, because placed after routing they break M1.b.
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# EXTRACTION
# As sign-off: the kit's rules with fixed cut resistances in ohms, one corner
# a session, capacitance scaled up at the slow corner and down at the fast.
set extraction_rules $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
set extraction_cut_resistance {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2}
set extraction_capacitance_scale {slow 1.12 fast 0.88}

# ROUTED REPAIR
set route_setup_margin 0.05           ;# setup repaired on the extracted wires in the first round below this
set route_hold_margin 0.02
set route_sram_hold_margin 0.03
set route_hold_cell sg13g2_dlygate4sd3_1   ;# where the repair leaves an endpoint
set route_repair_rounds 4
set recover_power 1                  ;# size down for power on the extracted wires, setup margin kept
set power_recovery_margin 0.5        ;# setup kept by the power recovery

# GDS
set gds_files [list \
  $platform_dir/gds/sg13g2_stdcell.gds \
  $platform_dir/gds/sg13g2_io.gds \
  $platform_dir/gds/bondpad_70x70.gds]
foreach master $sram_masters {
  set gds $platform_dir/gds/$master.gds
  if {![file exists $gds]} {
    set gds $sram_dir/gds/$master.gds
  }
  lappend gds_files $gds
}
set gds_layer_map $platform_dir/sg13g2.map

# FORWARDED CLOCK AND SCAN PORTS
set tx_clk_delay_cell sg13g2_dlygate4sd3_1
set scan_in_delay_cell sg13g2_dlygate4sd3_1
set scan_in_delay_cells 4
set scan_out_buffer_cell sg13g2_buf_8

# VIEWS
# The hand-off corners are sign-off's. The SRAM views of the fast corner are
# characterized at -55 C, as in the clock tree stage.
set typ_liberty_files [list \
  $platform_dir/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
  $platform_dir/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib]
foreach master $sram_masters {
  lappend typ_liberty_files $sram_dir/lib/${master}_typ_1p20V_25C.lib
}
set corner_liberty_files [dict create \
  slow_1p08V_125C $liberty_files \
  typ_1p20V_25C $typ_liberty_files \
  fast_1p32V_m40C $fast_liberty_files]

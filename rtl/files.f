rtl/dcu_pkg.sv
rtl/dcu_sync2.sv
rtl/dcu_reset_sync.sv
rtl/dcu_clock_mux.sv
rtl/dcu_clock_gate.sv
rtl/dcu_sram_256x64.sv
rtl/dcu_sram_2p_256x32.sv
rtl/dcu_sram_256x48.sv
rtl/dcu_sram_64x64.sv
rtl/clock_reset.sv
rtl/rx_link.sv
rtl/spi_target.sv
rtl/link_monitor.sv
rtl/shot_count.sv
rtl/reg_file.sv
rtl/predictor_mult.sv
rtl/predictor.sv
rtl/lane_horner.sv
rtl/lane_lerp.sv
rtl/lane.sv
rtl/lane_settings.sv
rtl/grid_store.sv
rtl/shot_buffer.sv
rtl/tx_compose.sv
rtl/correction_path.sv
rtl/tx_link.sv
rtl/dcu_core.sv
rtl/dcu.sv

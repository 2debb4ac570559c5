// Cycle counters for the load conditions of the register banks, bound into dcu_core.
module load_rates #(
  parameter string DOMAIN = "clk_core",
  parameter int    LOADS = 1,
  parameter int    AFTER = 1
) (
  input logic             clk,
  input logic             rst_n,
  input logic [LOADS-1:0] load,    // counted in the cycle it is true
  input logic [AFTER-1:0] read     // counted in the cycle after, as at a read register
);

  longint cycles;
  longint load_count [LOADS];
  longint after_count [AFTER];
  logic [AFTER-1:0] read_last;

  initial begin
    cycles = 0;
    read_last = '0;
    for (int index = 0; index < LOADS; index++) load_count[index] = 0;
    for (int index = 0; index < AFTER; index++) after_count[index] = 0;
  end

  always @(posedge clk) begin
    if (rst_n) begin
      cycles <= cycles + 1;
      for (int index = 0; index < LOADS; index++) begin
        if (load[index] === 1'b1) load_count[index] <= load_count[index] + 1;
      end
      for (int index = 0; index < AFTER; index++) begin
        if (read_last[index] === 1'b1) after_count[index] <= after_count[index] + 1;
      end
      read_last <= read;
    end else begin
      read_last <= '0;
    end
  end

  final begin
    $display("RATES %s cycles %0d", DOMAIN, cycles);
    for (int index = 0; index < LOADS; index++) $display("RATES %s load %0d %0d", DOMAIN, index, load_count[index]);
    for (int index = 0; index < AFTER; index++) $display("RATES %s after %0d %0d", DOMAIN, index, after_count[index]);
  end

endmodule

// BANKS OF THE CORE CLOCK
// The order of each vector is that of the banks in scripts/power_banks.py. A gated bank is counted at its gate's
// enable, which is true in reset as well, but counting stops in reset.
bind dcu_core load_rates #(.DOMAIN("clk_core"), .LOADS(30), .AFTER(10)) u_core_rates (
  .clk(clk_core),
  .rst_n(core_rst_n),
  .load({
    |{u_corr.u_settings.shot_u_load, u_corr.u_settings.shot_v_load, u_corr.u_settings.dose_load,
      u_corr.u_settings.centre_load, u_corr.u_settings.cx_load, u_corr.u_settings.cy_load,
      u_corr.u_settings.group_load},
    u_corr.u_settings.copy || !core_rst_n,
    u_corr.u_settings.bus_valid && u_corr.u_settings.owned,
    u_corr.g_lane[0].u_lane.start || u_corr.g_lane[0].u_lane.running,
    u_corr.g_lane[1].u_lane.start || u_corr.g_lane[1].u_lane.running,
    u_corr.g_lane[2].u_lane.start || u_corr.g_lane[2].u_lane.running,
    u_corr.g_lane[3].u_lane.start || u_corr.g_lane[3].u_lane.running,
    u_corr.u_shot.u_receive_gate.enable,
    u_corr.u_shot.u_width_gate.enable,
    u_corr.u_shot.u_write_gate.enable,
    u_corr.u_shot.u_answer_gate.enable,
    u_corr.u_grid.u_buffer_gate.enable,
    u_corr.u_grid.u_answer_gate.enable,
    u_corr.u_compose.yaw_arrive,
    u_corr.u_compose.draining,
    u_corr.u_compose.u_ticks_gate.enable,
    u_corr.u_compose.draining && u_corr.u_compose.slot[0],
    u_rx_link.u_x_gate.enable,
    u_rx_link.u_y_gate.enable,
    u_rx_link.u_yaw_gate.enable,
    u_reg_file.accept,
    !u_reg_file.accept && !u_reg_file.bus_write && (u_reg_file.local_access || (u_reg_file.busy && u_reg_file.bus_ack)),
    u_reg_file.u_mask_gate.enable,
    u_reg_file.u_link_monitor.armed != 3'd0 || u_reg_file.u_link_monitor.arrive != 3'd0 || u_reg_file.u_link_monitor.rearm,
    u_pred_x.reg_write,
    u_pred_y.reg_write,
    u_pred_x.u_hold_gate.enable,
    u_pred_y.u_hold_gate.enable,
    u_pred_x.gate_enable,
    u_pred_y.gate_enable
  }),
  .read({
    u_corr.u_grid.bank_enable[0] && !u_corr.u_grid.bank_write[0],
    u_corr.u_grid.bank_enable[1] && !u_corr.u_grid.bank_write[1],
    u_corr.u_grid.bank_enable[2] && !u_corr.u_grid.bank_write[2],
    u_corr.u_grid.bank_enable[3] && !u_corr.u_grid.bank_write[3],
    u_corr.u_shot.a_enable && !(u_corr.u_shot.write_valid && !u_corr.u_shot.fill_b),
    u_corr.u_shot.b_enable && !(u_corr.u_shot.write_valid && u_corr.u_shot.fill_b),
    u_pred_x.coef_read_enable,
    u_pred_y.coef_read_enable,
    u_pred_x.hist_enable && !u_pred_x.hist_write,
    u_pred_y.hist_enable && !u_pred_y.hist_write
  })
);

// BANKS OF THE RECEIVE AND SPI CLOCKS
bind dcu_core load_rates #(.DOMAIN("rx_clk"), .LOADS(4), .AFTER(1)) u_rx_rates (
  .clk(rx_clk_int),
  .rst_n(rx_rst_n),
  .load({
    u_rx_link.beat_valid && u_rx_link.beat_index == 4'd5 && !u_rx_link.soft_reset_rx,
    u_rx_link.beat_valid && u_rx_link.beat_index == 4'd10 && !u_rx_link.soft_reset_rx,
    u_rx_link.beat_valid && u_rx_link.beat_index == 4'd15 && !u_rx_link.soft_reset_rx,
    u_rx_link.beat_valid && !u_rx_link.soft_reset_rx
  }),
  .read(1'b0)
);

bind dcu_core load_rates #(.DOMAIN("spi_sck"), .LOADS(1), .AFTER(1)) u_spi_rates (
  .clk(spi_clk),
  .rst_n(rst_n),
  .load(u_spi_target.read_request || u_spi_target.write_request),
  .read(1'b0)
);

// Sanjo-DCU core inside the pad ring.
module dcu_core #(
  parameter int N_LANES = 4
) (
  input  logic        clk_core,
  input  logic        rst_n,
  input  logic        shot_strobe,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [3:0]  scan_in,
  output logic [3:0]  scan_out,
  input  logic        rx_clk,
  input  logic        rx_frame,
  input  logic [5:0]  rx_data,
  output logic        tx_clk,
  output logic        tx_frame,
  output logic [15:0] tx_data,
  input  logic        spi_sck,
  input  logic        spi_cs_n,
  input  logic        spi_mosi,
  output logic        spi_miso,
  output logic        irq
);

  // CLOCKS AND RESETS
  logic        core_rst_n;
  logic        memory_rst_n;
  logic        memory_run;
  logic        rx_clk_int;
  logic        rx_rst_n;
  logic        spi_clk;
  logic        tx_clk_div;
  logic        tx_phase;
  logic        strobe;

  // RECEIVE
  logic        x_arrive;
  logic        y_arrive;
  logic        yaw_arrive;
  logic [31:0] x_word;
  logic [31:0] y_word;
  logic [31:0] yaw_word;
  logic        frame_error;

  // SPI REQUEST
  logic        request_toggle;
  logic        request_write;
  logic [15:0] request_addr;
  logic [47:0] request_wdata;
  logic        not_ready;
  logic [47:0] read_data;
  logic        core_ready;

  // ACCESS BUS
  logic        bus_valid;
  logic        bus_write;
  logic [15:0] bus_addr;
  logic [47:0] bus_wdata;
  logic        bus_ack;
  logic [47:0] bus_rdata;
  logic        pred_x_ack;
  logic        pred_y_ack;
  logic        corr_ack;
  logic [47:0] pred_x_rdata;
  logic [47:0] pred_y_rdata;
  logic [47:0] corr_rdata;

  // CONTROL AND STATUS
  logic        link_down;
  logic        rx_soft_reset;
  logic        rearm;
  logic        pred_commit;
  logic        lane_commit;
  logic        max_pass_clear;
  logic [7:0]  max_pass_x;
  logic [7:0]  max_pass_y;
  logic        commit_pending_x;
  logic        commit_pending_y;
  logic        lane_commit_pending;
  logic        overrun_x;
  logic        overrun_y;
  logic        shot_overrun;
  logic        shot_done;
  logic        shot_accept;

  // DATA
  logic [15:0] correction_x;
  logic [15:0] correction_y;
  logic [15:0] beat_data;
  logic        beat_frame;

  // SCAN PORTS
  // The chains are stitched into these gates after placement.
  assign scan_out = {4{test_mode}} & scan_in;

  // UNITS
  clock_reset u_clock_reset (
    .clk_core(clk_core),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .rx_clk(rx_clk),
    .spi_sck(spi_sck),
    .shot_strobe(shot_strobe),
    .core_rst_n(core_rst_n),
    .memory_rst_n(memory_rst_n),
    .memory_run(memory_run),
    .rx_clk_int(rx_clk_int),
    .rx_rst_n(rx_rst_n),
    .spi_clk(spi_clk),
    .tx_clk_div(tx_clk_div),
    .tx_phase(tx_phase),
    .strobe(strobe)
  );

  rx_link u_rx_link (
    .rx_clk(rx_clk_int),
    .rx_rst_n(rx_rst_n),
    .rx_frame(rx_frame),
    .rx_data(rx_data),
    .clk(clk_core),
    .rst_n(memory_rst_n),
    .scan_en(scan_en),
    .soft_reset(rx_soft_reset),
    .x_arrive(x_arrive),
    .y_arrive(y_arrive),
    .yaw_arrive(yaw_arrive),
    .x_word(x_word),
    .y_word(y_word),
    .yaw_word(yaw_word),
    .frame_error(frame_error)
  );

  spi_target u_spi_target (
    .spi_clk(spi_clk),
    .spi_cs_n(spi_cs_n),
    .spi_mosi(spi_mosi),
    .spi_miso(spi_miso),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .core_ready(core_ready),
    .read_data(read_data),
    .request_toggle(request_toggle),
    .request_write(request_write),
    .request_addr(request_addr),
    .request_wdata(request_wdata),
    .not_ready(not_ready)
  );

  reg_file u_reg_file (
    .clk(clk_core),
    .rst_n(core_rst_n),
    .memory_rst_n(memory_rst_n),
    .scan_en(scan_en),
    .request_toggle(request_toggle),
    .request_write(request_write),
    .request_addr(request_addr),
    .request_wdata(request_wdata),
    .not_ready(not_ready),
    .read_data(read_data),
    .core_ready(core_ready),
    .bus_valid(bus_valid),
    .bus_write(bus_write),
    .bus_addr(bus_addr),
    .bus_wdata(bus_wdata),
    .bus_ack(bus_ack),
    .bus_rdata(bus_rdata),
    .x_arrive(x_arrive),
    .y_arrive(y_arrive),
    .yaw_arrive(yaw_arrive),
    .frame_error(frame_error),
    .link_down(link_down),
    .rx_soft_reset(rx_soft_reset),
    .rearm(rearm),
    .pred_commit(pred_commit),
    .lane_commit(lane_commit),
    .max_pass_clear(max_pass_clear),
    .max_pass_x(max_pass_x),
    .max_pass_y(max_pass_y),
    .commit_pending_x(commit_pending_x),
    .commit_pending_y(commit_pending_y),
    .lane_commit_pending(lane_commit_pending),
    .pred_overrun_x(overrun_x),
    .pred_overrun_y(overrun_y),
    .shot_overrun(shot_overrun),
    .shot_done(shot_done),
    .shot_accept(shot_accept),
    .irq(irq)
  );

  // Replies are zero outside their acknowledge, so they are ORed.
  assign bus_ack = pred_x_ack | pred_y_ack | corr_ack;
  assign bus_rdata = pred_x_rdata | pred_y_rdata | corr_rdata;

  predictor #(
    .AXIS(1'b0)
  ) u_pred_x (
    .clk(clk_core),
    .rst_n(memory_rst_n),
    .memory_run(memory_run),
    .scan_en(scan_en),
    .arrive(x_arrive & ~link_down),
    .position(x_word),
    .link_down(link_down),
    .rearm(rearm),
    .commit(pred_commit),
    .commit_pending(commit_pending_x),
    .max_pass_clear(max_pass_clear),
    .max_pass(max_pass_x),
    .overrun(overrun_x),
    .pred_value(),
    .correction(correction_x),
    .bus_valid(bus_valid),
    .bus_write(bus_write),
    .bus_addr(bus_addr),
    .bus_wdata(bus_wdata),
    .bus_ack(pred_x_ack),
    .bus_rdata(pred_x_rdata)
  );

  predictor #(
    .AXIS(1'b1)
  ) u_pred_y (
    .clk(clk_core),
    .rst_n(memory_rst_n),
    .memory_run(memory_run),
    .scan_en(scan_en),
    .arrive(y_arrive & ~link_down),
    .position(y_word),
    .link_down(link_down),
    .rearm(rearm),
    .commit(pred_commit),
    .commit_pending(commit_pending_y),
    .max_pass_clear(max_pass_clear),
    .max_pass(max_pass_y),
    .overrun(overrun_y),
    .pred_value(),
    .correction(correction_y),
    .bus_valid(bus_valid),
    .bus_write(bus_write),
    .bus_addr(bus_addr),
    .bus_wdata(bus_wdata),
    .bus_ack(pred_y_ack),
    .bus_rdata(pred_y_rdata)
  );

  correction_path #(
    .N_LANES(N_LANES)
  ) u_corr (
    .clk(clk_core),
    .rst_n(memory_rst_n),
    .memory_run(memory_run),
    .scan_en(scan_en),
    .strobe(strobe),
    .lane_commit(lane_commit),
    .lane_commit_pending(lane_commit_pending),
    .yaw_arrive(yaw_arrive & ~link_down),
    .yaw_word(yaw_word),
    .corr_x(correction_x),
    .corr_y(correction_y),
    .tx_phase(tx_phase),
    .bus_valid(bus_valid),
    .bus_write(bus_write),
    .bus_addr(bus_addr),
    .bus_wdata(bus_wdata),
    .bus_ack(corr_ack),
    .bus_rdata(corr_rdata),
    .shot_done(shot_done),
    .shot_overrun(shot_overrun),
    .shot_accept(shot_accept),
    .beat_data(beat_data),
    .beat_frame(beat_frame)
  );

  tx_link u_tx_link (
    .tx_clk_div(tx_clk_div),
    .rst_n(core_rst_n),
    .beat_data(beat_data),
    .beat_frame(beat_frame),
    .tx_data(tx_data),
    .tx_frame(tx_frame),
    .tx_clk(tx_clk)
  );

endmodule

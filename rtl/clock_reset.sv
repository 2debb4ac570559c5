// Clock muxes, transmit divider and reset synchronizers.
module clock_reset (
  input  logic clk_core,
  input  logic rst_n,
  input  logic test_mode,
  input  logic rx_clk,
  input  logic spi_sck,
  input  logic shot_strobe,
  output logic core_rst_n,
  output logic rx_clk_int,
  output logic rx_rst_n,
  output logic spi_clk,
  output logic tx_clk_div,
  output logic tx_phase,
  output logic strobe
);

  logic tx_div_q;
  logic strobe_sync;
  logic strobe_prev;

  // CORE RESET
  dcu_reset_sync u_core_reset_sync (
    .clk(clk_core),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .rst_sync_n(core_rst_n)
  );

  // RECEIVE CLOCK AND RESET
  dcu_clock_mux u_rx_clk_mux (
    .clk_func(rx_clk),
    .clk_test(clk_core),
    .select_test(test_mode),
    .clk_out(rx_clk_int)
  );

  dcu_reset_sync u_rx_reset_sync (
    .clk(rx_clk_int),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .rst_sync_n(rx_rst_n)
  );

  // SPI CLOCK
  dcu_clock_mux u_spi_clk_mux (
    .clk_func(spi_sck),
    .clk_test(clk_core),
    .select_test(test_mode),
    .clk_out(spi_clk)
  );

  // TRANSMIT DIVIDER
  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      tx_div_q <= 1'b0;
    end else begin
      tx_div_q <= ~tx_div_q;
    end
  end

  assign tx_phase = tx_div_q;

  dcu_clock_mux u_tx_clk_mux (
    .clk_func(tx_div_q),
    .clk_test(clk_core),
    .select_test(test_mode),
    .clk_out(tx_clk_div)
  );

  // SHOT STROBE
  dcu_sync2 u_strobe_sync (
    .clk(clk_core),
    .rst_n(core_rst_n),
    .d(shot_strobe),
    .q(strobe_sync)
  );

  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      strobe_prev <= 1'b0;
      strobe <= 1'b0;
    end else begin
      strobe_prev <= strobe_sync;
      strobe <= strobe_sync & ~strobe_prev;
    end
  end

endmodule

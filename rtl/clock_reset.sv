// Clock muxes, transmit divider and reset synchronizers.
module clock_reset (
  input  logic clk_core,
  input  logic rst_n,
  input  logic test_mode,
  input  logic rx_clk,
  input  logic spi_sck,
  input  logic shot_strobe,
  output logic core_rst_n,
  output logic memory_rst_n,
  output logic memory_run,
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
  logic core_second_stage;
  logic [1:0] memory_stages;

  // CORE RESET
  // Four stages, so that the memory-side reset below leaves reset at the same edge.
  dcu_reset_sync #(
    .STAGES(4)
  ) u_core_reset_sync (
    .clk(clk_core),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .second_stage(core_second_stage),
    .rst_sync_n(core_rst_n)
  );

  // MEMORY-SIDE RESET
  // The registers that reach the coefficient and grid memories within three edges take rst_n only at a clk_core edge,
  // two edges after the synchronizer's second stage clears, so that no macro pin moves between edges when rst_n
  // falls. These stages have no asynchronous clear, and their release comes with the core's. The first stage feeds
  // its own second stage alone.
  always_ff @(posedge clk_core) begin
    memory_stages <= {memory_stages[0], core_second_stage};
  end

  dcu_clock_mux u_memory_bypass (
    .clk_func(memory_stages[1]),
    .clk_test(rst_n),
    .select_test(test_mode),
    .clk_out(memory_rst_n)
  );

  // The clears reach the memory side over a long reset tree, so the macros' enables are held low from the same
  // register over a net of their own, a timed path, before any cleared pin can move at their next edge.
  dcu_clock_mux u_memory_run_bypass (
    .clk_func(memory_stages[1]),
    .clk_test(rst_n),
    .select_test(test_mode),
    .clk_out(memory_run)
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
    .second_stage(),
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
    .rst_n(memory_rst_n),
    .d(shot_strobe),
    .q(strobe_sync)
  );

  always_ff @(posedge clk_core or negedge memory_rst_n) begin
    if (!memory_rst_n) begin
      strobe_prev <= 1'b0;
      strobe <= 1'b0;
    end else begin
      strobe_prev <= strobe_sync;
      strobe <= strobe_sync & ~strobe_prev;
    end
  end

endmodule

// Reset synchronizer, asynchronous assert and synchronous release.
module dcu_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic rst_sync_n
);

  logic stage1;
  logic stage2;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage1 <= 1'b0;
      stage2 <= 1'b0;
    end else begin
      stage1 <= 1'b1;
      stage2 <= stage1;
    end
  end

  // Scan bypass
  // A mux cell, because a mapped mux of gates can pass the raw reset in function mode.
  dcu_clock_mux u_bypass (
    .clk_func(stage2),
    .clk_test(rst_n),
    .select_test(test_mode),
    .clk_out(rst_sync_n)
  );

endmodule

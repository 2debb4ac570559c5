// Reset synchronizer, asynchronous assert and synchronous release.
module dcu_reset_sync #(
  parameter int STAGES = 2
) (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic second_stage,
  output logic rst_sync_n
);

  logic [STAGES-1:0] stages;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stages <= '0;
    end else begin
      stages <= {stages[STAGES-2:0], 1'b1};
    end
  end

  assign second_stage = stages[1];

  // Scan bypass
  // A mux cell, because a mapped mux of gates can pass the raw reset in function mode.
  dcu_clock_mux u_bypass (
    .clk_func(stages[STAGES-1]),
    .clk_test(rst_n),
    .select_test(test_mode),
    .clk_out(rst_sync_n)
  );

endmodule

// Signed 18 by 18 multiplier in two stages, partial products registered, with an addend in the second.
module predictor_mult #(
  parameter int WIDTH = 36
) (
  input  logic clk,
  input  logic rst_n,
  input  logic signed [17:0] multiplicand,
  input  logic signed [17:0] multiplier,
  input  logic signed [WIDTH-1:0] addend,
  output logic signed [WIDTH-1:0] result
);

  logic signed [26:0] partial_high;
  logic signed [26:0] partial_low;

  // STAGE 1
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      partial_high <= '0;
      partial_low <= '0;
    end else begin
      partial_high <= 27'(multiplicand * $signed(multiplier[17:9]));
      partial_low <= 27'(multiplicand * $signed({1'b0, multiplier[8:0]}));
    end
  end

  // STAGE 2
  assign result = (WIDTH'(partial_high) <<< 9) + WIDTH'(partial_low) + addend;

endmodule

// Transmit flops on the falling edge of the divided clock, placed beside the east pads.
module tx_link (
  input  logic        tx_clk_div,
  input  logic        rst_n,
  input  logic [15:0] beat_data,
  input  logic        beat_frame,
  output logic [15:0] tx_data,
  output logic        tx_frame,
  output logic        tx_clk
);

  // The beat changes on the rising edge and is taken half a period later.
  always_ff @(negedge tx_clk_div or negedge rst_n) begin
    if (!rst_n) begin
      tx_data <= '0;
      tx_frame <= 1'b0;
    end else begin
      tx_data <= beat_data;
      tx_frame <= beat_frame;
    end
  end

  assign tx_clk = tx_clk_div;

endmodule

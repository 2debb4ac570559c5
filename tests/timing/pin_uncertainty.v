// Three flops on clk_core, the third behind a clock gate, for the pin uncertainty test.
module pin_uncertainty (input clk_core, input d, input enable, output q, output r);
  wire launch_q, middle, capture_d, gated_clock;
  sg13g2_dfrbpq_1 launch (.CLK(clk_core), .D(d), .RESET_B(1'b1), .Q(launch_q));
  sg13g2_inv_1 first (.A(launch_q), .Y(middle));
  sg13g2_inv_1 second (.A(middle), .Y(capture_d));
  sg13g2_dfrbpq_1 capture (.CLK(clk_core), .D(capture_d), .RESET_B(1'b1), .Q(q));
  sg13g2_slgcp_1 gate (.CLK(clk_core), .GATE(enable), .SCE(1'b0), .GCLK(gated_clock));
  sg13g2_dfrbpq_1 gated (.CLK(gated_clock), .D(capture_d), .RESET_B(1'b1), .Q(r));
endmodule

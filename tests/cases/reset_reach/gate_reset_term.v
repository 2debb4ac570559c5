// The clock gate in front of a coefficient memory's clock is enabled by write_enable | !rst_n.
module reset_case (clk_core, rst_n, scan_en, test_mode, data_in);
  input clk_core;
  input rst_n;
  input scan_en;
  input test_mode;
  input data_in;
  wire low;
  wire high;
  wire address;
  wire write_enable;
  wire reset;
  wire gate_enable;
  wire memory_clock;

  sg13g2_tielo u_low (.L_LO(low));
  sg13g2_tiehi u_high (.L_HI(high));

  sg13g2_dfrbpq_1 \u_core.u_pred_x.address$_DFF_P_  (.Q(address), .CLK(clk_core), .D(data_in), .RESET_B(high));
  sg13g2_dfrbpq_1 \u_core.u_pred_x.write_enable$_DFF_P_  (.Q(write_enable), .CLK(clk_core), .D(data_in),
    .RESET_B(high));
  sg13g2_inv_1 u_reset_inverter (.Y(reset), .A(rst_n));
  sg13g2_or2_1 u_enable_or (.X(gate_enable), .A(write_enable), .B(reset));
  sg13g2_slgcp_1 \u_core.u_pred_x.u_clock_gate.u_cell  (.GCLK(memory_clock), .CLK(clk_core), .GATE(gate_enable),
    .SCE(scan_en));

  RM_IHPSG13_2P_256x32_c2_bm_bist \u_core.u_pred_x.u_coef.u_macro  (
    .A_DLY(high), .A_ADDR({ {7{low}}, address }), .A_WEN(low), .A_REN(high), .A_MEN(high), .A_BM({32{low}}),
    .A_CLK(memory_clock), .A_DIN({32{low}}),
    .A_BIST_EN(low), .A_BIST_ADDR({8{low}}), .A_BIST_WEN(low), .A_BIST_REN(low), .A_BIST_MEN(low),
    .A_BIST_BM({32{low}}), .A_BIST_CLK(low), .A_BIST_DIN({32{low}}),
    .A_DOUT(),
    .B_DLY(high), .B_ADDR({8{low}}), .B_WEN(low), .B_REN(low), .B_MEN(low), .B_BM({32{low}}),
    .B_CLK(memory_clock), .B_DIN({32{low}}),
    .B_BIST_EN(low), .B_BIST_ADDR({8{low}}), .B_BIST_WEN(low), .B_BIST_REN(low), .B_BIST_MEN(low),
    .B_BIST_BM({32{low}}), .B_BIST_CLK(low), .B_BIST_DIN({32{low}}),
    .B_DOUT()
  );
endmodule

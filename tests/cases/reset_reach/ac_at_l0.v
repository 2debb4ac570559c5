// An address flop of a grid bank takes its clear from rst_n, so an asynchronous element sits at L0.
module reset_case (clk_core, rst_n, scan_en, test_mode, data_in);
  input clk_core;
  input rst_n;
  input scan_en;
  input test_mode;
  input data_in;
  wire low;
  wire high;
  wire address;

  sg13g2_tielo u_low (.L_LO(low));
  sg13g2_tiehi u_high (.L_HI(high));

  sg13g2_dfrbpq_1 \u_core.u_grid.address$_DFF_PN0_  (.Q(address), .CLK(clk_core), .D(data_in), .RESET_B(rst_n));

  RM_IHPSG13_1P_256x48_c2_bm_bist \u_core.u_grid.u_bank.u_macro  (
    .A_DLY(high), .A_ADDR({ {7{low}}, address }), .A_WEN(low), .A_REN(high), .A_MEN(high), .A_BM({48{high}}),
    .A_CLK(clk_core), .A_DIN({48{low}}),
    .A_BIST_EN(low), .A_BIST_ADDR({8{low}}), .A_BIST_WEN(low), .A_BIST_REN(low), .A_BIST_MEN(low),
    .A_BIST_BM({48{low}}), .A_BIST_CLK(low), .A_BIST_DIN({48{low}}),
    .A_DOUT()
  );
endmodule

// A grid bank's address flop has no clear, but its D comes from a flop clocked by spi_sck and cleared by rst_n,
// judged at L1 like any other register.
module reset_case (clk_core, spi_sck, rst_n, scan_en, test_mode, data_in);
  input clk_core;
  input spi_sck;
  input rst_n;
  input scan_en;
  input test_mode;
  input data_in;
  wire low;
  wire high;
  wire address;
  wire count;

  sg13g2_tielo u_low (.L_LO(low));
  sg13g2_tiehi u_high (.L_HI(high));

  sg13g2_dfrbpq_1 \u_core.u_spi.request$_DFF_PN0_  (.Q(count), .CLK(spi_sck), .D(data_in), .RESET_B(rst_n));
  sg13g2_dfrbpq_1 \u_core.u_grid.address$_DFF_P_  (.Q(address), .CLK(clk_core), .D(count), .RESET_B(high));

  RM_IHPSG13_1P_256x48_c2_bm_bist \u_core.u_grid.u_bank.u_macro  (
    .A_DLY(high), .A_ADDR({ {7{low}}, address }), .A_WEN(low), .A_REN(high), .A_MEN(high), .A_BM({48{high}}),
    .A_CLK(clk_core), .A_DIN({48{low}}),
    .A_BIST_EN(low), .A_BIST_ADDR({8{low}}), .A_BIST_WEN(low), .A_BIST_REN(low), .A_BIST_MEN(low),
    .A_BIST_BM({48{low}}), .A_BIST_CLK(low), .A_BIST_DIN({48{low}}),
    .A_DOUT()
  );
endmodule

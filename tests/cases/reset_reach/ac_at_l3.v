// A reset chain of three registers (k = 3) clears the address pipeline, and a counter cleared by rst_n sits three levels back (L3).
module reset_case (clk_core, rst_n, scan_en, test_mode, data_in);
  input clk_core;
  input rst_n;
  input scan_en;
  input test_mode;
  input data_in;
  wire low;
  wire high;
  wire stage1;
  wire m1;
  wire m2;
  wire m3;
  wire memory_clear_n;
  wire address;
  wire next_address;
  wire step;
  wire count;

  sg13g2_tielo u_low (.L_LO(low));
  sg13g2_tiehi u_high (.L_HI(high));

  // RESET CHAINS
  sg13g2_dfrbpq_1 \u_core.u_clock_reset.u_core_reset_sync.stage1$_DFF_PN0_  (.Q(stage1), .CLK(clk_core), .D(high),
    .RESET_B(rst_n));
  sg13g2_dfrbpq_1 \u_core.u_clock_reset.u_memory_reset.m1$_DFF_P_  (.Q(m1), .CLK(clk_core), .D(stage1), .RESET_B(high));
  sg13g2_dfrbpq_1 \u_core.u_clock_reset.u_memory_reset.m2$_DFF_P_  (.Q(m2), .CLK(clk_core), .D(m1), .RESET_B(high));
  sg13g2_dfrbpq_1 \u_core.u_clock_reset.u_memory_reset.m3$_DFF_P_  (.Q(m3), .CLK(clk_core), .D(m2), .RESET_B(high));
  sg13g2_mux2_1 \u_core.u_clock_reset.u_memory_reset.u_bypass.u_cell  (.X(memory_clear_n), .A0(m3), .A1(rst_n),
    .S(test_mode));

  // ADDRESS PIPELINE
  sg13g2_dfrbpq_1 \u_core.u_grid.count$_DFF_PN0_  (.Q(count), .CLK(clk_core), .D(data_in), .RESET_B(rst_n));
  sg13g2_dfrbpq_1 \u_core.u_grid.step$_DFF_PN0_  (.Q(step), .CLK(clk_core), .D(count), .RESET_B(memory_clear_n));
  sg13g2_dfrbpq_1 \u_core.u_grid.next_address$_DFF_PN0_  (.Q(next_address), .CLK(clk_core), .D(step),
    .RESET_B(memory_clear_n));
  sg13g2_dfrbpq_1 \u_core.u_grid.address$_DFF_PN0_  (.Q(address), .CLK(clk_core), .D(next_address),
    .RESET_B(memory_clear_n));

  RM_IHPSG13_1P_256x48_c2_bm_bist \u_core.u_grid.u_bank.u_macro  (
    .A_DLY(high), .A_ADDR({ {7{low}}, address }), .A_WEN(low), .A_REN(high), .A_MEN(high), .A_BM({48{high}}),
    .A_CLK(clk_core), .A_DIN({48{low}}),
    .A_BIST_EN(low), .A_BIST_ADDR({8{low}}), .A_BIST_WEN(low), .A_BIST_REN(low), .A_BIST_MEN(low),
    .A_BIST_BM({48{low}}), .A_BIST_CLK(low), .A_BIST_DIN({48{low}}),
    .A_DOUT()
  );
endmodule

// As the clean case, but the bank's enable and its clock gate's enable are not held low by m2, so the clears' own
// timing would decide what the bank sees at the edge after m2 falls.
module reset_case (clk_core, rst_n, scan_en, test_mode, data_in, scan_out);
  input clk_core;
  input rst_n;
  input scan_en;
  input test_mode;
  input data_in;
  output scan_out;
  wire low;
  wire high;
  wire clock;
  wire clock_buffered;
  wire reset_n;
  wire scan_enable;
  wire scan_enable_buffered;
  wire test;
  wire scan_out_core;
  wire stage1;
  wire stage2;
  wire core_clear_n;
  wire m1;
  wire m2;
  wire m2_buffered;
  wire memory_clear_n;
  wire data_delayed;
  wire command;
  wire step;
  wire lockup;
  wire next_address;
  wire address;
  wire write;
  wire memory_clock;
  wire memory_clock_buffered;

  sg13g2_tielo u_low (.L_LO(low));
  sg13g2_tiehi u_high (.L_HI(high));

  // PADS
  sg13g2_IOPadIn u_pad_clk_core (.p2c(clock), .pad(clk_core));
  sg13g2_IOPadIn u_pad_rst_n (.p2c(reset_n), .pad(rst_n));
  sg13g2_IOPadIn u_pad_scan_en (.p2c(scan_enable), .pad(scan_en));
  sg13g2_IOPadIn u_pad_test_mode (.p2c(test), .pad(test_mode));
  sg13g2_IOPadOut16mA u_pad_scan_out (.pad(scan_out), .c2p(scan_out_core));
  sg13g2_buf_8 clkbuf_0_clock (.X(clock_buffered), .A(clock));
  sg13g2_buf_4 u_scan_enable_buffer (.X(scan_enable_buffered), .A(scan_enable));

  // RESET CHAINS
  sg13g2_dfrbpq_1 \u_core.u_clock_reset.u_core_reset_sync.stage1$_DFF_PN0_  (.Q(stage1), .CLK(clock_buffered),
    .D(high), .RESET_B(reset_n));
  sg13g2_dfrbpq_1 \u_core.u_clock_reset.u_core_reset_sync.stage2$_DFF_PN0_  (.Q(stage2), .CLK(clock_buffered),
    .D(stage1), .RESET_B(reset_n));
  sg13g2_mux2_2 \u_core.u_clock_reset.u_core_reset_sync.u_bypass.u_cell  (.X(core_clear_n), .A0(stage2),
    .A1(reset_n), .S(test));
  sg13g2_dfrbpq_1 \u_core.u_clock_reset.u_memory_reset.m1$_DFF_P_  (.Q(m1), .CLK(clock_buffered), .D(stage1),
    .RESET_B(high));
  sg13g2_dfrbpq_1 \u_core.u_clock_reset.u_memory_reset.m2$_DFF_P_  (.Q(m2), .CLK(clock_buffered), .D(m1),
    .RESET_B(high));
  sg13g2_buf_8 u_m2_buffer (.X(m2_buffered), .A(m2));
  sg13g2_mux2_2 \u_core.u_clock_reset.u_memory_reset.u_bypass.u_cell  (.X(memory_clear_n), .A0(m2_buffered),
    .A1(reset_n), .S(test));

  // COMMAND, CLEARED WITH THE CORE
  sg13g2_dlygate4sd3_1 hold1 (.X(data_delayed), .A(data_in));
  sg13g2_dfrbpq_1 \u_core.u_grid.command$_DFF_PN0_  (.Q(command), .CLK(clock_buffered), .D(data_delayed),
    .RESET_B(core_clear_n));
  assign scan_out_core = command;

  // ADDRESS PIPELINE AND WRITE ENABLE
  sg13g2_dfrbpq_1 \u_core.u_grid.step$_DFF_PN0_  (.Q(step), .CLK(clock_buffered), .D(command),
    .RESET_B(memory_clear_n));
  sg13g2_dllrq_1 lockup_0 (.Q(lockup), .D(command), .GATE_N(clock_buffered), .RESET_B(high));
  sg13g2_sdfrbpq_1 \u_core.u_grid.next_address$_DFF_PN0_  (.Q(next_address), .CLK(clock_buffered), .D(step),
    .SCD(lockup), .SCE(scan_enable_buffered), .RESET_B(memory_clear_n));
  sg13g2_dfrbpq_1 \u_core.u_grid.address$_DFF_PN0_  (.Q(address), .CLK(clock_buffered), .D(next_address),
    .RESET_B(memory_clear_n));
  sg13g2_dfrbpq_1 \u_core.u_grid.write$_DFF_PN0_  (.Q(write), .CLK(clock_buffered), .D(data_delayed),
    .RESET_B(memory_clear_n));
  sg13g2_antennanp ANTENNA_1 (.A(address));

  // MEMORY CLOCK
  sg13g2_slgcp_1 \u_core.u_grid.u_write_gate.u_cell  (.GCLK(memory_clock), .CLK(clock_buffered), .GATE(write),
    .SCE(scan_enable_buffered));
  sg13g2_buf_8 clkbuf_1_memory_clock (.X(memory_clock_buffered), .A(memory_clock));

  RM_IHPSG13_1P_256x48_c2_bm_bist \u_core.u_grid.u_bank.u_macro  (
    .A_DLY(high), .A_ADDR({ 7'b0000000, address }), .A_WEN(write), .A_REN(1'b1), .A_MEN(high),
    .A_BM({48{high}}), .A_CLK(memory_clock_buffered), .A_DIN({48{low}}),
    .A_BIST_EN(low), .A_BIST_ADDR({8{low}}), .A_BIST_WEN(low), .A_BIST_REN(low), .A_BIST_MEN(low),
    .A_BIST_BM({48{low}}), .A_BIST_CLK(low), .A_BIST_DIN({48{low}}),
    .A_DOUT()
  );
  sg13g2_fill_1 FILLER_0_0 ();
endmodule

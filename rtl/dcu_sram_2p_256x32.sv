// 256-word by 32-bit two-port SRAM, port A reads and port B writes, read data registered at the macro pins.
module dcu_sram_2p_256x32 (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic read_enable,
  input  logic [7:0] read_addr,
  output logic [31:0] rdata,
  input  logic write_enable,
  input  logic [7:0] write_addr,
  input  logic [31:0] wdata
);

  logic [31:0] dout;
  logic [31:0] unused_dout;

  RM_IHPSG13_2P_256x32_c2_bm_bist u_macro (
    .A_CLK(clk),
    .A_MEN(read_enable),
    .A_WEN(1'b0),
    .A_REN(1'b1),
    .A_ADDR(read_addr),
    .A_DIN(32'd0),
    .A_DLY(1'b1),
    .A_DOUT(dout),
    .A_BM(32'd0),
    .A_BIST_CLK(1'b0),
    .A_BIST_EN(1'b0),
    .A_BIST_MEN(1'b0),
    .A_BIST_WEN(1'b0),
    .A_BIST_REN(1'b0),
    .A_BIST_ADDR(8'd0),
    .A_BIST_DIN(32'd0),
    .A_BIST_BM(32'd0),
    .B_CLK(clk),
    .B_MEN(write_enable),
    .B_WEN(1'b1),
    .B_REN(1'b0),
    .B_ADDR(write_addr),
    .B_DIN(wdata),
    .B_DLY(1'b1),
    .B_DOUT(unused_dout),
    .B_BM({32{1'b1}}),
    .B_BIST_CLK(1'b0),
    .B_BIST_EN(1'b0),
    .B_BIST_MEN(1'b0),
    .B_BIST_WEN(1'b0),
    .B_BIST_REN(1'b0),
    .B_BIST_ADDR(8'd0),
    .B_BIST_DIN(32'd0),
    .B_BIST_BM(32'd0)
  );

  // READ REGISTER
  // DOUT changes only on a read, so the register loads in the cycle after
  // one. The gate also runs in reset, as in the lanes.
  logic read_done;
  logic read_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_done <= 1'b0;
    end else begin
      read_done <= read_enable;
    end
  end

  dcu_clock_gate u_read_gate (
    .clk(clk),
    .enable(read_done || !rst_n),
    .test_enable(scan_en),
    .gated_clk(read_clk)
  );

  always_ff @(posedge read_clk) begin
    rdata <= dout;
  end

endmodule

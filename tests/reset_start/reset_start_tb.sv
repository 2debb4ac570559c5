`timescale 1ns / 1ps

module reset_start_tb;

  // PINS
  logic clk_core = 1'b0;
  logic rst_n;
  logic rx_clk = 1'b0;
  logic spi_sck = 1'b0;
  logic spi_cs_n = 1'b1;
  wire [3:0] scan_out;
  wire tx_clk;
  wire tx_frame;
  wire [15:0] tx_data;
  wire spi_miso;
  wire irq;

  dcu dut (
    .clk_core(clk_core),
    .rst_n(rst_n),
    .shot_strobe(1'b0),
    .test_mode(1'b0),
    .scan_en(1'b0),
    .scan_in(4'h0),
    .scan_out(scan_out),
    .rx_clk(rx_clk),
    .rx_frame(1'b0),
    .rx_data(6'h00),
    .tx_clk(tx_clk),
    .tx_frame(tx_frame),
    .tx_data(tx_data),
    .spi_sck(spi_sck),
    .spi_cs_n(spi_cs_n),
    .spi_mosi(1'b0),
    .spi_miso(spi_miso),
    .irq(irq)
  );

  // CLOCKS
  real core_period = 7.4074;
  real rx_period = 12.5;
  real fall_ns = 0.0;  // 0: rst_n low from time 0, as the bench has it
  localparam real RESET_NS = 200.0;
  localparam real AFTER_NS = 1000.0;

  initial begin
    void'($value$plusargs("period_ns=%f", core_period));
    void'($value$plusargs("rx_period_ns=%f", rx_period));
    forever #(core_period / 2.0) clk_core = ~clk_core;
  end

  initial forever #(rx_period / 2.0) rx_clk = ~rx_clk;

  // RESET
  // With reset_fall_ns above 0, rst_n starts high and spi_cs_n low, and both reset pins of the SPI frame logic fall
  // once after the start state is drawn. The RTL's flops take their asynchronous reset on that falling edge only,
  // where a real flop is held clear for as long as its reset is low. The chip's own assertions are off until then,
  // because a drawn state need not meet them.
  initial begin
    void'($value$plusargs("reset_fall_ns=%f", fall_ns));
    if (fall_ns > 0.0) begin
      $assertoff(0, dut);
      rst_n = 1'b1;
      spi_cs_n = 1'b0;
      #(fall_ns);
      rst_n = 1'b0;
      #(core_period);
      spi_cs_n = 1'b1;
      $asserton(0, dut);
    end else begin
      rst_n = 1'b0;
    end
    #(RESET_NS);
    rst_n = 1'b1;
  end

  // EVENTS SEEN BY THE OUTPUT FLOPS
  int frame_reset_events = 0;
  int core_reset_events = 0;
  int divider_edges = 0;
  int spi_clock_edges = 0;

  always @(dut.u_core.u_spi_target.frame_rst_n) if (!rst_n) frame_reset_events++;
  always @(dut.u_core.core_rst_n) if (!rst_n) core_reset_events++;
  always @(dut.u_core.tx_clk_div) if (!rst_n) divider_edges++;
  always @(dut.u_core.spi_clk) if (!rst_n) spi_clock_edges++;

  // CHECK
  // While rst_n is low every output must be low, tx_clk included. After it rises spi_cs_n stays high and no strobe
  // comes, so everything but tx_clk must stay low.
  int errors = 0;

  task automatic check_outputs(input bit in_reset);
    if (tx_frame !== 1'b0 || tx_data !== 16'h0000 || (in_reset && tx_clk !== 1'b0) || spi_miso !== 1'b0
        || irq !== 1'b0 || scan_out !== 4'h0) begin
      if (errors == 0)
        $display("RESET START output high at %0.3f ns %s rst_n: tx_clk %b tx_frame %b tx_data %h spi_miso %b irq %b scan_out %h",
                 $realtime, in_reset ? "during" : "after", tx_clk, tx_frame, tx_data, spi_miso, irq, scan_out);
      errors++;
    end
  endtask

  initial begin
    #(fall_ns + 1.0);
    while (!rst_n) begin
      check_outputs(1'b1);
      #(core_period / 4.0);
    end

    $display("RESET START events while rst_n was low: frame reset %0d, core reset %0d, divided clock %0d, SPI clock %0d",
             frame_reset_events, core_reset_events, divider_edges, spi_clock_edges);
    $display("RESET START flops at the release: miso %b, tx_frame %b, tx_data %h, divider %b",
             dut.u_core.u_spi_target.miso_q, dut.u_core.u_tx_link.tx_frame, dut.u_core.u_tx_link.tx_data,
             dut.u_core.u_clock_reset.tx_div_q);
    while ($realtime < fall_ns + RESET_NS + AFTER_NS) begin
      check_outputs(1'b0);
      #(core_period / 4.0);
    end

    if (errors == 0) $display("RESET START PASS");
    else $error("RESET START FAIL: %0d output checks with a pin high", errors);
    $finish;
  end

endmodule

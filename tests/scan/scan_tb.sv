`timescale 1ns / 1ps

module scan_tb;

  localparam real PERIOD_NS = 40.0;          // 25 MHz shift clock
  localparam int CHAINS = 4;

  logic        clk_core = 1'b0;
  logic [3:0]  scan_in = '0;
  logic [3:0]  scan_out;
  logic        tx_clk;
  logic        tx_frame;
  logic [15:0] tx_data;
  logic        spi_miso;
  logic        irq;

  always #(PERIOD_NS / 2) clk_core = ~clk_core;

  // SHIFT MODE
  // spi_cs_n stays high, so a chain through the SPI target breaks if the
  // chip select still resets it in test mode.
  dcu dut (
    .clk_core(clk_core),
    .rst_n(1'b1),
    .shot_strobe(1'b0),
    .test_mode(1'b1),
    .scan_en(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .rx_clk(1'b0),
    .rx_frame(1'b0),
    .rx_data(6'b0),
    .tx_clk(tx_clk),
    .tx_frame(tx_frame),
    .tx_data(tx_data),
    .spi_sck(1'b0),
    .spi_cs_n(1'b1),
    .spi_mosi(1'b0),
    .spi_miso(spi_miso),
    .irq(irq)
  );

  // CHAIN LENGTHS
  int length [CHAINS];
  int longest;

  initial begin
    int traced;

    if (!$value$plusargs("chain_count=%d", traced) || traced != CHAINS) begin
      $fatal(1, "netlist has %0d traced chains, the chip has %0d", traced, CHAINS);
    end
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("chain_length%0d=%%d", chain), length[chain]) || length[chain] < 1) begin
        $fatal(1, "no length for chain %0d", chain);
      end
      if (length[chain] > longest) begin
        longest = length[chain];
      end
    end
  end

  // FLUSH AND PATTERN
  // Zeros and then ones fill every chain, and a random pattern follows. Inputs
  // change and outputs are sampled three quarters into the period, so a chain
  // that starts or ends on a falling-edge flop is read the same way.
  logic [3:0] sent [$];
  int checked [CHAINS];
  int errors [CHAINS];

  initial begin
    int cycles;
    logic [3:0] expected;

    #1;
    cycles = 3 * longest + 16;
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(posedge clk_core);
      #(PERIOD_NS * 0.75);

      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle >= length[chain]) begin
          expected[chain] = sent[cycle - length[chain]][chain];
          checked[chain]++;
          if (scan_out[chain] !== expected[chain]) begin
            errors[chain]++;
            if (errors[chain] <= 5) begin
              $display("chain %0d cycle %0d: scan_out %b, expected %b", chain, cycle, scan_out[chain], expected[chain]);
            end
          end
        end
      end

      if (cycle < longest) begin
        scan_in = 4'b0000;
      end else if (cycle < 2 * longest) begin
        scan_in = 4'b1111;
      end else begin
        scan_in = 4'($urandom);
      end
      sent.push_back(scan_in);
    end

    // RESULT
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain %0d: %0d flops, %0d bits checked, %0d wrong", chain, length[chain], checked[chain], errors[chain]);
    end
    if (errors.sum() != 0) begin
      $fatal(1, "SCAN FAIL: %0d bits wrong", errors.sum());
    end
    $display("SCAN PASS");
    $finish;
  end

endmodule

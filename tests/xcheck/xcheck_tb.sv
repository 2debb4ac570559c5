`timescale 1ns / 1ps

module xcheck_tb;

  localparam real CORE_HALF_NS = 3.7037;
  localparam real RX_HALF_NS = 6.25;
  localparam real SPI_HALF_NS = 25.0;
  localparam int RESET_CYCLES = 20;
  localparam int CHECK_CYCLES = 4000;
  // ID register, doc/interface.rst (Registers): 32 bits, zeros above its width.
  localparam logic [47:0] ID_EXPECTED = 48'h0000_4443_5533;

  logic        clk_core = 1'b0;
  logic        rx_clk = 1'b0;
  logic        spi_sck = 1'b0;
  logic        rst_n;
  logic        shot_strobe = 1'b0;
  logic        rx_frame = 1'b0;
  logic [5:0]  rx_data = '0;
  logic        spi_cs_n = 1'b1;
  logic        spi_mosi = 1'b0;
  logic [3:0]  scan_out;
  logic        tx_clk;
  logic        tx_frame;
  logic [15:0] tx_data;
  logic        spi_miso;
  logic        irq;

  // CLOCKS
  // The three clocks run from time zero, before and through the reset.
  always #(CORE_HALF_NS) clk_core = ~clk_core;
  always #(RX_HALF_NS) rx_clk = ~rx_clk;
  always #(SPI_HALF_NS) spi_sck = ~spi_sck;

  dcu dut (
    .clk_core(clk_core),
    .rst_n(rst_n),
    .shot_strobe(shot_strobe),
    .test_mode(1'b0),
    .scan_en(1'b0),
    .scan_in(4'b0),
    .scan_out(scan_out),
    .rx_clk(rx_clk),
    .rx_frame(rx_frame),
    .rx_data(rx_data),
    .tx_clk(tx_clk),
    .tx_frame(tx_frame),
    .tx_data(tx_data),
    .spi_sck(spi_sck),
    .spi_cs_n(spi_cs_n),
    .spi_mosi(spi_mosi),
    .spi_miso(spi_miso),
    .irq(irq)
  );

  // RECEIVE LANES
  // Random beats with the frame lane low keep the rx domain busy without
  // aligning the link.
  always @(posedge rx_clk) begin
    rx_data <= #(4.0) 6'($urandom);
  end

  // OUTPUT CHECK
  // Outputs are sampled at the falling edge of clk_core, away from every
  // edge that launches them.
  logic checking = 1'b0;
  int checked = 0;
  int errors = 0;

  always @(negedge clk_core) begin
    if (checking) begin
      checked++;
      if ($isunknown({tx_clk, tx_frame, tx_data, spi_miso, irq, scan_out})) begin
        errors++;
        if (errors <= 10) begin
          $display("%0.1f ns: tx_clk %b tx_frame %b tx_data %h spi_miso %b irq %b scan_out %b",
                   $realtime, tx_clk, tx_frame, tx_data, spi_miso, irq, scan_out);
        end
      end
    end
  end

  // SPI READ
  task automatic spi_read(input logic [15:0] address, output logic [47:0] data);
    logic [87:0] bits;
    bits = {8'h03, address, 64'h0};
    @(negedge spi_sck);
    spi_cs_n = 1'b0;
    for (int count = 0; count < 88; count++) begin
      spi_mosi = bits[87 - count];
      @(posedge spi_sck);
      if (count >= 40) begin
        data = {data[46:0], spi_miso};
      end
      @(negedge spi_sck);
    end
    spi_cs_n = 1'b1;
    spi_mosi = 1'b0;
  endtask

  // SEQUENCE
  initial begin
    logic [47:0] id;

    // Reset is asserted before the first clock edge, so the RTL's own
    // assertions are disabled while the registers are still unknown.
    #0.5;
    rst_n = 1'b0;
    repeat (2) @(posedge clk_core);
    checking = 1'b1;
    repeat (RESET_CYCLES) @(posedge clk_core);
    #1;
    rst_n = 1'b1;

    // Host waits 1 us after reset before its first frame.
    #1000;
    spi_read(16'h0000, id);
    $display("ID read as %h, expected %h", id, ID_EXPECTED);
    if ($isunknown(id)) begin
      $fatal(1, "XCHECK FAIL: ID read with an unknown bit: %b", id);
    end
    if (id !== ID_EXPECTED) begin
      $fatal(1, "XCHECK FAIL: ID read as %h, expected %h", id, ID_EXPECTED);
    end

    // The first strobe after reset drains nothing.
    @(posedge clk_core);
    shot_strobe = 1'b1;
    #40;
    shot_strobe = 1'b0;

    wait (checked >= CHECK_CYCLES);
    $display("%0d cycles checked from reset, %0d with an unknown output", checked, errors);
    if (errors != 0) begin
      $fatal(1, "XCHECK FAIL: %0d cycles with an unknown output", errors);
    end
    $display("XCHECK PASS");
    $finish;
  end

endmodule

// Sanjo-DCU chip with its pad ring.
module dcu (
  input  logic        clk_core,
  input  logic        rst_n,
  input  logic        shot_strobe,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [3:0]  scan_in,
  output logic [3:0]  scan_out,
  input  logic        rx_clk,
  input  logic        rx_frame,
  input  logic [5:0]  rx_data,
  output logic        tx_clk,
  output logic        tx_frame,
  output logic [15:0] tx_data,
  input  logic        spi_sck,
  input  logic        spi_cs_n,
  input  logic        spi_mosi,
  output logic        spi_miso,
  output logic        irq
);

  // CORE SIDE OF THE PADS
  logic        core_clk_core;
  logic        core_rst_n;
  logic        core_shot_strobe;
  logic        core_test_mode;
  logic        core_scan_en;
  logic [3:0]  core_scan_in;
  logic [3:0]  core_scan_out;
  logic        core_rx_clk;
  logic        core_rx_frame;
  logic [5:0]  core_rx_data;
  logic        core_tx_clk;
  logic        core_tx_frame;
  logic [15:0] core_tx_data;
  logic        core_spi_sck;
  logic        core_spi_cs_n;
  logic        core_spi_mosi;
  logic        core_spi_miso;
  logic        core_irq;

  // INPUT PADS
  sg13g2_IOPadIn u_pad_clk_core (
    .pad(clk_core),
    .p2c(core_clk_core)
  );

  sg13g2_IOPadIn u_pad_rst_n (
    .pad(rst_n),
    .p2c(core_rst_n)
  );

  sg13g2_IOPadIn u_pad_shot_strobe (
    .pad(shot_strobe),
    .p2c(core_shot_strobe)
  );

  sg13g2_IOPadIn u_pad_test_mode (
    .pad(test_mode),
    .p2c(core_test_mode)
  );

  sg13g2_IOPadIn u_pad_scan_en (
    .pad(scan_en),
    .p2c(core_scan_en)
  );

  sg13g2_IOPadIn u_pad_rx_clk (
    .pad(rx_clk),
    .p2c(core_rx_clk)
  );

  sg13g2_IOPadIn u_pad_rx_frame (
    .pad(rx_frame),
    .p2c(core_rx_frame)
  );

  sg13g2_IOPadIn u_pad_spi_sck (
    .pad(spi_sck),
    .p2c(core_spi_sck)
  );

  sg13g2_IOPadIn u_pad_spi_cs_n (
    .pad(spi_cs_n),
    .p2c(core_spi_cs_n)
  );

  sg13g2_IOPadIn u_pad_spi_mosi (
    .pad(spi_mosi),
    .p2c(core_spi_mosi)
  );

  for (genvar i = 0; i < 4; i++) begin : g_pad_scan_in
    sg13g2_IOPadIn u_pad (
      .pad(scan_in[i]),
      .p2c(core_scan_in[i])
    );
  end

  for (genvar i = 0; i < 6; i++) begin : g_pad_rx_data
    sg13g2_IOPadIn u_pad (
      .pad(rx_data[i]),
      .p2c(core_rx_data[i])
    );
  end

  // OUTPUT PADS
  sg13g2_IOPadOut16mA u_pad_tx_clk (
    .pad(tx_clk),
    .c2p(core_tx_clk)
  );

  sg13g2_IOPadOut16mA u_pad_tx_frame (
    .pad(tx_frame),
    .c2p(core_tx_frame)
  );

  sg13g2_IOPadOut16mA u_pad_spi_miso (
    .pad(spi_miso),
    .c2p(core_spi_miso)
  );

  sg13g2_IOPadOut16mA u_pad_irq (
    .pad(irq),
    .c2p(core_irq)
  );

  for (genvar i = 0; i < 4; i++) begin : g_pad_scan_out
    sg13g2_IOPadOut16mA u_pad (
      .pad(scan_out[i]),
      .c2p(core_scan_out[i])
    );
  end

  for (genvar i = 0; i < 16; i++) begin : g_pad_tx_data
    sg13g2_IOPadOut16mA u_pad (
      .pad(tx_data[i]),
      .c2p(core_tx_data[i])
    );
  end

  // SUPPLY PADS
  // The supply pins are left open here and joined by the layout.
  (* keep *)
  sg13g2_IOPadVdd u_pad_vdd_w ();

  (* keep *)
  sg13g2_IOPadVss u_pad_vss_w ();

  (* keep *)
  sg13g2_IOPadIOVdd u_pad_iovdd_w ();

  (* keep *)
  sg13g2_IOPadIOVss u_pad_iovss_w ();

  (* keep *)
  sg13g2_IOPadVdd u_pad_vdd_n ();

  (* keep *)
  sg13g2_IOPadVss u_pad_vss_n ();

  (* keep *)
  sg13g2_IOPadIOVdd u_pad_iovdd_n ();

  (* keep *)
  sg13g2_IOPadIOVss u_pad_iovss_n ();

  (* keep *)
  sg13g2_IOPadVdd u_pad_vdd_s ();

  (* keep *)
  sg13g2_IOPadVss u_pad_vss_s ();

  (* keep *)
  sg13g2_IOPadIOVdd u_pad_iovdd_s ();

  (* keep *)
  sg13g2_IOPadIOVss u_pad_iovss_s ();

  (* keep *)
  sg13g2_IOPadVdd u_pad_vdd_e ();

  (* keep *)
  sg13g2_IOPadVss u_pad_vss_e ();

  (* keep *)
  sg13g2_IOPadIOVdd u_pad_iovdd_e0 ();

  (* keep *)
  sg13g2_IOPadIOVdd u_pad_iovdd_e1 ();

  (* keep *)
  sg13g2_IOPadIOVss u_pad_iovss_e0 ();

  (* keep *)
  sg13g2_IOPadIOVss u_pad_iovss_e1 ();

  // CORE
  dcu_core u_core (
    .clk_core(core_clk_core),
    .rst_n(core_rst_n),
    .shot_strobe(core_shot_strobe),
    .test_mode(core_test_mode),
    .scan_en(core_scan_en),
    .scan_in(core_scan_in),
    .scan_out(core_scan_out),
    .rx_clk(core_rx_clk),
    .rx_frame(core_rx_frame),
    .rx_data(core_rx_data),
    .tx_clk(core_tx_clk),
    .tx_frame(core_tx_frame),
    .tx_data(core_tx_data),
    .spi_sck(core_spi_sck),
    .spi_cs_n(core_spi_cs_n),
    .spi_mosi(core_spi_mosi),
    .spi_miso(core_spi_miso),
    .irq(core_irq)
  );

endmodule

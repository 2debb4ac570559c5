`timescale 1ns / 1ps

module write_reset_tb;

  localparam logic [7:0] CMD_WRITE = 8'h02;
  localparam logic [7:0] CMD_READ = 8'h03;
  localparam logic [15:0] ADDR_IRQ_MASK = 16'h0002;
  localparam logic [15:0] ADDR_CONTROL = 16'h0004;
  localparam logic [15:0] ADDR_SLOPE_X = 16'h0013;
  localparam logic [15:0] ADDR_DOSE = 16'h0022;
  localparam logic [15:0] ADDR_COEF_X = 16'h10f5;  // segment 15, which no pass reads or writes back here
  localparam logic [15:0] ADDR_GRID = 16'h2021;
  localparam real SPI_HALF_NS = 25.0;
  localparam real SPI_LEAD_NS = 31.0;
  localparam real MOSI_DELAY_NS = 10.0;
  localparam real LAST_EDGE_NS = 71 * 2 * SPI_HALF_NS;  // first rising edge to edge 72

  // Largest count of clk_core rising edges from edge 72 of spi_sck to the edge that writes the target. Each holds
  // one edge more than the RTL needs, for a synchronizer capture that resolves one edge late.
  localparam int LIMIT_REGISTER = 5;
  localparam int LIMIT_PREDICTOR = 5;
  localparam int LIMIT_SETTINGS = 6;
  localparam int LIMIT_COEF = 28;
  localparam int LIMIT_GRID = 10;

  typedef enum int {NONE, REGISTER, PREDICTOR, SETTINGS, COEF, GRID} target_t;

  // PINS
  logic clk_core = 1'b0;
  logic rst_n = 1'b0;
  logic shot_strobe = 1'b0;
  logic rx_clk = 1'b0;
  logic rx_frame = 1'b0;
  logic spi_sck = 1'b0;
  logic spi_cs_n = 1'b1;
  logic spi_mosi = 1'b0;
  wire [3:0] scan_out;
  wire tx_clk;
  wire tx_frame;
  wire [15:0] tx_data;
  wire spi_miso;
  wire irq;

  dcu dut (
    .clk_core(clk_core),
    .rst_n(rst_n),
    .shot_strobe(shot_strobe),
    .test_mode(1'b0),
    .scan_en(1'b0),
    .scan_in(4'h0),
    .scan_out(scan_out),
    .rx_clk(rx_clk),
    .rx_frame(rx_frame),
    .rx_data(6'h00),
    .tx_clk(tx_clk),
    .tx_frame(tx_frame),
    .tx_data(tx_data),
    .spi_sck(spi_sck),
    .spi_cs_n(spi_cs_n),
    .spi_mosi(spi_mosi),
    .spi_miso(spi_miso),
    .irq(irq)
  );

  // CLOCKS
  // The receive link carries zero samples back to back, one every 16 beats, so that a pass runs for every sample
  // once the link is re-armed.
  function automatic real real_arg(input string name, input real default_value);
    real value;
    if ($value$plusargs({name, "=%f"}, value)) return value;
    return default_value;
  endfunction

  real core_period = real_arg("period_ns", 7.4074);
  real rx_period = real_arg("rx_period_ns", 12.5);
  int beat = 0;

  initial forever #(core_period / 2.0) clk_core = ~clk_core;

  initial begin
    #(1.93);
    forever begin
      rx_clk = 1'b1;
      #(rx_period / 2.0);
      rx_clk = 1'b0;
      #(rx_period / 2.0);
    end
  end

  always @(posedge rx_clk) begin
    #(4.0);
    rx_frame <= beat == 0;
    beat = (beat + 1) % 16;
  end

  // SPI HOST
  // Mode 0. MOSI moves 10 ns after each rising edge, and MISO is taken just before the next rising edge.
  task automatic spi_frame(input logic [7:0] command, input logic [15:0] address, input logic [47:0] wdata,
                           output logic [47:0] rdata);
    logic [87:0] bits;
    int edges;
    edges = command == CMD_READ ? 88 : 72;
    bits = command == CMD_READ ? {command, address, 64'h0} : {command, address, wdata, 16'h0};
    rdata = '0;
    spi_mosi = bits[87];
    spi_cs_n = 1'b0;
    #(SPI_LEAD_NS);
    for (int count = 1; count <= edges; count++) begin
      if (count > 40) rdata = {rdata[46:0], spi_miso};
      spi_sck = 1'b1;
      #(MOSI_DELAY_NS);
      spi_mosi = bits[87 - count];
      #(SPI_HALF_NS - MOSI_DELAY_NS);
      spi_sck = 1'b0;
      #(SPI_HALF_NS);
    end
    spi_cs_n = 1'b1;
    spi_mosi = 1'b0;
    #(100.0);
  endtask

  task automatic spi_write(input logic [15:0] address, input logic [47:0] data);
    logic [47:0] unused;
    spi_frame(CMD_WRITE, address, data, unused);
  endtask

  task automatic spi_read(input logic [15:0] address, output logic [47:0] data);
    spi_frame(CMD_READ, address, 48'h0, data);
  endtask

  // A write frame whose edge 72 comes offset_ns after a pass start (at_pass) or at offset_ns. spi_sck may stay low
  // for any time, so the low phase before edge 72 is stretched to reach it.
  task automatic spi_write_at(input logic [15:0] address, input logic [47:0] data, input bit at_pass,
                              input real offset_ns, output real last_edge);
    logic [71:0] bits;
    real anchor;
    bits = {CMD_WRITE, address, data};
    if (!at_pass) #(offset_ns - LAST_EDGE_NS - SPI_LEAD_NS - $realtime);
    spi_mosi = bits[71];
    spi_cs_n = 1'b0;
    #(SPI_LEAD_NS);
    for (int count = 1; count < 72; count++) begin
      spi_sck = 1'b1;
      #(MOSI_DELAY_NS);
      spi_mosi = bits[71 - count];
      #(SPI_HALF_NS - MOSI_DELAY_NS);
      spi_sck = 1'b0;
      #(SPI_HALF_NS);
    end
    if (at_pass) begin
      pass_start(anchor);
      last_edge = anchor + offset_ns;
    end else begin
      last_edge = offset_ns;
    end
    edge_72 = last_edge;
    #(last_edge - $realtime);
    spi_sck = 1'b1;
    #(SPI_HALF_NS);
    spi_sck = 1'b0;
    spi_cs_n = 1'b1;
    spi_mosi = 1'b0;
    #(100.0);
  endtask

  // WRITE WATCH
  // Edges are counted from edge 72 of spi_sck. At a clk_core edge the target's enables still hold the values of the
  // cycle that the edge ends, so the edge that sees them is the one that writes.
  target_t watch = NONE;
  real edge_72 = 1.0e9;
  int watch_edges = 0;
  int landed_edges = -1;
  real landed_ns = 0.0;

  function automatic bit target_write(input target_t target);
    case (target)
      REGISTER:  return dut.u_core.u_reg_file.write_strobe;
      PREDICTOR: return dut.u_core.u_pred_x.reg_write;
      SETTINGS:  return dut.u_core.u_corr.u_settings.write_valid;
      COEF:      return dut.u_core.u_pred_x.mem_go && dut.u_core.u_pred_x.bus_write;
      GRID:      return dut.u_core.u_corr.u_grid.commit && dut.u_core.u_corr.u_grid.buffer_write;
      default:   return 1'b0;
    endcase
  endfunction

  always @(posedge clk_core) begin
    if (watch != NONE && landed_edges < 0 && $realtime > edge_72) begin
      watch_edges++;
      if (target_write(watch)) begin
        landed_edges = watch_edges;
        landed_ns = $realtime - edge_72;
      end
    end
  end

  // RESET AND ACTIVITY
  int errors = 0;
  bit waiting_at_reset;

  task automatic problem(input string text);
    $display("WRITE RESET problem: %s", text);
    errors++;
  endtask

  task automatic start_chip();
    rst_n = 1'b1;
    #(1000.0);
  endtask

  task automatic rearm();
    spi_write(ADDR_CONTROL, 48'h2);
    repeat (4) @(posedge dut.u_core.u_pred_x.start);
  endtask

  // Time of a clk_core edge at which a pass of the X predictor starts
  task automatic pass_start(output real at);
    @(posedge clk_core iff dut.u_core.u_pred_x.start);
    at = $realtime;
  endtask

  // A strobe half a cycle after a clk_core edge, high for 60 ns
  task automatic strobe(output real at);
    @(posedge clk_core);
    #(core_period / 2.0);
    at = $realtime;
    shot_strobe = 1'b1;
    #(60.0);
    shot_strobe = 1'b0;
  endtask

  // TRIALS
  // Edge 72 lands a third of a cycle after a clk_core edge, offset by whole cycles from an anchor: a pass start for
  // the coefficient memory, the strobe of a shot for the grid.
  function automatic real offset_ns(input int step);
    return step * core_period + core_period / 3.0;
  endfunction

  task automatic trial(input target_t target, input int step, input logic [15:0] address, input logic [47:0] data,
                       input real reset_after);
    real last_edge;
    bit waiting;
    watch = target;
    landed_edges = -1;
    watch_edges = 0;
    edge_72 = 1.0e9;
    if (reset_after > 0.0) begin
      fork
        begin
          wait (edge_72 < 1.0e9);
          #(edge_72 + reset_after - $realtime);
          waiting_at_reset = landed_edges < 0;
          rst_n = 1'b0;
        end
      join_none
    end
    if (target == COEF) begin
      spi_write_at(address, data, 1'b1, offset_ns(step), last_edge);
    end else if (target == GRID) begin
      real anchor;
      @(posedge clk_core);
      anchor = $realtime + 1.5 * core_period + LAST_EDGE_NS + SPI_LEAD_NS + 200.0;
      fork
        begin
          real strobe_at;
          #(anchor - $realtime - core_period / 2.0);
          strobe(strobe_at);
        end
      join_none
      spi_write_at(address, data, 1'b0, anchor + 100.0 + offset_ns(step), last_edge);
    end else begin
      @(posedge clk_core);
      spi_write_at(address, data, 1'b0, $realtime + LAST_EDGE_NS + SPI_LEAD_NS + 100.0 + offset_ns(step), last_edge);
    end
    #(300.0);
    watch = NONE;
  endtask

  // Landing edges over one activity period, the largest returned with its step
  task automatic sweep(input target_t target, input string name, input int steps, input int limit,
                       input logic [15:0] address, output int worst_step, output int worst_edges, output real worst_ns);
    int least;
    least = 1000;
    worst_edges = -1;
    worst_step = 0;
    for (int step = 0; step < steps; step++) begin
      trial(target, step, address, 48'(32'h5a000000 + step), 0.0);
      if (landed_edges < 0) begin
        problem($sformatf("%s write of step %0d never landed", name, step));
      end else begin
        if (landed_edges < least) least = landed_edges;
        if (landed_edges > worst_edges) begin
          worst_edges = landed_edges;
          worst_step = step;
          worst_ns = landed_ns;
        end
      end
    end
    $display("WRITE RESET %-16s %2d trials, written %2d to %2d edges after edge 72, worst %6.1f ns, limit %2d edges %6.1f ns",
             name, steps, least, worst_edges, worst_ns, limit, limit * core_period);
    if (worst_edges > limit) problem($sformatf("%s write landed %0d edges after edge 72, over %0d", name, worst_edges, limit));
  endtask

  // The worst trial again with rst_n falling before and after its write edge, then the word read back. The memory
  // side takes rst_n at the third clk_core edge after it falls, so a write edge up to there may still write, whole.
  typedef enum int {LOST, KEPT, WHOLE} expect_t;

  task automatic reset_trial(input target_t target, input string name, input int step, input int edges,
                             input real write_ns, input logic [15:0] address, input real reset_after,
                             input expect_t expect_word);
    logic [47:0] data;
    logic [47:0] old_word;
    logic [47:0] value;
    string outcome;
    spi_read(address, old_word);
    data = old_word ^ 48'h00_0000_00a5_a5a5;
    trial(target, step, address, data, reset_after);
    if (landed_edges >= 0 && landed_ns > reset_after + 3.0 * core_period)
      problem($sformatf("%s write landed more than three edges after rst_n fell", name));
    if (expect_word == KEPT && landed_edges != edges)
      problem($sformatf("%s write landed at edge %0d, not %0d", name, landed_edges, edges));
    if (expect_word != KEPT && !waiting_at_reset) problem($sformatf("%s write was not waiting when rst_n fell", name));
    #(200.0);
    start_chip();
    spi_read(address, value);
    if (value === data) outcome = "kept";
    else if (value === old_word) outcome = "lost";
    else outcome = "corrupt";
    $display("WRITE RESET %-16s rst_n %6.1f ns after edge 72, write edge at %6.1f ns: %s (0x%012h)", name, reset_after,
             write_ns, outcome, value);
    if (expect_word == KEPT && value !== data) problem($sformatf("%s read 0x%012h, expected the new word", name, value));
    if (expect_word == LOST && value !== old_word) problem($sformatf("%s read 0x%012h, expected the old word", name, value));
    if (expect_word == WHOLE && value !== data && value !== old_word)
      problem($sformatf("%s read 0x%012h, expected the old or the new word", name, value));
    if (target == COEF) rearm();
  endtask

  initial begin
    int step;
    int edges;
    real write_ns;
    #(200.0);
    start_chip();
    $display("WRITE RESET clk_core %0.4f ns, rx_clk %0.4f ns", core_period, rx_period);

    sweep(REGISTER, "register file", 3, LIMIT_REGISTER, ADDR_IRQ_MASK, step, edges, write_ns);
    sweep(PREDICTOR, "predictor", 3, LIMIT_PREDICTOR, ADDR_SLOPE_X, step, edges, write_ns);
    sweep(SETTINGS, "lane settings", 3, LIMIT_SETTINGS, ADDR_DOSE, step, edges, write_ns);

    rearm();
    sweep(COEF, "coefficient", 28, LIMIT_COEF, ADDR_COEF_X, step, edges, write_ns);
    if (edges < LIMIT_COEF - 1) problem("no coefficient write waited for a whole pass");
    reset_trial(COEF, "coefficient", step, edges, write_ns, ADDR_COEF_X, (edges - 4.5) * core_period, LOST);
    reset_trial(COEF, "coefficient", step, edges, write_ns, ADDR_COEF_X, (edges - 1.5) * core_period, WHOLE);
    reset_trial(COEF, "coefficient", step, edges, write_ns, ADDR_COEF_X, edges * core_period, KEPT);

    sweep(GRID, "grid", 24, LIMIT_GRID, ADDR_GRID, step, edges, write_ns);
    if (edges < LIMIT_GRID - 1) problem("no grid write waited behind the lane reads");
    reset_trial(GRID, "grid", step, edges, write_ns, ADDR_GRID, (edges - 4.5) * core_period, LOST);
    reset_trial(GRID, "grid", step, edges, write_ns, ADDR_GRID, (edges - 1.5) * core_period, WHOLE);
    reset_trial(GRID, "grid", step, edges, write_ns, ADDR_GRID, edges * core_period, KEPT);

    if (errors == 0) $display("WRITE RESET PASS");
    else $error("WRITE RESET FAIL: %0d problems", errors);
    $finish;
  end

  initial begin
    #(2.0e6);
    $error("WRITE RESET FAIL: time-out");
    $finish;
  end

endmodule

// Predictor pass schedule read from the pins of the predictor's memories, multipliers and clock gate.
module pass_probe #(
  parameter int PREDICT_WIDTH = 41,
  parameter int UPDATE_WIDTH = 36
) (
  input logic clk,
  input logic rst_n,
  input logic gate_enable,
  input logic arrive,
  input logic [15:0] correction,
  input logic [7:0] max_pass,
  input logic coef_read_enable,
  input logic [7:0] coef_read_addr,
  input logic [31:0] coef_rdata,
  input logic coef_write_enable,
  input logic [7:0] coef_write_addr,
  input logic [31:0] coef_wdata,
  input logic hist_enable,
  input logic hist_write,
  input logic [7:0] hist_addr,
  input logic [63:0] hist_wdata,
  input logic [63:0] hist_rdata,
  input logic signed [17:0] predict_a,
  input logic signed [17:0] predict_b,
  input logic signed [PREDICT_WIDTH-1:0] predict_addend,
  input logic signed [PREDICT_WIDTH-1:0] predict_result,
  input logic signed [17:0] update_a,
  input logic signed [17:0] update_b,
  input logic signed [UPDATE_WIDTH-1:0] update_result
);

  localparam int SPAN = 32;  // cycles kept from each pass start
  localparam int MATURE = 24;  // passes before one is printed

  // ONE CYCLE AT THE PINS
  typedef struct {
    logic gate;
    logic arrive;
    logic [15:0] correction;
    logic [7:0] max_pass;
    logic a_read;
    logic [7:0] a_addr;
    logic [31:0] a_data;
    logic a_known;
    logic [31:0] a_shadow;
    logic b_write;
    logic [7:0] b_addr;
    logic h_read;
    logic h_write;
    logic [7:0] h_addr;
    logic [63:0] h_data;
    logic h_known;
    logic [63:0] h_shadow;
    logic signed [17:0] p_a;
    logic signed [17:0] p_b;
    logic signed [PREDICT_WIDTH-1:0] p_add;
    logic signed [PREDICT_WIDTH-1:0] p_result;
    logic signed [17:0] u_a;
    logic signed [17:0] u_b;
    logic signed [UPDATE_WIDTH-1:0] u_result;
  } sample_t;

  sample_t pass_cycles [SPAN];
  int filled;
  bit in_pass;
  int passes;
  bit printed;

  // Words as last written through the pins, so that read data can be told from its address
  logic [31:0] coef_shadow [256];
  bit coef_known [256];
  logic [63:0] hist_shadow [256];
  bit hist_known [256];

  // RUN TOTALS
  int same_word;
  int read_to_data_coef [4];
  int read_to_data_hist [4];
  int write_back_min = 99;
  int write_back_max = -1;
  int last_write_max = -1;
  int hist_write_min = 99;
  int hist_write_max = -1;
  int predict_latency_seen [4];
  int update_latency_seen [4];
  int correction_seen [SPAN];
  int round_min = 99;
  int round_max = -1;
  int held_spacing_min = 999;
  int held_spacing_max = -1;
  int pass_length_seen = 0;
  int since_start = 999;
  bit arrival_waiting;
  int last_arrival = -1;

  function automatic logic signed [17:0] saturate18(input logic signed [PREDICT_WIDTH-1:0] value);
    if (value > 131071) return 18'sd131071;
    if (value < -131072) return -18'sd131072;
    return value[17:0];
  endfunction

  // Cycles from operands to product: 1 or 2 where only that latency fits every cycle of the pass, 3 where
  // both fit (constant operands), 0 where neither does
  function automatic int predict_latency();
    int found = 0;
    for (int latency = 1; latency <= 2; latency++) begin
      bit fits = 1'b1;
      for (int cycle = 0; cycle + latency < filled && pass_cycles[cycle + latency - 1].gate; cycle++) begin
        logic signed [PREDICT_WIDTH-1:0] product;
        product = PREDICT_WIDTH'(pass_cycles[cycle].p_a * pass_cycles[cycle].p_b);
        if (pass_cycles[cycle + latency].p_result - pass_cycles[cycle + latency].p_add !== product) fits = 1'b0;
      end
      if (fits) found = found == 0 ? latency : 3;
    end
    return found;
  endfunction

  function automatic int update_latency();
    int found = 0;
    for (int latency = 1; latency <= 2; latency++) begin
      bit fits = 1'b1;
      for (int cycle = 0; cycle + latency < filled && pass_cycles[cycle + latency - 1].gate; cycle++) begin
        if (pass_cycles[cycle + latency].u_result !== UPDATE_WIDTH'(pass_cycles[cycle].u_a * pass_cycles[cycle].u_b))
          fits = 1'b0;
      end
      if (fits) found = found == 0 ? latency : 3;
    end
    return found;
  endfunction

  // PASS ANALYSIS
  task automatic close_pass();
    int latency;
    bit show;
    passes++;

    for (int cycle = 0; cycle < filled; cycle++) begin
      sample_t now;
      now = pass_cycles[cycle];
      // A read counts only where its word shows at exactly one lag
      if (now.a_read && now.a_known) begin
        int matched = 0;
        int lag_found = 0;
        for (int lag = 1; lag <= 3; lag++) begin
          if (cycle + lag < filled && pass_cycles[cycle + lag].a_data === now.a_shadow) begin
            matched++;
            lag_found = lag;
          end
        end
        if (matched == 1) read_to_data_coef[lag_found]++;
      end
      if (now.h_read && now.h_known) begin
        int matched = 0;
        int lag_found = 0;
        for (int lag = 1; lag <= 3; lag++) begin
          if (cycle + lag < filled && pass_cycles[cycle + lag].h_data === now.h_shadow) begin
            matched++;
            lag_found = lag;
          end
        end
        if (matched == 1) read_to_data_hist[lag_found]++;
      end
      // Port B writes that go back to a word read in the pass, bus writes aside
      if (now.b_write) begin
        for (int read = 0; read < cycle; read++) begin
          if (pass_cycles[read].a_read && pass_cycles[read].h_read && pass_cycles[read].a_addr == now.b_addr) begin
            if (cycle - read < write_back_min) write_back_min = cycle - read;
            if (cycle - read > write_back_max) write_back_max = cycle - read;
            if (cycle > last_write_max) last_write_max = cycle;
          end
        end
      end
      if (now.h_write) begin
        if (cycle < hist_write_min) hist_write_min = cycle;
        if (cycle > hist_write_max) hist_write_max = cycle;
      end
    end

    latency = predict_latency();
    predict_latency_seen[latency]++;
    latency = update_latency();
    update_latency_seen[latency]++;

    // Publication: the correction port takes its new value one edge after the cycle that forms it
    for (int cycle = 1; cycle < filled; cycle++) begin
      if (pass_cycles[cycle].correction !== pass_cycles[cycle - 1].correction) correction_seen[cycle - 1]++;
    end

    // Rounding: the last accumulated result comes back as the correction's multiplicand
    for (int cycle = 2; cycle < filled; cycle++) begin
      if (!pass_cycles[cycle - 2].a_read && pass_cycles[cycle].p_a !== pass_cycles[cycle - 1].p_a &&
          pass_cycles[cycle].p_a !== pass_cycles[0].p_a &&
          pass_cycles[cycle].p_a === saturate18(pass_cycles[cycle - 2].p_result >>> 17) &&
          pass_cycles[cycle].p_a !== pass_cycles[cycle].a_data[31:14]) begin
        if (cycle < round_min) round_min = cycle;
        if (cycle > round_max) round_max = cycle;
      end
    end

    show = !printed && passes >= MATURE && pass_cycles[filled - 1].correction !== pass_cycles[0].correction;
    if (show) begin
      printed = 1'b1;
      print_pass();
    end
  endtask

  task automatic print_pass();
    $display("SCHEDULE %m pass %0d, cycles from the first tap read", passes);
    $display("SCHEDULE %m cycle  port A  port B  history  predict operands  addend  update operands  correction");
    for (int cycle = 0; cycle < filled; cycle++) begin
      sample_t now;
      string port_a;
      string port_b;
      string history;
      string predict;
      string addend;
      string update;
      string published;
      now = pass_cycles[cycle];
      port_a = now.a_read ? $sformatf("rd %02h", now.a_addr) : "-";
      port_b = now.b_write ? $sformatf("wr %02h", now.b_addr) : "-";
      history = now.h_write ? $sformatf("wr %02h", now.h_addr) : now.h_read ? $sformatf("rd %02h", now.h_addr) : "-";
      if (now.p_a === now.a_data[31:14] && now.p_b === now.h_data[49:32] && now.p_b !== 0) predict = "coef x hist";
      else if (now.p_a === now.a_data[31:14] && now.p_b !== 0) predict = "coef x other";
      else if (now.p_a === now.a_data[31:14]) predict = "coef x 0";
      else predict = $sformatf("%0d x %0d", now.p_a, now.p_b);
      if (now.p_add === 0) addend = "0";
      else if (cycle > 0 && now.p_add === pass_cycles[cycle - 1].p_result) addend = "acc";
      else addend = $sformatf("%0h", now.p_add);
      if (now.u_b !== 0 && now.u_b === now.h_data[17:0]) update = "eps x hist[17:0]";
      else if (now.u_b !== 0 && now.u_b === now.h_data[49:32]) update = "eps x hist[49:32]";
      else update = $sformatf("%0d x %0d", now.u_a, now.u_b);
      published = (cycle > 0 && now.correction !== pass_cycles[cycle - 1].correction) ? "loaded" : "-";
      $display("SCHEDULE %m %5d  %-6s  %-6s  %-7s  %-16s  %-6s  %-15s  %s",
               cycle, port_a, port_b, history, predict, addend, update, published);
    end
  endtask

  // SAMPLING
  // Values are taken at each edge of the free clock, so each row holds the cycle that the edge ends.
  always @(posedge clk) begin
    sample_t now;
    bit start;
    if (rst_n !== 1'b1) begin
      in_pass = 1'b0;
    end else begin
      now.gate = gate_enable;
      now.arrive = arrive;
      now.correction = correction;
      now.max_pass = max_pass;
      now.a_read = gate_enable && coef_read_enable;
      now.a_addr = coef_read_addr;
      now.a_data = coef_rdata;
      now.a_known = coef_known[coef_read_addr];
      now.a_shadow = coef_shadow[coef_read_addr];
      now.b_write = gate_enable && coef_write_enable;
      now.b_addr = coef_write_addr;
      now.h_read = gate_enable && hist_enable && !hist_write;
      now.h_write = gate_enable && hist_enable && hist_write;
      now.h_addr = hist_addr;
      now.h_data = hist_rdata;
      now.h_known = hist_known[hist_addr];
      now.h_shadow = hist_shadow[hist_addr];
      now.p_a = predict_a;
      now.p_b = predict_b;
      now.p_add = predict_addend;
      now.p_result = predict_result;
      now.u_a = update_a;
      now.u_b = update_b;
      now.u_result = update_result;

      if (now.a_read && now.b_write && now.a_addr == now.b_addr) same_word++;

      // A pass starts with tap 0's reads of both memories in one cycle
      start = now.a_read && now.h_read && coef_read_addr[3:0] == 4'd0;
      if (start) begin
        // A sample waited when its pass starts later than the cycle after its arrival
        arrival_waiting = last_arrival >= 0 && since_start + 1 - last_arrival > 1;
        if (in_pass) begin
          if (arrival_waiting && since_start + 1 < held_spacing_min) held_spacing_min = since_start + 1;
          if (arrival_waiting && since_start + 1 > held_spacing_max) held_spacing_max = since_start + 1;
          close_pass();
        end
        in_pass = 1'b1;
        filled = 0;
        since_start = 0;
        last_arrival = -1;
      end else begin
        since_start++;
      end
      if (in_pass && !start && now.arrive) last_arrival = since_start;
      if (in_pass && filled < SPAN) begin
        pass_cycles[filled] = now;
        filled++;
      end
      if (in_pass && filled == SPAN && last_arrival < 0) begin
        close_pass();
        in_pass = 1'b0;
      end
      if (max_pass > pass_length_seen) pass_length_seen = max_pass;

      if (now.b_write) begin
        coef_shadow[coef_write_addr] = coef_wdata;
        coef_known[coef_write_addr] = 1'b1;
      end
      if (now.h_write) begin
        hist_shadow[hist_addr] = hist_wdata;
        hist_known[hist_addr] = 1'b1;
      end
    end
  end

  // SUMMARY
  final begin
    $display("SCHEDULE %m passes %0d, MAX_PASS %0d", passes, pass_length_seen);
    $display("SCHEDULE %m read to data at the wrapper pins: coefficients %0d/%0d/%0d, history %0d/%0d/%0d at 1/2/3 cycles",
             read_to_data_coef[1], read_to_data_coef[2], read_to_data_coef[3],
             read_to_data_hist[1], read_to_data_hist[2], read_to_data_hist[3]);
    $display("SCHEDULE %m coefficient write-back %0d to %0d cycles after its read, last port B write at cycle %0d",
             write_back_min, write_back_max, last_write_max);
    $display("SCHEDULE %m history write at cycle %0d to %0d", hist_write_min, hist_write_max);
    $display("SCHEDULE %m operands to result: prediction %0d passes at 1 cycle, %0d at 2, %0d either, %0d neither",
             predict_latency_seen[1], predict_latency_seen[2], predict_latency_seen[3], predict_latency_seen[0]);
    $display("SCHEDULE %m operands to result: update %0d passes at 1 cycle, %0d at 2, %0d either, %0d neither",
             update_latency_seen[1], update_latency_seen[2], update_latency_seen[3], update_latency_seen[0]);
    $display("SCHEDULE %m rounded prediction enters the multiplier at cycle %0d to %0d", round_min, round_max);
    for (int cycle = 0; cycle < SPAN; cycle++) begin
      if (correction_seen[cycle] > 0)
        $display("SCHEDULE %m correction loaded at the end of cycle %0d in %0d passes", cycle, correction_seen[cycle]);
    end
    if (held_spacing_max < 0) $display("SCHEDULE %m no sample waited for a pass");
    else $display("SCHEDULE %m held sample starts %0d to %0d cycles after the pass before it", held_spacing_min, held_spacing_max);
    $display("SCHEDULE %m port A and port B on one word in one cycle: %0d", same_word);
  end

endmodule

bind predictor pass_probe u_pass_probe (
  .clk(clk),
  .rst_n(rst_n),
  .gate_enable(u_clock_gate.enable),
  .arrive(arrive),
  .correction(correction),
  .max_pass(max_pass),
  .coef_read_enable(u_coef.read_enable),
  .coef_read_addr(u_coef.read_addr),
  .coef_rdata(u_coef.rdata),
  .coef_write_enable(u_coef.write_enable),
  .coef_write_addr(u_coef.write_addr),
  .coef_wdata(u_coef.wdata),
  .hist_enable(u_hist.enable),
  .hist_write(u_hist.write),
  .hist_addr(u_hist.addr),
  .hist_wdata(u_hist.wdata),
  .hist_rdata(u_hist.rdata),
  .predict_a(u_predict_mult.multiplicand),
  .predict_b(u_predict_mult.multiplier),
  .predict_addend(u_predict_mult.addend),
  .predict_result(u_predict_mult.result),
  .update_a(u_update_mult.multiplicand),
  .update_b(u_update_mult.multiplier),
  .update_result(u_update_mult.result)
);

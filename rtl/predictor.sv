// LMS predictor of one stage axis with its history and coefficient memories.
module predictor
  import dcu_pkg::*;
#(
  parameter logic AXIS = 1'b0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        memory_run,
  input  logic        scan_en,
  input  logic        arrive,
  input  logic [31:0] position,
  input  logic        link_down,
  input  logic        rearm,
  input  logic        commit,
  output logic        commit_pending,
  input  logic        max_pass_clear,
  output logic [7:0]  max_pass,
  output logic        overrun,
  output logic [17:0] pred_value,
  output logic [15:0] correction,
  input  logic        bus_valid,
  input  logic        bus_write,
  input  logic [15:0] bus_addr,
  input  logic [47:0] bus_wdata,
  output logic        bus_ack,
  output logic [47:0] bus_rdata
);

  localparam logic [15:0] REG_BASE = AXIS ? ADDR_PRED_Y : ADDR_PRED_X;
  localparam logic [7:0] COEF_PAGE = AXIS ? PAGE_COEF_Y : PAGE_COEF_X;
  localparam logic [7:0] HIST_PAGE = AXIS ? PAGE_HIST_Y : PAGE_HIST_X;

  // PASS SCHEDULE
  localparam logic [4:0] CYCLE_EPS = 5'd1;
  localparam logic [4:0] CYCLE_READ_LAST = 5'(TAPS - 1);
  localparam logic [4:0] CYCLE_HISTORY = 5'd16;
  localparam logic [4:0] CYCLE_ROUND = 5'd19;
  localparam logic [4:0] CYCLE_PUBLISH = 5'd21;

  localparam logic [8:0] QUIET = 9'(QUIET_PASSES);
  localparam logic [8:0] COUNT_FULL = 9'd256;

  // SATURATION
  function automatic logic signed [17:0] saturate18(input logic signed [40:0] value);
    if (value > 41'sd131071) begin
      saturate18 = 18'sd131071;
    end else if (value < -41'sd131072) begin
      saturate18 = -18'sd131072;
    end else begin
      saturate18 = value[17:0];
    end
  endfunction

  function automatic logic signed [31:0] saturate32(input logic signed [36:0] value);
    if (value > 37'sd2147483647) begin
      saturate32 = 32'sh7FFF_FFFF;
    end else if (value < -37'sd2147483648) begin
      saturate32 = 32'sh8000_0000;
    end else begin
      saturate32 = value[31:0];
    end
  endfunction

  function automatic logic signed [15:0] saturate16(input logic signed [23:0] value);
    if (value > 24'sd32767) begin
      saturate16 = 16'sh7FFF;
    end else if (value < -24'sd32768) begin
      saturate16 = 16'sh8000;
    end else begin
      saturate16 = value[15:0];
    end
  endfunction

  // BUS DECODE
  logic reg_hit;
  logic coef_hit;
  logic hist_hit;
  logic reg_access;
  logic reg_write;
  logic mem_request;

  assign reg_hit = (bus_addr[15:3] == REG_BASE[15:3]) && (bus_addr[2:0] != 3'd7);
  assign coef_hit = bus_addr[15:8] == COEF_PAGE;
  assign hist_hit = bus_addr[15:8] == HIST_PAGE;

  // History writes are answered at once and dropped
  assign reg_access = bus_valid && (reg_hit || (hist_hit && bus_write));
  assign reg_write = bus_valid && bus_write && reg_hit;
  assign mem_request = bus_valid && (coef_hit || (hist_hit && !bus_write));

  // STAGED SETTINGS
  logic [3:0] segment_staged;
  logic [3:0] stride_staged;
  logic [5:0] shift_staged;
  logic [31:0] slope_staged;
  logic [31:0] start_staged;
  logic [15:0] gain;
  logic gain_write;

  assign gain_write = reg_write && (bus_addr[2:0] == 3'(PRED_GAIN));

  // One gate for each register, opened by a write to its address
  logic [5:0] staged_write;
  logic [5:0] staged_clk;

  always_comb begin
    for (int index = 0; index < 6; index++) begin
      staged_write[index] = reg_write && (bus_addr[2:0] == 3'(index));
    end
  end

  dcu_clock_gate u_staged_gate [6] (
    .clk(clk),
    .enable(staged_write | {6{!rst_n}}),
    .test_enable(scan_en),
    .gated_clk(staged_clk)
  );

  always_ff @(posedge staged_clk[PRED_SEG] or negedge rst_n) begin
    if (!rst_n) begin
      segment_staged <= '0;
    end else begin
      segment_staged <= bus_wdata[3:0];
    end
  end

  always_ff @(posedge staged_clk[PRED_STRIDE] or negedge rst_n) begin
    if (!rst_n) begin
      stride_staged <= '0;
    end else begin
      stride_staged <= bus_wdata[3:0];
    end
  end

  always_ff @(posedge staged_clk[PRED_SHIFT] or negedge rst_n) begin
    if (!rst_n) begin
      shift_staged <= '0;
    end else begin
      shift_staged <= bus_wdata[5:0];
    end
  end

  always_ff @(posedge staged_clk[PRED_SLOPE] or negedge rst_n) begin
    if (!rst_n) begin
      slope_staged <= '0;
    end else begin
      slope_staged <= bus_wdata[31:0];
    end
  end

  always_ff @(posedge staged_clk[PRED_START] or negedge rst_n) begin
    if (!rst_n) begin
      start_staged <= '0;
    end else begin
      start_staged <= bus_wdata[31:0];
    end
  end

  always_ff @(posedge staged_clk[PRED_GAIN] or negedge rst_n) begin
    if (!rst_n) begin
      gain <= '0;
    end else begin
      gain <= bus_wdata[15:0];
    end
  end

  // ARRIVALS AND PASS CONTROL
  logic [31:0] hold;
  logic hold_full;
  logic arrival;
  logic start;
  logic busy;
  logic [4:0] cycle;
  logic restart_pending;
  logic dropped;

  // The core gates arrivals with link_down
  assign arrival = arrive;
  assign start = hold_full && !busy && !link_down;
  assign dropped = arrival && hold_full && !start;

  // A held arrival is dropped when the link goes down, so that no stale position runs after re-arm.
  // An arrival that finds the register still full is dropped, and the waiting one runs next.
  logic hold_clk;

  dcu_clock_gate u_hold_gate (
    .clk(clk),
    .enable((arrival && !dropped) || !rst_n),
    .test_enable(scan_en),
    .gated_clk(hold_clk)
  );

  always_ff @(posedge hold_clk or negedge rst_n) begin
    if (!rst_n) begin
      hold <= '0;
    end else begin
      hold <= position;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hold_full <= 1'b0;
      overrun <= 1'b0;
    end else begin
      hold_full <= arrival || (hold_full && !start && !link_down);
      overrun <= dropped;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
      cycle <= '0;
    end else if (start) begin
      busy <= 1'b1;
      cycle <= 5'd1;
    end else if (busy && (cycle == CYCLE_PUBLISH)) begin
      busy <= 1'b0;
      cycle <= '0;
    end else if (busy) begin
      cycle <= cycle + 5'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      commit_pending <= 1'b0;
      restart_pending <= 1'b0;
    end else begin
      commit_pending <= commit || (commit_pending && !start);
      restart_pending <= rearm || (restart_pending && !start);
    end
  end

  // Pass cycle decode, cycle 0 being the start itself
  logic in_read;
  logic tap_read;

  assign in_read = busy && (cycle <= CYCLE_READ_LAST);
  assign tap_read = start || in_read;

  // BUS MEMORY ACCESS
  logic mem_pending;
  logic mem_go;
  logic mem_read1;
  logic mem_read2;
  logic reg_read;

  // A memory access waits for a cycle with no pass, and a pass never waits for the bus
  assign mem_go = mem_pending && !busy && !start;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mem_pending <= 1'b0;
      mem_read1 <= 1'b0;
      mem_read2 <= 1'b0;
      reg_read <= 1'b0;
      bus_ack <= 1'b0;
    end else begin
      mem_pending <= mem_request || (mem_pending && !mem_go);
      mem_read1 <= mem_go && !bus_write;
      mem_read2 <= mem_read1;
      reg_read <= reg_access && !bus_write;
      bus_ack <= (reg_access && bus_write) || reg_read || (mem_go && bus_write) || mem_read1;
    end
  end

  // CLOCK GATE
  logic gated_clk;
  logic gate_enable;
  logic correction_pending;

  assign gate_enable = memory_run && (hold_full || busy || mem_pending || mem_read1 || correction_pending);

  dcu_clock_gate u_clock_gate (
    .clk(clk),
    .enable(gate_enable),
    .test_enable(scan_en),
    .gated_clk(gated_clk)
  );

  // WORKING SETTINGS AND PASS STATE
  logic [3:0] segment;
  logic [3:0] stride;
  logic [5:0] shift;
  logic [31:0] slope;
  logic [31:0] ramp;
  logic [7:0] sample;
  logic [8:0] count;
  logic hold_publish;
  logic signed [17:0] error;

  logic [3:0] segment_now;
  logic [3:0] stride_now;
  logic [31:0] slope_now;
  logic [31:0] ramp_now;
  logic [8:0] count_now;
  logic signed [32:0] difference;
  logic mature;

  assign segment_now = commit_pending ? segment_staged : segment;
  assign stride_now = commit_pending ? stride_staged : stride;
  assign slope_now = commit_pending ? slope_staged : slope;
  assign ramp_now = commit_pending ? start_staged : ramp;
  assign difference = $signed({hold[31], hold}) - $signed({ramp_now[31], ramp_now});

  always_comb begin
    if (commit_pending || restart_pending) begin
      count_now = 9'd1;
    end else if (count == COUNT_FULL) begin
      count_now = count;
    end else begin
      count_now = count + 9'd1;
    end
  end

  // Passes since the restart, this one included, beyond the quiet count
  assign mature = count > QUIET;

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      segment <= '0;
      stride <= '0;
      shift <= '0;
      slope <= '0;
      ramp <= '0;
      count <= '0;
      hold_publish <= 1'b1;
      error <= '0;
    end else if (start) begin
      if (commit_pending) begin
        segment <= segment_staged;
        stride <= stride_staged;
        shift <= shift_staged;
        slope <= slope_staged;
      end
      ramp <= ramp_now + slope_now;
      count <= count_now;
      hold_publish <= (restart_pending || hold_publish) && (count_now <= QUIET);
      error <= saturate18(41'(difference));
    end
  end

  // TAP ADDRESSES
  logic [7:0] distance;
  logic [7:0] step;
  logic recent_word;
  logic history_operands;
  logic old_operand;
  logic accumulating;
  logic correcting;
  logic [7:0] coef_read_addr;
  logic [7:0] carried_addr [5];
  logic [5:1] tap_stage;    // a tap read one to five cycles back
  logic [3:1] first_stage;  // tap 0 read one to three cycles back
  logic multiplying;

  assign multiplying = tap_stage[2];

  assign step = 8'(stride) + 8'd1;

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      distance <= '0;
      recent_word <= 1'b0;
      history_operands <= 1'b0;
      old_operand <= 1'b0;
      accumulating <= 1'b0;
      correcting <= 1'b1;
    end else begin
      if (start) begin
        distance <= 8'(stride_now) + 8'd1;
      end else begin
        distance <= distance + step;
      end
      recent_word <= {1'b0, distance} < count;
      history_operands <= recent_word && tap_stage[1] && !first_stage[1];
      old_operand <= first_stage[1] && mature;
      accumulating <= tap_stage[2] && !first_stage[2];
      correcting <= !tap_stage[1];
    end
  end

  // Each write-back goes to the address its word was read from
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      tap_stage <= '0;
      first_stage <= '0;
      for (int stage = 0; stage < 5; stage++) begin
        carried_addr[stage] <= '0;
      end
    end else begin
      tap_stage <= {tap_stage[4:1], tap_read};
      first_stage <= {first_stage[2:1], start};
      carried_addr[0] <= coef_read_addr;
      for (int stage = 1; stage < 5; stage++) begin
        carried_addr[stage] <= carried_addr[stage - 1];
      end
    end
  end

  // COEFFICIENT MEMORY
  logic coef_read_enable;
  logic coef_write_enable;
  logic [7:0] coef_write_addr;
  logic [31:0] coef_write_data;
  logic [31:0] coef_rdata;
  logic signed [31:0] writeback;

  always_comb begin
    if (mem_go) begin
      coef_read_addr = bus_addr[7:0];
    end else if (start) begin
      coef_read_addr = {segment_now, 4'd0};
    end else begin
      coef_read_addr = {segment, cycle[3:0]};
    end
  end

  // memory_run holds the enables low from the edge at which the memory side takes rst_n
  assign coef_read_enable = memory_run && (tap_read || (mem_go && coef_hit && !bus_write));
  assign coef_write_enable = memory_run && (tap_stage[5] || (mem_go && coef_hit && bus_write));
  assign coef_write_addr = busy ? carried_addr[4] : bus_addr[7:0];
  assign coef_write_data = busy ? writeback : bus_wdata[31:0];

  dcu_sram_2p_256x32 u_coef (
    .clk(gated_clk),
    .read_enable(coef_read_enable),
    .read_addr(coef_read_addr),
    .rdata(coef_rdata),
    .write_enable(coef_write_enable),
    .write_addr(coef_write_addr),
    .wdata(coef_write_data)
  );

  // HISTORY MEMORY
  logic signed [17:0] error_old;
  logic hist_enable;
  logic hist_write;
  logic [7:0] hist_addr;
  logic [63:0] hist_rdata;

  assign hist_write = busy && (cycle == CYCLE_HISTORY);
  assign hist_enable = memory_run && (tap_read || hist_write || (mem_go && hist_hit));

  // The start reads word t - 10, whose e field is e(t-10), in place of a delay line of errors
  always_comb begin
    if (mem_go) begin
      hist_addr = bus_addr[7:0];
    end else if (hist_write) begin
      hist_addr = sample;
    end else if (start) begin
      hist_addr = sample - 8'(QUIET);
    end else begin
      hist_addr = sample - distance;
    end
  end

  dcu_sram_256x64 u_hist (
    .clk(gated_clk),
    .enable(hist_enable),
    .write(hist_write),
    .addr(hist_addr),
    .wdata({14'd0, error, 14'd0, error_old}),
    .rdata(hist_rdata)
  );

  // MULTIPLIER OPERANDS
  logic signed [17:0] eps;
  logic signed [17:0] regressor_x;
  logic signed [17:0] regressor_z;
  logic signed [17:0] upcoming;
  logic signed [17:0] predict_a;
  logic signed [17:0] predict_b;
  logic signed [40:0] predict_addend;
  logic signed [40:0] predict_result;
  logic signed [35:0] update_product;

  // A word written since the restart holds e(t-10) as zero where that was older than the count, so
  // one test of the word's own age covers both operands
  assign regressor_x = (hist_rdata[49:32] & {18{history_operands}}) | (error & {18{first_stage[2]}});
  assign regressor_z = (hist_rdata[17:0] & {18{history_operands}}) | (hist_rdata[49:32] & {18{old_operand}});

  // The prediction multiplier forms the correction while no tap uses it
  assign predict_a = multiplying ? coef_rdata[31:14] : upcoming;
  assign predict_b = regressor_x | (18'(signed'(gain)) & {18{correcting}});

  predictor_mult #(
    .WIDTH(41)
  ) u_predict_mult (
    .clk(gated_clk),
    .rst_n(rst_n),
    .multiplicand(predict_a),
    .multiplier(predict_b),
    .addend(predict_addend),
    .result(predict_result)
  );

  predictor_mult #(
    .WIDTH(36)
  ) u_update_mult (
    .clk(gated_clk),
    .rst_n(rst_n),
    .multiplicand(eps),
    .multiplier(regressor_z),
    .addend(36'sd0),
    .result(update_product)
  );

  // ERROR AND PREDICTION LINE
  logic signed [17:0] prediction_line [10];
  logic signed [40:0] accumulator;
  logic signed [40:0] rounded;

  // The rounding half goes in with the first product, and the correction takes the product alone
  assign predict_addend = (accumulator & {41{accumulating}}) | {24'd0, first_stage[3], 16'd0};

  assign rounded = accumulator >>> 17;

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      eps <= '0;
      error_old <= '0;
      accumulator <= '0;
      upcoming <= '0;
      sample <= '0;
      for (int tap = 0; tap < 10; tap++) begin
        prediction_line[tap] <= '0;
      end
    end else begin
      // The quiet count needs no gate on eps, because every z operand is zero until the count passes ten
      if (busy && (cycle == CYCLE_EPS)) begin
        eps <= saturate18(41'(error - prediction_line[9]));
      end
      if (first_stage[2]) begin
        error_old <= regressor_z;
      end
      if (tap_stage[3]) begin
        accumulator <= predict_result;
      end
      if (busy && (cycle == CYCLE_ROUND)) begin
        if (!hold_publish) begin
          upcoming <= saturate18(rounded);
        end
        sample <= sample + 8'd1;
        prediction_line[0] <= saturate18(rounded);
        for (int tap = 1; tap < 10; tap++) begin
          prediction_line[tap] <= prediction_line[tap - 1];
        end
      end
    end
  end

  // COEFFICIENT UPDATE
  logic signed [31:0] coef_held [2];
  logic signed [35:0] update_held;

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      coef_held[0] <= '0;
      coef_held[1] <= '0;
      update_held <= '0;
      writeback <= '0;
    end else begin
      coef_held[0] <= coef_rdata;
      coef_held[1] <= coef_held[0];
      update_held <= update_product;
      writeback <= saturate32(37'(coef_held[1]) + 37'(update_held >>> shift));
    end
  end

  // PUBLICATION AND CORRECTION
  logic correction_loaded;

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      correction_loaded <= 1'b0;
    end else begin
      correction_loaded <= !multiplying;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pred_value <= '0;
      correction <= '0;
      correction_pending <= 1'b0;
    end else begin
      if (busy && (cycle == CYCLE_PUBLISH)) begin
        pred_value <= upcoming;
      end
      if (correction_loaded) begin
        correction <= saturate16(24'(predict_result >>> 12));
      end
      correction_pending <= gain_write;
    end
  end

  // LONGEST PASS
  logic [7:0] pass_length;

  assign pass_length = 8'(cycle) + 8'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      max_pass <= '0;
    end else if (busy && (cycle == CYCLE_PUBLISH)) begin
      if (max_pass_clear || (pass_length > max_pass)) begin
        max_pass <= pass_length;
      end
    end else if (max_pass_clear) begin
      max_pass <= '0;
    end
  end

  // BUS ANSWER
  logic [47:0] reg_rdata;
  logic [47:0] mem_rdata;

  always_comb begin
    case (bus_addr[2:0])
      3'(PRED_SEG): reg_rdata = 48'(segment_staged);
      3'(PRED_STRIDE): reg_rdata = 48'(stride_staged);
      3'(PRED_SHIFT): reg_rdata = 48'(shift_staged);
      3'(PRED_SLOPE): reg_rdata = 48'(slope_staged);
      3'(PRED_START): reg_rdata = 48'(start_staged);
      3'(PRED_GAIN): reg_rdata = 48'(gain);
      default: reg_rdata = 48'(signed'(pred_value));
    endcase
  end

  assign mem_rdata = hist_hit ? {12'd0, hist_rdata[49:32], hist_rdata[17:0]} : {16'd0, coef_rdata};

  // A register read is held for one cycle and answered with its acknowledge, so the multiplexer above does not
  // reach the register file's read_data. Bits 47:32 all equal bit 32 for every register, so one flop holds them.
  logic [32:0] reg_answer;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reg_answer <= '0;
    end else begin
      reg_answer <= reg_read ? reg_rdata[32:0] : '0;
    end
  end

  // The address is held until the answer, and the read word stays in the wrapper register for that cycle
  assign bus_rdata = {{15{reg_answer[32]}}, reg_answer} | (mem_rdata & {48{mem_read2}});

  // CHECKS
  // The memory-side reset is unknown until its stages have seen two edges, so the checks wait for it to be 1.
  pass_limit: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) busy |-> (cycle < 5'(PASS_LIMIT)));

  port_conflict: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    !(coef_read_enable && coef_write_enable && (coef_read_addr == coef_write_addr)));

endmodule

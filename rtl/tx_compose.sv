// Word composition with the predicted error and yaw term, and the transmit beats.
module tx_compose (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        yaw_arrive,
  input  logic [31:0] yaw_word,
  input  logic [15:0] corr_x,
  input  logic [15:0] corr_y,
  input  logic        tx_phase,
  input  logic        drain_start,
  output logic        drain_busy,
  output logic        drain_read,
  output logic [4:0]  drain_word,
  input  logic [63:0] drain_data,
  output logic [15:0] theta,
  output logic [15:0] beat_data,
  output logic        beat_frame
);

  function automatic logic [15:0] sat16(input logic signed [31:0] value);
    if (value > 32'sd32767) begin
      return 16'h7FFF;
    end
    if (value < -32'sd32768) begin
      return 16'h8000;
    end
    return value[15:0];
  endfunction

  function automatic logic [15:0] usat16(input logic signed [18:0] value);
    if (value < 0) begin
      return 16'd0;
    end
    if (value > 19'sd65535) begin
      return 16'hFFFF;
    end
    return value[15:0];
  endfunction

  // YAW ANGLE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      theta <= '0;
    end else if (yaw_arrive) begin
      theta <= sat16(yaw_word);
    end
  end

  // DRAIN SEQUENCE
  // A word takes six slots: read in slot 0 while tx_phase is 1, yaw products in
  // slot 2, then beats loaded in slots 3, 5 and 1, where tx_phase is 0.
  logic       draining;
  logic [2:0] slot;
  logic [5:0] word_count;
  logic       word_pending;

  assign drain_busy = draining;
  assign drain_read = draining && slot == 3'd0 && !word_count[5];
  assign drain_word = word_count[4:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      draining <= 1'b0;
      slot <= '0;
      word_count <= '0;
      word_pending <= 1'b0;
    end else if (drain_start) begin
      draining <= 1'b1;
      slot <= tx_phase ? 3'd5 : 3'd0;
      word_count <= '0;
    end else if (draining) begin
      slot <= (slot == 3'd5) ? 3'd0 : slot + 3'd1;
      if (slot == 3'd0) begin
        word_pending <= drain_read;
      end
      if (drain_read) begin
        word_count <= word_count + 6'd1;
      end
      if (slot == 3'd3 && !word_pending) begin
        draining <= 1'b0;
      end
    end
  end

  // YAW PRODUCTS
  // Sampling theta here and the corrections in slot 3 takes each once per word.
  logic signed [8:0]  negative_ay;
  logic signed [24:0] yaw_x_product;
  logic signed [23:0] yaw_y_product;
  logic [15:0]        word_x;
  logic [15:0]        word_y;
  logic [15:0]        word_ticks;
  logic               first_word;

  assign negative_ay = -9'(signed'(drain_data[55:48]));

  // products and positions, used in slot 3
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      yaw_x_product <= '0;
      yaw_y_product <= '0;
      word_x <= '0;
      word_y <= '0;
    end else begin
      yaw_x_product <= $signed(theta) * negative_ay;
      yaw_y_product <= $signed(theta) * $signed(drain_data[63:56]);
      word_x <= drain_data[47:32];
      word_y <= drain_data[31:16];
    end
  end

  // ticks and the first-word flag, loaded in slot 2
  logic ticks_clk;

  dcu_clock_gate u_ticks_gate (
    .clk(clk),
    .enable(slot == 3'd2 || !rst_n),
    .test_enable(scan_en),
    .gated_clk(ticks_clk)
  );

  always_ff @(posedge ticks_clk or negedge rst_n) begin
    if (!rst_n) begin
      word_ticks <= '0;
      first_word <= 1'b0;
    end else begin
      word_ticks <= drain_data[15:0];
      first_word <= word_count == 6'd1;
    end
  end

  // CORRECTED POSITION
  logic signed [15:0] yaw_x;
  logic signed [15:0] yaw_y;
  logic [15:0]        x_out;
  logic [15:0]        y_out;

  assign yaw_x = sat16(32'(yaw_x_product >>> 7));
  assign yaw_y = sat16(32'(yaw_y_product >>> 7));
  assign x_out = usat16($signed({3'b000, word_x}) + 19'($signed(corr_x)) + 19'(yaw_x));
  assign y_out = usat16($signed({3'b000, word_y}) + 19'($signed(corr_y)) + 19'(yaw_y));

  // BEATS
  logic        beat_valid;
  logic [15:0] y_hold;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
      y_hold <= '0;
      beat_data <= '0;
      beat_frame <= 1'b0;
    end else if (draining) begin
      case (slot)
        3'd3: begin
          beat_valid <= word_pending;
          y_hold <= y_out;
          beat_data <= word_pending ? x_out : 16'd0;
          beat_frame <= word_pending;
        end
        3'd5: begin
          beat_data <= beat_valid ? y_hold : 16'd0;
          beat_frame <= beat_valid && first_word;
        end
        3'd1: begin
          beat_data <= beat_valid ? word_ticks : 16'd0;
          beat_frame <= 1'b0;
        end
        default: ;
      endcase
    end
  end

  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) (draining && slot[0]) |-> !tx_phase);

endmodule

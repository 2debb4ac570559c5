// Receive link from the interferometer board into the core.
module rx_link (
  input  logic        rx_clk,
  input  logic        rx_rst_n,
  input  logic        rx_frame,
  input  logic [5:0]  rx_data,
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        soft_reset,           // CONTROL.RX_RESET, clk domain
  output logic        x_arrive,
  output logic        y_arrive,
  output logic        yaw_arrive,
  output logic [31:0] x_word,
  output logic [31:0] y_word,
  output logic [31:0] yaw_word,
  output logic        frame_error
);

  logic        frame_q;
  logic [5:0]  data_q;
  logic        soft_reset_rx;
  logic        aligned;
  logic [3:0]  beat_count;
  logic [29:0] shift_q;                     // the last five beats
  logic        beat_valid;
  logic [3:0]  beat_index;
  logic        beat_error;
  logic [31:0] x_hold;
  logic [31:0] y_hold;
  logic [31:0] yaw_hold;
  logic        x_toggle;
  logic        y_toggle;
  logic        yaw_toggle;
  logic        error_toggle;
  logic        x_sync;
  logic        y_sync;
  logic        yaw_sync;
  logic        error_sync;
  logic        x_prev;
  logic        y_prev;
  logic        yaw_prev;
  logic        error_prev;

  // PIN CAPTURE
  always_ff @(posedge rx_clk or negedge rx_rst_n) begin
    if (!rx_rst_n) begin
      frame_q <= 1'b0;
      data_q <= '0;
    end else begin
      frame_q <= rx_frame;
      data_q <= rx_data;
    end
  end

  // SOFT RESET
  dcu_sync2 u_soft_reset_sync (
    .clk(rx_clk),
    .rst_n(rx_rst_n),
    .d(soft_reset),
    .q(soft_reset_rx)
  );

  // ALIGNMENT
  // A beat with the frame bit high is always beat 0, aligned or not.
  assign beat_valid = frame_q | (aligned & (beat_count != 4'd0));
  assign beat_index = frame_q ? 4'd0 : beat_count;
  assign beat_error = aligned & (frame_q ? (beat_count != 4'd0) : (beat_count == 4'd0));

  always_ff @(posedge rx_clk or negedge rx_rst_n) begin
    if (!rx_rst_n) begin
      aligned <= 1'b0;
      beat_count <= '0;
      shift_q <= '0;
    end else if (soft_reset_rx) begin
      aligned <= 1'b0;
      beat_count <= '0;
      shift_q <= '0;
    end else begin
      aligned <= beat_valid;
      beat_count <= beat_valid ? beat_index + 4'd1 : 4'd0;
      if (beat_valid) begin
        shift_q <= {shift_q[23:0], data_q};
      end
    end
  end

  // WORDS AND TOGGLES
  // Reset by rst_n only, so a soft reset never moves a toggle.
  always_ff @(posedge rx_clk or negedge rx_rst_n) begin
    if (!rx_rst_n) begin
      x_hold <= '0;
      y_hold <= '0;
      yaw_hold <= '0;
      x_toggle <= 1'b0;
      y_toggle <= 1'b0;
      yaw_toggle <= 1'b0;
      error_toggle <= 1'b0;
    end else if (!soft_reset_rx) begin
      if (beat_valid && beat_index == 4'd5) begin
        x_hold <= {shift_q[29:0], data_q[5:4]};
        x_toggle <= ~x_toggle;
      end
      if (beat_valid && beat_index == 4'd10) begin
        y_hold <= {shift_q[27:0], data_q[5:2]};
        y_toggle <= ~y_toggle;
      end
      if (beat_valid && beat_index == 4'd15) begin
        yaw_hold <= {shift_q[25:0], data_q};
        yaw_toggle <= ~yaw_toggle;
      end
      if (beat_error) begin
        error_toggle <= ~error_toggle;
      end
    end
  end

  // CORE SIDE
  dcu_sync2 u_x_sync (
    .clk(clk),
    .rst_n(rst_n),
    .d(x_toggle),
    .q(x_sync)
  );

  dcu_sync2 u_y_sync (
    .clk(clk),
    .rst_n(rst_n),
    .d(y_toggle),
    .q(y_sync)
  );

  dcu_sync2 u_yaw_sync (
    .clk(clk),
    .rst_n(rst_n),
    .d(yaw_toggle),
    .q(yaw_sync)
  );

  dcu_sync2 u_error_sync (
    .clk(clk),
    .rst_n(rst_n),
    .d(error_toggle),
    .q(error_sync)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      x_prev <= 1'b0;
      y_prev <= 1'b0;
      yaw_prev <= 1'b0;
      error_prev <= 1'b0;
      x_arrive <= 1'b0;
      y_arrive <= 1'b0;
      yaw_arrive <= 1'b0;
      frame_error <= 1'b0;
    end else begin
      x_prev <= x_sync;
      y_prev <= y_sync;
      yaw_prev <= yaw_sync;
      error_prev <= error_sync;
      x_arrive <= x_sync ^ x_prev;
      y_arrive <= y_sync ^ y_prev;
      yaw_arrive <= yaw_sync ^ yaw_prev;
      frame_error <= error_sync ^ error_prev;
    end
  end

  // CORE WORDS
  logic x_clk;
  logic y_clk;
  logic yaw_clk;

  dcu_clock_gate u_x_gate (
    .clk(clk),
    .enable((x_sync ^ x_prev) || !rst_n),
    .test_enable(scan_en),
    .gated_clk(x_clk)
  );

  dcu_clock_gate u_y_gate (
    .clk(clk),
    .enable((y_sync ^ y_prev) || !rst_n),
    .test_enable(scan_en),
    .gated_clk(y_clk)
  );

  dcu_clock_gate u_yaw_gate (
    .clk(clk),
    .enable((yaw_sync ^ yaw_prev) || !rst_n),
    .test_enable(scan_en),
    .gated_clk(yaw_clk)
  );

  always_ff @(posedge x_clk or negedge rst_n) begin
    if (!rst_n) begin
      x_word <= '0;
    end else begin
      x_word <= x_hold;
    end
  end

  always_ff @(posedge y_clk or negedge rst_n) begin
    if (!rst_n) begin
      y_word <= '0;
    end else begin
      y_word <= y_hold;
    end
  end

  always_ff @(posedge yaw_clk or negedge rst_n) begin
    if (!rst_n) begin
      yaw_word <= '0;
    end else begin
      yaw_word <= yaw_hold;
    end
  end

endmodule

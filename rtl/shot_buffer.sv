// Shot sequencer, dose to tick conversion and the two ping-pong shot buffers.
module shot_buffer
  import dcu_pkg::*;
#(
  parameter int N_LANES = 4
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  logic                  strobe,
  output logic                  shot_accept,
  output logic [N_LANES-1:0]    lane_start,
  input  logic [7:0]            dose,
  input  logic [7:0]            centre,
  input  logic [N_LANES-1:0]    result_valid,
  input  logic [N_LANES*5-1:0]  result_group,
  input  logic [N_LANES*16-1:0] result_lever,
  input  logic [N_LANES*16-1:0] result_x,
  input  logic [N_LANES*16-1:0] result_y,
  input  logic [N_LANES*16-1:0] result_dose,
  output logic                  drain_start,
  input  logic                  drain_busy,
  input  logic                  drain_read,
  input  logic [4:0]            drain_word,
  output logic [63:0]           drain_data,
  input  logic                  bus_valid,
  input  logic                  bus_write,
  input  logic [15:0]           bus_addr,
  output logic                  bus_ack,
  output logic [47:0]           bus_rdata,
  output logic                  shot_done,
  output logic                  shot_overrun
);

  // SHOT START
  logic       shot_busy;
  logic       fill_b;              // B is being filled, or was filled last
  logic [1:0] buffer_valid;        // {B, A}

  assign shot_accept = strobe && !shot_busy && !drain_busy;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      shot_busy <= 1'b0;
      fill_b <= 1'b1;
      buffer_valid <= '0;
      drain_start <= 1'b0;
      lane_start <= '0;
      shot_overrun <= 1'b0;
    end else begin
      drain_start <= shot_accept && buffer_valid[fill_b];
      lane_start <= {lane_start[N_LANES-2:0], shot_accept};
      shot_overrun <= strobe && !shot_accept;
      if (shot_accept) begin
        shot_busy <= 1'b1;
        fill_b <= !fill_b;
        buffer_valid[!fill_b] <= 1'b0;
      end else if (shot_done) begin
        shot_busy <= 1'b0;
        buffer_valid[fill_b] <= 1'b1;
      end
    end
  end

  // LANE RESULTS
  // Registered before any arithmetic because the lanes stand away from the
  // buffers. Data here and in the next two stages count only with their valid,
  // so each stage's gate opens only for a valid and otherwise holds the last
  // one. The buffers and the next stage read them only with that valid.
  logic        receive_valid;
  logic [4:0]  receive_group;
  logic [47:0] receive_position;   // {ax, ay, x, y}
  logic [15:0] receive_dose;
  logic        receive_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      receive_valid <= 1'b0;
    end else begin
      receive_valid <= |result_valid;
    end
  end

  dcu_clock_gate u_receive_gate (
    .clk(clk),
    .enable(|result_valid || !rst_n),
    .test_enable(scan_en),
    .gated_clk(receive_clk)
  );

  always_ff @(posedge receive_clk or negedge rst_n) begin
    if (!rst_n) begin
      receive_group <= '0;
      receive_position <= '0;
      receive_dose <= '0;
    end else begin
      receive_group <= '0;
      receive_position <= '0;
      receive_dose <= '0;
      for (int lane_index = 0; lane_index < N_LANES; lane_index++) begin
        if (result_valid[lane_index]) begin
          receive_group <= result_group[lane_index*5 +: 5];
          receive_position <= {result_lever[lane_index*16 +: 16], result_x[lane_index*16 +: 16], result_y[lane_index*16 +: 16]};
          receive_dose <= result_dose[lane_index*16 +: 16];
        end
      end
    end
  end

  // PULSE WIDTH
  logic        width_valid;
  logic [4:0]  width_group;
  logic [47:0] width_position;
  logic [7:0]  width;
  logic [8:0]  full_width;         // DOSE * f >> 15

  logic        width_clk;

  assign full_width = 9'((24'(dose) * 24'(receive_dose)) >> 15);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      width_valid <= 1'b0;
    end else begin
      width_valid <= receive_valid;
    end
  end

  dcu_clock_gate u_width_gate (
    .clk(clk),
    .enable(receive_valid || !rst_n),
    .test_enable(scan_en),
    .gated_clk(width_clk)
  );

  always_ff @(posedge width_clk or negedge rst_n) begin
    if (!rst_n) begin
      width_group <= '0;
      width_position <= '0;
      width <= '0;
    end else begin
      width_group <= receive_group;
      width_position <= receive_position;
      width <= full_width[8] ? 8'hFF : full_width[7:0];
    end
  end

  // START AND STOP TICKS
  logic        write_valid;
  logic [4:0]  write_group;
  logic [63:0] write_data;
  logic [5:0]  write_count;
  logic [8:0]  start_difference;
  logic [7:0]  start_tick;
  logic [8:0]  stop_sum;
  logic [7:0]  stop_tick;

  assign start_difference = {1'b0, centre} - {2'b00, width[7:1]};
  assign start_tick = start_difference[8] ? 8'd0 : start_difference[7:0];
  assign stop_sum = {1'b0, start_tick} + {1'b0, width};
  assign stop_tick = stop_sum[8] ? 8'hFF : stop_sum[7:0];

  logic        write_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_valid <= 1'b0;
      write_count <= '0;
      shot_done <= 1'b0;
    end else begin
      write_valid <= width_valid;
      shot_done <= width_valid && write_count == 6'(GROUPS - 1);
      if (width_valid) begin
        write_count <= (write_count == 6'(GROUPS - 1)) ? 6'd0 : write_count + 6'd1;
      end
    end
  end

  dcu_clock_gate u_write_gate (
    .clk(clk),
    .enable(width_valid || !rst_n),
    .test_enable(scan_en),
    .gated_clk(write_clk)
  );

  always_ff @(posedge write_clk or negedge rst_n) begin
    if (!rst_n) begin
      write_group <= '0;
      write_data <= '0;
    end else begin
      write_group <= width_group;
      write_data <= {width_position, start_tick, stop_tick};
    end
  end

  // BUS READ
  // A read waits for a cycle in which neither the lanes nor the drain use its buffer.
  logic [63:0] buffer_a_data;
  logic [63:0] buffer_b_data;
  logic       owned;
  logic       read_pending;
  logic       read_issue;
  logic [1:0] read_delay;
  logic       port_busy;

  assign owned = bus_addr[15:7] == ADDR_SHOT_A[15:7] && !bus_addr[5];
  assign port_busy = (bus_addr[6] == fill_b) ? write_valid : drain_read;
  assign read_issue = read_pending && !port_busy;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pending <= 1'b0;
      read_delay <= '0;
      bus_ack <= 1'b0;
    end else begin
      if (bus_valid && owned && !bus_write) begin
        read_pending <= 1'b1;
      end else if (read_issue) begin
        read_pending <= 1'b0;
      end
      read_delay <= {read_delay[0], read_issue};
      bus_ack <= (bus_valid && owned && bus_write) || read_delay[1];
    end
  end

  // The answer's gate also opens in the cycle of the acknowledge, so that
  // bus_rdata returns to zero after it.
  logic answer_clk;

  dcu_clock_gate u_answer_gate (
    .clk(clk),
    .enable(read_delay[1] || bus_ack || !rst_n),
    .test_enable(scan_en),
    .gated_clk(answer_clk)
  );

  always_ff @(posedge answer_clk or negedge rst_n) begin
    if (!rst_n) begin
      bus_rdata <= '0;
    end else if (read_delay[1]) begin
      bus_rdata <= bus_addr[6] ? buffer_b_data[47:0] : buffer_a_data[47:0];
    end else begin
      bus_rdata <= '0;
    end
  end

  // BUFFERS
  logic        a_enable;
  logic        b_enable;
  logic [5:0]  a_address;
  logic [5:0]  b_address;
  logic [5:0]  drain_address;
  logic [5:0]  fill_address;
  logic [5:0]  bus_word;

  assign drain_address = {1'b0, drain_word};
  assign fill_address = {1'b0, write_group};
  assign bus_word = {1'b0, bus_addr[4:0]};

  always_comb begin
    if (fill_b) begin
      a_enable = drain_read || (read_issue && !bus_addr[6]);
      a_address = drain_read ? drain_address : bus_word;
      b_enable = write_valid || (read_issue && bus_addr[6]);
      b_address = write_valid ? fill_address : bus_word;
    end else begin
      a_enable = write_valid || (read_issue && !bus_addr[6]);
      a_address = write_valid ? fill_address : bus_word;
      b_enable = drain_read || (read_issue && bus_addr[6]);
      b_address = drain_read ? drain_address : bus_word;
    end
  end

  dcu_sram_64x64 u_shot_a (
    .clk(clk),
    .enable(a_enable),
    .write(write_valid && !fill_b),
    .addr(a_address),
    .wdata(write_data),
    .rdata(buffer_a_data)
  );

  dcu_sram_64x64 u_shot_b (
    .clk(clk),
    .enable(b_enable),
    .write(write_valid && fill_b),
    .addr(b_address),
    .wdata(write_data),
    .rdata(buffer_b_data)
  );

  assign drain_data = fill_b ? buffer_a_data : buffer_b_data;

  // One lane result a cycle, and none in flight when a shot starts
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) $onehot0(result_valid));
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !(shot_accept && (write_valid || width_valid || receive_valid)));

endmodule

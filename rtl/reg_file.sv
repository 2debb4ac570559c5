// Register file and access bus master in the core clock.
module reg_file (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        memory_rst_n,
  input  logic        scan_en,

  // SPI SIDE
  input  logic        request_toggle,
  input  logic        request_write,
  input  logic [15:0] request_addr,
  input  logic [47:0] request_wdata,
  input  logic        not_ready,
  output logic [47:0] read_data,
  output logic        core_ready,

  // ACCESS BUS
  output logic        bus_valid,
  output logic        bus_write,
  output logic [15:0] bus_addr,
  output logic [47:0] bus_wdata,
  input  logic        bus_ack,
  input  logic [47:0] bus_rdata,

  // LINK
  input  logic        x_arrive,
  input  logic        y_arrive,
  input  logic        yaw_arrive,
  input  logic        frame_error,
  output logic        link_down,

  // CONTROL
  output logic        rx_soft_reset,
  output logic        rearm,
  output logic        pred_commit,
  output logic        lane_commit,
  output logic        max_pass_clear,

  // UNIT STATUS
  input  logic [7:0]  max_pass_x,
  input  logic [7:0]  max_pass_y,
  input  logic        commit_pending_x,
  input  logic        commit_pending_y,
  input  logic        lane_commit_pending,
  input  logic        pred_overrun_x,
  input  logic        pred_overrun_y,
  input  logic        shot_overrun,
  input  logic        shot_done,
  input  logic        shot_accept,
  output logic        irq
);

  import dcu_pkg::*;

  logic        request_sync;
  logic        request_prev;
  logic        accept;
  logic        busy;
  logic        local_access;
  logic        owned;
  logic [47:0] local_rdata;
  logic        local_pending;             // local read answered next cycle
  logic        read_id;
  logic [15:0] local_value;
  logic        write_strobe;
  logic        rx_timeout;
  logic        not_ready_sync;
  logic [6:1]  sticky;                    // FRAME_ERROR .. PRED_OVERRUN_Y
  logic [6:1]  event_in;
  logic [15:0] status;
  logic [15:0] irq_mask;
  logic        write_status;
  logic        write_control;
  logic [31:0] count_term;

  // REQUEST CROSSING
  dcu_sync2 u_request_sync (
    .clk(clk),
    .rst_n(memory_rst_n),
    .d(request_toggle),
    .q(request_sync)
  );

  // A request that comes while an access is open waits for it to end.
  assign accept = (request_sync ^ request_prev) & ~busy;

  // CORE READY
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      core_ready <= 1'b0;
    end else begin
      core_ready <= 1'b1;
    end
  end

  // ACCESS BUS
  always_comb begin
    owned = 1'b0;
    if (bus_addr[15:8] == 8'h00) begin
      owned = bus_addr[7:0] inside {[8'h10 : 8'h16], [8'h18 : 8'h1E], [8'h20 : 8'h24],
                                    [8'h30 : 8'h39], [8'h40 : 8'h49], [8'h80 : 8'h9F]};
    end else if (bus_addr[15:10] == 6'b0001_00) begin  // coefficients and history
      owned = 1'b1;
    end else if (bus_addr[15:10] == PAGE_GRID) begin
      owned = 1'b1;
    end else if (bus_addr[15:7] == ADDR_SHOT_A[15:7]) begin
      owned = bus_addr[5] == 1'b0;
    end
  end

  assign local_access = bus_valid & ~owned;
  assign write_strobe = local_access & bus_write;

  always_ff @(posedge clk or negedge memory_rst_n) begin
    if (!memory_rst_n) begin
      request_prev <= 1'b0;
      busy <= 1'b0;
      bus_valid <= 1'b0;
      bus_write <= 1'b0;
      bus_addr <= '0;
      bus_wdata <= '0;
    end else begin
      bus_valid <= accept;
      if (accept) begin
        request_prev <= request_sync;
        busy <= 1'b1;
        bus_write <= request_write;
        bus_addr <= request_addr;
        bus_wdata <= request_wdata;
      end else if (write_strobe || local_pending || bus_ack) begin
        busy <= 1'b0;
      end
    end
  end

  // READ DATA
  // No register multiplexer decoded from bus_addr reaches read_data, because that path missed the 150 MHz grade.
  // A local read is held for one cycle, and the owners register their answers.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_data <= '0;
    end else if (local_pending) begin
      read_data <= {16'd0, (ID_VALUE[31:16] & {16{read_id}}) | count_term[31:16], local_value | count_term[15:0]};
    end else if (bus_ack && !bus_write) begin
      read_data <= bus_rdata;
    end
  end

  // Only the owner of an open access may acknowledge it.
  a_ack_when_open: assert property (@(posedge clk) disable iff (memory_rst_n !== 1'b1) bus_ack |-> busy && owned);

  // LOCAL READ
  always_comb begin
    local_rdata = '0;
    case (bus_addr)
      ADDR_ID:       local_rdata[31:0] = ID_VALUE;
      ADDR_STATUS:   local_rdata[15:0] = status;
      ADDR_IRQ_MASK: local_rdata[15:0] = irq_mask;
      ADDR_MAX_PASS: local_rdata[15:0] = {max_pass_y, max_pass_x};
      ADDR_CONTROL: begin
        local_rdata[CTL_RX_RESET] = rx_soft_reset;
        local_rdata[CTL_PRED_COMMIT] = commit_pending_x | commit_pending_y;
        local_rdata[CTL_LANE_COMMIT] = lane_commit_pending;
      end
      default:       local_rdata = '0;
    endcase
  end

  // Above bit 15 only the ID is nonzero, so its upper half comes from a registered select.
  always_ff @(posedge clk or negedge memory_rst_n) begin
    if (!memory_rst_n) begin
      local_pending <= 1'b0;
      read_id <= 1'b0;
      local_value <= '0;
    end else begin
      local_pending <= local_access && !bus_write;
      read_id <= bus_addr == ADDR_ID;
      local_value <= local_rdata[15:0];
    end
  end

  // SHOT COUNT
  shot_count u_shot_count (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .shot_accept(shot_accept),
    .request_accept(accept),
    .request_addr(request_addr),
    .bus_valid(bus_valid),
    .bus_write(bus_write),
    .bus_wdata(bus_wdata[31:0]),
    .read_term(count_term)
  );

  // LINK STATE
  link_monitor u_link_monitor (
    .clk(clk),
    .rst_n(memory_rst_n),
    .x_arrive(x_arrive),
    .y_arrive(y_arrive),
    .yaw_arrive(yaw_arrive),
    .frame_error(frame_error),
    .rx_soft_reset(rx_soft_reset),
    .rearm(rearm),
    .link_down(link_down),
    .rx_timeout(rx_timeout)
  );

  // STATUS
  dcu_sync2 u_not_ready_sync (
    .clk(clk),
    .rst_n(rst_n),
    .d(not_ready),
    .q(not_ready_sync)
  );

  assign write_status = write_strobe && bus_addr == ADDR_STATUS;
  assign event_in = {pred_overrun_y, rx_timeout, shot_done, shot_overrun, pred_overrun_x, frame_error};

  // A flag set in the cycle of its clearing write stays set.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sticky <= '0;
    end else begin
      sticky <= event_in | (sticky & ~(write_status ? bus_wdata[6:1] : 6'd0));
    end
  end

  always_comb begin
    status = '0;
    status[ST_LINK_DOWN] = link_down;
    status[ST_PRED_OVERRUN_Y:ST_FRAME_ERROR] = sticky;
    status[ST_NOT_READY] = not_ready_sync;
  end

  // INTERRUPT
  logic mask_clk;

  dcu_clock_gate u_mask_gate (
    .clk(clk),
    .enable((write_strobe && bus_addr == ADDR_IRQ_MASK) || !rst_n),
    .test_enable(scan_en),
    .gated_clk(mask_clk)
  );

  always_ff @(posedge mask_clk or negedge rst_n) begin
    if (!rst_n) begin
      irq_mask <= '0;
    end else begin
      irq_mask <= bus_wdata[15:0];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      irq <= 1'b0;
    end else begin
      irq <= |(status & irq_mask);
    end
  end

  // CONTROL
  assign write_control = write_strobe && bus_addr == ADDR_CONTROL;

  always_ff @(posedge clk or negedge memory_rst_n) begin
    if (!memory_rst_n) begin
      rx_soft_reset <= 1'b0;
      rearm <= 1'b0;
      pred_commit <= 1'b0;
      lane_commit <= 1'b0;
      max_pass_clear <= 1'b0;
    end else begin
      if (write_control) begin
        rx_soft_reset <= bus_wdata[CTL_RX_RESET];
      end
      rearm <= write_control && bus_wdata[CTL_REARM] && !bus_wdata[CTL_RX_RESET] && link_down;
      pred_commit <= write_control && bus_wdata[CTL_PRED_COMMIT];
      lane_commit <= write_control && bus_wdata[CTL_LANE_COMMIT];
      max_pass_clear <= write_strobe && bus_addr == ADDR_MAX_PASS;
    end
  end

endmodule

// Staged and working copies of the lane settings, and the unit's register access.
module lane_settings
  import dcu_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,
  input  logic                 bus_valid,
  input  logic                 bus_write,
  input  logic [15:0]          bus_addr,
  input  logic [31:0]          bus_wdata,      // registers use the low bits
  output logic                 bus_ack,
  output logic [47:0]          bus_rdata,
  input  logic                 lane_commit,
  input  logic                 shot_accept,
  output logic                 lane_commit_pending,
  input  logic [15:0]          theta,
  output logic [15:0]          shot_u,
  output logic [15:0]          shot_v,
  output logic [7:0]           dose,
  output logic [7:0]           centre,
  output logic [179:0]         cx_coef,
  output logic [179:0]         cy_coef,
  output logic [GROUPS*32-1:0] group_offsets
);

  localparam logic [7:0] CENTRE_RESET = 8'h80;

  // ADDRESS DECODE
  logic hit_shot;
  logic hit_cx;
  logic hit_cy;
  logic hit_group;
  logic owned;

  assign hit_shot = bus_addr[15:3] == ADDR_SHOT_U[15:3] && bus_addr[2:0] <= ADDR_THETA[2:0];
  assign hit_cx = bus_addr[15:4] == ADDR_CX[15:4] && bus_addr[3:0] <= 4'd9;
  assign hit_cy = bus_addr[15:4] == ADDR_CY[15:4] && bus_addr[3:0] <= 4'd9;
  assign hit_group = bus_addr[15:5] == ADDR_GROUP[15:5];
  assign owned = hit_shot || hit_cx || hit_cy || hit_group;

  // STAGED REGISTERS
  logic [15:0] staged_shot_u;
  logic [15:0] staged_shot_v;
  logic [7:0]  staged_dose;
  logic [7:0]  staged_centre;
  logic [17:0] staged_cx [10];
  logic [17:0] staged_cy [10];
  logic [31:0] staged_group [GROUPS];

  // WRITE STAGE
  // Writes reach the staged registers one cycle after their request, so that
  // the decode starts from local flops rather than the register file's bus.
  // Reads decode the same address copy, so they answer one cycle later as
  // well. No read or commit comes that soon after a write. Free clock, since
  // the bus holds address and data through an access and an enable would save
  // little.
  logic        write_valid;
  logic [15:0] write_addr;
  logic [31:0] write_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_valid <= 1'b0;
      write_addr <= '0;
      write_data <= '0;
    end else begin
      write_valid <= bus_valid && bus_write;
      write_addr <= bus_addr;
      write_data <= bus_wdata;
    end
  end

  // STAGED CLOCK GATES
  // Every register has its own gate, opened by a write to its address. The
  // gates also run in reset, as in the lanes.
  logic              shot_u_load;
  logic              shot_v_load;
  logic              dose_load;
  logic              centre_load;
  logic [9:0]        cx_load;
  logic [9:0]        cy_load;
  logic [GROUPS-1:0] group_load;

  always_comb begin
    shot_u_load = write_valid && write_addr == ADDR_SHOT_U;
    shot_v_load = write_valid && write_addr == ADDR_SHOT_V;
    dose_load = write_valid && write_addr == ADDR_DOSE;
    centre_load = write_valid && write_addr == ADDR_CENTRE;
    for (int index = 0; index < 10; index++) begin
      cx_load[index] = write_valid && write_addr == ADDR_CX + 16'(index);
      cy_load[index] = write_valid && write_addr == ADDR_CY + 16'(index);
    end
    for (int index = 0; index < GROUPS; index++) begin
      group_load[index] = write_valid && write_addr == ADDR_GROUP + 16'(index);
    end
  end

  logic              shot_u_clk;
  logic              shot_v_clk;
  logic              dose_clk;
  logic              centre_clk;
  logic [9:0]        cx_clk;
  logic [9:0]        cy_clk;
  logic [GROUPS-1:0] group_clk;

  dcu_clock_gate u_gate_shot_u (
    .clk(clk),
    .enable(shot_u_load || !rst_n),
    .test_enable(scan_en),
    .gated_clk(shot_u_clk)
  );

  dcu_clock_gate u_gate_shot_v (
    .clk(clk),
    .enable(shot_v_load || !rst_n),
    .test_enable(scan_en),
    .gated_clk(shot_v_clk)
  );

  dcu_clock_gate u_gate_dose (
    .clk(clk),
    .enable(dose_load || !rst_n),
    .test_enable(scan_en),
    .gated_clk(dose_clk)
  );

  dcu_clock_gate u_gate_centre (
    .clk(clk),
    .enable(centre_load || !rst_n),
    .test_enable(scan_en),
    .gated_clk(centre_clk)
  );

  dcu_clock_gate u_gate_cx [10] (
    .clk(clk),
    .enable(cx_load | {10{!rst_n}}),
    .test_enable(scan_en),
    .gated_clk(cx_clk)
  );

  dcu_clock_gate u_gate_cy [10] (
    .clk(clk),
    .enable(cy_load | {10{!rst_n}}),
    .test_enable(scan_en),
    .gated_clk(cy_clk)
  );

  dcu_clock_gate u_gate_group [GROUPS] (
    .clk(clk),
    .enable(group_load | {GROUPS{!rst_n}}),
    .test_enable(scan_en),
    .gated_clk(group_clk)
  );

  // STAGED LOADS
  always_ff @(posedge shot_u_clk or negedge rst_n) begin
    if (!rst_n) begin
      staged_shot_u <= '0;
    end else begin
      staged_shot_u <= write_data[15:0];
    end
  end

  always_ff @(posedge shot_v_clk or negedge rst_n) begin
    if (!rst_n) begin
      staged_shot_v <= '0;
    end else begin
      staged_shot_v <= write_data[15:0];
    end
  end

  always_ff @(posedge dose_clk or negedge rst_n) begin
    if (!rst_n) begin
      staged_dose <= '0;
    end else begin
      staged_dose <= write_data[7:0];
    end
  end

  always_ff @(posedge centre_clk or negedge rst_n) begin
    if (!rst_n) begin
      staged_centre <= CENTRE_RESET;
    end else begin
      staged_centre <= write_data[7:0];
    end
  end

  for (genvar index = 0; index < 10; index++) begin : g_coefficient
    always_ff @(posedge cx_clk[index] or negedge rst_n) begin
      if (!rst_n) begin
        staged_cx[index] <= '0;
      end else begin
        staged_cx[index] <= write_data[17:0];
      end
    end

    always_ff @(posedge cy_clk[index] or negedge rst_n) begin
      if (!rst_n) begin
        staged_cy[index] <= '0;
      end else begin
        staged_cy[index] <= write_data[17:0];
      end
    end
  end

  for (genvar index = 0; index < GROUPS; index++) begin : g_group
    always_ff @(posedge group_clk[index] or negedge rst_n) begin
      if (!rst_n) begin
        staged_group[index] <= '0;
      end else begin
        staged_group[index] <= write_data[31:0];
      end
    end
  end

  // COMMIT
  // A commit in the cycle of an accepted strobe waits for the next strobe.
  logic copy;

  assign copy = shot_accept && lane_commit_pending;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lane_commit_pending <= 1'b0;
    end else begin
      lane_commit_pending <= lane_commit || (lane_commit_pending && !shot_accept);
    end
  end

  // WORKING COPY
  // The whole copy loads at once, so one clock gate replaces an enable on each
  // of its 1432 flops. It also runs in reset, as in the lanes.
  logic copy_clk;

  dcu_clock_gate u_clock_gate (
    .clk(clk),
    .enable(copy || !rst_n),
    .test_enable(scan_en),
    .gated_clk(copy_clk)
  );

  always_ff @(posedge copy_clk or negedge rst_n) begin
    if (!rst_n) begin
      shot_u <= '0;
      shot_v <= '0;
      dose <= '0;
      centre <= CENTRE_RESET;
      cx_coef <= '0;
      cy_coef <= '0;
      group_offsets <= '0;
    end else begin
      shot_u <= staged_shot_u;
      shot_v <= staged_shot_v;
      dose <= staged_dose;
      centre <= staged_centre;
      for (int index = 0; index < 10; index++) begin
        cx_coef[index*18 +: 18] <= staged_cx[index];
        cy_coef[index*18 +: 18] <= staged_cy[index];
      end
      for (int index = 0; index < GROUPS; index++) begin
        group_offsets[index*32 +: 32] <= staged_group[index];
      end
    end
  end

  // READ BACK
  logic        read_pending;
  logic        read_shot;
  logic        read_cx;
  logic        read_cy;
  logic        read_group;
  logic [47:0] read_value;

  assign read_shot = write_addr[15:3] == ADDR_SHOT_U[15:3] && write_addr[2:0] <= ADDR_THETA[2:0];
  assign read_cx = write_addr[15:4] == ADDR_CX[15:4] && write_addr[3:0] <= 4'd9;
  assign read_cy = write_addr[15:4] == ADDR_CY[15:4] && write_addr[3:0] <= 4'd9;
  assign read_group = write_addr[15:5] == ADDR_GROUP[15:5];

  always_comb begin
    read_value = '0;
    if (read_shot) begin
      case (write_addr[2:0])
        3'd0: read_value[15:0] = staged_shot_u;
        3'd1: read_value[15:0] = staged_shot_v;
        3'd2: read_value[7:0] = staged_dose;
        3'd3: read_value[7:0] = staged_centre;
        default: read_value = {{32{theta[15]}}, theta};
      endcase
    end
    for (int index = 0; index < 10; index++) begin
      if (read_cx && write_addr[3:0] == 4'(index)) begin
        read_value[17:0] = staged_cx[index];
      end
      if (read_cy && write_addr[3:0] == 4'(index)) begin
        read_value[17:0] = staged_cy[index];
      end
    end
    if (read_group) begin
      read_value[31:0] = staged_group[write_addr[4:0]];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pending <= 1'b0;
      bus_ack <= 1'b0;
      bus_rdata <= '0;
    end else begin
      read_pending <= bus_valid && owned && !bus_write;
      bus_ack <= (bus_valid && owned && bus_write) || read_pending;
      bus_rdata <= read_pending ? read_value : '0;
    end
  end

endmodule

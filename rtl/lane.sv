// Correction lane computing the buffer word fields of every N_LANES-th beam group.
module lane
  import dcu_pkg::*;
#(
  parameter int LANE = 0,
  parameter int N_LANES = 4
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,
  input  logic                 start,
  input  logic [15:0]          shot_u,
  input  logic [15:0]          shot_v,
  input  logic [GROUPS*32-1:0] group_offsets,
  input  logic [179:0]         cx_coef,
  input  logic [179:0]         cy_coef,
  input  logic [35:0]          coefficient_in,  // from the lane one cycle ahead
  output logic [35:0]          coefficient_out,
  output logic                 grid_read,
  output logic [15:0]          grid_address,   // {row_even, row_odd, col_even, col_odd}
  input  logic [191:0]         grid_data,      // {oo, oe, eo, ee}
  output logic                 result_valid,
  output logic [4:0]           result_group,
  output logic [15:0]          result_lever,   // {ax, ay}
  output logic [15:0]          result_x,
  output logic [15:0]          result_y,
  output logic [15:0]          result_dose
);

  localparam int GROUP_COUNT = (GROUPS - LANE + N_LANES - 1) / N_LANES;
  localparam int PERIOD = 18;

  logic              lane_clk;
  logic              running;
  logic [4:0]        step;
  logic [PERIOD-1:0] at_step;        // one-hot copy of step
  logic [3:0]        period;
  logic              new_group;
  logic              old_group;
  logic              finish;

  // CLOCK GATE
  // The clock also runs in reset, so a simulator that starts with rst_n already
  // low still loads the nonzero reset values.
  dcu_clock_gate u_clock_gate (
    .clk(clk),
    .enable(start || running || !rst_n),
    .test_enable(scan_en),
    .gated_clk(lane_clk)
  );

  // GROUP SCHEDULE
  // The counters stop at zero, so the start cycle is already step 0 of group 0.
  assign new_group = period < 4'(GROUP_COUNT);
  assign old_group = period != 4'd0;
  assign finish = (period == 4'(GROUP_COUNT)) && at_step[4];

  always_ff @(posedge lane_clk or negedge rst_n) begin
    if (!rst_n) begin
      running <= 1'b0;
      step <= '0;
      at_step <= PERIOD'(1'b1);
      period <= '0;
    end else if (finish) begin
      running <= 1'b0;
      step <= '0;
      at_step <= PERIOD'(1'b1);
      period <= '0;
    end else begin
      running <= 1'b1;
      at_step <= {at_step[PERIOD-2:0], at_step[PERIOD-1]};
      if (at_step[PERIOD-1]) begin
        step <= '0;
        period <= period + 4'd1;
      end else begin
        step <= step + 5'd1;
      end
    end
  end

  // FIELD POSITION
  logic [31:0] group_offset;
  logic [16:0] sum_u;
  logic [16:0] sum_v;
  logic [15:0] u;
  logic [15:0] v;
  logic [4:0]  field_group;

  always_comb begin
    group_offset = '0;
    for (int index = 0; index < GROUP_COUNT; index++) begin
      if (period == 4'(index)) begin
        group_offset = group_offsets[(LANE + N_LANES * index) * 32 +: 32];
      end
    end
  end

  assign sum_u = {1'b0, shot_u} + {1'b0, group_offset[15:0]};
  assign sum_v = {1'b0, shot_v} + {1'b0, group_offset[31:16]};

  always_ff @(posedge lane_clk or negedge rst_n) begin
    if (!rst_n) begin
      u <= '0;
      v <= '0;
      field_group <= '0;
    end else if (at_step[0] && new_group) begin
      u <= sum_u[16] ? 16'hFFFF : sum_u[15:0];
      v <= sum_v[16] ? 16'hFFFF : sum_v[15:0];
      field_group <= 5'(LANE + N_LANES * period);
    end
  end

  // GRID CELL AND READ
  // u * 31 puts the field on 31 intervals, so col + 1 never leaves the grid.
  // No enables here, since u and v hold from step 1 to the next step 0.
  logic [12:0] scaled_u;           // u * 31 >> 8
  logic [12:0] scaled_v;
  logic [4:0]  col;
  logic [4:0]  row;
  logic [7:0]  fraction_u;
  logic [7:0]  fraction_v;
  logic        col_odd;
  logic        row_odd;

  assign scaled_u = 13'(({u, 5'd0} - {5'd0, u}) >> 8);
  assign scaled_v = 13'(({v, 5'd0} - {5'd0, v}) >> 8);
  assign col = scaled_u[12:8];
  assign row = scaled_v[12:8];

  always_ff @(posedge lane_clk or negedge rst_n) begin
    if (!rst_n) begin
      grid_read <= 1'b0;
      grid_address <= '0;
      fraction_u <= '0;
      fraction_v <= '0;
      col_odd <= 1'b0;
      row_odd <= 1'b0;
    end else begin
      grid_read <= at_step[1] && new_group;
      grid_address <= {row[4:1] + {3'd0, row[0]}, row[4:1], col[4:1] + {3'd0, col[0]}, col[4:1]};
      fraction_u <= scaled_u[7:0];
      fraction_v <= scaled_v[7:0];
      col_odd <= col[0];
      row_odd <= row[0];
    end
  end

  // CORNERS
  // The next lane reads one cycle later, so the bank data is taken at once.
  logic [191:0] banks;

  always_ff @(posedge lane_clk or negedge rst_n) begin
    if (!rst_n) begin
      banks <= '0;
    end else if (at_step[4] && new_group) begin
      banks <= grid_data;
    end
  end

  // GRID RESIDUAL
  logic [15:0] interpolated;

  lane_lerp u_lerp (
    .clk(lane_clk),
    .rst_n(rst_n),
    .next_slot(4'(step - 5'd4)),
    .banks(banks),
    .row_odd(row_odd),
    .col_odd(col_odd),
    .fraction_u(fraction_u),
    .fraction_v(fraction_v),
    .result(interpolated)
  );

  // POLYNOMIAL
  // Issue n runs in step n + 2 with factors taken a step earlier, so the last
  // y step of a group still gets its own u in step 1 of the next group.
  logic [17:0] polynomial;

  lane_horner #(
    .FIRST(LANE == 0)
  ) u_horner (
    .clk(lane_clk),
    .rst_n(rst_n),
    .next_issue((step == 5'd0) ? 5'(PERIOD - 1) : step - 5'd1),
    .u(u),
    .v(v),
    .cx_coef(cx_coef),
    .cy_coef(cy_coef),
    .coefficient_in(coefficient_in),
    .coefficient(coefficient_out),
    .result(polynomial)
  );

  // DEFLECTION
  // Lerp results: f in step 12, ox in step 14, oy in step 0 of the next group
  logic signed [17:0] base_x;
  logic signed [17:0] base_y;
  logic signed [19:0] deflection;

  function automatic logic [15:0] usat16(input logic signed [19:0] value);
    if (value < 0) begin
      return 16'd0;
    end
    if (value > 20'sd65535) begin
      return 16'hFFFF;
    end
    return value[15:0];
  endfunction

  assign deflection = 20'(at_step[2] ? base_x : base_y) + 20'($signed(polynomial));

  always_ff @(posedge lane_clk or negedge rst_n) begin
    if (!rst_n) begin
      base_x <= '0;
      base_y <= '0;
      result_lever <= '0;
      result_dose <= '0;
      result_group <= '0;
      result_x <= '0;
      result_y <= '0;
      result_valid <= 1'b0;
    end else begin
      if (at_step[12] && new_group) begin
        result_dose <= interpolated;
      end
      if (at_step[14] && new_group) begin
        base_x <= $signed({2'b00, u}) + 18'($signed(interpolated));
      end
      if (at_step[0] && old_group) begin
        base_y <= $signed({2'b00, v}) + 18'($signed(interpolated));
        result_lever <= {~u[15], u[14:8], ~v[15], v[14:8]};
        result_group <= field_group;
      end
      if (at_step[2] && old_group) begin
        result_x <= usat16(deflection);
      end
      if (at_step[3] && old_group) begin
        result_y <= usat16(deflection);
      end
      result_valid <= at_step[3] && old_group;
    end
  end

endmodule

// Bilinear interpolation of the grid offsets and dose factor on one lerp multiplier.
module lane_lerp (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [3:0]   next_slot,      // step - 4, the lerp slot of the next cycle
  input  logic [191:0] banks,          // {oo, oe, eo, ee} as read, each {ox, oy, f}
  input  logic         row_odd,
  input  logic         col_odd,
  input  logic [7:0]   fraction_u,
  input  logic [7:0]   fraction_v,
  output logic [15:0]  result
);

  localparam logic [1:0] OX = 2'd0;
  localparam logic [1:0] OY = 2'd1;
  localparam logic [1:0] F = 2'd2;

  // SCHEDULE
  // Each bottom row lerp issues three cycles ahead of the lerp between rows that
  // uses it, so its value is still in result, and the top row waits in top.
  logic       next_between_rows;
  logic       next_bottom;
  logic [1:0] next_quantity;
  logic       between_rows;
  logic       bottom;
  logic [1:0] quantity;
  logic       keep_top;

  always_comb begin
    next_between_rows = 1'b0;
    next_bottom = 1'b0;
    next_quantity = F;
    case (next_slot)
      4'd1: next_bottom = 1'b1;
      4'd2: next_quantity = OX;
      4'd3: begin
        next_quantity = OX;
        next_bottom = 1'b1;
      end
      4'd4: next_between_rows = 1'b1;
      4'd5: next_quantity = OY;
      4'd6: begin
        next_quantity = OX;
        next_between_rows = 1'b1;
      end
      4'd7: begin
        next_quantity = OY;
        next_bottom = 1'b1;
      end
      4'd10: begin
        next_quantity = OY;
        next_between_rows = 1'b1;
      end
      default: ;
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      between_rows <= 1'b0;
      bottom <= 1'b0;
      quantity <= F;
      keep_top <= 1'b0;
    end else begin
      between_rows <= next_between_rows;
      bottom <= next_bottom;
      quantity <= next_quantity;
      keep_top <= (next_slot == 4'd0) || (next_slot == 4'd2) || (next_slot == 4'd5);
    end
  end

  // OPERAND SELECT
  logic               row_parity;
  logic [47:0]        left_point;
  logic [47:0]        right_point;
  logic [15:0]        left;
  logic [15:0]        right;
  logic [15:0]        top;
  logic signed [16:0] start_value;
  logic signed [16:0] end_value;

  function automatic logic [15:0] field(input logic [47:0] point, input logic [1:0] index);
    case (index)
      OX: return point[47:32];
      OY: return point[31:16];
      default: return point[15:0];
    endcase
  endfunction

  // Offsets signed, dose factor unsigned
  function automatic logic signed [16:0] extend(input logic [15:0] value, input logic [1:0] index);
    return (index == F) ? {1'b0, value} : {value[15], value};
  endfunction

  assign row_parity = bottom ^ row_odd;
  assign left_point = banks[{row_parity, col_odd} * 48 +: 48];
  assign right_point = banks[{row_parity, !col_odd} * 48 +: 48];
  assign left = between_rows ? top : field(left_point, quantity);
  assign right = between_rows ? result : field(right_point, quantity);
  assign start_value = extend(left, quantity);
  assign end_value = extend(right, quantity);

  // STAGE 1, DIFFERENCE
  logic               stage1_top;
  logic signed [16:0] stage1_start;
  logic signed [16:0] stage1_difference;
  logic [7:0]         stage1_fraction;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage1_top <= 1'b0;
      stage1_start <= '0;
      stage1_difference <= '0;
      stage1_fraction <= '0;
    end else begin
      stage1_top <= keep_top;
      stage1_start <= start_value;
      stage1_difference <= end_value - start_value;
      stage1_fraction <= between_rows ? fraction_v : fraction_u;
    end
  end

  // STAGE 2, PRODUCT
  logic               stage2_top;
  logic signed [16:0] stage2_start;
  logic signed [25:0] stage2_product;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage2_top <= 1'b0;
      stage2_start <= '0;
      stage2_product <= '0;
    end else begin
      stage2_top <= stage1_top;
      stage2_start <= stage1_start;
      stage2_product <= stage1_difference * $signed({1'b0, stage1_fraction});
    end
  end

  // STAGE 3, SUM
  // The result lies between the two end points, so it always fits 16 bits.
  logic [15:0] interpolated;

  assign interpolated = 16'(stage2_start + 17'(stage2_product >>> 8));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      result <= '0;
      top <= '0;
    end else begin
      result <= interpolated;
      if (stage2_top) begin
        top <= interpolated;
      end
    end
  end

endmodule

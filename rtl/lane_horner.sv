// Horner evaluation of the x and y distortion polynomials on one two-stage multiplier.
module lane_horner #(
  parameter bit FIRST = 1'b0
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [4:0]   next_issue,     // even for x, odd for y, step in bits 4:1
  input  logic [15:0]  u,              // u and v of the next issue
  input  logic [15:0]  v,
  input  logic [179:0] cx_coef,
  input  logic [179:0] cy_coef,
  input  logic [35:0]  coefficient_in,
  output logic [35:0]  coefficient,    // {multiplicand, addend} of this issue
  output logic [17:0]  result
);

  // Coefficient places in CX0 .. CX9 and CY0 .. CY9
  localparam int C00 = 0;
  localparam int C10 = 1;
  localparam int C01 = 2;
  localparam int C20 = 3;
  localparam int C11 = 4;
  localparam int C02 = 5;
  localparam int C30 = 6;
  localparam int C21 = 7;
  localparam int C12 = 8;
  localparam int C03 = 9;

  function automatic logic [17:0] pick(input logic [179:0] set, input int index);
    return set[index*18 +: 18];
  endfunction

  function automatic logic signed [17:0] sat18(input logic signed [20:0] value);
    if (value > 21'sd131071) begin
      return 18'sd131071;
    end
    if (value < -21'sd131072) begin
      return -18'sd131072;
    end
    return value[17:0];
  endfunction

  // COEFFICIENT SEQUENCE
  // Lane 0 picks the pair for its next issue. Every later lane issues the same
  // step one cycle after the lane before, so it takes that lane's register.
  logic [179:0] next_set;
  logic [35:0]  table_pair;
  logic [35:0]  next_pair;

  assign next_set = next_issue[0] ? cy_coef : cx_coef;

  always_comb begin
    case (next_issue[4:1])
      4'd0: table_pair = {pick(next_set, C03), pick(next_set, C02)};
      4'd1: table_pair = {18'd0, pick(next_set, C01)};
      4'd2: table_pair = {18'd0, pick(next_set, C00)};
      4'd3: table_pair = {pick(next_set, C12), pick(next_set, C11)};
      4'd4: table_pair = {18'd0, pick(next_set, C10)};
      4'd5: table_pair = {pick(next_set, C21), pick(next_set, C20)};
      4'd6: table_pair = {pick(next_set, C30), 18'd0};
      default: table_pair = '0;
    endcase
  end

  assign next_pair = FIRST ? table_pair : coefficient_in;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      coefficient <= '0;
    end else begin
      coefficient <= next_pair;
    end
  end

  // OPERAND SELECT
  // Steps 0-2 give A0, 3-4 give A1, 5 gives A2, 6-8 run the u chain
  logic               axis;
  logic [1:0]         addend_select;
  logic               keep_a0;
  logic               keep_a1;
  logic signed [17:0] multiplicand;
  logic [15:0]        multiplier;
  logic signed [17:0] addend;
  logic signed [17:0] partial_a0 [2];
  logic signed [17:0] partial_a1 [2];
  logic signed [17:0] next_result;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      axis <= 1'b0;
      addend_select <= '0;
      keep_a0 <= 1'b0;
      keep_a1 <= 1'b0;
    end else begin
      axis <= next_issue[0];
      case (next_issue[4:1])
        4'd6: addend_select <= 2'd1;
        4'd7: addend_select <= 2'd2;
        4'd8: addend_select <= 2'd3;
        default: addend_select <= 2'd0;
      endcase
      keep_a0 <= next_issue[4:1] == 4'd3;
      keep_a1 <= next_issue[4:1] == 4'd5;
    end
  end

  // Both factors are registered a cycle before the issue to keep selects off
  // the multiplier. A chained multiplicand is taken from the sum before result.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      multiplicand <= '0;
      multiplier <= '0;
    end else begin
      if (next_issue[4:1] inside {4'd0, 4'd3, 4'd5, 4'd6}) begin
        multiplicand <= next_pair[35:18];
      end else begin
        multiplicand <= next_result;
      end
      multiplier <= (next_issue[4:1] >= 4'd6) ? u : v;
    end
  end

  always_comb begin
    case (addend_select)
      2'd0: addend = coefficient[17:0];
      2'd1: addend = result;
      2'd2: addend = partial_a1[axis];
      default: addend = partial_a0[axis];
    endcase
  end

  // A0 and A1 of each axis
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      partial_a0[0] <= '0;
      partial_a0[1] <= '0;
      partial_a1[0] <= '0;
      partial_a1[1] <= '0;
    end else begin
      if (keep_a0) begin
        partial_a0[axis] <= result;
      end
      if (keep_a1) begin
        partial_a1[axis] <= result;
      end
    end
  end

  // STAGE 1, PARTIAL PRODUCTS
  logic signed [26:0] product_high;
  logic signed [26:0] product_low;
  logic signed [17:0] addend_stage;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_high <= '0;
      product_low <= '0;
      addend_stage <= '0;
    end else begin
      product_high <= multiplicand * $signed({1'b0, multiplier[15:8]});
      product_low <= multiplicand * $signed({1'b0, multiplier[7:0]});
      addend_stage <= addend;
    end
  end

  // STAGE 2, SUM AND SATURATION
  logic signed [20:0] scaled_sum;     // (h * w >>> 16) + c

  assign scaled_sum = 21'(((37'(product_high) <<< 8) + 37'(product_low) + (37'(addend_stage) <<< 16)) >>> 16);
  assign next_result = sat18(scaled_sum);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      result <= '0;
    end else begin
      result <= next_result;
    end
  end

endmodule

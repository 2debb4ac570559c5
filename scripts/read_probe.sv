// Core cycles of each SPI read, from its request's arrival in clk_core to read_data and to the SPI load.
module read_probe #(
  parameter int BUDGET = 40
) (
  input logic        clk,
  input logic        rst_n,
  input logic        spi_clk,
  input logic        request_toggle,
  input logic        request_write,
  input logic [15:0] request_addr,
  input logic        busy,
  input logic        bus_valid,
  input logic        local_access,
  input logic        spi_load,
  input logic [47:0] read_data
);

  localparam int CLASSES = 7;
  localparam string CLASS_NAME [CLASSES] = '{"register file", "predictor registers", "lane settings",
                                             "predictor memories", "grid", "shot buffers", "other"};

  // OPEN READ
  logic        toggle_seen;
  bit          open;
  bit          answered;
  int          edges;
  int          answer_edges;
  int          read_class;
  logic [15:0] address;
  logic [47:0] answer;

  // RUN TOTALS
  int reads [CLASSES];
  int answer_min [CLASSES];
  int answer_max [CLASSES];
  int load_min [CLASSES];
  int worst_edges = -1;
  logic [15:0] worst_address;
  int failures;

  initial begin
    for (int index = 0; index < CLASSES; index++) begin
      answer_min[index] = 999;
      answer_max[index] = -1;
      load_min[index] = 999;
    end
  end

  function automatic int class_of(logic [15:0] value, logic local_read);
    if (local_read) return 0;
    if (value[15:8] == 8'h00 && value[7:4] == 4'h1) return 1;
    if (value[15:8] == 8'h00) return 2;
    if (value[15:10] == 6'b0001_00) return 3;
    if (value[15:10] == 6'b0010_00) return 4;
    if (value[15:8] == 8'h30) return 5;
    return 6;
  endfunction

  // CORE SIDE
  // The arrival edge is the one at which the first synchronizer stage takes the new toggle, and the answer edge
  // the one at which busy falls, which is where read_data loads. Signals are read before the edge's updates, so
  // busy is seen low one edge after the answer edge.
  always @(posedge clk) begin
    if (rst_n !== 1'b1) begin
      open = 1'b0;
      toggle_seen = 1'b0;
    end else begin
      if (open) begin
        edges++;
        if (bus_valid) read_class = class_of(address, local_access);
        if (!answered && !busy && edges > 2) begin
          answered = 1'b1;
          answer_edges = edges - 1;
          answer = read_data;
        end
      end
      if (request_toggle !== toggle_seen) begin
        if (open && !answered) begin
          $display("READ FAIL: a request arrived while the read of 0x%04h was open", address);
          failures++;
        end
        open = !request_write;
        answered = 1'b0;
        edges = 0;
        address = request_addr;
        read_class = 6;
      end
      toggle_seen = request_toggle;
    end
  end

  // SPI SIDE
  always @(posedge spi_clk) begin
    if (spi_load === 1'b1 && open) begin
      if (!answered) begin
        $display("READ FAIL: 0x%04h not answered %0d core edges after its arrival, at the SPI load", address, edges);
        failures++;
      end else begin
        if (read_data !== answer) begin
          $display("READ FAIL: read_data of 0x%04h changed between the answer and the SPI load", address);
          failures++;
        end
        if (answer_edges > BUDGET) begin
          $display("READ FAIL: 0x%04h answered in %0d core cycles, over %0d", address, answer_edges, BUDGET);
          failures++;
        end
        reads[read_class]++;
        if (answer_edges < answer_min[read_class]) answer_min[read_class] = answer_edges;
        if (answer_edges > answer_max[read_class]) answer_max[read_class] = answer_edges;
        if (edges < load_min[read_class]) load_min[read_class] = edges;
        if (answer_edges > worst_edges) begin
          worst_edges = answer_edges;
          worst_address = address;
        end
      end
      open = 1'b0;
    end
  end

  // SUMMARY
  final begin
    int total;
    total = 0;
    $display("READ class                 reads  answer cycles  cycles to the SPI load (least)");
    for (int index = 0; index < CLASSES; index++) begin
      total += reads[index];
      if (reads[index] > 0)
        $display("READ %-20s  %5d  %3d to %3d     %3d", CLASS_NAME[index], reads[index], answer_min[index],
                 answer_max[index], load_min[index]);
    end
    if (total == 0) begin
      $display("READ FAIL: no read reached the SPI load");
    end else begin
      $display("READ worst %0d of %0d core cycles (0x%04h)", worst_edges, BUDGET, worst_address);
    end
    if (failures == 0 && total > 0) $display("READ PASS");
  end

endmodule

`ifndef READ_BUDGET
`define READ_BUDGET 40
`endif

bind dcu_core read_probe #(
  .BUDGET(`READ_BUDGET)
) u_read_probe (
  .clk(clk_core),
  .rst_n(core_rst_n),
  .spi_clk(spi_clk),
  .request_toggle(request_toggle),
  .request_write(request_write),
  .request_addr(request_addr),
  .busy(u_reg_file.busy),
  .bus_valid(bus_valid),
  .local_access(u_reg_file.local_access),
  .spi_load(u_spi_target.load_edge && u_spi_target.read_active),
  .read_data(read_data)
);

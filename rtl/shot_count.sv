// Count of accepted shots, read and written at SHOT_COUNT.
module shot_count (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        shot_accept,
  input  logic        request_accept,
  input  logic [15:0] request_addr,
  input  logic        bus_valid,
  input  logic        bus_write,
  input  logic [31:0] bus_wdata,
  output logic [31:0] read_term
);

  import dcu_pkg::*;

  logic        count_selected;            // bus_addr is SHOT_COUNT
  logic        write_delayed;
  logic        accept_delayed;
  logic        count_clk;
  logic [31:0] count;

  // ADDRESS DECODE
  // The decode is registered when the request is taken into bus_addr, so that it is ready with bus_valid.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count_selected <= 1'b0;
    end else if (request_accept) begin
      count_selected <= request_addr == ADDR_SHOT_COUNT;
    end
  end

  // EVENTS
  // Writes and accepted strobes reach the counter one cycle late, both alike, because the accept pulse arrives late
  // from the shot buffer. bus_wdata still holds the written value in that cycle, since the next request can load it
  // only at the end of it.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_delayed <= 1'b0;
      accept_delayed <= 1'b0;
    end else begin
      write_delayed <= bus_valid && bus_write && count_selected;
      accept_delayed <= shot_accept;
    end
  end

  // COUNTER
  dcu_clock_gate u_count_gate (
    .clk(clk),
    .enable(accept_delayed || write_delayed || !rst_n),
    .test_enable(scan_en),
    .gated_clk(count_clk)
  );

  // A write that meets an accepted strobe keeps the strobe.
  always_ff @(posedge count_clk or negedge rst_n) begin
    if (!rst_n) begin
      count <= '0;
    end else begin
      count <= (write_delayed ? bus_wdata : count) + {31'd0, accept_delayed};
    end
  end

  // READ TERM
  // The read data register takes the term in the cycle after the access, while bus_addr still holds the address.
  // The count then holds the events of the cycles before the access, as STATUS does.
  assign read_term = count & {32{count_selected}};

endmodule

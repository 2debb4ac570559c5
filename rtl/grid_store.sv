// Four grid banks shared by the lane reads and by bus access through a one-word buffer.
module grid_store
  import dcu_pkg::*;
#(
  parameter int N_LANES = 4
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 memory_run,
  input  logic                 scan_en,
  input  logic [N_LANES-1:0]   lane_read,
  input  logic [N_LANES*16-1:0] lane_address,
  output logic [191:0]         grid_data,      // {oo, oe, eo, ee}
  input  logic                 bus_valid,
  input  logic                 bus_write,
  input  logic [15:0]          bus_addr,
  input  logic [47:0]          bus_wdata,
  output logic                 bus_ack,
  output logic [47:0]          bus_rdata
);

  // LANE READ SELECT
  logic        any_lane_read;
  logic [15:0] read_address;       // {row_even, row_odd, col_even, col_odd}

  always_comb begin
    read_address = '0;
    for (int lane_index = 0; lane_index < N_LANES; lane_index++) begin
      read_address |= lane_address[lane_index*16 +: 16] & {16{lane_read[lane_index]}};
    end
  end

  assign any_lane_read = |lane_read;

  // BUS BUFFER
  // Bank {row parity, col parity}, word {row / 2, col / 2}.
  logic        pending;
  logic        buffer_write;
  logic [1:0]  buffer_bank;
  logic [7:0]  buffer_word;
  logic [47:0] buffer_data;
  logic        commit;
  logic [1:0]  read_delay;
  logic        access;
  logic        buffer_clk;

  assign access = bus_valid && bus_addr[15:10] == PAGE_GRID;
  assign commit = pending && !any_lane_read;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending <= 1'b0;
    end else if (access) begin
      pending <= 1'b1;
    end else if (commit) begin
      pending <= 1'b0;
    end
  end

  dcu_clock_gate u_buffer_gate (
    .clk(clk),
    .enable(access || !rst_n),
    .test_enable(scan_en),
    .gated_clk(buffer_clk)
  );

  always_ff @(posedge buffer_clk or negedge rst_n) begin
    if (!rst_n) begin
      buffer_write <= 1'b0;
      buffer_bank <= '0;
      buffer_word <= '0;
      buffer_data <= '0;
    end else begin
      buffer_write <= bus_write;
      buffer_bank <= {bus_addr[5], bus_addr[0]};
      buffer_word <= {bus_addr[9:6], bus_addr[4:1]};
      buffer_data <= bus_wdata;
    end
  end

  // BANKS
  logic [3:0]  bank_enable;
  logic [3:0]  bank_write;
  logic [7:0]  bank_address [4];

  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      bank_enable[bank] = memory_run && (any_lane_read || (commit && buffer_bank == 2'(bank)));
      bank_write[bank] = !any_lane_read && buffer_write;
      bank_address[bank] = buffer_word;
    end
    if (any_lane_read) begin
      bank_address[0] = {read_address[15:12], read_address[7:4]};
      bank_address[1] = {read_address[15:12], read_address[3:0]};
      bank_address[2] = {read_address[11:8], read_address[7:4]};
      bank_address[3] = {read_address[11:8], read_address[3:0]};
    end
  end

  dcu_sram_256x48 u_grid_ee (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .enable(bank_enable[0]),
    .write(bank_write[0]),
    .addr(bank_address[0]),
    .wdata(buffer_data),
    .rdata(grid_data[47:0])
  );

  dcu_sram_256x48 u_grid_eo (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .enable(bank_enable[1]),
    .write(bank_write[1]),
    .addr(bank_address[1]),
    .wdata(buffer_data),
    .rdata(grid_data[95:48])
  );

  dcu_sram_256x48 u_grid_oe (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .enable(bank_enable[2]),
    .write(bank_write[2]),
    .addr(bank_address[2]),
    .wdata(buffer_data),
    .rdata(grid_data[143:96])
  );

  dcu_sram_256x48 u_grid_oo (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .enable(bank_enable[3]),
    .write(bank_write[3]),
    .addr(bank_address[3]),
    .wdata(buffer_data),
    .rdata(grid_data[191:144])
  );

  // BUS ANSWER
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_delay <= '0;
      bus_ack <= 1'b0;
    end else begin
      read_delay <= {read_delay[0], commit && !buffer_write};
      bus_ack <= (commit && buffer_write) || read_delay[1];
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
    end else begin
      bus_rdata <= read_delay[1] ? grid_data[buffer_bank*48 +: 48] : '0;
    end
  end

  // Lanes are staggered by one cycle, so two of them never read in one cycle.
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) $onehot0(lane_read));

endmodule

// SPI mode 0 target in the spi_sck domain.
module spi_target (
  input  logic        spi_clk,
  input  logic        spi_cs_n,
  input  logic        spi_mosi,
  output logic        spi_miso,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        core_ready,          // clk domain level
  input  logic [47:0] read_data,           // clk domain, stable at edge 40
  output logic        request_toggle,
  output logic        request_write,
  output logic [15:0] request_addr,
  output logic [47:0] request_wdata,
  output logic        not_ready
);

  import dcu_pkg::*;

  localparam int READ_REQUEST_EDGE = 24;
  localparam int READ_LOAD_EDGE = 40;
  localparam int WRITE_REQUEST_EDGE = 72;
  localparam int READ_LAST_EDGE = 88;

  logic        frame_rst_n;
  logic [6:0]  edge_count;
  logic [70:0] shift_q;
  logic        read_active;
  logic        miso_q;
  logic [1:0]  ready_sync;
  logic [7:0]  read_command;
  logic [15:0] read_addr;
  logic [7:0]  write_command;
  logic [15:0] write_addr;
  logic [47:0] write_data;
  logic        read_edge;
  logic        write_edge;
  logic        load_edge;
  logic        out_edge;
  logic        read_due;
  logic        write_due;
  logic        read_request;
  logic        write_request;
  logic        status_read;

  // FRAME RESET
  // spi_cs_n high clears the frame logic, except in test mode where it would stop the scan shift.
  assign frame_rst_n = rst_n & ~(spi_cs_n & ~test_mode);

  // EDGE DECODE
  // edge_count holds the edges seen so far, so edge n of the frame is decoded at n - 1.
  assign read_edge = edge_count == 7'(READ_REQUEST_EDGE - 1);
  assign load_edge = edge_count == 7'(READ_LOAD_EDGE - 1);
  assign write_edge = edge_count == 7'(WRITE_REQUEST_EDGE - 1);
  assign out_edge = edge_count >= 7'(READ_LOAD_EDGE) && edge_count < 7'(READ_LAST_EDGE - 1);

  assign read_command = shift_q[22:15];
  assign read_addr = {shift_q[14:0], spi_mosi};
  assign write_command = shift_q[70:63];
  assign write_addr = shift_q[62:47];
  assign write_data = {shift_q[46:0], spi_mosi};

  assign read_due = read_edge && read_command == CMD_READ;
  assign write_due = write_edge && write_command == CMD_WRITE;
  assign read_request = read_due && ready_sync[1];
  assign write_request = write_due && ready_sync[1];

  // FRAME SHIFT AND MISO
  // Read data is loaded into the low bits of the shift register, which no later decode uses.
  always_ff @(posedge spi_clk or negedge frame_rst_n) begin
    if (!frame_rst_n) begin
      edge_count <= '0;
      shift_q <= '0;
      read_active <= 1'b0;
      miso_q <= 1'b0;
    end else begin
      if (edge_count != 7'(READ_LAST_EDGE)) begin
        edge_count <= edge_count + 7'd1;
      end

      if (read_request) begin
        read_active <= 1'b1;
      end

      if (load_edge && read_active) begin
        shift_q[47:0] <= status_read ? (read_data | (48'(not_ready) << ST_NOT_READY)) : read_data;
        miso_q <= read_data[47];
      end else begin
        shift_q <= {shift_q[69:0], spi_mosi};
        miso_q <= out_edge && read_active && shift_q[46];
      end
    end
  end

  assign spi_miso = miso_q;

  // CORE READY
  always_ff @(posedge spi_clk or negedge rst_n) begin
    if (!rst_n) begin
      ready_sync <= '0;
    end else begin
      ready_sync <= {ready_sync[0], core_ready};
    end
  end

  // REQUEST
  assign status_read = request_addr == ADDR_STATUS;

  always_ff @(posedge spi_clk or negedge rst_n) begin
    if (!rst_n) begin
      request_toggle <= 1'b0;
    end else if (read_request || write_request) begin
      request_toggle <= ~request_toggle;
    end
  end

  // The core copies these at a clk_core edge that can come after rst_n has fallen, so rst_n leaves them alone. A
  // cleared bit could otherwise reach a memory write half way.
  always_ff @(posedge spi_clk) begin
    if (read_request) begin
      request_write <= 1'b0;
      request_addr <= read_addr;
    end else if (write_request) begin
      request_write <= 1'b1;
      request_addr <= write_addr;
      request_wdata <= write_data;
    end
  end

  // NOT READY FLAG
  always_ff @(posedge spi_clk or negedge rst_n) begin
    if (!rst_n) begin
      not_ready <= 1'b0;
    end else if ((read_due || write_due) && !ready_sync[1]) begin
      not_ready <= 1'b1;
    end else if (write_request && write_addr == ADDR_STATUS && write_data[ST_NOT_READY]) begin
      not_ready <= 1'b0;
    end
  end

endmodule

// Sticky link-down flag and per-position arrival timeout.
module link_monitor (
  input  logic clk,
  input  logic rst_n,
  input  logic x_arrive,
  input  logic y_arrive,
  input  logic yaw_arrive,
  input  logic frame_error,
  input  logic rx_soft_reset,
  input  logic rearm,
  output logic link_down,
  output logic rx_timeout
);

  import dcu_pkg::*;

  logic [2:0] arrive;
  logic [2:0] armed;
  logic [2:0] expired;
  logic [4:0] waited [3];

  assign arrive = {yaw_arrive, y_arrive, x_arrive};

  // ARRIVAL TIMERS
  // Each timer starts at its own position's arrival and stops after it expires once.
  for (genvar p = 0; p < 3; p++) begin : g_timer
    assign expired[p] = armed[p] & ~arrive[p] & (waited[p] == 5'(ARRIVAL_TIMEOUT - 1));

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        armed[p] <= 1'b0;
        waited[p] <= '0;
      end else if (rearm) begin
        armed[p] <= 1'b0;
        waited[p] <= '0;
      end else if (arrive[p]) begin
        armed[p] <= 1'b1;
        waited[p] <= '0;
      end else if (expired[p]) begin
        armed[p] <= 1'b0;
        waited[p] <= '0;
      end else if (armed[p]) begin
        waited[p] <= waited[p] + 5'd1;
      end
    end
  end

  // LINK DOWN
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      link_down <= 1'b1;
      rx_timeout <= 1'b0;
    end else begin
      rx_timeout <= |expired;
      if (rx_soft_reset || frame_error || |expired) begin
        link_down <= 1'b1;
      end else if (rearm) begin
        link_down <= 1'b0;
      end
    end
  end

endmodule

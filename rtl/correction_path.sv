// Correction lanes, grid, shot buffers and word composition between the strobe and the transmit beats.
module correction_path
  import dcu_pkg::*;
#(
  parameter int N_LANES = 4
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        memory_run,
  input  logic        scan_en,
  input  logic        strobe,
  input  logic        lane_commit,
  output logic        lane_commit_pending,
  input  logic        yaw_arrive,
  input  logic [31:0] yaw_word,
  input  logic [15:0] corr_x,
  input  logic [15:0] corr_y,
  input  logic        tx_phase,
  input  logic        bus_valid,
  input  logic        bus_write,
  input  logic [15:0] bus_addr,
  input  logic [47:0] bus_wdata,
  output logic        bus_ack,
  output logic [47:0] bus_rdata,
  output logic        shot_done,
  output logic        shot_overrun,
  output logic        shot_accept,
  output logic [15:0] beat_data,
  output logic        beat_frame
);

  // SETTINGS
  logic [15:0]          theta;
  logic [15:0]          shot_u;
  logic [15:0]          shot_v;
  logic [7:0]           dose;
  logic [7:0]           centre;
  logic [179:0]         cx_coef;
  logic [179:0]         cy_coef;
  logic [GROUPS*32-1:0] group_offsets;
  logic                 settings_ack;
  logic [47:0]          settings_rdata;

  lane_settings u_settings (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .bus_valid(bus_valid),
    .bus_write(bus_write),
    .bus_addr(bus_addr),
    .bus_wdata(bus_wdata[31:0]),
    .bus_ack(settings_ack),
    .bus_rdata(settings_rdata),
    .lane_commit(lane_commit),
    .shot_accept(shot_accept),
    .lane_commit_pending(lane_commit_pending),
    .theta(theta),
    .shot_u(shot_u),
    .shot_v(shot_v),
    .dose(dose),
    .centre(centre),
    .cx_coef(cx_coef),
    .cy_coef(cy_coef),
    .group_offsets(group_offsets)
  );

  // LANES
  logic [N_LANES-1:0]    lane_start;
  logic [N_LANES-1:0]    grid_read;
  logic [N_LANES*16-1:0] grid_address;
  logic [191:0]          grid_data;
  logic [N_LANES-1:0]    result_valid;
  logic [N_LANES*5-1:0]  result_group;
  logic [N_LANES*16-1:0] result_lever;
  logic [N_LANES*16-1:0] result_x;
  logic [N_LANES*16-1:0] result_y;
  logic [N_LANES*16-1:0] result_dose;
  logic [35:0]           coefficient [N_LANES];

  for (genvar lane_index = 0; lane_index < N_LANES; lane_index++) begin : g_lane
    lane #(
      .LANE(lane_index),
      .N_LANES(N_LANES)
    ) u_lane (
      .clk(clk),
      .rst_n(rst_n),
      .scan_en(scan_en),
      .start(lane_start[lane_index]),
      .shot_u(shot_u),
      .shot_v(shot_v),
      .group_offsets(group_offsets),
      .cx_coef(cx_coef),
      .cy_coef(cy_coef),
      .coefficient_in(coefficient[(lane_index == 0) ? 0 : lane_index - 1]),
      .coefficient_out(coefficient[lane_index]),
      .grid_read(grid_read[lane_index]),
      .grid_address(grid_address[lane_index*16 +: 16]),
      .grid_data(grid_data),
      .result_valid(result_valid[lane_index]),
      .result_group(result_group[lane_index*5 +: 5]),
      .result_lever(result_lever[lane_index*16 +: 16]),
      .result_x(result_x[lane_index*16 +: 16]),
      .result_y(result_y[lane_index*16 +: 16]),
      .result_dose(result_dose[lane_index*16 +: 16])
    );
  end

  // GRID
  logic        grid_ack;
  logic [47:0] grid_rdata;

  grid_store #(
    .N_LANES(N_LANES)
  ) u_grid (
    .clk(clk),
    .rst_n(rst_n),
    .memory_run(memory_run),
    .scan_en(scan_en),
    .lane_read(grid_read),
    .lane_address(grid_address),
    .grid_data(grid_data),
    .bus_valid(bus_valid),
    .bus_write(bus_write),
    .bus_addr(bus_addr),
    .bus_wdata(bus_wdata),
    .bus_ack(grid_ack),
    .bus_rdata(grid_rdata)
  );

  // SHOT BUFFERS
  logic        drain_start;
  logic        drain_busy;
  logic        drain_read;
  logic [4:0]  drain_word;
  logic [63:0] drain_data;
  logic        buffer_ack;
  logic [47:0] buffer_rdata;

  shot_buffer #(
    .N_LANES(N_LANES)
  ) u_shot (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .strobe(strobe),
    .shot_accept(shot_accept),
    .lane_start(lane_start),
    .dose(dose),
    .centre(centre),
    .result_valid(result_valid),
    .result_group(result_group),
    .result_lever(result_lever),
    .result_x(result_x),
    .result_y(result_y),
    .result_dose(result_dose),
    .drain_start(drain_start),
    .drain_busy(drain_busy),
    .drain_read(drain_read),
    .drain_word(drain_word),
    .drain_data(drain_data),
    .bus_valid(bus_valid),
    .bus_write(bus_write),
    .bus_addr(bus_addr),
    .bus_ack(buffer_ack),
    .bus_rdata(buffer_rdata),
    .shot_done(shot_done),
    .shot_overrun(shot_overrun)
  );

  // WORD COMPOSITION
  tx_compose u_compose (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .yaw_arrive(yaw_arrive),
    .yaw_word(yaw_word),
    .corr_x(corr_x),
    .corr_y(corr_y),
    .tx_phase(tx_phase),
    .drain_start(drain_start),
    .drain_busy(drain_busy),
    .drain_read(drain_read),
    .drain_word(drain_word),
    .drain_data(drain_data),
    .theta(theta),
    .beat_data(beat_data),
    .beat_frame(beat_frame)
  );

  // BUS ANSWER
  assign bus_ack = settings_ack || grid_ack || buffer_ack;
  assign bus_rdata = settings_rdata | grid_rdata | buffer_rdata;

endmodule

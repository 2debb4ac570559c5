`timescale 1ns / 1ps

module dcu_tb;

  import dcu_tb_math::*;

  // REGISTER MAP
  localparam logic [15:0] REG_ID = 16'h0000;
  localparam logic [15:0] REG_STATUS = 16'h0001;
  localparam logic [15:0] REG_IRQ_MASK = 16'h0002;
  localparam logic [15:0] REG_MAX_PASS = 16'h0003;
  localparam logic [15:0] REG_CONTROL = 16'h0004;
  localparam logic [15:0] REG_SEG_X = 16'h0010;
  localparam logic [15:0] REG_STRIDE_X = 16'h0011;
  localparam logic [15:0] REG_SHIFT_X = 16'h0012;
  localparam logic [15:0] REG_SLOPE_X = 16'h0013;
  localparam logic [15:0] REG_START_X = 16'h0014;
  localparam logic [15:0] REG_GAIN_X = 16'h0015;
  localparam logic [15:0] REG_PRED_X = 16'h0016;
  localparam logic [15:0] REG_Y_OFFSET = 16'h0008;
  localparam logic [15:0] REG_SHOT_U = 16'h0020;
  localparam logic [15:0] REG_SHOT_V = 16'h0021;
  localparam logic [15:0] REG_DOSE = 16'h0022;
  localparam logic [15:0] REG_CENTRE = 16'h0023;
  localparam logic [15:0] REG_THETA = 16'h0024;
  localparam logic [15:0] REG_CX = 16'h0030;
  localparam logic [15:0] REG_CY = 16'h0040;
  localparam logic [15:0] REG_GROUP = 16'h0080;
  localparam logic [15:0] MEM_COEF_X = 16'h1000;
  localparam logic [15:0] MEM_COEF_Y = 16'h1100;
  localparam logic [15:0] MEM_HIST_X = 16'h1200;
  localparam logic [15:0] MEM_HIST_Y = 16'h1300;
  localparam logic [15:0] MEM_GRID = 16'h2000;
  localparam logic [15:0] MEM_SHOT_A = 16'h3000;
  localparam logic [15:0] MEM_SHOT_B = 16'h3040;

  localparam logic [31:0] ID_VALUE = 32'h4443_5532;

  localparam int LINK_DOWN = 0;
  localparam int FRAME_ERROR = 1;
  localparam int PRED_OVERRUN_X = 2;
  localparam int SHOT_OVERRUN = 3;
  localparam int SHOT_DONE = 4;
  localparam int RX_TIMEOUT = 5;
  localparam int PRED_OVERRUN_Y = 6;
  localparam int NOT_READY = 8;
  localparam logic [47:0] FLAGS = 48'h7f;  // LINK_DOWN .. PRED_OVERRUN_Y
  localparam logic [47:0] PRED_OVERRUNS = (48'h1 << PRED_OVERRUN_X) | (48'h1 << PRED_OVERRUN_Y);

  localparam logic [47:0] CTL_RX_RESET = 48'h1;
  localparam logic [47:0] CTL_REARM = 48'h2;
  localparam logic [47:0] CTL_PRED_COMMIT = 48'h4;
  localparam logic [47:0] CTL_LANE_COMMIT = 48'h8;

  localparam logic [7:0] CMD_WRITE = 8'h02;
  localparam logic [7:0] CMD_READ = 8'h03;

  // BENCH SIZES AND TIMING
  // Times are given for the 135 MHz grade, and core_ns and rx_ns scale them to the run's clocks. SPI keeps its
  // 50 ns period at every grade, so SPI times and the 1 us wait after rst_n are never scaled.
  localparam int MAX_SLOTS = 4096;
  localparam int MAX_FRAMES = 1024;
  localparam int MAX_SHOTS = 256;
  localparam real LATENCY_LIMIT = 35.0;     // core cycles from the last bit at the rx pins to a word
  localparam real PASS_LIMIT = 25.0;
  localparam real RESET_WINDOW_NS = 50.0;  // REARM last edge ahead of the capture of beat 0, first trial
  localparam int RESET_TRIALS = 10;
  localparam real RX_LAUNCH_NS = 4.0;       // rx pins change this long after rx_clk rises
  localparam real RX_PHASE_NS = 1.93;
  localparam real SPI_HALF_NS = 25.0;
  localparam real SPI_LEAD_NS = 31.0;
  localparam real SPI_LEAD_MIN_NS = 28.0;   // 50 ns less the 22 ns spi_cs_n input budget
  localparam real SPI_TAIL_NS = 10.0;
  localparam real SPI_GAP_NS = 100.0;
  localparam real MOSI_DELAY_NS = 10.0;

  localparam int RULE_STRICT = 0;
  localparam int RULE_WHOLE = 1;
  localparam int RULE_GROUPWISE = 2;

  // PINS
  logic clk_core = 1'b0;
  logic rst_n = 1'b0;
  logic shot_strobe = 1'b0;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [3:0] scan_in = 4'h0;
  wire [3:0] scan_out;
  logic rx_clk = 1'b0;
  logic rx_frame = 1'b0;
  logic [5:0] rx_data = 6'h00;
  wire tx_clk;
  wire tx_frame;
  wire [15:0] tx_data;
  logic spi_sck = 1'b0;
  logic spi_cs_n = 1'b1;
  logic spi_mosi = 1'b0;
  wire spi_miso;
  wire irq;

  dcu dut (
    .clk_core(clk_core),
    .rst_n(rst_n),
    .shot_strobe(shot_strobe),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .rx_clk(rx_clk),
    .rx_frame(rx_frame),
    .rx_data(rx_data),
    .tx_clk(tx_clk),
    .tx_frame(tx_frame),
    .tx_data(tx_data),
    .spi_sck(spi_sck),
    .spi_cs_n(spi_cs_n),
    .spi_mosi(spi_mosi),
    .spi_miso(spi_miso),
    .irq(irq)
  );

  // RESULTS
  string test_name = "workload";
  int shot_cycles_max = 0;
  int shot_measures = 0;
  int latency_max = 0;
  int latency_measures = 0;
  int words_checked = 0;
  int samples_sent = 0;
  real watchdog_ns = 4.0e6;

  task automatic fail(input string reason);
    $display("BENCH FAIL %s (%s, %0.1f ns)", reason, test_name, $realtime);
    $fatal(1, "BENCH FAIL");
  endtask

  // CLOCKS
  function automatic real core_period_arg();
    real value;
    if ($value$plusargs("period_ns=%f", value)) return value;
    return 7.4074;
  endfunction

  function automatic real rx_period_arg();
    real value;
    if ($value$plusargs("rx_period_ns=%f", value)) return value;
    return 12.5;
  endfunction

  real core_period = core_period_arg();
  real core_period_actual = 7.4074;
  real rx_period = rx_period_arg();
  real rx_half = rx_period_arg() / 2.0;
  real rx_stretch = 0.0;                   // added once to the next low phase of rx_clk
  real rx_cycle_ns [longint];              // own length of the rx_clk cycle from a rising edge, by edge
  longint rx_rises = 0;
  real core_edge_time = 0.0;
  bit core_run = 1'b1;
  bit rx_run = 1'b1;

  initial begin
    real first_edge;
    fork
      forever begin
        #(core_period / 2.0);
        if (core_run || clk_core) clk_core = ~clk_core;
      end
    join_none
    @(posedge clk_core);
    first_edge = $realtime;
    @(posedge clk_core);
    core_period_actual = $realtime - first_edge;
  end

  always @(posedge clk_core) core_edge_time = $realtime;

  // GRADE SCALING
  function automatic real core_ns(real ns);
    return ns * (core_period / 7.4074);
  endfunction

  function automatic real rx_ns(real ns);
    return ns * (rx_period / 12.5);
  endfunction

  // A count of rx_clk periods or slots that must hold SPI frames keeps at least its length in ns
  function automatic longint spi_span(longint count);
    return longint'($ceil(count * 12.5 / rx_period));
  endfunction

  // Time of the first clk_core rising edge plus an offset that is not before a given time
  function automatic real core_edge_after(real time_ns, real offset_ns);
    return core_edge_time + offset_ns +
           $ceil((time_ns - core_edge_time - offset_ns) / core_period_actual - 1.0e-6) * core_period_actual;
  endfunction

  function automatic real rx_phase_ns();
    if (rx_rises > 0 && rx_cycle_ns.exists(rx_rises - 1)) return rx_cycle_ns[rx_rises - 1] / 2.0;
    return rx_half;
  endfunction

  // rx_clk starts at an odd phase and its rate is set per run
  initial begin
    #(rx_ns(RX_PHASE_NS));
    forever begin
      #(rx_phase_ns());
      if (rx_run || rx_clk) begin
        rx_clk = ~rx_clk;
        if (rx_clk) rx_rises++;
      end
      if (!rx_clk && rx_stretch > 0.0) begin
        #(rx_stretch);
        rx_stretch = 0.0;
      end
    end
  end

  initial begin
    forever begin
      #100000.0;
      if ($realtime > watchdog_ns) fail("watchdog");
    end
  end

  // CASE DATA
  logic [63:0] setup_mem [MAX_FRAMES];
  logic [79:0] spi_mem [MAX_FRAMES];
  logic [15:0] strobe_mem [MAX_SHOTS];
  logic [99:0] case_sample [MAX_SLOTS];
  logic [95:0] pred_word [MAX_SLOTS];
  logic [63:0] shot_word [MAX_SHOTS * 32];
  logic [63:0] alt_word [MAX_SHOTS * 32];
  logic [47:0] coef_x_mem [MAX_FRAMES];
  logic [47:0] coef_y_mem [MAX_FRAMES];
  int setup_count = 0;
  int spi_count = 0;
  int strobe_count = 0;
  int case_slots = 0;
  int pred_count = 0;
  int case_shots = 0;
  int coef_x_count = 0;
  int coef_y_count = 0;

  // RX SOURCE
  longint rx_edge = 0;
  longint launch_edge = 0;
  longint stream_base = -1;
  longint stream_end = 0;
  bit synthetic = 1'b0;
  longint fault_slot = -1;
  int fault_beat = 0;
  bit synthetic_yaw = 1'b0;
  bit rx_manual = 1'b0;                    // the run drives rx_clk and the rx pins itself
  real last_bit_time [MAX_SLOTS];          // by slot modulo MAX_SLOTS
  longint last_bit_slot [MAX_SLOTS];

  longint stream_seed = 0;                 // moves the synthetic values, so each stream of a run differs

  function automatic logic [31:0] synthetic_x(longint slot);
    return 32'(32'h100 + ((slot + stream_seed) * 29) % 100000);
  endfunction

  function automatic logic [31:0] synthetic_y(longint slot);
    return 32'(32'h200 + ((slot + stream_seed) * 23) % 100000);
  endfunction

  function automatic logic [31:0] synthetic_yaw_word(longint slot);
    if (!synthetic_yaw) return 32'h0;
    return 32'(((slot * 37) % 2001) - 1000);
  endfunction

  function automatic logic [99:0] sample_at(longint slot);
    if (slot < 0 || slot >= stream_end) return '0;
    if (slot < case_slots) return case_sample[slot];
    if (synthetic) return {4'b0001, synthetic_x(slot), synthetic_y(slot), synthetic_yaw_word(slot)};
    return '0;
  endfunction

  // Time at which the last bit of a slot was launched onto the rx pins, or -1
  function automatic real bit_time(longint slot);
    if (slot < 0 || last_bit_slot[slot % MAX_SLOTS] != slot) return -1.0;
    return last_bit_time[slot % MAX_SLOTS];
  endfunction

  // Newest slot whose last bit was on the rx pins at or before a given time
  function automatic longint slot_aged(longint newest, real time_ns);
    for (longint slot = newest; slot >= 0 && slot > newest - MAX_SLOTS; slot--) begin
      if (bit_time(slot) >= 0.0 && bit_time(slot) <= time_ns) return slot;
    end
    return -1;
  endfunction

  task automatic launch_beat(input longint index);
    logic [99:0] word;
    longint relative;
    longint slot;
    int beat;
    logic frame;
    logic [5:0] data;
    if (rx_manual) return;
    frame = 1'b0;
    data = 6'h00;
    if (stream_base >= 0 && index >= stream_base) begin
      relative = index - stream_base;
      slot = relative / 16;
      beat = int'(relative % 16);
      word = sample_at(slot);
      if (word[96]) begin
        frame = (beat == 0);
        data = word[95 - 6 * beat -: 6];
        if (beat == 15) begin
          last_bit_time[slot % MAX_SLOTS] = $realtime;
          last_bit_slot[slot % MAX_SLOTS] = slot;
          samples_sent++;
        end
      end
      if (slot == fault_slot && beat == fault_beat) frame = ~frame;
    end
    rx_frame = frame;
    rx_data = data;
  endtask

  real rx_edge_time = 0.0;

  function automatic real rx_launch_ns(longint index);
    if (rx_cycle_ns.exists(index) && rx_cycle_ns[index] < 2.0 * rx_ns(RX_LAUNCH_NS)) return rx_cycle_ns[index] / 2.0;
    return rx_ns(RX_LAUNCH_NS);
  endfunction

  always @(posedge rx_clk) begin
    launch_edge = rx_edge;
    rx_edge = rx_edge + 1;
    rx_edge_time = $realtime;
    #(rx_launch_ns(launch_edge));
    launch_beat(launch_edge);
  end

  function automatic longint slot_edge(longint slot, int beat);
    return stream_base + 16 * slot + beat;
  endfunction

  function automatic longint slot_now();
    if (stream_base < 0 || rx_edge <= stream_base) return -1;
    return (rx_edge - 1 - stream_base) / 16;
  endfunction

  task automatic wait_rx_edge(input longint index);
    wait (rx_edge >= index + 1);
  endtask

  task automatic wait_slots(input int slots);
    longint target;
    target = rx_edge + 16 * slots;
    wait (rx_edge >= target);
  endtask

  // Lengthens the low phase after rising edge index, which delays the next edge.
  task automatic stretch_rx_after(input longint index, input real delay_ns);
    if (rx_edge > index) fail("bench fell behind its rx stretch schedule");
    wait_rx_edge(index);
    rx_stretch = delay_ns;
  endtask

  // count rx_clk cycles from rising edge index on, of a length of their own
  task automatic shape_rx(input longint index, input int count, input real period_ns);
    if (rx_edge + 1 >= index) fail("bench fell behind its rx_clk shaping");
    for (longint edge_index = index; edge_index < index + count; edge_index++) rx_cycle_ns[edge_index] = period_ns;
  endtask

  // Lengthens the cycle before rising edge index, so that the edge comes offset_ns after a clk_core edge
  task automatic land_rx_edge(input longint index, input real offset_ns, output real landing);
    real natural;
    if (rx_edge + 1 >= index) fail("bench fell behind its rx_clk shaping");
    for (longint edge_index = rx_edge - 1; edge_index < index; edge_index++)
      if (rx_cycle_ns.exists(edge_index)) fail("rx_clk shaped ahead of an edge that the bench lands");
    natural = rx_edge_time + (index - (rx_edge - 1)) * 2.0 * rx_half;
    landing = core_edge_after(natural, offset_ns);
    rx_cycle_ns[index - 1] = 2.0 * rx_half + landing - natural;
  endtask

  // rx_clk time from edge first to edge last, with the cycles shaped so far
  function automatic real rx_span_ns(longint first, longint last);
    longint plain;
    real shaped;
    plain = 0;
    shaped = 0.0;
    for (longint edge_index = first; edge_index < last; edge_index++) begin
      if (rx_cycle_ns.exists(edge_index)) shaped += rx_cycle_ns[edge_index];
      else plain++;
    end
    return real'(plain) * 2.0 * rx_half + shaped;
  endfunction

  task automatic wait_cycles(input int cycles);
    repeat (cycles) @(posedge clk_core);
  endtask

  task automatic start_stream(input int lead_edges, input longint slots, input bit extend);
    for (int slot = 0; slot < MAX_SLOTS; slot++) begin
      last_bit_time[slot] = -1.0;
      last_bit_slot[slot] = -1;
    end
    synthetic = extend;
    stream_end = slots;
    stream_base = rx_edge + lead_edges;
  endtask

  // SHOT STROBE
  int case_strobes_sent = 0;
  bit measure_armed = 1'b0;
  logic [15:0] irq_mask_shadow = 16'h0000;

  task automatic strobe_pulse(input real high_ns);
    note_strobe();
    shot_strobe = 1'b1;
    #(core_ns(high_ns));
    shot_strobe = 1'b0;
  endtask

  // Only a strobe that finds irq low with SHOT_DONE alone unmasked is timed.
  always @(posedge shot_strobe) begin
    real start;
    int cycles;
    if (measure_armed && irq === 1'b0 && irq_mask_shadow == 16'h0010) begin
      measure_armed = 1'b0;
      start = $realtime;
      while (irq !== 1'b1) begin
        @(posedge irq or posedge clk_core);
        if ($realtime - start > 400.0 * core_period) fail("no SHOT_DONE interrupt within 400 cycles of the strobe");
      end
      cycles = int'($ceil(($realtime - start) / core_period_actual - 1.0e-6));
      shot_measures = shot_measures + 1;
      if (cycles > shot_cycles_max) shot_cycles_max = cycles;
    end
  end

  // LANE MODEL
  typedef struct packed {
    logic [15:0] shot_u;
    logic [15:0] shot_v;
    logic [7:0] dose;
    logic [7:0] centre;
    logic [9:0][17:0] cx;
    logic [9:0][17:0] cy;
    logic [31:0][31:0] group;
  } lane_settings_t;

  lane_settings_t staged;
  lane_settings_t working;
  bit lane_commit_pending = 1'b0;
  bit lane_model_on = 1'b0;
  int shots_modelled = 0;
  logic [47:0] grid_shadow [1024];
  bit grid_known [1024];

  function automatic lane_settings_t lane_reset_value();
    lane_settings_t value;
    value = '0;
    value.centre = 8'h80;
    return value;
  endfunction

  function automatic longint grid_field(int point, int field);
    if (!grid_known[point]) begin
      $display("BENCH FAIL lane model reads grid point %0d that the bench never wrote", point);
      $fatal(1, "BENCH FAIL");
    end
    case (field)
      0: return signed_field(longint'(grid_shadow[point][47:32]), 16);
      1: return signed_field(longint'(grid_shadow[point][31:16]), 16);
      default: return longint'(grid_shadow[point][15:0]);
    endcase
  endfunction

  function automatic longint bilinear(int col, int row, longint fu, longint fv, int field);
    longint top;
    longint bottom;
    top = lerp(grid_field(row * 32 + col, field), grid_field(row * 32 + col + 1, field), fu);
    bottom = lerp(grid_field((row + 1) * 32 + col, field), grid_field((row + 1) * 32 + col + 1, field), fu);
    return lerp(top, bottom, fv);
  endfunction

  function automatic logic [63:0] lane_word(lane_settings_t settings, int group);
    longint u;
    longint v;
    longint dx;
    longint dy;
    longint scaled_u;
    longint scaled_v;
    int col;
    int row;
    longint fu;
    longint fv;
    longint ox;
    longint oy;
    longint factor;
    longint x;
    longint y;
    longint width;
    longint start;
    longint stop;
    longint ax;
    longint ay;
    u = usat(longint'(settings.shot_u) + longint'(settings.group[group][15:0]), 16);
    v = usat(longint'(settings.shot_v) + longint'(settings.group[group][31:16]), 16);
    dx = polynomial(settings.cx, u, v);
    dy = polynomial(settings.cy, u, v);
    scaled_u = (u << 5) - u;
    scaled_v = (v << 5) - v;
    col = int'((scaled_u >> 16) & 31);
    row = int'((scaled_v >> 16) & 31);
    fu = (scaled_u >> 8) & 255;
    fv = (scaled_v >> 8) & 255;
    ox = bilinear(col, row, fu, fv, 0);
    oy = bilinear(col, row, fu, fv, 1);
    factor = bilinear(col, row, fu, fv, 2);
    x = usat(u + dx + ox, 16);
    y = usat(v + dy + oy, 16);
    width = usat((longint'(settings.dose) * factor) >>> 15, 8);
    start = longint'(settings.centre) - (width >> 1);
    if (start < 0) start = 0;
    stop = start + width;
    if (stop > 255) stop = 255;
    ax = (u - 32768) >>> 8;
    ay = (v - 32768) >>> 8;
    return {8'(ax), 8'(ay), 16'(x), 16'(y), 8'(start), 8'(stop)};
  endfunction

  task automatic model_shot(input lane_settings_t settings, input int shot, input bit alternative);
    for (int group = 0; group < 32; group++) begin
      if (alternative) alt_word[shot * 32 + group] = lane_word(settings, group);
      else shot_word[shot * 32 + group] = lane_word(settings, group);
    end
  endtask

  // accepted strobes only
  task automatic note_strobe();
    if (!lane_model_on) return;
    if (lane_commit_pending) begin
      working = staged;
      lane_commit_pending = 1'b0;
    end
    model_shot(working, shots_modelled, 1'b0);
    drain_rule[shots_modelled] = RULE_STRICT;
    shots_modelled = shots_modelled + 1;
    known_shots = shots_modelled;
  endtask

  task automatic note_write(input logic [15:0] address, input logic [47:0] data);
    if (address == REG_IRQ_MASK) irq_mask_shadow = data[15:0];
    if (address == REG_CONTROL && data[3]) lane_commit_pending = 1'b1;
    if (address == REG_SHOT_U) staged.shot_u = data[15:0];
    if (address == REG_SHOT_V) staged.shot_v = data[15:0];
    if (address == REG_DOSE) staged.dose = data[7:0];
    if (address == REG_CENTRE) staged.centre = data[7:0];
    if (address >= REG_CX && address < REG_CX + 10) staged.cx[address - REG_CX] = data[17:0];
    if (address >= REG_CY && address < REG_CY + 10) staged.cy[address - REG_CY] = data[17:0];
    if (address >= REG_GROUP && address < REG_GROUP + 32) staged.group[address - REG_GROUP] = data[31:0];
    if (address >= MEM_GRID && address < MEM_GRID + 1024) begin
      grid_shadow[address - MEM_GRID] = data;
      grid_known[address - MEM_GRID] = 1'b1;
    end
  endtask

  // SPI HOST
  bit spi_busy = 1'b0;
  bit spi_abort = 1'b0;
  int spi_edge = 0;
  longint spi_last_rx_edge = 0;
  real spi_ready_time = 0.0;

  // Mode 0. MOSI moves 10 ns after each rising edge and MISO is taken just
  // before the next one, so both stay inside the pins' 22 and 25 ns budgets.
  task automatic spi_frame(input logic [7:0] command, input logic [15:0] address, input logic [47:0] wdata,
                           input int cut, input real lead, input real tail, output logic [47:0] rdata);
    logic [87:0] bits;
    int edges;
    bit is_read;
    is_read = (command == CMD_READ);
    edges = is_read ? 88 : 72;
    bits = is_read ? {command, address, 64'h0} : {command, address, wdata, 16'h0};
    rdata = '0;
    if ($realtime < spi_ready_time) #(spi_ready_time - $realtime);
    if (spi_busy) fail("bench started two SPI frames at once");
    spi_busy = 1'b1;
    if (rst_n && spi_miso !== 1'b0) fail("spi_miso not low between frames");
    spi_mosi = bits[87];
    spi_cs_n = 1'b0;
    #(lead);
    for (int count = 1; count <= edges; count++) begin
      if (spi_abort) break;
      if (is_read && count <= 40 && spi_miso !== 1'b0) fail($sformatf("spi_miso high before edge %0d of a read", count));
      if (is_read && count > 40) rdata = {rdata[46:0], spi_miso};
      spi_sck = 1'b1;
      spi_edge = count;
      spi_last_rx_edge = rx_edge;
      if (count == edges || count == cut) break;
      #(MOSI_DELAY_NS);
      spi_mosi = bits[87 - count];
      #(SPI_HALF_NS - MOSI_DELAY_NS);
      spi_sck = 1'b0;
      #(SPI_HALF_NS);
    end
    #(tail);
    spi_cs_n = 1'b1;
    spi_mosi = 1'b0;
    spi_ready_time = $realtime + SPI_GAP_NS;
    if (spi_sck) begin
      if (tail < SPI_HALF_NS) #(SPI_HALF_NS - tail);
      spi_sck = 1'b0;
    end
    spi_busy = 1'b0;
  endtask

  task automatic spi_write(input logic [15:0] address, input logic [47:0] data);
    logic [47:0] unused;
    spi_frame(CMD_WRITE, address, data, 0, SPI_LEAD_NS, SPI_TAIL_NS, unused);
    if (!spi_abort) note_write(address, data);
  endtask

  task automatic spi_read(input logic [15:0] address, output logic [47:0] data);
    spi_frame(CMD_READ, address, 48'h0, 0, SPI_LEAD_NS, SPI_TAIL_NS, data);
  endtask

  task automatic expect_read(input logic [15:0] address, input logic [47:0] expected, input logic [47:0] mask);
    logic [47:0] data;
    spi_read(address, data);
    if ((data & mask) !== (expected & mask))
      fail($sformatf("read of 0x%04h gave 0x%012h, expected 0x%012h under mask 0x%012h", address, data, expected, mask));
  endtask

  function automatic logic [47:0] status_bit(int index);
    return 48'h1 << index;
  endfunction

  // A write whose last edge lands in a given beat, 6 ns after that beat's rx_clk edge.
  task automatic spi_write_at(input longint slot, input int beat, input logic [15:0] address, input logic [47:0] data);
    longint target;
    longint edges;
    real span;
    real lead;
    logic [47:0] unused;
    target = slot_edge(slot, beat);

    // latest start edge that leaves the frame the time of 286 plain rx_clk periods at 135 MHz
    edges = 0;
    span = 0.0;
    while (span < real'(spi_span(286)) * 2.0 * rx_half) begin
      edges++;
      span = rx_span_ns(target - edges, target);
    end
    lead = span + rx_ns(6.0) - 71.0 * 2.0 * SPI_HALF_NS;
    if (rx_edge > target - edges) fail($sformatf("bench fell behind its SPI schedule for slot %0d", slot));
    wait_rx_edge(target - edges);
    spi_frame(CMD_WRITE, address, data, 0, lead, SPI_TAIL_NS, unused);
    if (spi_last_rx_edge != target + 1) fail($sformatf("SPI frame for slot %0d missed its beat", slot));
    note_write(address, data);
  endtask

  // Read whose request edge 24 lands a given time after a slot starts.
  task automatic spi_read_at(input longint slot, input real offset_ns, input logic [15:0] address, output logic [47:0] data);
    longint target;
    target = slot_edge(slot, 0) - spi_span(100);
    if (rx_edge > target) fail("bench fell behind its SPI read schedule");
    wait_rx_edge(target);
    if ($realtime < spi_ready_time) fail("bench fell behind its SPI read schedule");
    spi_frame(CMD_READ, address, 48'h0, 0, real'(spi_span(100)) * 2.0 * rx_half + offset_ns - 23.0 * 2.0 * SPI_HALF_NS,
              SPI_TAIL_NS, data);
  endtask

  task automatic spi_write_phase(input longint slot, input real offset_ns, input logic [15:0] address, input logic [47:0] data);
    longint target;
    logic [47:0] unused;
    target = slot_edge(slot, 0) - spi_span(290);
    if (rx_edge > target) fail("bench fell behind its SPI write schedule");
    wait_rx_edge(target);
    if ($realtime < spi_ready_time) fail("bench fell behind its SPI write schedule");
    spi_frame(CMD_WRITE, address, data, 0, real'(spi_span(290)) * 2.0 * rx_half + offset_ns - 71.0 * 2.0 * SPI_HALF_NS,
              SPI_TAIL_NS, unused);
    note_write(address, data);
  endtask

  // TX MONITOR
  bit monitor_on = 1'b0;
  bit drain_active = 1'b0;
  int drain_beat = 0;
  int drains_seen = 0;
  int known_shots = 0;
  longint pred_freeze = 64'h7fff_ffff_ffff;
  int drain_rule [MAX_SHOTS];
  bit drain_primary = 1'b0;
  bit drain_alternative = 1'b0;
  bit drain_new_seen = 1'b0;
  logic [15:0] beat_x = 16'h0;
  logic [15:0] beat_y = 16'h0;
  real word_time = 0.0;
  longint word_slot = 0;

  // Past the case, the spi_access run's synthetic yaw gives theta, and the predictions stay as they were
  function automatic logic [95:0] pred_at(longint slot);
    if (slot >= 0 && synthetic_yaw && slot >= pred_count)
      return {80'h0, 16'(sat(signed_field(longint'(synthetic_yaw_word(slot)), 32), 16)), 8'h00} |
             (pred_count == 0 ? 96'h0 : pred_word[pred_count - 1] & ~96'hff_ff00);
    if (slot < 0 || pred_count == 0) return '0;
    if (slot >= pred_count) return pred_word[pred_count - 1];
    return pred_word[slot];
  endfunction

  // Newest slot whose prediction and theta give this word, or -1000 if none in the window. A word that
  // mixes slots carries the oldest of them.
  function automatic longint match_word(logic [63:0] expected, logic [15:0] x_out, logic [15:0] y_out,
                                        logic [15:0] ticks, longint oldest_slot, longint newest_slot);
    longint best;
    longint best_x;
    longint best_y;
    longint carried;
    logic [15:0] theta;
    best = -1000;
    if (ticks !== expected[15:0]) return best;
    for (longint yaw_slot = oldest_slot; yaw_slot <= newest_slot; yaw_slot++) begin
      theta = pred_at(yaw_slot)[23:8];
      best_x = -1000;
      best_y = -1000;
      for (longint slot = oldest_slot; slot <= newest_slot; slot++) begin
        if (compose_x(expected[47:32], pred_at(slot)[55:40], theta, expected[55:48]) === x_out) best_x = slot;
        if (compose_y(expected[31:16], pred_at(slot)[39:24], theta, expected[63:56]) === y_out) best_y = slot;
      end
      if (best_x > -1000 && best_y > -1000) begin
        carried = best_x < best_y ? best_x : best_y;
        if (yaw_slot < carried) carried = yaw_slot;
        if (carried > best) best = carried;
      end
    end
    return best;
  endfunction

  // Age at the first beat of the oldest sample whose prediction the word does not carry yet, in started
  // core cycles, so the figure stays at 35 or below exactly when the latency rule holds.
  task automatic note_latency(input longint carried, input longint newest, input real first_beat);
    int cycles;
    for (longint slot = carried + 1; slot <= newest; slot++) begin
      if (sample_at(slot)[96]) begin
        if (bit_time(slot) >= 0.0 && bit_time(slot) < first_beat) begin
          cycles = int'($floor((first_beat - bit_time(slot)) / core_period_actual)) + 1;
          latency_measures++;
          if (cycles > latency_max) latency_max = cycles;
        end
        break;
      end
    end
  endtask

  task automatic check_word(input int drain, input int word, input logic [15:0] ticks);
    longint newest;
    longint oldest;
    longint primary;
    longint alternative;
    int index;
    if (drain >= known_shots) return;
    newest = word_slot < pred_freeze ? word_slot : pred_freeze;
    index = drain * 32 + word;
    if (samples_sent > 0) words_checked++;

    // at least the prediction of the newest sample that has been on the rx pins for 35 cycles
    oldest = slot_aged(word_slot, word_time - LATENCY_LIMIT * core_period_actual);
    if (oldest > newest) oldest = newest;

    // DR-1 DR-2 DR-5 word against the shot and recent corrections
    primary = match_word(shot_word[index], beat_x, beat_y, ticks, oldest, newest);
    alternative = -1000;
    if (drain_rule[drain] != RULE_STRICT) alternative = match_word(alt_word[index], beat_x, beat_y, ticks, oldest, newest);
    case (drain_rule[drain])
      RULE_WHOLE: begin
        if (word == 0) begin
          drain_primary = 1'b1;
          drain_alternative = 1'b1;
        end
        if (primary == -1000) drain_primary = 1'b0;
        if (alternative == -1000) drain_alternative = 1'b0;
        if (!drain_primary && !drain_alternative) primary = -1000;
      end
      RULE_GROUPWISE: begin
        if (word == 0) drain_new_seen = 1'b0;
        if (primary == -1000 && alternative > -1000) begin
          drain_new_seen = 1'b1;
          primary = alternative;
        end else if (drain_new_seen && alternative == -1000) begin
          fail($sformatf("drain %0d word %0d has the old grid point after a newer group had the new one", drain, word));
        end
      end
      default: ;
    endcase
    if (primary == -1000)
      fail($sformatf("drain %0d word %0d sent x 0x%04h y 0x%04h ticks 0x%04h, shot word 0x%016h, no correction from slots %0d to %0d fits",
                     drain, word, beat_x, beat_y, ticks, shot_word[index], oldest, newest));
    note_latency(primary, newest, word_time);
  endtask

  task automatic monitor_beat();
    int position;
    if (!drain_active) begin
      if (tx_frame === 1'b1) begin
        drain_active = 1'b1;
        drain_beat = 0;
      end else if (tx_frame !== 1'b0 || tx_data !== 16'h0000) begin
        fail($sformatf("transmit lanes not low between drains (frame %b data 0x%04h)", tx_frame, tx_data));
      end
    end
    if (!drain_active) return;
    position = drain_beat % 3;
    if (tx_frame !== (position == 0 || drain_beat == 1))
      fail($sformatf("tx_frame %b at beat %0d of drain %0d", tx_frame, drain_beat, drains_seen));
    case (position)
      0: begin
        beat_x = tx_data;
        word_time = $realtime - core_period_actual;
        word_slot = slot_now();
      end
      1: beat_y = tx_data;
      default: check_word(drains_seen, drain_beat / 3, tx_data);
    endcase
    drain_beat = drain_beat + 1;
    if (drain_beat == 96) begin
      drain_active = 1'b0;
      drains_seen = drains_seen + 1;
    end
  endtask

  always @(posedge tx_clk) begin
    if (monitor_on && rst_n) monitor_beat();
  end

  always @(posedge clk_core) begin
    if (monitor_on && scan_out !== 4'h0) fail("scan_out not low outside test mode");
  end

  // RESET
  task automatic reset_bench_state();
    drain_active = 1'b0;
    drains_seen = 0;
    known_shots = 0;
    shots_modelled = 0;
    irq_mask_shadow = 16'h0000;
    staged = lane_reset_value();
    working = lane_reset_value();
    lane_commit_pending = 1'b0;
    measure_armed = 1'b0;
  endtask

  // Figures of every run, and a failure where the run had something to measure and measured nothing
  task automatic report_run();
    if (words_checked > 0 && latency_measures == 0) fail("words sent after samples were checked and no latency was measured");
    if (latency_max > LATENCY_LIMIT) fail($sformatf("a word left %0d cycles after a sample without its prediction", latency_max));
    if (latency_measures > 0) $display("FIGURE latency_cycles %0d", latency_max);
  endtask

  task automatic check_quiet_outputs(input string when);
    if (tx_frame !== 1'b0 || tx_data !== 16'h0000) fail($sformatf("transmit lanes not low %s", when));
    if (irq !== 1'b0) fail($sformatf("irq high %s", when));
    if (spi_miso !== 1'b0) fail($sformatf("spi_miso high %s", when));
  endtask

  task automatic assert_reset(input real low_ns);
    spi_abort = 1'b1;
    rst_n = 1'b0;
    reset_bench_state();
    #(core_ns(low_ns));
    wait (!spi_busy);
    spi_abort = 1'b0;
    check_quiet_outputs("during rst_n");
  endtask

  // The first frame after rst_n starts exactly 1 us later, with its first
  // sck edge at the minimum delay after spi_cs_n falls.
  task automatic release_reset(input bit first_write, input logic [15:0] address, input logic [47:0] data);
    logic [47:0] value;
    rst_n = 1'b1;
    spi_ready_time = 0.0;
    #1000.0;
    if (first_write) begin
      spi_frame(CMD_WRITE, address, data, 0, SPI_LEAD_MIN_NS, SPI_TAIL_NS, value);
      note_write(address, data);
    end else begin
      spi_frame(CMD_READ, address, 48'h0, 0, SPI_LEAD_MIN_NS, SPI_TAIL_NS, value);
      if (value !== data) fail($sformatf("first frame after rst_n read 0x%012h from 0x%04h, expected 0x%012h", value, address, data));
    end
  endtask

  task automatic power_up();
    for (int point = 0; point < 1024; point++) grid_known[point] = 1'b0;
    reset_bench_state();
    rst_n = 1'b0;
    #(core_ns(50.0));
    monitor_on = 1'b1;
    #(core_ns(150.0));
    check_quiet_outputs("during rst_n");
    release_reset(1'b0, REG_ID, 48'(ID_VALUE));  // DR-6 first frame at the minimum wait
  endtask

  // CASE FILES
  task automatic require_file(input string path);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0) fail($sformatf("missing case file %s", path));
    $fclose(handle);
  endtask

  task automatic load_case(input string name);
    string folder;
    folder = {"tests/cases/", name, "/"};
    require_file({folder, "setup.mem"});
    require_file({folder, "samples.mem"});
    require_file({folder, "spi.mem"});
    require_file({folder, "strobes.mem"});
    require_file({folder, "expect_pred.mem"});
    require_file({folder, "expect_shot.mem"});
    require_file({folder, "expect_coef_x.mem"});
    require_file({folder, "expect_coef_y.mem"});
    for (int i = 0; i < MAX_FRAMES; i++) begin
      setup_mem[i] = '1;
      spi_mem[i] = '1;
      coef_x_mem[i] = '1;
      coef_y_mem[i] = '1;
    end
    for (int i = 0; i < MAX_SHOTS; i++) begin
      strobe_mem[i] = '1;
      drain_rule[i] = RULE_STRICT;
    end
    for (int i = 0; i < MAX_SLOTS; i++) begin
      case_sample[i] = '1;
      pred_word[i] = '1;
    end
    for (int i = 0; i < MAX_SHOTS * 32; i++) shot_word[i] = '1;
    $readmemh({folder, "setup.mem"}, setup_mem);
    $readmemh({folder, "samples.mem"}, case_sample);
    $readmemh({folder, "spi.mem"}, spi_mem);
    $readmemh({folder, "strobes.mem"}, strobe_mem);
    $readmemh({folder, "expect_pred.mem"}, pred_word);
    $readmemh({folder, "expect_shot.mem"}, shot_word);
    $readmemh({folder, "expect_coef_x.mem"}, coef_x_mem);
    $readmemh({folder, "expect_coef_y.mem"}, coef_y_mem);
    setup_count = 0;
    while (setup_count < MAX_FRAMES && setup_mem[setup_count] !== '1) setup_count++;
    spi_count = 0;
    while (spi_count < MAX_FRAMES && spi_mem[spi_count] !== '1) spi_count++;
    strobe_count = 0;
    while (strobe_count < MAX_SHOTS && strobe_mem[strobe_count] !== '1) strobe_count++;
    case_slots = 0;
    while (case_slots < MAX_SLOTS && case_sample[case_slots] !== '1) case_slots++;
    pred_count = 0;
    while (pred_count < MAX_SLOTS && pred_word[pred_count] !== '1) pred_count++;
    case_shots = 0;
    while (case_shots < MAX_SHOTS && shot_word[case_shots * 32] !== '1) case_shots++;
    coef_x_count = 0;
    while (coef_x_count < MAX_FRAMES && coef_x_mem[coef_x_count] !== '1) coef_x_count++;
    coef_y_count = 0;
    while (coef_y_count < MAX_FRAMES && coef_y_mem[coef_y_count] !== '1) coef_y_count++;
    if (setup_count >= MAX_FRAMES || spi_count >= MAX_FRAMES || strobe_count >= MAX_SHOTS || case_slots >= MAX_SLOTS ||
        case_shots >= MAX_SHOTS || coef_x_count >= MAX_FRAMES || coef_y_count >= MAX_FRAMES)
      fail($sformatf("case %s has no end marker or is too long for the bench", name));
    if (case_slots == 0 || pred_count != case_slots)
      fail($sformatf("case %s has %0d samples and %0d prediction lines", name, case_slots, pred_count));
    if (case_shots > strobe_count) fail($sformatf("case %s expects more shots than it has strobes", name));
    $display("case %s: %0d setup frames, %0d slots, %0d frames, %0d strobes, %0d shots", name, setup_count,
             case_slots, spi_count, strobe_count, case_shots);
  endtask

  // CASE STREAM
  task automatic send_case_frames(input int stop_slot);
    for (int i = 0; i < spi_count; i++) begin
      if (int'(spi_mem[i][79:64]) >= stop_slot) break;
      spi_write_at(longint'(spi_mem[i][79:64]), 1, spi_mem[i][63:48], spi_mem[i][47:0]);
    end
  endtask

  task automatic send_case_strobes(input int stop_slot);
    for (int i = 0; i < strobe_count; i++) begin
      if (int'(strobe_mem[i]) >= stop_slot) break;
      wait_rx_edge(slot_edge(longint'(strobe_mem[i]), 8));
      #(rx_ns(RX_LAUNCH_NS));
      shot_strobe = 1'b1;
      case_strobes_sent = case_strobes_sent + 1;
      wait_rx_edge(slot_edge(longint'(strobe_mem[i]), 12));
      #(rx_ns(RX_LAUNCH_NS));
      shot_strobe = 1'b0;
    end
  endtask

  // A write frame with its lead, tail and gap takes 3.69 us. The case's 19 slots between frames give that at
  // 135 MHz but not at 150, where the slots between two frames are lengthened evenly at beat 15 so that each
  // frame still lands in its own slot. Arrivals then come about 29.5 cycles apart, under the 32-cycle timeout.
  task automatic pace_case_frames(input int stop_slot);
    real room;
    real extra;
    longint first;
    longint next;
    room = 71.0 * 2.0 * SPI_HALF_NS + SPI_LEAD_NS + SPI_TAIL_NS + SPI_GAP_NS + 8.0 * rx_half;
    for (int i = 1; i < spi_count; i++) begin
      first = longint'(spi_mem[i - 1][79:64]);
      next = longint'(spi_mem[i][79:64]);
      if (next >= stop_slot) break;
      extra = (room - real'(16 * (next - first)) * 2.0 * rx_half) / real'(next - first);
      if (extra > 0.0) begin
        for (longint slot = first; slot < next; slot++) shape_rx(slot_edge(slot, 15), 1, 2.0 * rx_half + extra);
      end
    end
  endtask

  // setup, then the stream with its frames and strobes up to stop_slot
  task automatic start_case(input string name, input logic [15:0] irq_mask, input int stop_slot, input bit extend);
    int lead;
    load_case(name);
    watchdog_ns = $realtime + 2.0e5 + 4.0e3 * (setup_count + coef_x_count + coef_y_count + 60) + 250.0 * case_slots + 4.0e3 * spi_count;
    power_up();
    for (int i = 0; i < setup_count; i++) spi_write(setup_mem[i][63:48], setup_mem[i][47:0]);
    spi_write(REG_IRQ_MASK, 48'(irq_mask));
    known_shots = case_shots;
    lead = 4;
    if (spi_count > 0 && spi_span(300) - 16 * int'(spi_mem[0][79:64]) > lead)
      lead = int'(spi_span(300)) - 16 * int'(spi_mem[0][79:64]);
    start_stream(lead, extend ? 64'h7fff_ffff : longint'(case_slots), extend);
    pace_case_frames(stop_slot);
    measure_armed = 1'b1;
    fork
      send_case_frames(stop_slot);
      send_case_strobes(stop_slot);
    join
  endtask

  task automatic wait_drains(input int count, input int cycles);
    int waited;
    waited = 0;
    while (drains_seen < count) begin
      @(posedge clk_core);
      waited++;
      if (waited > cycles) fail($sformatf("only %0d of %0d drains seen", drains_seen, count));
    end
  endtask

  task automatic check_coefficients();
    for (int i = 0; i < coef_x_count; i++) expect_read(coef_x_mem[i][47:32], 48'(coef_x_mem[i][31:0]), 48'hffff_ffff_ffff);
    for (int i = 0; i < coef_y_count; i++) expect_read(coef_y_mem[i][47:32], 48'(coef_y_mem[i][31:0]), 48'hffff_ffff_ffff);
  endtask

  // DR-10 strobe phase swept across one core period
  task automatic shot_phase_sweep(input int phases);
    for (int phase = 0; phase < phases; phase++) begin
      spi_write(REG_STATUS, status_bit(SHOT_DONE));
      wait_cycles(10);
      if (irq !== 1'b0) fail("irq still high after SHOT_DONE was cleared");
      @(posedge clk_core);
      #(core_period_actual * phase / phases + 0.01);
      measure_armed = 1'b1;
      strobe_pulse(50.0);
      wait (measure_armed == 1'b0);
      wait_cycles(300);
    end
  endtask

  task automatic run_case(input string name, input bit workload);
    logic [47:0] value;
    int max_pass;
    start_case(name, 16'h0010, 1 << 30, 1'b0);
    wait_rx_edge(slot_edge(case_slots, 0));
    #(core_ns(2000.0));

    // last shot drained
    if (workload) shot_phase_sweep(8);
    else strobe_pulse(50.0);
    wait_drains(case_shots, 2000);

    // DR-1 DR-3 coefficients against the model
    check_coefficients();
    spi_read(REG_MAX_PASS, value);
    max_pass = value[7:0] > value[15:8] ? int'(value[7:0]) : int'(value[15:8]);

    // DR-9 no overrun with rx_clk off nominal
    expect_read(REG_STATUS, 48'h0, PRED_OVERRUNS | status_bit(SHOT_OVERRUN));
    if (shot_measures == 0) fail("no strobe could be timed");
    $display("case %s: %0d drains checked, MAX_PASS %0d cycles", name, drains_seen, max_pass);
    $display("FIGURE shot_cycles %0d", shot_cycles_max);
  endtask

  task automatic run_case_list();
    string list;
    string name;
    int start;
    if (!$value$plusargs("cases=%s", list)) fail("no +cases list");
    start = 0;
    for (int i = 0; i <= list.len(); i++) begin
      if (i == list.len() || list[i] == ",") begin
        name = list.substr(start, i - 1);
        start = i + 1;
        if (name.len() > 0) begin
          run_case(name, 1'b0);
          stream_base = -1;
          shot_cycles_max = 0;
          shot_measures = 0;
        end
      end
    end
  endtask

  // DIRECTED CHECKS
  function automatic logic [47:0] sign_extend_18(logic [17:0] value);
    return {{30{value[17]}}, value};
  endfunction

  // PRED_X, PRED_Y and THETA with their sign extension
  task automatic read_predictions(output logic [17:0] x, output logic [17:0] y, output logic [15:0] theta);
    logic [47:0] value;
    spi_read(REG_PRED_X, value);
    x = value[17:0];
    if (value[31:18] !== {14{value[17]}}) fail($sformatf("PRED_X read 0x%012h is not sign-extended", value));
    spi_read(REG_PRED_X + REG_Y_OFFSET, value);
    y = value[17:0];
    if (value[31:18] !== {14{value[17]}}) fail($sformatf("PRED_Y read 0x%012h is not sign-extended", value));
    spi_read(REG_THETA, value);
    theta = value[15:0];
    if (value[31:16] !== {16{value[15]}}) fail($sformatf("THETA read 0x%012h is not sign-extended", value));
  endtask

  task automatic expect_predictions(input logic [17:0] x, input logic [17:0] y, input logic [15:0] theta, input string when);
    logic [17:0] now_x;
    logic [17:0] now_y;
    logic [15:0] now_theta;
    read_predictions(now_x, now_y, now_theta);
    if (now_x !== x || now_y !== y || now_theta !== theta)
      fail($sformatf("predictions moved %s: x 0x%05h to 0x%05h, y 0x%05h to 0x%05h, theta 0x%04h to 0x%04h",
                     when, x, now_x, y, now_y, theta, now_theta));
  endtask

  function automatic bit prediction_in(logic [17:0] x, logic [17:0] y, logic [15:0] theta, longint slot);
    bit x_ok;
    bit y_ok;
    bit theta_ok;
    x_ok = 1'b0;
    y_ok = 1'b0;
    theta_ok = 1'b0;
    for (longint candidate = slot - 1; candidate <= slot; candidate++) begin
      if (pred_at(candidate)[93:76] === x) x_ok = 1'b1;
      if (pred_at(candidate)[73:56] === y) y_ok = 1'b1;
      if (pred_at(candidate)[23:8] === theta) theta_ok = 1'b1;
    end
    return x_ok && y_ok && theta_ok;
  endfunction

  task automatic expect_max_pass(input bit zero);
    logic [47:0] value;
    spi_read(REG_MAX_PASS, value);
    if (zero && value[15:0] !== 16'h0) fail($sformatf("MAX_PASS 0x%04h shows a pass while the link was down", value[15:0]));
    if (!zero && (value[7:0] == 8'h0 || value[15:8] == 8'h0)) fail($sformatf("MAX_PASS 0x%04h shows no pass after re-arm", value[15:0]));
  endtask

  task automatic wait_irq(input logic level, input int cycles, input string what);
    int waited;
    waited = 0;
    while (irq !== level) begin
      @(posedge clk_core);
      waited++;
      if (waited > cycles) fail($sformatf("irq not %b within %0d cycles of %s", level, cycles, what));
    end
  endtask

  // RESETS RUN
  task automatic rx_soft_reset(input longint slot, input int beat, input bit against_case);
    logic [17:0] x;
    logic [17:0] y;
    logic [15:0] theta;
    spi_write_at(slot, beat, REG_CONTROL, CTL_RX_RESET);
    read_predictions(x, y, theta);
    if (against_case && !prediction_in(x, y, theta, slot))
      fail($sformatf("predictions after rx soft reset at slot %0d beat %0d are from neither slot %0d nor %0d", slot, beat, slot - 1, slot));

    // DR-4 no pass and no prediction change
    spi_write(REG_MAX_PASS, 48'h0);
    wait_slots(4);
    expect_read(REG_STATUS, status_bit(LINK_DOWN), status_bit(LINK_DOWN) | status_bit(FRAME_ERROR));
    expect_max_pass(1'b1);
    expect_predictions(x, y, theta, "during rx soft reset");

    // release and re-arm
    spi_write(REG_CONTROL, 48'h0);
    expect_read(REG_THETA, sign_extend_18({{2{theta[15]}}, theta}), 48'hffff_ffff);
    spi_write(REG_STATUS, status_bit(RX_TIMEOUT));
    spi_write(REG_CONTROL, CTL_REARM);
    wait_slots(12);
    expect_read(REG_STATUS, 48'h0, status_bit(LINK_DOWN) | status_bit(FRAME_ERROR) | status_bit(RX_TIMEOUT));
    expect_max_pass(1'b0);
  endtask

  task automatic cut_frames();
    logic [47:0] value;
    logic [47:0] mask_before;
    spi_read(REG_IRQ_MASK, mask_before);
    for (int round = 0; round < 3; round++) begin
      spi_frame(CMD_WRITE, REG_IRQ_MASK, 48'h00f0, round == 0 ? 71 : (round == 1 ? 40 : 9), SPI_LEAD_NS, SPI_TAIL_NS, value);
      spi_write(REG_GAIN_X + REG_Y_OFFSET, 48'h0a50 + round);
    end
    spi_frame(CMD_READ, REG_ID, 48'h0, 30, SPI_LEAD_NS, SPI_TAIL_NS, value);
    expect_read(REG_ID, 48'(ID_VALUE), 48'hffff_ffff_ffff);
    spi_frame(8'h05, REG_IRQ_MASK, 48'h00f0, 0, SPI_LEAD_NS, SPI_TAIL_NS, value);
    spi_frame(8'h82, REG_IRQ_MASK, 48'h00f0, 0, SPI_LEAD_NS, SPI_TAIL_NS, value);
    expect_read(REG_IRQ_MASK, mask_before, 48'hffff_ffff_ffff);
    expect_read(REG_GAIN_X + REG_Y_OFFSET, 48'h0a52, 48'hffff_ffff_ffff);
  endtask

  // DR-7 back-to-back frames, spi_cs_n rising 1 ns after each last edge.
  task automatic back_to_back();
    logic [47:0] unused;
    spi_write(REG_IRQ_MASK, 48'h0);
    fork
      begin
        spi_frame(CMD_WRITE, REG_STATUS, status_bit(SHOT_DONE), 0, SPI_LEAD_NS, 1.0, unused);
        spi_frame(CMD_WRITE, REG_IRQ_MASK, 48'h0031, 0, SPI_LEAD_NS, 1.0, unused);
        note_write(REG_IRQ_MASK, 48'h0031);
        spi_frame(CMD_WRITE, REG_GAIN_X, 48'h0123, 0, SPI_LEAD_NS, 1.0, unused);
      end
      begin
        wait (spi_edge == 52);
        strobe_pulse(50.0);
      end
    join
    expect_read(REG_STATUS, status_bit(SHOT_DONE), status_bit(SHOT_DONE));
    expect_read(REG_IRQ_MASK, 48'h0031, 48'hffff_ffff_ffff);
    expect_read(REG_GAIN_X, 48'h0123, 48'hffff_ffff_ffff);
    spi_frame(CMD_WRITE, REG_STATUS, status_bit(SHOT_DONE), 0, SPI_LEAD_NS, 1.0, unused);
    spi_frame(CMD_WRITE, REG_GAIN_X, 48'h0456, 0, SPI_LEAD_NS, 1.0, unused);
    expect_read(REG_STATUS, 48'h0, status_bit(SHOT_DONE));
    expect_read(REG_GAIN_X, 48'h0456, 48'hffff_ffff_ffff);
  endtask

  function automatic logic [47:0] reset_value(logic [15:0] address);
    if (address == REG_ID) return 48'(ID_VALUE);
    if (address == REG_STATUS) return 48'h1;
    if (address == REG_CENTRE) return 48'h80;
    return 48'h0;
  endfunction

  task automatic run_resets();
    logic [47:0] unused;
    logic [15:0] address;
    longint slot;
    longint ahead;
    start_case("workload", 16'h0010, 40, 1'b1);
    watchdog_ns = $realtime + 3.0e6;
    known_shots = case_strobes_sent - 1;

    // rx soft reset at several beats after odd and even sample counts
    ahead = spi_span(20);
    ahead += ahead % 2;                   // even, so the parities below hold
    slot = slot_now() + ahead;
    if (slot % 2 == 0) slot++;
    rx_soft_reset(slot, 2, 1'b1);
    rx_soft_reset(slot_now() + ahead + (slot_now() % 2), 7, 1'b0);
    rx_soft_reset(slot_now() + ahead + 1 - (slot_now() % 2), 12, 1'b0);
    rx_soft_reset(slot_now() + ahead + (slot_now() % 2), 15, 1'b0);

    // spi_cs_n reset
    cut_frames();
    back_to_back();

    // grid points read by a shot with reset settings
    for (int point = 0; point < 2; point++) begin
      spi_write(MEM_GRID + 16'(point), {16'(16'h0123 + point * 16'h0100), 16'(16'hff00 - point), 16'h8000});
      spi_write(MEM_GRID + 16'(32 + point), {16'(16'h0040 + point), 16'(16'h0007 + point), 16'h7000});
    end

    // rst_n during a drain, a frame and the rx stream
    fork
      spi_write(REG_IRQ_MASK, 48'h00ff);
      begin
        wait (spi_edge == 10);
        strobe_pulse(50.0);
        wait (spi_edge == 30);
        if (!drain_active) fail("no drain running when rst_n was asserted");
        assert_reset(200.0);
      end
    join
    pred_count = 0;
    pred_freeze = 64'h7fff_ffff_ffff;
    fork
      release_reset(1'b1, REG_IRQ_MASK, 48'h0135);
      begin
        // DR-11 first strobe in the first cycles after reset drains nothing
        wait_cycles(5);
        lane_model_on = 1'b1;
        strobe_pulse(50.0);
        wait_cycles(400);
        if (drains_seen != 0) fail("first strobe after rst_n drained a buffer");
      end
    join
    expect_read(REG_IRQ_MASK, 48'h0135, 48'hffff_ffff_ffff);
    expect_read(REG_STATUS, status_bit(LINK_DOWN) | status_bit(SHOT_DONE), 48'hffff_ffff_ffff);
    for (int i = 0; i < setup_count; i++) begin
      address = setup_mem[i][63:48];
      if (address < 16'h0100 && address != REG_STATUS && address != REG_IRQ_MASK && address != REG_CONTROL)
        expect_read(setup_mem[i][63:48], reset_value(setup_mem[i][63:48]), 48'hffff_ffff_ffff);
    end
    expect_read(REG_MAX_PASS, 48'h0, 48'hffff_ffff_ffff);
    expect_read(REG_CONTROL, 48'h0, 48'hffff_ffff_ffff);
    expect_read(REG_PRED_X, 48'h0, 48'hffff_ffff_ffff);
    expect_read(REG_THETA, 48'h0, 48'hffff_ffff_ffff);
    if (drains_seen != 0) fail("transmit lanes moved before the second strobe after rst_n");
    strobe_pulse(50.0);
    wait_drains(1, 600);

    // NOT_READY with clk_core held in reset
    for (int round = 0; round < 2; round++) begin
      core_run = 1'b0;
      #(core_ns(20.0));
      assert_reset(100.0);
      rst_n = 1'b1;
      spi_ready_time = 0.0;
      #1000.0;
      spi_write(REG_IRQ_MASK, 48'h0020);
      spi_frame(CMD_READ, REG_ID, 48'h0, 0, SPI_LEAD_NS, SPI_TAIL_NS, unused);
      if (unused !== 48'h0) fail($sformatf("read during clk_core reset returned 0x%012h", unused));
      core_run = 1'b1;
      irq_mask_shadow = 16'h0000;
      wait_cycles(20);
      expect_read(REG_STATUS, status_bit(LINK_DOWN) | status_bit(NOT_READY), 48'hffff_ffff_ffff);
      expect_read(REG_IRQ_MASK, 48'h0, 48'hffff_ffff_ffff);
      if (round == 0) begin
        spi_write(REG_STATUS, status_bit(NOT_READY));
        expect_read(REG_STATUS, status_bit(LINK_DOWN), 48'hffff_ffff_ffff);
      end else begin
        assert_reset(100.0);
        release_reset(1'b0, REG_STATUS, status_bit(LINK_DOWN));
      end
    end
  endtask

  // LINK ERRORS RUN
  task automatic run_link_errors();
    logic [17:0] x;
    logic [17:0] y;
    logic [15:0] theta;
    longint slot;
    fork
      start_case("workload", 16'h0008, 60, 1'b1);
      begin
        // a strobe while the lanes are busy, then one while a drain runs
        wait (case_strobes_sent == 3);
        #(40.0 * core_period);
        if (irq !== 1'b0) fail("irq high before the first dropped strobe");
        shot_strobe = 1'b1;
        #(core_ns(50.0));
        shot_strobe = 1'b0;
        wait_irq(1'b1, 20, "a strobe during a busy shot");
        wait (case_strobes_sent == 5);
        #(180.0 * core_period);
        if (!drain_active) fail("no drain running for the second dropped strobe");
        shot_strobe = 1'b1;
        #(core_ns(50.0));
        shot_strobe = 1'b0;
      end
    join
    watchdog_ns = $realtime + 2.0e6;
    known_shots = case_strobes_sent - 1;
    expect_read(REG_STATUS, status_bit(SHOT_OVERRUN), 48'h6f);
    spi_write(REG_STATUS, status_bit(SHOT_OVERRUN));
    spi_write(REG_IRQ_MASK, status_bit(LINK_DOWN) | status_bit(FRAME_ERROR));
    if (irq !== 1'b0) fail("irq high after SHOT_OVERRUN was cleared");

    // rx_frame at a wrong beat
    slot = slot_now() + 2;
    fault_slot = slot;
    fault_beat = 7;
    wait_rx_edge(slot_edge(slot, 7));
    pred_freeze = slot;
    wait_irq(1'b1, 100, "a frame error");
    expect_read(REG_STATUS, status_bit(LINK_DOWN) | status_bit(FRAME_ERROR), 48'h4f);
    read_predictions(x, y, theta);
    if (!prediction_in(x, y, theta, slot))
      fail($sformatf("predictions after a frame error in slot %0d are from neither slot %0d nor %0d", slot, slot - 1, slot));
    spi_write(REG_MAX_PASS, 48'h0);
    wait_slots(4);
    expect_max_pass(1'b1);
    expect_predictions(x, y, theta, "while the link was down");

    // realigned, then re-armed
    spi_write(REG_STATUS, status_bit(FRAME_ERROR) | status_bit(RX_TIMEOUT));
    expect_read(REG_STATUS, status_bit(LINK_DOWN), 48'h6f);
    spi_write(REG_CONTROL, CTL_REARM);
    wait_slots(12);
    expect_read(REG_STATUS, 48'h0, 48'h6f);
    if (irq !== 1'b0) fail("irq high after re-arm");
    expect_max_pass(1'b0);

    // rx_clk stopped for longer than the arrival timeout
    spi_write(REG_IRQ_MASK, status_bit(RX_TIMEOUT));
    slot = slot_now() + 1;
    wait_rx_edge(slot_edge(slot, 9));
    rx_run = 1'b0;
    #(core_ns(600.0));
    if (irq !== 1'b1) fail("irq not raised by a stopped rx_clk");
    expect_read(REG_STATUS, status_bit(LINK_DOWN) | status_bit(RX_TIMEOUT), 48'h6f);

    // one timeout per missing arrival
    spi_write(REG_STATUS, status_bit(RX_TIMEOUT));
    expect_read(REG_STATUS, status_bit(LINK_DOWN), 48'h6f);
    if (irq !== 1'b0) fail("RX_TIMEOUT set again while rx_clk stayed stopped");
    rx_run = 1'b1;
    read_predictions(x, y, theta);
    spi_write(REG_MAX_PASS, 48'h0);
    wait_slots(4);
    expect_max_pass(1'b1);
    expect_predictions(x, y, theta, "after rx_clk stopped");

    // one position late at a time
    // A position completes two rx_clk edges after its last beat is launched.
    // The two stretches of 2.2 rx_clk periods fall between two arrivals of the
    // late position and on either side of the other positions' arrivals, so
    // only its gap passes 32 cycles (20.4 periods, against 18.2 for the others).
    for (int position = 0; position < 3; position++) begin
      longint complete_edge;
      expect_read(REG_STATUS, status_bit(LINK_DOWN), 48'h6f);
      slot = slot_now() + 2;
      complete_edge = slot_edge(slot, 5 + 5 * position) + 2;
      stretch_rx_after(complete_edge + 1, rx_ns(27.5));
      stretch_rx_after(complete_edge + 12, rx_ns(27.5));
      wait_slots(2);
      if (irq !== 1'b1) fail($sformatf("no RX_TIMEOUT with position %0d (X, Y, yaw) %0.2f ns late", position, rx_ns(255.0)));
      spi_write(REG_STATUS, status_bit(RX_TIMEOUT));
    end
    expect_read(REG_STATUS, status_bit(LINK_DOWN), 48'h6f);
  endtask

  // SPI ACCESS RUN
  function automatic logic [15:0] register_address(int index);
    if (index < 5) return 16'(index);
    if (index < 12) return 16'(REG_SEG_X + index - 5);
    if (index < 19) return 16'(REG_SEG_X + REG_Y_OFFSET + index - 12);
    if (index < 24) return 16'(REG_SHOT_U + index - 19);
    if (index < 34) return 16'(REG_CX + index - 24);
    if (index < 44) return 16'(REG_CY + index - 34);
    return 16'(REG_GROUP + index - 44);
  endfunction

  function automatic int register_width(logic [15:0] address);
    logic [15:0] predictor;
    if (address == REG_IRQ_MASK) return 16;
    if (address >= REG_SEG_X && address < REG_SHOT_U) begin
      predictor = (address - REG_SEG_X) % 8;
      case (predictor)
        0, 1: return 4;
        2: return 6;
        3, 4: return 32;
        5: return 16;
        default: return 0;
      endcase
    end
    if (address == REG_SHOT_U || address == REG_SHOT_V) return 16;
    if (address == REG_DOSE || address == REG_CENTRE) return 8;
    if (address >= REG_CX && address < REG_CY + 10) return 18;
    if (address >= REG_GROUP && address < REG_GROUP + 32) return 32;
    return 0;
  endfunction

  function automatic logic [47:0] coefficient_value(int axis, int tap);
    return 48'(32'h1000 * (axis + 1) + tap);
  endfunction

  // History words hold {e(t), e(t-10)} of one pass of the synthetic stream.
  task automatic check_history(input int axis, input logic [47:0] word);
    logic [17:0] newest;
    logic [17:0] older;
    bit found;
    newest = word[35:18];
    older = word[17:0];
    found = 1'b0;
    for (longint slot = 0; slot <= slot_now() && !found; slot++) begin
      if (18'(axis == 0 ? synthetic_x(slot) : synthetic_y(slot)) === newest) begin
        found = 1'b1;
        if (slot < 10 ? older !== 18'h0 : older !== 18'(axis == 0 ? synthetic_x(slot - 10) : synthetic_y(slot - 10)))
          fail($sformatf("history word 0x%09h of axis %0d holds e(t) of slot %0d with a wrong e(t-10)", word, axis, slot));
      end
    end
    if (word[47:36] !== 12'h0 || !found) fail($sformatf("history word 0x%012h of axis %0d matches no pass", word, axis));
  endtask

  task automatic strobe_at(input longint slot);
    wait_rx_edge(slot_edge(slot, 8));
    #(rx_ns(RX_LAUNCH_NS));
    strobe_pulse(50.0);
  endtask

  task automatic run_spi_access();
    logic [47:0] value;
    logic [15:0] address;
    logic [15:0] reserved [12];
    longint slot;
    longint frame_slots;
    int width;
    int shot;
    watchdog_ns = 4.0e6;
    synthetic_yaw = 1'b1;
    power_up();
    reserved = '{16'h0005, 16'h0017, 16'h0025, 16'h003a, 16'h004a, 16'h00a0, 16'h00ff, 16'h0fff, 16'h1400,
                 16'h2400, 16'h3020, 16'h3060};

    // reset values
    for (int i = 0; i < 76; i++) expect_read(register_address(i), reset_value(register_address(i)), 48'hffff_ffff_ffff);
    foreach (reserved[i]) begin
      spi_write(reserved[i], 48'hffff_ffff_ffff);
      expect_read(reserved[i], 48'h0, 48'hffff_ffff_ffff);
    end

    // every bit of every register, read-only ones kept
    for (int i = 0; i < 76; i++) begin
      address = register_address(i);
      if (address == REG_CONTROL) continue;
      spi_write(address, 48'hffff_ffff_ffff);
      width = register_width(address);
      if (address == REG_STATUS) expect_read(address, status_bit(LINK_DOWN), 48'hffff_ffff_ffff);
      else if (width == 0) expect_read(address, reset_value(address), 48'hffff_ffff_ffff);
      else expect_read(address, (48'h1 << width) - 1, 48'hffff_ffff_ffff);
    end

    // CONTROL bits
    spi_write(REG_CONTROL, CTL_LANE_COMMIT);
    expect_read(REG_CONTROL, CTL_LANE_COMMIT, 48'hffff_ffff_ffff);
    spi_write(REG_CONTROL, CTL_PRED_COMMIT | CTL_RX_RESET);
    expect_read(REG_CONTROL, CTL_LANE_COMMIT | CTL_PRED_COMMIT | CTL_RX_RESET, 48'hffff_ffff_ffff);
    spi_write(REG_CONTROL, CTL_REARM | CTL_RX_RESET);
    expect_read(REG_STATUS, status_bit(LINK_DOWN), 48'hffff_ffff_ffff);
    spi_write(REG_CONTROL, 48'h0);
    expect_read(REG_CONTROL, CTL_LANE_COMMIT | CTL_PRED_COMMIT, 48'hffff_ffff_ffff);

    // predictor settings that keep every coefficient update at zero
    spi_write(REG_SEG_X, 48'h2);
    spi_write(REG_STRIDE_X, 48'h0);
    spi_write(REG_SEG_X + REG_Y_OFFSET, 48'h5);
    spi_write(REG_STRIDE_X + REG_Y_OFFSET, 48'h2);
    for (int axis = 0; axis < 2; axis++) begin
      spi_write(REG_SHIFT_X + REG_Y_OFFSET * axis, 48'd63);
      spi_write(REG_SLOPE_X + REG_Y_OFFSET * axis, 48'h0);
      spi_write(REG_START_X + REG_Y_OFFSET * axis, 48'h0);
      spi_write(REG_GAIN_X + REG_Y_OFFSET * axis, 48'h0);
    end
    for (int tap = 0; tap < 16; tap++) begin
      spi_write(MEM_COEF_X + 16'h20 + 16'(tap), coefficient_value(0, tap));
      spi_write(MEM_COEF_Y + 16'h50 + 16'(tap), coefficient_value(1, tap));
    end
    spi_write(MEM_COEF_X + 16'h73, 48'hffff_dead_beef);
    spi_write(MEM_COEF_Y + 16'h00, 48'h8000_0001);

    // lane settings, every group inside grid cells 0 and 1
    staged = lane_reset_value();
    spi_write(REG_SHOT_U, 48'd7);
    spi_write(REG_SHOT_V, 48'd11);
    spi_write(REG_DOSE, 48'd200);
    spi_write(REG_CENTRE, 48'h80);
    for (int i = 0; i < 10; i++) begin
      spi_write(REG_CX + 16'(i), 48'(18'(i * 4099 - 20000)));
      spi_write(REG_CY + 16'(i), 48'(18'(15000 - i * 3331)));
    end
    for (int group = 0; group < 32; group++) spi_write(REG_GROUP + 16'(group), 48'({16'(group * 97), 16'(group * 130)}));
    for (int row = 0; row < 3; row++) begin
      for (int col = 0; col < 3; col++)
        spi_write(MEM_GRID + 16'(row * 32 + col), {16'(col * 300 - row * 77 - 200), 16'(row * 511 - col * 60 + 90), 16'(16'h7000 + col * 4000 + row * 2500)});
    end
    spi_write(MEM_GRID + 16'h3ff, 48'h8001_7ffe_ffff);
    spi_write(MEM_GRID + 16'h131, 48'h1234_5678_9abc);
    expect_read(MEM_GRID + 16'h3ff, 48'h8001_7ffe_ffff, 48'hffff_ffff_ffff);
    expect_read(MEM_GRID + 16'h131, 48'h1234_5678_9abc, 48'hffff_ffff_ffff);
    expect_read(MEM_COEF_X + 16'h73, 48'hdead_beef, 48'hffff_ffff_ffff);
    expect_read(MEM_COEF_Y + 16'h00, 48'h8000_0001, 48'hffff_ffff_ffff);

    // repeated reads of idle predictors
    for (int i = 0; i < 3; i++) begin
      expect_read(MEM_COEF_X + 16'h73, 48'hdead_beef, 48'hffff_ffff_ffff);
      expect_read(MEM_COEF_Y + 16'h00, 48'h8000_0001, 48'hffff_ffff_ffff);
    end

    // stream with the link up, predictions stay at zero
    spi_write(REG_CONTROL, CTL_REARM);
    lane_model_on = 1'b1;
    lane_commit_pending = 1'b1;
    start_stream(4, 64'h7fff_ffff, 1'b1);
    strobe_at(2);
    wait_slots(4);
    expect_read(REG_CONTROL, 48'h0, 48'hffff_ffff_ffff);
    strobe_at(slot_now() + 2);

    // DR-8 reads and coefficient writes at every pass phase
    slot = slot_now() + spi_span(25);
    for (int phase = 0; phase < 27; phase++) begin
      real offset;
      int space;
      offset = phase * core_period + core_ns(1.0);
      spi_write_phase(slot, offset, MEM_COEF_X + 16'h20 + 16'(phase % 16), 48'h1100 + phase);
      slot = slot + spi_span(8);
      spi_read_at(slot, offset, MEM_COEF_X + 16'h20 + 16'((phase + 9) % 16), value);
      if (value !== (phase >= 7 ? 48'h1100 + phase - 7 : coefficient_value(0, (phase + 9) % 16)))
        fail($sformatf("coefficient read at phase %0d gave 0x%012h", phase, value));
      slot = slot + spi_span(24);

      // history words are read only once every address has been written
      space = phase % 6;
      if ((space == 1 || space == 2) && slot < 300) space = 0;
      case (space)
        0: begin
          spi_read_at(slot, offset, MEM_COEF_Y + 16'h50 + 16'(phase % 16), value);
          if (value !== coefficient_value(1, phase % 16)) fail($sformatf("Y coefficient read at phase %0d gave 0x%012h", phase, value));
        end
        1: begin
          spi_read_at(slot, offset, MEM_HIST_X + 16'(phase * 7), value);
          check_history(0, value);
        end
        2: begin
          spi_read_at(slot, offset, MEM_HIST_Y + 16'(phase * 5), value);
          check_history(1, value);
        end
        3: begin
          spi_read_at(slot, offset, MEM_GRID + 16'h131, value);
          if (value !== 48'h1234_5678_9abc) fail($sformatf("grid read at phase %0d gave 0x%012h", phase, value));
        end
        4: begin
          spi_read_at(slot, offset, MEM_SHOT_A + 16'(phase), value);
          if (value !== shot_word[phase][47:0]) fail($sformatf("shot buffer A read at phase %0d gave 0x%012h", phase, value));
        end
        default: begin
          spi_read_at(slot, offset, (phase / 6) % 2 ? REG_PRED_X : REG_ID, value);
          if (value !== ((phase / 6) % 2 ? 48'h0 : 48'(ID_VALUE))) fail($sformatf("register read at phase %0d gave 0x%012h", phase, value));
        end
      endcase
      slot = slot + spi_span(36);
    end
    expect_read(MEM_SHOT_B + 16'd31, shot_word[63][47:0], 48'hffff_ffff_ffff);
    for (int tap = 0; tap < 16; tap++) begin
      int phase;
      phase = tap + (tap < 11 ? 16 : 0);
      expect_read(MEM_COEF_X + 16'h20 + 16'(tap), 48'h1100 + phase, 48'hffff_ffff_ffff);
    end

    // DR-12 staged lane settings reach whole shots only after LANE_COMMIT
    slot = slot_now() + 3;
    frame_slots = spi_span(20);
    fork
      begin
        for (int i = 0; i < 4; i++) strobe_at(slot + (i == 0 ? 0 : frame_slots * i - 1));
      end
      begin
        spi_write_at(slot + frame_slots, 1, REG_SHOT_U, 48'd150);
        spi_write_at(slot + 2 * frame_slots, 1, REG_DOSE, 48'd90);
        spi_write_at(slot + 3 * frame_slots, 1, REG_CX, 48'(18'(-3000)));
      end
    join
    slot = slot + 4 * frame_slots;
    spi_write_at(slot, 1, REG_CONTROL, CTL_LANE_COMMIT);
    slot = slot + spi_span(24);
    spi_read_at(slot, 0.0, REG_CONTROL, value);
    if (value !== CTL_LANE_COMMIT) fail($sformatf("CONTROL read 0x%012h while a lane commit was pending", value));
    slot = slot + spi_span(36);
    spi_write_at(slot, 1, REG_CENTRE, 48'h60);
    strobe_at(slot + 1);
    strobe_at(slot + 11);
    expect_read(REG_CONTROL, 48'h0, 48'hffff_ffff_ffff);

    // DR-12 a strobe in the commit's own slot
    slot = slot_now() + frame_slots;
    spi_write_at(slot, 1, REG_SHOT_V, 48'd400);
    spi_write_at(slot + frame_slots, 1, REG_CONTROL, CTL_LANE_COMMIT);
    strobe_at(slot + frame_slots);
    strobe_at(slot + frame_slots + 10);

    // grid write in the middle of a shot
    shot = shots_modelled;
    fork
      begin
        logic [47:0] unused;
        spi_frame(CMD_WRITE, MEM_GRID, 48'h0f00_0e00_9000, 0, SPI_LEAD_NS, SPI_TAIL_NS, unused);
        note_write(MEM_GRID, 48'h0f00_0e00_9000);
        model_shot(working, shot, 1'b1);
        drain_rule[shot] = RULE_GROUPWISE;
      end
      begin
        #(SPI_LEAD_NS + 71.0 * 2.0 * SPI_HALF_NS - 70.0 * core_period);
        strobe_pulse(50.0);
      end
    join
    wait_slots(12);
    strobe_pulse(50.0);
    wait_drains(shots_modelled - 1, 1000);
    if (drains_seen != shots_modelled - 1) fail($sformatf("%0d drains for %0d shots", drains_seen, shots_modelled));

    // shot buffers hold the last shot written to each
    shot = shots_modelled - 1;
    expect_read((shot % 2 ? MEM_SHOT_B : MEM_SHOT_A) + 16'd5, shot_word[shot * 32 + 5][47:0], 48'hffff_ffff_ffff);
    shot = shots_modelled - 2;
    expect_read((shot % 2 ? MEM_SHOT_B : MEM_SHOT_A) + 16'd30, shot_word[shot * 32 + 30][47:0], 48'hffff_ffff_ffff);

    // shot buffers are read-only
    spi_write(MEM_SHOT_A + 16'd5, 48'h0f0f_f0f0_0f0f);
    spi_write(MEM_SHOT_B + 16'd5, 48'h0f0f_f0f0_0f0f);
    spi_write(MEM_SHOT_A + 16'd30, 48'h0f0f_f0f0_0f0f);
    spi_write(MEM_SHOT_B + 16'd30, 48'h0f0f_f0f0_0f0f);
    shot = shots_modelled - 1;
    expect_read((shot % 2 ? MEM_SHOT_B : MEM_SHOT_A) + 16'd5, shot_word[shot * 32 + 5][47:0], 48'hffff_ffff_ffff);
    shot = shots_modelled - 2;
    expect_read((shot % 2 ? MEM_SHOT_B : MEM_SHOT_A) + 16'd30, shot_word[shot * 32 + 30][47:0], 48'hffff_ffff_ffff);
    expect_read(REG_ID, 48'(ID_VALUE), 48'hffff_ffff_ffff);
    expect_read(REG_STATUS, 48'h0, PRED_OVERRUNS | status_bit(SHOT_OVERRUN) | status_bit(FRAME_ERROR));
  endtask

  // OVERRUN RUN
  // The case's first samples come faster than one pass, and its model run drops the ones that find the
  // holding register full.
  task automatic run_overrun();
    logic [31:0] link [2];
    logic [31:0] status [2];               // {flags, bits compared}
    logic [51:0] history [64];
    logic [47:0] flags;
    logic [17:0] x;
    logic [17:0] y;
    logic [15:0] theta;
    int burst;
    require_file("tests/cases/overrun/link.mem");
    require_file("tests/cases/overrun/expect_hist.mem");
    require_file("tests/cases/overrun/expect_status.mem");
    link = '{default: '1};
    status = '{default: '1};
    for (int i = 0; i < 64; i++) history[i] = '1;
    $readmemh("tests/cases/overrun/link.mem", link);
    $readmemh("tests/cases/overrun/expect_hist.mem", history);
    $readmemh("tests/cases/overrun/expect_status.mem", status);
    if (status[0] === '1 || status[1] !== '1) fail("expect_status.mem of case overrun must hold exactly one line");
    burst = int'(link[0][15:0]);
    flags = 48'(status[0][31:16] & status[0][15:0]);

    start_case("overrun", 16'h0000, 1 << 30, 1'b0);
    rx_half = rx_ns(real'(link[0][31:16]) / 1000.0);
    wait_rx_edge(slot_edge(burst, 0));
    rx_half = rx_period / 2.0;

    // dropped samples are flagged by axis as the model states, no other flag is set, and none after the burst
    wait_slots(2);
    expect_read(REG_STATUS, flags, FLAGS | 48'(status[0][15:0]));
    spi_write(REG_STATUS, PRED_OVERRUNS);
    wait_rx_edge(slot_edge(case_slots, 0));
    #(core_ns(2000.0));
    expect_read(REG_STATUS, 48'h0, PRED_OVERRUNS | status_bit(SHOT_OVERRUN));

    // predictions, history and coefficients of the samples that ran
    read_predictions(x, y, theta);
    if (x !== pred_at(case_slots - 1)[93:76] || y !== pred_at(case_slots - 1)[73:56] || theta !== pred_at(case_slots - 1)[23:8])
      fail($sformatf("predictions x 0x%05h y 0x%05h theta 0x%04h after the overrun, expected 0x%05h 0x%05h 0x%04h", x, y, theta,
                     pred_at(case_slots - 1)[93:76], pred_at(case_slots - 1)[73:56], pred_at(case_slots - 1)[23:8]));
    for (int i = 0; i < 64 && history[i] !== '1; i++) expect_read(history[i][51:36], 48'(history[i][35:0]), 48'hf_ffff_ffff);
    check_coefficients();
    run_overrun_flags();
  endtask

  // OVERRUN FLAGS BY AXIS
  // Drops come from rx_clk timing alone, because the bench reaches nothing inside dut. An axis drops slot 2 of
  // a burst when that slot arrives within one pass (22 cycles) of slot 0, with slot 1 waiting in the holding
  // register. X completes at the rising edge of beat 7 and Y at that of beat 12, so the cycles between those
  // edges move one axis's arrivals against the other's. No arrival gap exceeds 28 cycles, against a timeout
  // of 32, and a cycle shorter than twice the launch delay launches its beat at half its length. The shaped
  // cycles below are for the 135 MHz grade and scale with rx_clk.
  localparam real BURST_LAND_NS = 3.7;     // beat 0 of a burst after a clk_core edge
  localparam real WRITE_LAND_NS = 3.7;     // last sck edge of a timed write after a clk_core edge

  int irq_rises = 0;
  int irq_falls = 0;
  real irq_rise_time = 0.0;
  real irq_fall_time = 0.0;

  always @(posedge irq) begin
    irq_rise_time = $realtime;
    irq_rises++;
  end

  always @(negedge irq) begin
    irq_fall_time = $realtime;
    irq_falls++;
  end

  function automatic int cycles_between(real from_ns, real to_ns);
    return int'($floor((to_ns - from_ns) / core_period_actual + 0.5));
  endfunction

  task automatic overrun_burst(input longint slot, input bit drop_x, input bit drop_y, output real start);
    land_rx_edge(slot_edge(slot, 0), core_ns(BURST_LAND_NS), start);
    if (drop_x && drop_y) begin
      shape_rx(slot_edge(slot, 7), 32, rx_ns(3.0));
    end else if (drop_x) begin
      // Y of slot 2 held back by slow cycles just before it completes
      shape_rx(slot_edge(slot, 7), 32, rx_ns(4.0));
      shape_rx(slot_edge(slot + 2, 7), 5, rx_ns(25.0));
      shape_rx(slot_edge(slot + 2, 12), 11, rx_ns(8.0));
    end else begin
      // Y of slot 0 late against X, then Y of slots 1 and 2 early
      shape_rx(slot_edge(slot, 0), 7, rx_ns(8.0));
      shape_rx(slot_edge(slot, 7), 5, rx_ns(17.5));
      shape_rx(slot_edge(slot, 12), 32, rx_ns(4.0));
    end
  endtask

  task automatic drop_samples(input bit drop_x, input bit drop_y, output real start);
    longint slot;
    slot = slot_now() + 3;
    overrun_burst(slot, drop_x, drop_y, start);
    wait_rx_edge(slot_edge(slot + 4, 0));
  endtask

  // A write of 1 to PRED_OVERRUN_Y, which is set, timed to clear it offset cycles after the cycle in which a Y
  // drop sets it again. lead_cycles is the drop's latency to irq less the write's.
  task automatic clear_against_drop(input int offset, input int lead_cycles);
    longint slot;
    real start;
    int falls;
    if (irq !== 1'b1) fail("irq low before a write of 1 to PRED_OVERRUN_Y against a drop");
    slot = slot_now() + spi_span(22);
    overrun_burst(slot, 1'b0, 1'b1, start);
    falls = irq_falls;
    spi_write_by(start - core_ns(BURST_LAND_NS) + (lead_cycles + offset) * core_period_actual + core_ns(WRITE_LAND_NS),
                 REG_STATUS, status_bit(PRED_OVERRUN_Y));
    wait_rx_edge(slot_edge(slot + 4, 0));
    falls = irq_falls - falls;
    case (offset)
      0: begin
        if (falls != 0 || irq !== 1'b1) fail("a write of 1 to PRED_OVERRUN_Y in the cycle of a Y drop cleared the flag");
        expect_read(REG_STATUS, status_bit(PRED_OVERRUN_Y), FLAGS);
      end
      -1: begin
        if (falls != 1 || irq !== 1'b1 || cycles_between(irq_fall_time, irq_rise_time) != 1)
          fail("a write of 1 to PRED_OVERRUN_Y one cycle before a Y drop did not take irq low for exactly one cycle");
        expect_read(REG_STATUS, status_bit(PRED_OVERRUN_Y), FLAGS);
      end
      default: begin
        if (falls != 1 || irq !== 1'b0) fail("a write of 1 to PRED_OVERRUN_Y one cycle after a Y drop left the flag set");
        expect_read(REG_STATUS, 48'h0, FLAGS);
      end
    endcase
  endtask

  task automatic run_overrun_flags();
    logic [47:0] unused;
    real start;
    real last_edge;
    int drop_cycles;
    int write_cycles;
    int rises;
    watchdog_ns = $realtime + 4.0e5;

    // traffic again after the case, with passes on both axes
    spi_write(REG_STATUS, FLAGS);
    spi_write(REG_MAX_PASS, 48'h0);
    case_slots = 0;
    stream_seed = 500;
    start_stream(4, 64'h7fff_ffff, 1'b1);
    spi_write(REG_CONTROL, CTL_REARM);
    wait_slots(6);
    expect_read(REG_STATUS, 48'h0, FLAGS);
    expect_max_pass(1'b0);

    // Y alone, with every flag but PRED_OVERRUN_Y unmasked
    spi_write(REG_IRQ_MASK, (FLAGS | status_bit(NOT_READY)) & ~status_bit(PRED_OVERRUN_Y));
    rises = irq_rises;
    drop_samples(1'b0, 1'b1, start);
    expect_read(REG_STATUS, status_bit(PRED_OVERRUN_Y), FLAGS);
    if (irq_rises != rises || irq !== 1'b0) fail("irq rose for PRED_OVERRUN_Y with IRQ_MASK bit 6 clear");

    // IRQ_MASK bit 6 alone passes it, and a write of 1 clears it at a time the bench takes from irq
    spi_write(REG_IRQ_MASK, status_bit(PRED_OVERRUN_Y));
    wait_irq(1'b1, 10, "IRQ_MASK bit 6 with PRED_OVERRUN_Y set");
    last_edge = core_edge_after($realtime + 4000.0, core_ns(WRITE_LAND_NS));
    spi_write_by(last_edge, REG_STATUS, status_bit(PRED_OVERRUN_Y));
    wait_irq(1'b0, 20, "a write of 1 to PRED_OVERRUN_Y");
    write_cycles = cycles_between(last_edge - core_ns(WRITE_LAND_NS), irq_fall_time);
    expect_read(REG_STATUS, 48'h0, FLAGS);

    // X alone, which IRQ_MASK bit 6 does not pass
    rises = irq_rises;
    drop_samples(1'b1, 1'b0, start);
    expect_read(REG_STATUS, status_bit(PRED_OVERRUN_X), FLAGS);
    if (irq_rises != rises || irq !== 1'b0) fail("irq rose for PRED_OVERRUN_X through IRQ_MASK bit 6");

    // Y alone raises irq through bit 6
    rises = irq_rises;
    drop_samples(1'b0, 1'b1, start);
    if (irq_rises != rises + 1 || irq !== 1'b1) fail("no irq from PRED_OVERRUN_Y through IRQ_MASK bit 6");
    drop_cycles = cycles_between(start - core_ns(BURST_LAND_NS), irq_rise_time);
    expect_read(REG_STATUS, PRED_OVERRUNS, FLAGS);
    $display("overrun flags: irq %0d cycles after a Y burst starts, %0d after the last edge of a STATUS write",
             drop_cycles, write_cycles);

    // a write of 1 to bit 2 alone leaves bit 6
    spi_write(REG_STATUS, status_bit(PRED_OVERRUN_X));
    expect_read(REG_STATUS, status_bit(PRED_OVERRUN_Y), FLAGS);

    // Only the write in the drop's own cycle tells whether the drop wins. The trials one cycle either side
    // prove that the timing taken from irq is exact.
    clear_against_drop(0, drop_cycles - write_cycles);
    clear_against_drop(-1, drop_cycles - write_cycles);
    clear_against_drop(1, drop_cycles - write_cycles);

    // both axes in one sample, then a write of 1 to bit 6 alone leaves bit 2
    drop_samples(1'b1, 1'b1, start);
    expect_read(REG_STATUS, PRED_OVERRUNS, FLAGS);
    spi_write(REG_STATUS, status_bit(PRED_OVERRUN_Y));
    expect_read(REG_STATUS, status_bit(PRED_OVERRUN_X), FLAGS);
    if (irq !== 1'b0) fail("irq high with PRED_OVERRUN_Y cleared and PRED_OVERRUN_X set");
    spi_write(REG_STATUS, status_bit(PRED_OVERRUN_X));
    expect_read(REG_STATUS, 48'h0, FLAGS);

    // RESETS WITH PRED_OVERRUN_Y SET
    drop_samples(1'b0, 1'b1, start);
    wait_irq(1'b1, 10, "a Y drop");

    // spi_cs_n rising before the last edge of a write of 1
    spi_frame(CMD_WRITE, REG_STATUS, status_bit(PRED_OVERRUN_Y), 71, SPI_LEAD_NS, SPI_TAIL_NS, unused);
    expect_read(REG_STATUS, status_bit(PRED_OVERRUN_Y), FLAGS);

    // CONTROL.RX_RESET resets the rx domain only
    spi_write(REG_CONTROL, CTL_RX_RESET);
    wait_slots(4);
    expect_read(REG_STATUS, status_bit(LINK_DOWN) | status_bit(PRED_OVERRUN_Y), FLAGS & ~status_bit(RX_TIMEOUT));
    spi_write(REG_CONTROL, 48'h0);
    spi_write(REG_STATUS, status_bit(RX_TIMEOUT));
    spi_write(REG_CONTROL, CTL_REARM);
    wait_slots(6);
    expect_read(REG_STATUS, status_bit(PRED_OVERRUN_Y), FLAGS);
    if (irq !== 1'b1) fail("irq low after an rx soft reset with PRED_OVERRUN_Y set");

    // rst_n clears it, in traffic
    assert_reset(200.0);
    release_reset(1'b0, REG_STATUS, status_bit(LINK_DOWN));
    expect_read(REG_IRQ_MASK, 48'h0, 48'hffff_ffff_ffff);
    if (irq !== 1'b0) fail("irq high after rst_n");

    // and with clk_core stopped, before the core clock returns
    spi_write(REG_IRQ_MASK, status_bit(PRED_OVERRUN_Y));
    spi_write(REG_CONTROL, CTL_REARM);
    wait_slots(6);
    drop_samples(1'b0, 1'b1, start);
    wait_irq(1'b1, 10, "a Y drop after rst_n");
    core_run = 1'b0;
    #(core_ns(20.0));
    assert_reset(100.0);
    rst_n = 1'b1;
    #1000.0;
    core_run = 1'b1;
    spi_ready_time = 0.0;
    wait_cycles(20);
    expect_read(REG_STATUS, status_bit(LINK_DOWN), 48'hffff_ffff_ffff);
  endtask

  // PASS RATE RUN
  // The pins show no pass, so the pass is measured as the shortest whole-cycle spacing of arrivals that the
  // predictors take for 40 samples without a predictor overrun. A held sample starts in the cycle after the pass
  // before it publishes, so that spacing is the pass from its start to its publication.
  task automatic run_pass_rate();
    logic [47:0] value;
    int sustained;
    int max_pass;
    watchdog_ns = 1.5e6;
    power_up();
    spi_write(REG_CONTROL, CTL_REARM);
    start_stream(4, 64'h7fff_ffff, 1'b1);
    sustained = 0;
    for (int spacing = 27; spacing >= 18; spacing--) begin
      rx_half = spacing * core_period_actual / 32.0;
      wait_slots(40);
      rx_half = rx_period / 2.0;
      wait_slots(2);
      spi_read(REG_STATUS, value);
      if (value & FLAGS & ~PRED_OVERRUNS) fail($sformatf("STATUS 0x%04h with arrivals %0d cycles apart", value[15:0], spacing));
      if (value & PRED_OVERRUNS) break;
      sustained = spacing;
    end
    if (sustained == 0) fail("predictor overrun with arrivals 27 cycles apart");
    if (sustained == 18) fail("no predictor overrun with arrivals 18 cycles apart, so the pass was not measured");
    if (sustained > PASS_LIMIT) fail($sformatf("arrivals %0d cycles apart overrun the predictors", sustained - 1));
    spi_read(REG_MAX_PASS, value);
    max_pass = value[7:0] > value[15:8] ? int'(value[7:0]) : int'(value[15:8]);
    if (max_pass != sustained) fail($sformatf("MAX_PASS reads %0d cycles, and arrivals %0d cycles apart were taken", max_pass, sustained));
    $display("FIGURE predictor_cycles %0d", sustained);
  endtask

  // RESET EDGES RUN
  // History words {e(t), e(t-10)} of a synthetic stream after a restart, with slope and start at 0
  task automatic expect_history(input int axis, input int address, input longint slot, input int pass);
    logic [17:0] older;
    older = pass < 10 ? 18'h0 : 18'(axis == 0 ? synthetic_x(slot - 10) : synthetic_y(slot - 10));
    expect_read((axis == 0 ? MEM_HIST_X : MEM_HIST_Y) + 16'(address % 256),
                {12'h0, 18'(axis == 0 ? synthetic_x(slot) : synthetic_y(slot)), older}, 48'hf_ffff_ffff);
  endtask

  // A write whose last sck edge falls at a given time
  task automatic spi_write_by(input real last_edge_ns, input logic [15:0] address, input logic [47:0] data);
    real lead;
    logic [47:0] unused;
    if ($realtime < spi_ready_time) #(spi_ready_time - $realtime);
    lead = last_edge_ns - $realtime - 71.0 * 2.0 * SPI_HALF_NS;
    if (lead < SPI_LEAD_MIN_NS) fail("bench fell behind its SPI schedule");
    spi_frame(CMD_WRITE, address, data, 0, lead, SPI_TAIL_NS, unused);
    note_write(address, data);
  endtask

  // First sample after a re-arm in a stream of a given seed, found from history word 0
  task automatic find_first(input int axis, input longint earliest, input longint latest, output longint first);
    logic [47:0] value;
    spi_read(axis == 0 ? MEM_HIST_X : MEM_HIST_Y, value);
    for (first = earliest; first <= latest; first++) begin
      if (value[35:18] === 18'(axis == 0 ? synthetic_x(first) : synthetic_y(first))) return;
    end
    fail($sformatf("history word 0 of axis %0d holds 0x%05h, from no slot between %0d and %0d", axis, value[35:18], earliest, latest));
  endtask

  task automatic run_reset_edges();
    logic [47:0] value;
    longint edge_index;
    longint rearm_slot;
    longint first [2];
    int address [2];
    int taken;
    int missed;
    real capture;
    longint capture_edge;
    longint phase_edges;
    logic [99:0] sample;
    watchdog_ns = 2.0e6;
    for (int point = 0; point < 1024; point++) grid_known[point] = 1'b0;
    power_up();
    for (int point = 0; point < 2; point++) begin
      spi_write(MEM_GRID + 16'(point), {16'(16'h0210 - point * 16'h0030), 16'(16'h0035 + point), 16'h7800});
      spi_write(MEM_GRID + 16'(32 + point), {16'(16'h0101 + point), 16'(16'hfff0 - point), 16'h8800});
    end

    // The strobe synchronizer leaves reset at 0, so a strobe held high across the release is a rising
    // edge after it and starts exactly one shot, the first after reset.
    assert_reset(200.0);
    shot_strobe = 1'b1;
    #(core_ns(100.0));
    lane_model_on = 1'b1;
    note_strobe();
    rst_n = 1'b1;
    spi_ready_time = $realtime + 1000.0;
    wait_cycles(400);
    shot_strobe = 1'b0;
    expect_read(REG_STATUS, status_bit(LINK_DOWN) | status_bit(SHOT_DONE), 48'hffff_ffff_ffff);
    spi_write(REG_STATUS, status_bit(SHOT_DONE));
    if (drains_seen != 0) fail("the strobe held across reset drained a buffer");
    strobe_pulse(50.0);
    wait_drains(1, 600);
    wait_cycles(300);
    if (drains_seen != 1) fail($sformatf("%0d drains after the strobe held across reset and one more", drains_seen));

    // Beat 0 on the first rx_clk edge after rst_n, whose synchronizer releases at the second edge after
    // rst_n rises. One sample, then silence, sets FRAME_ERROR and RX_TIMEOUT only if the link took it.
    assert_reset(200.0);
    edge_index = rx_edge;
    wait (rx_edge == edge_index + 1);
    #(rx_ns(1.0));
    rst_n = 1'b1;
    spi_ready_time = $realtime + 1000.0;
    stream_seed = 1000;
    case_slots = 0;
    for (int slot = 0; slot < MAX_SLOTS; slot++) last_bit_slot[slot] = -1;
    synthetic = 1'b1;
    stream_end = 1;
    stream_base = edge_index + 2;
    wait_slots(4);
    expect_read(REG_STATUS, status_bit(LINK_DOWN) | status_bit(FRAME_ERROR) | status_bit(RX_TIMEOUT), 48'hffff_ffff_ffff);

    // re-armed stream of 40 slots against the history
    spi_write(REG_STATUS, status_bit(FRAME_ERROR) | status_bit(RX_TIMEOUT));
    stream_seed = 2000;
    start_stream(4, 40, 1'b1);
    spi_write(REG_CONTROL, CTL_REARM);
    rearm_slot = slot_now();
    wait_rx_edge(slot_edge(42, 0));
    for (int axis = 0; axis < 2; axis++) begin
      find_first(axis, rearm_slot - 1, rearm_slot + 1, first[axis]);
      for (int pass = 1; pass < 12; pass += 5) expect_history(axis, pass, first[axis] + pass, pass);
      address[axis] = 40 - int'(first[axis]);
    end

    // Beat 0 on the first rx_clk edge after CONTROL.RX_RESET ends. The REARM write that ends it moves by
    // 2.5 ns a trial, so the first sample taken moves from slot 1 to slot 2 exactly once, and in the last
    // trial that takes slot 1 its beat 0 met the first edge out of reset. Every trial has the same phase
    // between rx_clk and clk_core, or the synchronizers could move that edge back and forth.
    phase_edges = 1;
    while (phase_edges < 20000) begin
      real periods;
      periods = 2.0 * rx_half * phase_edges / core_period_actual;
      if (periods - $floor(periods + 0.5) < 1.0e-3 && $floor(periods + 0.5) - periods < 1.0e-3) break;
      phase_edges++;
    end
    while (phase_edges < spi_span(3000)) phase_edges = phase_edges * 2;
    capture_edge = rx_edge + spi_span(1000);
    taken = 0;
    missed = 0;
    for (int trial = 0; trial < RESET_TRIALS; trial++) begin
      if (rx_edge > capture_edge - spi_span(900)) fail("bench fell behind its rx soft reset trials");
      wait_rx_edge(capture_edge - spi_span(900));
      spi_write(REG_CONTROL, CTL_RX_RESET);
      spi_write(REG_STATUS, FLAGS);
      stream_seed = 3000 + 100 * trial;
      for (int slot = 0; slot < MAX_SLOTS; slot++) last_bit_slot[slot] = -1;
      synthetic = 1'b1;
      stream_end = 14;
      stream_base = capture_edge - 17;
      capture = rx_edge_time + (capture_edge - (rx_edge - 1)) * 2.0 * rx_half;
      spi_write_by(capture - rx_ns(RESET_WINDOW_NS) + rx_ns(2.5) * trial, REG_CONTROL, CTL_REARM);
      wait_rx_edge(slot_edge(16, 0));
      spi_read(MEM_HIST_X + 16'(address[0] % 256), value);
      if (value[35:18] === 18'(synthetic_x(1))) begin
        if (missed > 0) fail($sformatf("trial %0d took slot 1 after an earlier trial had missed it", trial));
        first[0] = 1;
        taken++;
      end else if (value[35:18] === 18'(synthetic_x(2))) begin
        first[0] = 2;
        missed++;
      end else begin
        fail($sformatf("trial %0d: history word %0d holds 0x%05h, from neither slot 1 nor 2", trial, address[0], value[35:18]));
      end
      expect_history(0, address[0] + 1, first[0] + 1, 1);
      expect_history(0, address[0] + 11, first[0] + 11, 11);
      expect_history(1, address[1], first[0], 0);
      expect_read(REG_STATUS, status_bit(LINK_DOWN) | status_bit(FRAME_ERROR) | status_bit(RX_TIMEOUT), 48'hff);
      address[0] = address[0] + 14 - int'(first[0]);
      address[1] = address[1] + 14 - int'(first[0]);
      capture_edge = capture_edge + phase_edges;
    end
    if (taken == 0 || missed == 0) fail($sformatf("the release never met beat 0 (%0d trials took slot 1, %0d missed it)", taken, missed));
    $display("rx soft reset: %0d trials took slot 1, %0d were released after its beat 0", taken, missed);

    // A frame error reported in the cycle of the X and Y arrivals takes the link down before their passes
    // start, so neither predictor runs the sample. One sample at 1.1 ns a beat flips both toggles and the
    // error toggle inside one clk_core period. The edge counter stops here, so this comes last.
    spi_write(REG_STATUS, FLAGS);
    spi_write(REG_CONTROL, CTL_REARM);
    rx_run = 1'b0;
    rx_manual = 1'b1;
    #(rx_ns(50.0));
    @(posedge clk_core);
    #(core_period_actual + core_ns(0.3) - 6.0 * core_ns(1.1) - core_ns(0.3));
    sample = {4'b0001, 32'h0001_2345, 32'h0000_6789, 32'h0};
    for (int beat = 0; beat <= 12; beat++) begin
      rx_frame = (beat == 0 || beat == 11);
      rx_data = beat < 11 ? sample[95 - 6 * beat -: 6] : 6'h00;
      #(core_ns(0.3));
      rx_clk = 1'b1;
      #(core_ns(0.55));
      rx_clk = 1'b0;
      #(core_ns(0.25));
    end
    rx_frame = 1'b0;
    rx_data = 6'h00;
    wait_cycles(100);
    expect_read(REG_STATUS, status_bit(LINK_DOWN) | status_bit(FRAME_ERROR) | status_bit(RX_TIMEOUT), 48'hff);
    spi_read(MEM_HIST_X + 16'(address[0] % 256), value);
    if (value[35:18] === 18'h1_2345) fail("predictor X ran a sample whose link went down before its pass could start");
    spi_read(MEM_HIST_Y + 16'(address[1] % 256), value);
    if (value[35:18] === 18'h0_6789) fail("predictor Y ran a sample whose link went down before its pass could start");
  endtask

  // RUN SELECTION
  initial begin
    for (int point = 0; point < 1024; point++) begin
      grid_shadow[point] = '0;
      grid_known[point] = 1'b0;
    end
    for (int i = 0; i < MAX_SHOTS; i++) drain_rule[i] = RULE_STRICT;
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    case (test_name)
      "resets": run_resets();
      "link_errors": run_link_errors();
      "spi_access": run_spi_access();
      "overrun": run_overrun();
      "pass_rate": run_pass_rate();
      "reset_edges": run_reset_edges();
      "cases": run_case_list();
      "workload": begin
        // DR-9 rx_clk 320 ppm fast
        rx_half = rx_ns(6.248);
        run_case(test_name, 1'b1);
      end
      default: run_case(test_name, 1'b0);
    endcase
    if (test_name == "resets" && shot_measures > 0) $display("FIGURE shot_cycles %0d", shot_cycles_max);
    report_run();
    $display("BENCH PASS");
    $finish;
  end

endmodule

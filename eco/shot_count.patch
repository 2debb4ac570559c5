diff -ruN a/design.json b/design.json
--- a/design.json
+++ b/design.json
@@ -14,6 +14,7 @@
     "rtl/rx_link.sv",
     "rtl/spi_target.sv",
     "rtl/link_monitor.sv",
+    "rtl/shot_count.sv",
     "rtl/reg_file.sv",
     "rtl/predictor_mult.sv",
     "rtl/predictor.sv",
@@ -68,13 +69,13 @@
       "+test=stride16",
       "+test=grid_edges",
       "+test=segment_change",
-      "+test=relink",
+      "+test=relink +then=shot_resets",
       "+test=limits",
       "+test=resets",
       "+test=link_errors",
       "+test=spi_access",
       "+test=overrun",
-      "+test=pass_rate",
+      "+test=pass_rate +then=shot_count",
       "+test=reset_edges"
     ]
   },
diff -ruN a/design_150.json b/design_150.json
--- a/design_150.json
+++ b/design_150.json
@@ -15,6 +15,7 @@
     "rtl/rx_link.sv",
     "rtl/spi_target.sv",
     "rtl/link_monitor.sv",
+    "rtl/shot_count.sv",
     "rtl/reg_file.sv",
     "rtl/predictor_mult.sv",
     "rtl/predictor.sv",
@@ -69,13 +70,13 @@
       "+test=stride16 +rx_period_ns=11.25",
       "+test=grid_edges +rx_period_ns=11.25",
       "+test=segment_change +rx_period_ns=11.25",
-      "+test=relink +rx_period_ns=11.25",
+      "+test=relink +then=shot_resets +rx_period_ns=11.25",
       "+test=limits +rx_period_ns=11.25",
       "+test=resets +rx_period_ns=11.25",
       "+test=link_errors +rx_period_ns=11.25",
       "+test=spi_access +rx_period_ns=11.25",
       "+test=overrun +rx_period_ns=11.25",
-      "+test=pass_rate +rx_period_ns=11.25",
+      "+test=pass_rate +then=shot_count +rx_period_ns=11.25",
       "+test=reset_edges +rx_period_ns=11.25"
     ]
   },
diff -ruN a/rtl/correction_path.sv b/rtl/correction_path.sv
--- a/rtl/correction_path.sv
+++ b/rtl/correction_path.sv
@@ -23,12 +23,12 @@
   output logic [47:0] bus_rdata,
   output logic        shot_done,
   output logic        shot_overrun,
+  output logic        shot_accept,
   output logic [15:0] beat_data,
   output logic        beat_frame
 );
 
   // SETTINGS
-  logic                 shot_accept;
   logic [15:0]          theta;
   logic [15:0]          shot_u;
   logic [15:0]          shot_v;
diff -ruN a/rtl/dcu_core.sv b/rtl/dcu_core.sv
--- a/rtl/dcu_core.sv
+++ b/rtl/dcu_core.sv
@@ -79,6 +79,7 @@
   logic        overrun_y;
   logic        shot_overrun;
   logic        shot_done;
+  logic        shot_accept;
 
   // DATA
   logic [15:0] correction_x;
@@ -177,6 +178,7 @@
     .pred_overrun_y(overrun_y),
     .shot_overrun(shot_overrun),
     .shot_done(shot_done),
+    .shot_accept(shot_accept),
     .irq(irq)
   );
 
@@ -256,6 +258,7 @@
     .bus_rdata(corr_rdata),
     .shot_done(shot_done),
     .shot_overrun(shot_overrun),
+    .shot_accept(shot_accept),
     .beat_data(beat_data),
     .beat_frame(beat_frame)
   );
diff -ruN a/rtl/dcu_pkg.sv b/rtl/dcu_pkg.sv
--- a/rtl/dcu_pkg.sv
+++ b/rtl/dcu_pkg.sv
@@ -11,6 +11,7 @@
   localparam logic [15:0] ADDR_IRQ_MASK = 16'h0002;
   localparam logic [15:0] ADDR_MAX_PASS = 16'h0003;
   localparam logic [15:0] ADDR_CONTROL = 16'h0004;
+  localparam logic [15:0] ADDR_SHOT_COUNT = 16'h0005;
 
   localparam logic [15:0] ADDR_PRED_X = 16'h0010;  // SEG, STRIDE, SHIFT, SLOPE, START, GAIN, PRED
   localparam logic [15:0] ADDR_PRED_Y = 16'h0018;
@@ -31,7 +32,7 @@
   localparam logic [15:0] ADDR_CY = 16'h0040;
   localparam logic [15:0] ADDR_GROUP = 16'h0080;
 
-  localparam logic [31:0] ID_VALUE = 32'h4443_5532;
+  localparam logic [31:0] ID_VALUE = 32'h4443_5533;
 
   // MEMORY SPACES
   localparam logic [7:0] PAGE_COEF_X = 8'h10;
diff -ruN a/rtl/files.f b/rtl/files.f
--- a/rtl/files.f
+++ b/rtl/files.f
@@ -11,6 +11,7 @@
 rtl/rx_link.sv
 rtl/spi_target.sv
 rtl/link_monitor.sv
+rtl/shot_count.sv
 rtl/reg_file.sv
 rtl/predictor_mult.sv
 rtl/predictor.sv
diff -ruN a/rtl/reg_file.sv b/rtl/reg_file.sv
--- a/rtl/reg_file.sv
+++ b/rtl/reg_file.sv
@@ -45,6 +45,7 @@
   input  logic        pred_overrun_y,
   input  logic        shot_overrun,
   input  logic        shot_done,
+  input  logic        shot_accept,
   output logic        irq
 );
 
@@ -69,6 +70,7 @@
   logic [15:0] irq_mask;
   logic        write_status;
   logic        write_control;
+  logic [31:0] count_term;
 
   // REQUEST CROSSING
   dcu_sync2 u_request_sync (
@@ -137,7 +139,7 @@
     if (!rst_n) begin
       read_data <= '0;
     end else if (local_pending) begin
-      read_data <= {16'd0, ID_VALUE[31:16] & {16{read_id}}, local_value};
+      read_data <= {16'd0, (ID_VALUE[31:16] & {16{read_id}}) | count_term[31:16], local_value | count_term[15:0]};
     end else if (bus_ack && !bus_write) begin
       read_data <= bus_rdata;
     end
@@ -176,6 +178,20 @@
     end
   end
 
+  // SHOT COUNT
+  shot_count u_shot_count (
+    .clk(clk),
+    .rst_n(rst_n),
+    .scan_en(scan_en),
+    .shot_accept(shot_accept),
+    .request_accept(accept),
+    .request_addr(request_addr),
+    .bus_valid(bus_valid),
+    .bus_write(bus_write),
+    .bus_wdata(bus_wdata[31:0]),
+    .read_term(count_term)
+  );
+
   // LINK STATE
   link_monitor u_link_monitor (
     .clk(clk),
diff -ruN a/rtl/shot_count.sv b/rtl/shot_count.sv
--- a/rtl/shot_count.sv
+++ b/rtl/shot_count.sv
@@ -0,0 +1,69 @@
+// Count of accepted shots, read and written at SHOT_COUNT.
+module shot_count (
+  input  logic        clk,
+  input  logic        rst_n,
+  input  logic        scan_en,
+  input  logic        shot_accept,
+  input  logic        request_accept,
+  input  logic [15:0] request_addr,
+  input  logic        bus_valid,
+  input  logic        bus_write,
+  input  logic [31:0] bus_wdata,
+  output logic [31:0] read_term
+);
+
+  import dcu_pkg::*;
+
+  logic        count_selected;            // bus_addr is SHOT_COUNT
+  logic        write_delayed;
+  logic        accept_delayed;
+  logic        count_clk;
+  logic [31:0] count;
+
+  // ADDRESS DECODE
+  // The decode is registered when the request is taken into bus_addr, so that it is ready with bus_valid.
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      count_selected <= 1'b0;
+    end else if (request_accept) begin
+      count_selected <= request_addr == ADDR_SHOT_COUNT;
+    end
+  end
+
+  // EVENTS
+  // Writes and accepted strobes reach the counter one cycle late, both alike, because the accept pulse arrives late
+  // from the shot buffer. bus_wdata still holds the written value in that cycle, since the next request can load it
+  // only at the end of it.
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      write_delayed <= 1'b0;
+      accept_delayed <= 1'b0;
+    end else begin
+      write_delayed <= bus_valid && bus_write && count_selected;
+      accept_delayed <= shot_accept;
+    end
+  end
+
+  // COUNTER
+  dcu_clock_gate u_count_gate (
+    .clk(clk),
+    .enable(accept_delayed || write_delayed || !rst_n),
+    .test_enable(scan_en),
+    .gated_clk(count_clk)
+  );
+
+  // A write that meets an accepted strobe keeps the strobe.
+  always_ff @(posedge count_clk or negedge rst_n) begin
+    if (!rst_n) begin
+      count <= '0;
+    end else begin
+      count <= (write_delayed ? bus_wdata : count) + {31'd0, accept_delayed};
+    end
+  end
+
+  // READ TERM
+  // The read data register takes the term in the cycle after the access, while bus_addr still holds the address.
+  // The count then holds the events of the cycles before the access, as STATUS does.
+  assign read_term = count & {32{count_selected}};
+
+endmodule
diff -ruN a/tb/dcu_tb.sv b/tb/dcu_tb.sv
--- a/tb/dcu_tb.sv
+++ b/tb/dcu_tb.sv
@@ -10,6 +10,7 @@
   localparam logic [15:0] REG_IRQ_MASK = 16'h0002;
   localparam logic [15:0] REG_MAX_PASS = 16'h0003;
   localparam logic [15:0] REG_CONTROL = 16'h0004;
+  localparam logic [15:0] REG_SHOT_COUNT = 16'h0005;
   localparam logic [15:0] REG_SEG_X = 16'h0010;
   localparam logic [15:0] REG_STRIDE_X = 16'h0011;
   localparam logic [15:0] REG_SHIFT_X = 16'h0012;
@@ -34,7 +35,7 @@
   localparam logic [15:0] MEM_SHOT_A = 16'h3000;
   localparam logic [15:0] MEM_SHOT_B = 16'h3040;
 
-  localparam logic [31:0] ID_VALUE = 32'h4443_5532;
+  localparam logic [31:0] ID_VALUE = 32'h4443_5533;
 
   localparam int LINK_DOWN = 0;
   localparam int FRAME_ERROR = 1;
@@ -1497,7 +1498,8 @@
     watchdog_ns = 4.0e6;
     synthetic_yaw = 1'b1;
     power_up();
-    reserved = '{16'h0005, 16'h0017, 16'h0025, 16'h003a, 16'h004a, 16'h00a0, 16'h00ff, 16'h0fff, 16'h1400,
+    // Release 1.4 probed 0x0005 here. It holds SHOT_COUNT now, so the probe moves to 0x0006, which is still reserved.
+    reserved = '{16'h0006, 16'h0017, 16'h0025, 16'h003a, 16'h004a, 16'h00a0, 16'h00ff, 16'h0fff, 16'h1400,
                  16'h2400, 16'h3020, 16'h3060};
 
     // reset values
@@ -2160,6 +2162,274 @@
     if (value[35:18] === 18'h0_6789) fail("predictor Y ran a sample whose link went down before its pass could start");
   endtask
 
+  // SHOT COUNT RUNS
+  // A strobe 420 cycles after the last one taken finds the lanes and the drain idle, so the shot buffer takes it.
+  localparam int SHOT_SPACING = 420;
+  localparam int COUNT_SWEEP_STEPS = 12;   // strobe times half a core period apart, over six cycles
+
+  logic [31:0] count_expected = 32'h0;
+
+  task automatic start_count_run(input string name, input real length_ns);
+    test_name = name;
+    watchdog_ns = $realtime + length_ns;
+    stream_base = -1;
+    synthetic = 1'b0;
+    synthetic_yaw = 1'b0;
+    case_slots = 0;
+    pred_count = 0;
+    pred_freeze = 64'h7fff_ffff_ffff;
+    fault_slot = -1;
+    lane_model_on = 1'b0;
+    rx_half = rx_period / 2.0;
+    power_up();
+    count_expected = 32'h0;
+  endtask
+
+  task automatic expect_count(input string when);
+    logic [47:0] value;
+    spi_read(REG_SHOT_COUNT, value);
+    if (value !== 48'(count_expected))
+      fail($sformatf("SHOT_COUNT read 0x%012h %s, expected 0x%012h", value, when, 48'(count_expected)));
+  endtask
+
+  task automatic write_count(input logic [47:0] data);
+    spi_write(REG_SHOT_COUNT, data);
+    count_expected = data[31:0];
+  endtask
+
+  task automatic taken_strobe();
+    strobe_pulse(50.0);
+    count_expected++;
+    wait_cycles(SHOT_SPACING);
+  endtask
+
+  // A strobe taken, then one dropped while a lane or the drain is busy
+  task automatic dropped_strobe(input int delay_cycles, input bit in_drain);
+    strobe_pulse(50.0);
+    count_expected++;
+    wait_cycles(delay_cycles);
+    if (in_drain && !drain_active) fail("no drain running for a strobe that the drain must drop");
+    strobe_pulse(50.0);
+    wait_cycles(SHOT_SPACING);
+    expect_read(REG_STATUS, status_bit(SHOT_OVERRUN), status_bit(SHOT_OVERRUN));
+    spi_write(REG_STATUS, status_bit(SHOT_OVERRUN));
+    expect_count($sformatf("after a strobe dropped %0d cycles after a taken one", delay_cycles));
+  endtask
+
+  // A read with a strobe at a given sck edge of its frame, before edge 24 or after edge 40
+  task automatic read_with_strobe(input int strobe_edge);
+    logic [47:0] value;
+    logic [31:0] previous;
+    previous = count_expected;
+    fork
+      spi_read(REG_SHOT_COUNT, value);
+      begin
+        wait (spi_edge == strobe_edge);
+        strobe_pulse(50.0);
+      end
+    join
+    count_expected++;
+    if (value !== 48'(strobe_edge < 24 ? count_expected : previous))
+      fail($sformatf("SHOT_COUNT read 0x%012h with a strobe at sck edge %0d of the read", value, strobe_edge));
+    wait_cycles(SHOT_SPACING);
+  endtask
+
+  // A read whose edge 24 falls at a given time
+  task automatic spi_read_by(input real request_edge_ns, input logic [15:0] address, output logic [47:0] data);
+    real lead;
+    if ($realtime < spi_ready_time) #(spi_ready_time - $realtime);
+    lead = request_edge_ns - $realtime - 23.0 * 2.0 * SPI_HALF_NS;
+    if (lead < SPI_LEAD_MIN_NS) fail("bench fell behind its SPI schedule");
+    spi_frame(CMD_READ, address, 48'h0, 0, lead, SPI_TAIL_NS, data);
+  endtask
+
+  // Time at which the next frame can start with room to place its edges
+  function automatic real frame_start();
+    return ($realtime > spi_ready_time ? $realtime : spi_ready_time) + 100.0;
+  endfunction
+
+  function automatic real strobe_offset(int step);
+    return ((step / 2) - 3 + (step % 2 == 0 ? 0.25 : 0.75)) * core_period_actual;
+  endfunction
+
+  // The request of a write (edge 72) and that of a read (edge 24) pass the same crossing, so with both edges at
+  // the same phase of clk_core their accesses come equally late. A strobe at the same time against either edge is
+  // then taken in the same cycle relative to that access. The write keeps a strobe taken from its access cycle on
+  // and the read shows one taken before it, so every strobe time does exactly one of the two. Both change at the
+  // first strobe in the clk_core period of the request edge, which the shot buffer takes in the access cycle.
+  task automatic count_meet_sweep();
+    bit kept [COUNT_SWEEP_STEPS];
+    bit shown [COUNT_SWEEP_STEPS];
+    logic [47:0] value;
+    logic [31:0] written;
+    real request_edge;
+    real reference;
+    int meet;
+    int meet_expected;
+    for (int step = 0; step < COUNT_SWEEP_STEPS; step++) begin
+      // write against the strobe
+      written = 32'h5a00_0000 + 32'h0101_0101 * step;
+      request_edge = core_edge_after(frame_start() + 71.0 * 2.0 * SPI_HALF_NS, core_ns(WRITE_LAND_NS));
+      reference = request_edge - core_ns(WRITE_LAND_NS);
+      fork
+        spi_write_by(request_edge, REG_SHOT_COUNT, 48'(written));
+        begin
+          #(reference + strobe_offset(step) - $realtime);
+          strobe_pulse(50.0);
+        end
+      join
+      spi_read(REG_SHOT_COUNT, value);
+      if (value !== 48'(written) && value !== 48'(written + 32'd1))
+        fail($sformatf("SHOT_COUNT read 0x%012h after a write of 0x%08h met a strobe at step %0d", value, written, step));
+      kept[step] = value[31:0] == written + 32'd1;
+      count_expected = value[31:0];
+
+      // read against the strobe
+      request_edge = core_edge_after(frame_start() + 23.0 * 2.0 * SPI_HALF_NS, core_ns(WRITE_LAND_NS));
+      reference = request_edge - core_ns(WRITE_LAND_NS);
+      fork
+        spi_read_by(request_edge, REG_SHOT_COUNT, value);
+        begin
+          #(reference + strobe_offset(step) - $realtime);
+          strobe_pulse(50.0);
+        end
+      join
+      if (value !== 48'(count_expected) && value !== 48'(count_expected + 32'd1))
+        fail($sformatf("SHOT_COUNT read 0x%012h against a strobe at step %0d, expected 0x%08h or one more", value, step,
+                       count_expected));
+      shown[step] = value[31:0] == count_expected + 32'd1;
+      count_expected++;
+      $display("count meet: strobe %6.2f ns after a clk_core edge, write kept it %0d, read showed it %0d",
+               strobe_offset(step), kept[step], shown[step]);
+    end
+
+    // shown before the meet, kept from it on
+    meet = -1;
+    meet_expected = -1;
+    for (int step = 0; step < COUNT_SWEEP_STEPS; step++) begin
+      if (meet_expected < 0 && strobe_offset(step) > 0.0) meet_expected = step;
+      if (kept[step] && shown[step])
+        fail($sformatf("strobe at step %0d kept by the write and shown by the read (a late read, or an early meet)", step));
+      if (!kept[step] && !shown[step])
+        fail($sformatf("strobe at step %0d lost by the write and missed by the read (a lost meet, or an early read)", step));
+      if (meet >= 0 && !kept[step])
+        fail($sformatf("the write kept a strobe at step %0d and lost a later one at step %0d", meet, step));
+      if (meet < 0 && kept[step]) meet = step;
+    end
+    if (meet < 0) fail("the write of SHOT_COUNT kept no strobe of the sweep");
+    if (meet != meet_expected)
+      fail($sformatf("the count meet is at step %0d, not at the first strobe in the clk_core period of the request edge (%0d)",
+                     meet, meet_expected));
+    expect_read(REG_STATUS, 48'h0, status_bit(SHOT_OVERRUN));
+    expect_count("after the meet sweep");
+  endtask
+
+  task automatic run_shot_count();
+    start_count_run("shot_count", 2.0e6);
+    expect_count("after rst_n");
+
+    // strobes taken, dropped and met by reads
+    spi_write(REG_IRQ_MASK, status_bit(SHOT_OVERRUN));
+    for (int shot = 0; shot < 6; shot++) taken_strobe();
+    expect_count("after six shots");
+    dropped_strobe(40, 1'b0);
+    read_with_strobe(23);
+    for (int shot = 0; shot < 6; shot++) taken_strobe();
+    dropped_strobe(175, 1'b1);
+    read_with_strobe(41);
+    dropped_strobe(100, 1'b0);
+    for (int shot = 0; shot < 6; shot++) taken_strobe();
+    dropped_strobe(180, 1'b1);
+    if (count_expected != 32'd24) fail($sformatf("bench counted %0d strobes taken, not 24", count_expected));
+
+    // loaded, read back and counted on
+    write_count(48'hc3a5_9617_e24b);
+    expect_count("after a write");
+    taken_strobe();
+    taken_strobe();
+    expect_count("two shots after a write");
+    expect_read(REG_ID, 48'(ID_VALUE), 48'hffff_ffff_ffff);
+    expect_read(REG_CONTROL, 48'h0, 48'hffff_ffff_ffff);
+    expect_read(16'h0006, 48'h0, 48'hffff_ffff_ffff);
+    spi_write(REG_CONTROL, 48'h0);
+    spi_write(16'h0006, 48'hffff_ffff_ffff);
+    spi_write(REG_STATUS, 48'hffff_ffff_ffff);
+    expect_count("after writes to its neighbours");
+    write_count(48'h0000_69e8_1db4);
+    expect_count("after a write");
+    write_count(48'h0);
+    expect_count("after a write of 0");
+
+    // wrap-around
+    write_count(48'hffff_fffe);
+    taken_strobe();
+    expect_count("at the top of the range");
+    taken_strobe();
+    expect_count("after it wrapped");
+    taken_strobe();
+    expect_count("one shot after it wrapped");
+
+    count_meet_sweep();
+  endtask
+
+  task automatic run_shot_resets();
+    logic [47:0] value;
+    start_count_run("shot_resets", 1.0e6);
+    spi_write(REG_CONTROL, CTL_REARM);
+    start_stream(4, 64'h7fff_ffff, 1'b1);
+    wait_slots(6);
+    expect_read(REG_STATUS, 48'h0, status_bit(LINK_DOWN));
+    write_count(48'hffff_fff0);
+    taken_strobe();
+    taken_strobe();
+    expect_count("in traffic");
+
+    // CONTROL.RX_RESET alone, with shots going on
+    spi_write(REG_CONTROL, CTL_RX_RESET);
+    expect_read(REG_STATUS, status_bit(LINK_DOWN), status_bit(LINK_DOWN));
+    expect_count("in an rx soft reset");
+    taken_strobe();
+    expect_count("after a shot in an rx soft reset");
+
+    // first read after the rx soft reset ends, then REARM
+    spi_frame(CMD_WRITE, REG_CONTROL, 48'h0, 0, SPI_LEAD_NS, 1.0, value);
+    spi_frame(CMD_READ, REG_SHOT_COUNT, 48'h0, 0, SPI_LEAD_MIN_NS, SPI_TAIL_NS, value);
+    if (value !== 48'(count_expected))
+      fail($sformatf("first SHOT_COUNT read after an rx soft reset gave 0x%012h, expected 0x%012h", value,
+                     48'(count_expected)));
+    spi_write(REG_CONTROL, CTL_REARM);
+    expect_count("after REARM");
+    wait_slots(6);
+    expect_read(REG_STATUS, 48'h0, status_bit(LINK_DOWN));
+    taken_strobe();
+    expect_count("after re-arm and a shot");
+
+    // rst_n alone, during a shot, a drain, a frame and the rx stream, with strobes while it is low
+    fork
+      spi_write(REG_SHOT_COUNT, 48'h1234_5678);
+      begin
+        wait (spi_edge == 10);
+        strobe_pulse(50.0);
+        wait (spi_edge == 30);
+        if (!drain_active) fail("no drain running when rst_n was asserted");
+        fork
+          assert_reset(300.0);
+          begin
+            #(core_ns(40.0));
+            strobe_pulse(50.0);
+            #(core_ns(60.0));
+            strobe_pulse(50.0);
+          end
+        join
+      end
+    join
+    count_expected = 32'h0;
+    release_reset(1'b0, REG_SHOT_COUNT, 48'h0);
+    taken_strobe();
+    taken_strobe();
+    expect_count("two shots after rst_n");
+  endtask
+
   // RUN SELECTION
   initial begin
     for (int point = 0; point < 1024; point++) begin
@@ -2175,6 +2445,7 @@
       "overrun": run_overrun();
       "pass_rate": run_pass_rate();
       "reset_edges": run_reset_edges();
+      "shot_count", "shot_resets": ;
       "cases": run_case_list();
       "workload": begin
         // DR-9 rx_clk 320 ppm fast
@@ -2185,6 +2456,16 @@
     endcase
     if (test_name == "resets" && shot_measures > 0) $display("FIGURE shot_cycles %0d", shot_cycles_max);
     report_run();
+
+    // Sign-off takes twelve runs at most, and release 1.4 has twelve, so a shot count run can follow a release 1.4
+    // run in the same simulation (+then=NAME).
+    if ($value$plusargs("then=%s", test_name) && test_name != "shot_count" && test_name != "shot_resets")
+      fail("+then names no shot count run");
+    case (test_name)
+      "shot_count": run_shot_count();
+      "shot_resets": run_shot_resets();
+      default: ;
+    endcase
     $display("BENCH PASS");
     $finish;
   end
diff -ruN a/tests/xcheck/xcheck_tb.sv b/tests/xcheck/xcheck_tb.sv
--- a/tests/xcheck/xcheck_tb.sv
+++ b/tests/xcheck/xcheck_tb.sv
@@ -8,7 +8,7 @@
   localparam int RESET_CYCLES = 20;
   localparam int CHECK_CYCLES = 4000;
   // ID register, doc/interface.rst (Registers): 32 bits, zeros above its width.
-  localparam logic [47:0] ID_EXPECTED = 48'h0000_4443_5532;
+  localparam logic [47:0] ID_EXPECTED = 48'h0000_4443_5533;
 
   logic        clk_core = 1'b0;
   logic        rx_clk = 1'b0;

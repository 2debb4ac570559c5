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
@@ -34,7 +34,7 @@
   localparam logic [15:0] MEM_SHOT_A = 16'h3000;
   localparam logic [15:0] MEM_SHOT_B = 16'h3040;
 
-  localparam logic [31:0] ID_VALUE = 32'h4443_5532;
+  localparam logic [31:0] ID_VALUE = 32'h4443_5533;
 
   localparam int LINK_DOWN = 0;
   localparam int FRAME_ERROR = 1;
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

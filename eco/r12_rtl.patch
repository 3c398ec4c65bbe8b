diff -ruN a/rtl/bhd.sv b/rtl/bhd.sv
--- a/rtl/bhd.sv
+++ b/rtl/bhd.sv
@@ -229,6 +229,8 @@
   logic                  abort_toggle;
   logic                  late_toggle;
   logic                  lost_toggle;
+  logic                  report_toggle;
+  logic                  detect_toggle;
   logic                  framing_error;
   logic                  framing_clear;
 
@@ -314,6 +316,8 @@
     .abort_toggle  (abort_toggle),
     .late_toggle   (late_toggle),
     .lost_toggle   (lost_toggle),
+    .report_toggle (report_toggle),
+    .detect_toggle (detect_toggle),
     .mbist_active  (mbist_active),
     .mbist_busy    (mbist_busy),
     .mbist_done    (mbist_done),
@@ -527,7 +531,9 @@
     .rpt_data          (rpt_data),
     .rpt_valid         (rpt_valid),
     .rpt_ready         (rpt_ready),
-    .lost_toggle       (lost_toggle)
+    .lost_toggle       (lost_toggle),
+    .report_toggle     (report_toggle),
+    .detect_toggle     (detect_toggle)
   );
 
   // Memory BIST over all ten macros
diff -ruN a/rtl/bhd_apb.sv b/rtl/bhd_apb.sv
--- a/rtl/bhd_apb.sv
+++ b/rtl/bhd_apb.sv
@@ -22,7 +22,7 @@
   input  logic [32:0] cdc_response
 );
 
-  localparam logic [31:0] ID_VALUE = 32'h4248_4401;
+  localparam logic [31:0] ID_VALUE = 32'h4248_4402;
   localparam logic [31:0] CONFIG_VALUE = 32'(ENGINES);
 
   logic        access_q;
diff -ruN a/rtl/bhd_regs.sv b/rtl/bhd_regs.sv
--- a/rtl/bhd_regs.sv
+++ b/rtl/bhd_regs.sv
@@ -37,6 +37,8 @@
   input  logic        abort_toggle,
   input  logic        late_toggle,
   input  logic        lost_toggle,
+  input  logic        report_toggle,
+  input  logic        detect_toggle,
 
   input  logic        mbist_active,
   input  logic        mbist_busy,
@@ -45,7 +47,7 @@
   output logic        mbist_start
 );
 
-  localparam logic [31:0] ID_VALUE = 32'h4248_4401;
+  localparam logic [31:0] ID_VALUE = 32'h4248_4402;
   localparam logic [15:0] COUNT_LIMIT = 16'hFFFF;
 
   // Word addresses
@@ -58,6 +60,8 @@
   localparam logic [9:0] ADDRESS_LATE = 10'h006;
   localparam logic [9:0] ADDRESS_LOST = 10'h007;
   localparam logic [9:0] ADDRESS_ABORT = 10'h008;
+  localparam logic [9:0] ADDRESS_REPORTS = 10'h009;
+  localparam logic [9:0] ADDRESS_DETECTS = 10'h00A;
   localparam logic [9:0] ADDRESS_MBIST_CTRL = 10'h00C;
   localparam logic [9:0] ADDRESS_MBIST_STATUS = 10'h00D;
 
@@ -100,10 +104,14 @@
   logic [15:0] late_count_q;
   logic [15:0] lost_count_q;
   logic [15:0] abort_count_q;
+  logic [15:0] report_count_q;
+  logic [15:0] detect_count_q;
   logic        drop_seen_q;
   logic        abort_seen_q;
   logic        late_seen_q;
   logic        lost_seen_q;
+  logic        report_seen_q;
+  logic        detect_seen_q;
 
   logic        event_pending;
   logic        take_apb;
@@ -125,9 +133,12 @@
   logic        clear_late;
   logic        clear_lost;
   logic        clear_abort;
+  logic        clear_reports;
+  logic        clear_detects;
 
   assign event_pending = (drop_toggle != drop_seen_q) | (abort_toggle != abort_seen_q)
-                         | (late_toggle != late_seen_q) | (lost_toggle != lost_seen_q);
+                         | (late_toggle != late_seen_q) | (lost_toggle != lost_seen_q)
+                         | (report_toggle != report_seen_q) | (detect_toggle != detect_seen_q);
   assign wake = apb_valid | tap_valid | apb_pending_q | tap_pending_q | busy_q | event_pending
                 | start_flight_q;
 
@@ -185,6 +196,12 @@
         ADDRESS_ABORT: begin
           decode_rdata = {16'd0, abort_count_q};
         end
+        ADDRESS_REPORTS: begin
+          decode_rdata = {16'd0, report_count_q};
+        end
+        ADDRESS_DETECTS: begin
+          decode_rdata = {16'd0, detect_count_q};
+        end
         ADDRESS_MBIST_CTRL: begin
           decode_rdata = '0;
         end
@@ -214,6 +231,8 @@
   assign clear_late = accept_write & (request_word == ADDRESS_LATE);
   assign clear_lost = accept_write & (request_word == ADDRESS_LOST);
   assign clear_abort = accept_write & (request_word == ADDRESS_ABORT);
+  assign clear_reports = accept_write & (request_word == ADDRESS_REPORTS);
+  assign clear_detects = accept_write & (request_word == ADDRESS_DETECTS);
 
   // Latch a request, decode it in the next cycle, and answer then or when the plan access ends
   always_ff @(posedge reg_clk or negedge rst_n) begin
@@ -323,19 +342,27 @@
       abort_seen_q <= 1'b0;
       late_seen_q <= 1'b0;
       lost_seen_q <= 1'b0;
+      report_seen_q <= 1'b0;
+      detect_seen_q <= 1'b0;
       drop_count_q <= '0;
       late_count_q <= '0;
       lost_count_q <= '0;
       abort_count_q <= '0;
+      report_count_q <= '0;
+      detect_count_q <= '0;
     end else begin
       drop_seen_q <= drop_toggle;
       abort_seen_q <= abort_toggle;
       late_seen_q <= late_toggle;
       lost_seen_q <= lost_toggle;
+      report_seen_q <= report_toggle;
+      detect_seen_q <= detect_toggle;
       drop_count_q <= count_next(drop_count_q, drop_toggle != drop_seen_q, clear_drop);
       late_count_q <= count_next(late_count_q, late_toggle != late_seen_q, clear_late);
       lost_count_q <= count_next(lost_count_q, lost_toggle != lost_seen_q, clear_lost);
       abort_count_q <= count_next(abort_count_q, abort_toggle != abort_seen_q, clear_abort);
+      report_count_q <= count_next(report_count_q, report_toggle != report_seen_q, clear_reports);
+      detect_count_q <= count_next(detect_count_q, detect_toggle != detect_seen_q, clear_detects);
     end
   end
 
diff -ruN a/rtl/bhd_report.sv b/rtl/bhd_report.sv
--- a/rtl/bhd_report.sv
+++ b/rtl/bhd_report.sv
@@ -20,7 +20,9 @@
   output logic        rpt_valid,
   input  logic        rpt_ready,
 
-  output logic        lost_toggle
+  output logic        lost_toggle,
+  output logic        report_toggle,
+  output logic        detect_toggle
 );
 
   logic        report_enable_q;
@@ -29,13 +31,17 @@
   logic [63:0] data_q;
   logic [7:0]  sequence_q;
   logic        lost_toggle_q;
+  logic        report_toggle_q;
+  logic        detect_toggle_q;
 
   logic        load;
   logic        lost;
+  logic        taken;
 
   // Load a result into an empty stage, or into one that empties in this cycle
   assign load = report_valid & (~valid_q | rpt_ready);
   assign lost = report_valid & valid_q & ~rpt_ready;
+  assign taken = valid_q & rpt_ready;
 
   // Gate enable, on the ungated clock
   // The gate opens during reset, so that the flops behind it also see the reset on clock edges.
@@ -60,6 +66,8 @@
       data_q <= '0;
       sequence_q <= '0;
       lost_toggle_q <= 1'b0;
+      report_toggle_q <= 1'b0;
+      detect_toggle_q <= 1'b0;
     end else begin
       if (load) begin
         valid_q <= 1'b1;
@@ -76,11 +84,21 @@
       if (lost) begin
         lost_toggle_q <= ~lost_toggle_q;
       end
+
+      // Flag each report taken, and each taken with its detect bit set
+      if (taken) begin
+        report_toggle_q <= ~report_toggle_q;
+      end
+      if (taken & data_q[39]) begin
+        detect_toggle_q <= ~detect_toggle_q;
+      end
     end
   end
 
   assign rpt_valid = valid_q;
   assign rpt_data = data_q;
   assign lost_toggle = lost_toggle_q;
+  assign report_toggle = report_toggle_q;
+  assign detect_toggle = detect_toggle_q;
 
 endmodule
diff -ruN a/rtl/bhd_tap.sv b/rtl/bhd_tap.sv
--- a/rtl/bhd_tap.sv
+++ b/rtl/bhd_tap.sv
@@ -40,7 +40,7 @@
   localparam logic [3:0] MBIST_CTRL = 4'b1001;
   localparam logic [3:0] MBIST_STATUS = 4'b1010;
 
-  localparam logic [31:0] IDCODE_VALUE = {4'h1, 16'hB4D1, MANUFACTURER, 1'b1};
+  localparam logic [31:0] IDCODE_VALUE = {4'h2, 16'hB4D1, MANUFACTURER, 1'b1};
 
   // Register accesses on the core register port
   localparam logic [42:0] START_REQUEST = {1'b1, 10'h00C, 32'h0000_0001};

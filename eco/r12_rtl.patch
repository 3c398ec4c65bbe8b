diff -ruN a/rtl/bhd.sv b/rtl/bhd.sv
--- a/rtl/bhd.sv
+++ b/rtl/bhd.sv
@@ -45,6 +45,7 @@
   logic tck_core_reset_n;
   logic apb_reset_n;
   logic tap_reset_n;
+  logic apb_port_reset_n;
 
   bhd_reset_sync u_core_reset_sync (
     .clk      (core_clk),
@@ -53,13 +54,20 @@
     .rst_n_out(core_reset_n)
   );
 
-  bhd_reset_sync u_pclk_core_reset_sync (
+  // Reset the pclk side of the APB crossing in step with pclk
+  // No pclk flip-flop then samples the other reset domain in mid-reset. Only
+  // the flip-flops that drive apb_pready and apb_pslverr take presetn at once,
+  // from the port synchronizer.
+  bhd_reset_sync #(
+    .IN_STEP(1'b1)
+  ) u_pclk_core_reset_sync (
     .clk      (pclk),
     .rst_n_in (core_rst_n),
     .test_mode(test_mode),
     .rst_n_out(pclk_core_reset_n)
   );
 
+  // Withdraw a TAP request at once, whether tck runs or not
   bhd_reset_sync u_tck_core_reset_sync (
     .clk      (tck),
     .rst_n_in (core_rst_n),
@@ -67,14 +75,23 @@
     .rst_n_out(tck_core_reset_n)
   );
 
-  bhd_reset_sync u_apb_reset_sync (
+  bhd_reset_sync #(
+    .IN_STEP(1'b1)
+  ) u_apb_reset_sync (
     .clk      (pclk),
     .rst_n_in (presetn),
     .test_mode(test_mode),
     .rst_n_out(apb_reset_n)
   );
 
-  // The TAP's own reset never bypasses, so that test_mode cannot release it
+  bhd_reset_sync u_apb_port_reset_sync (
+    .clk      (pclk),
+    .rst_n_in (presetn),
+    .test_mode(test_mode),
+    .rst_n_out(apb_port_reset_n)
+  );
+
+  // The TAP's reset never bypasses, so that test_mode cannot release it
   bhd_reset_sync u_tap_reset_sync (
     .clk      (tck),
     .rst_n_in (trst_n),
@@ -99,6 +116,7 @@
   ) u_apb (
     .pclk        (pclk),
     .rst_n       (apb_reset_n),
+    .port_rst_n  (apb_port_reset_n),
     .apb_paddr   (apb_paddr),
     .apb_psel    (apb_psel),
     .apb_penable (apb_penable),
@@ -167,8 +185,9 @@
   );
 
   bhd_cdc #(
-    .REQ_W(43),
-    .RSP_W(33)
+    .REQ_W   (43),
+    .RSP_W   (33),
+    .WITHDRAW(1'b1)
   ) u_tap_cdc (
     .src_clk       (tck),
     .src_rst_n     (tap_reset_n),
@@ -225,10 +244,12 @@
   logic                  read_half;
   logic [9:0]            read_word;
 
-  logic                  drop_toggle;
-  logic                  abort_toggle;
-  logic                  late_toggle;
-  logic                  lost_toggle;
+  logic [1:0]            drop_toggle;
+  logic [1:0]            abort_toggle;
+  logic [1:0]            late_toggle;
+  logic [1:0]            lost_toggle;
+  logic [1:0]            report_toggle;
+  logic [1:0]            detect_toggle;
   logic                  framing_error;
   logic                  framing_clear;
 
@@ -314,6 +335,8 @@
     .abort_toggle  (abort_toggle),
     .late_toggle   (late_toggle),
     .lost_toggle   (lost_toggle),
+    .report_toggle (report_toggle),
+    .detect_toggle (detect_toggle),
     .mbist_active  (mbist_active),
     .mbist_busy    (mbist_busy),
     .mbist_done    (mbist_done),
@@ -387,8 +410,10 @@
     .read_half           (read_half),
     .read_word           (read_word),
     .sample_dout         (sample_dout),
-    .drop_toggle         (drop_toggle),
-    .abort_toggle        (abort_toggle),
+    .drop_toggle         (drop_toggle[0]),
+    .drop_toggle_high    (drop_toggle[1]),
+    .abort_toggle        (abort_toggle[0]),
+    .abort_toggle_high   (abort_toggle[1]),
     .framing_error       (framing_error),
     .framing_clear       (framing_clear),
     .mbist_active        (mbist_active),
@@ -432,7 +457,8 @@
     .pass_late         (pass_late),
     .pass_end_toggle   (pass_end_toggle),
     .pass_result_toggle(pass_result_toggle),
-    .late_toggle       (late_toggle)
+    .late_toggle       (late_toggle[0]),
+    .late_toggle_high  (late_toggle[1])
   );
 
   // Engines, each with a gate for its front end and one for its FHT
@@ -527,7 +553,12 @@
     .rpt_data          (rpt_data),
     .rpt_valid         (rpt_valid),
     .rpt_ready         (rpt_ready),
-    .lost_toggle       (lost_toggle)
+    .lost_toggle       (lost_toggle[0]),
+    .lost_toggle_high  (lost_toggle[1]),
+    .report_toggle     (report_toggle[0]),
+    .report_toggle_high(report_toggle[1]),
+    .detect_toggle     (detect_toggle[0]),
+    .detect_toggle_high(detect_toggle[1])
   );
 
   // Memory BIST over all ten macros
diff -ruN a/rtl/bhd_apb.sv b/rtl/bhd_apb.sv
--- a/rtl/bhd_apb.sv
+++ b/rtl/bhd_apb.sv
@@ -5,6 +5,7 @@
 ) (
   input  logic        pclk,
   input  logic        rst_n,
+  input  logic        port_rst_n,
   input  logic [11:0] apb_paddr,
   input  logic        apb_psel,
   input  logic        apb_penable,
@@ -22,7 +23,7 @@
   input  logic [32:0] cdc_response
 );
 
-  localparam logic [31:0] ID_VALUE = 32'h4248_4401;
+  localparam logic [31:0] ID_VALUE = 32'h4248_4402;
   localparam logic [31:0] CONFIG_VALUE = 32'(ENGINES);
 
   logic        access_q;
@@ -53,18 +54,11 @@
       started_q <= 1'b0;
       local_q <= 1'b0;
       config_q <= 1'b0;
-      pready_q <= 1'b0;
-      pslverr_q <= 1'b0;
     end else begin
-      pready_q <= 1'b0;
-      pslverr_q <= 1'b0;
       if (idle && apb_psel) begin
         local_q <= local_access;
         config_q <= apb_paddr[2];
-        if (local_access) begin
-          pready_q <= 1'b1;
-          pslverr_q <= apb_pwrite;
-        end else begin
+        if (!local_access) begin
           access_q <= 1'b1;
         end
       end else if (cdc_start) begin
@@ -72,6 +66,26 @@
       end else if (started_q && cdc_done) begin
         access_q <= 1'b0;
         started_q <= 1'b0;
+      end
+    end
+  end
+
+  // End the access on the ports
+  // These flip-flops take presetn at once, so apb_pready is low as soon as
+  // presetn is; the rest of the slave follows at the next edge.
+  always_ff @(posedge pclk or negedge port_rst_n) begin
+    if (!port_rst_n) begin
+      pready_q <= 1'b0;
+      pslverr_q <= 1'b0;
+    end else begin
+      pready_q <= 1'b0;
+      pslverr_q <= 1'b0;
+      if (idle && apb_psel) begin
+        if (local_access) begin
+          pready_q <= 1'b1;
+          pslverr_q <= apb_pwrite;
+        end
+      end else if (started_q && cdc_done) begin
         pready_q <= 1'b1;
         pslverr_q <= response_error;
       end
diff -ruN a/rtl/bhd_capture.sv b/rtl/bhd_capture.sv
--- a/rtl/bhd_capture.sv
+++ b/rtl/bhd_capture.sv
@@ -35,7 +35,9 @@
   output logic [127:0] sample_dout,
 
   output logic         drop_toggle,
+  output logic         drop_toggle_high,
   output logic         abort_toggle,
+  output logic         abort_toggle_high,
   output logic         framing_error,
   input  logic         framing_clear,
 
@@ -162,7 +164,9 @@
   logic [7:0]  half_dwell_q [2];
   logic [11:0] half_threshold_q [2];
   logic        drop_toggle_q;
+  logic        drop_toggle_high_q;
   logic        abort_toggle_q;
+  logic        abort_toggle_high_q;
 
   logic        entry_next;
   logic        entry_zero;
@@ -287,7 +291,9 @@
       half_threshold_q[0] <= '0;
       half_threshold_q[1] <= '0;
       drop_toggle_q <= 1'b0;
+      drop_toggle_high_q <= 1'b0;
       abort_toggle_q <= 1'b0;
+      abort_toggle_high_q <= 1'b0;
     end else begin
       if (window_done) begin
         full_toggle_q[fill_half_q] <= ~full_toggle_q[fill_half_q];
@@ -295,11 +301,16 @@
         half_dwell_q[fill_half_q] <= window_dwell_q;
         half_threshold_q[fill_half_q] <= window_threshold_q;
       end
+
+      // Count events modulo 4
+      // The register unit's gated clock can see two events at once.
       if (drop_event) begin
         drop_toggle_q <= ~drop_toggle_q;
+        drop_toggle_high_q <= drop_toggle_high_q ^ drop_toggle_q;
       end
       if (abort_event) begin
         abort_toggle_q <= ~abort_toggle_q;
+        abort_toggle_high_q <= abort_toggle_high_q ^ abort_toggle_q;
       end
     end
   end
@@ -309,7 +320,9 @@
   assign half_dwell = {half_dwell_q[1], half_dwell_q[0]};
   assign half_threshold = {half_threshold_q[1], half_threshold_q[0]};
   assign drop_toggle = drop_toggle_q;
+  assign drop_toggle_high = drop_toggle_high_q;
   assign abort_toggle = abort_toggle_q;
+  assign abort_toggle_high = abort_toggle_high_q;
 
   // Sample buffer, one clock gate for each half
   logic [1:0] half_enable_q;
diff -ruN a/rtl/bhd_cdc.sv b/rtl/bhd_cdc.sv
--- a/rtl/bhd_cdc.sv
+++ b/rtl/bhd_cdc.sv
@@ -2,7 +2,8 @@
 
 module bhd_cdc #(
   parameter int REQ_W = 43,
-  parameter int RSP_W = 33
+  parameter int RSP_W = 33,
+  parameter bit WITHDRAW = 1'b0
 ) (
   input  logic             src_clk,
   input  logic             src_rst_n,
@@ -28,6 +29,7 @@
 
   // Source link
   logic             req_q;
+  logic             sent_q;
   logic             release_q;
   logic [REQ_W-1:0] request_q;
   logic             ack_sync;
@@ -54,7 +56,7 @@
   );
 
   assign link_start = src_start & ~core_down;
-  assign link_done = req_q & ack_sync;
+  assign link_done = sent_q & ack_sync;
 
   // Track the waiting access, or refuse it while the core is in reset
   always_ff @(posedge src_clk or negedge src_rst_n) begin
@@ -71,27 +73,65 @@
     end
   end
 
+  // Choose the resets of the source link
+  // The request crossing of the TAP withdraws its request line at once on
+  // trst_n or the core reset, whether tck runs or not, so that a request that
+  // waits behind a stopped tck is lost with the reset and not served again
+  // after it. The tck side keeps its own copy of the line (sent_q) and sees
+  // the core reset only through core_down, so no tck flip-flop samples a
+  // reset edge. The request word there takes trst_n alone: a reset that
+  // catches the edge that loads it holds the line low. The APB crossing
+  // resets its whole link with the core reset as pclk sees it.
+  logic line_reset_n;
+  logic link_reset_n;
+
+  assign line_reset_n = WITHDRAW ? src_rst_n & src_core_rst_n : src_core_rst_n;
+  assign link_reset_n = WITHDRAW ? src_rst_n : src_core_rst_n;
+
   // Run the source half of the handshake
-  // The link is reset by the core reset alone. A source reset leaves a request
-  // with the core until it is answered, and src_busy holds off the next start,
-  // so that a stale acknowledge is never taken for a new request.
-  always_ff @(posedge src_clk or negedge src_core_rst_n) begin
-    if (!src_core_rst_n) begin
+  // A source reset of the APB crossing leaves a request with the core until
+  // it is answered, and src_busy holds off the next start, so that a stale
+  // acknowledge is never taken for a new request.
+  always_ff @(posedge src_clk or negedge line_reset_n) begin
+    if (!line_reset_n) begin
       req_q <= 1'b0;
-      release_q <= 1'b0;
     end else if (link_start) begin
       req_q <= 1'b1;
     end else if (link_done) begin
       req_q <= 1'b0;
+    end
+  end
+
+  always_ff @(posedge src_clk or negedge link_reset_n) begin
+    if (!link_reset_n) begin
+      release_q <= 1'b0;
+    end else if (link_done) begin
       release_q <= 1'b1;
     end else if (release_q && !ack_sync) begin
       release_q <= 1'b0;
     end
   end
 
+  // Keep the tck side's copy of the line, which ends with core_down
+  if (WITHDRAW) begin : withdraw
+    always_ff @(posedge src_clk or negedge link_reset_n) begin
+      if (!link_reset_n) begin
+        sent_q <= 1'b0;
+      end else if (core_down) begin
+        sent_q <= 1'b0;
+      end else if (link_start) begin
+        sent_q <= 1'b1;
+      end else if (link_done) begin
+        sent_q <= 1'b0;
+      end
+    end
+  end else begin : shared
+    assign sent_q = req_q;
+  end
+
   // Hold the request word until the next start
-  always_ff @(posedge src_clk or negedge src_core_rst_n) begin
-    if (!src_core_rst_n) begin
+  always_ff @(posedge src_clk or negedge link_reset_n) begin
+    if (!link_reset_n) begin
       request_q <= '0;
     end else if (link_start) begin
       request_q <= src_request;
@@ -100,7 +140,7 @@
 
   bhd_sync #(.WIDTH(1)) u_ack_sync (
     .clk  (src_clk),
-    .rst_n(src_core_rst_n),
+    .rst_n(link_reset_n),
     .d    (ack_q),
     .q    (ack_sync)
   );
@@ -109,7 +149,7 @@
   assign src_done = refused_q | (waiting_q & (link_done | core_down));
   assign src_error = refused_q | core_down;
   assign src_response = response_q;
-  assign src_busy = waiting_q | refused_q | req_q | release_q;
+  assign src_busy = waiting_q | refused_q | sent_q | release_q;
 
   bhd_sync #(.WIDTH(1)) u_req_sync (
     .clk  (dst_clk),
@@ -148,10 +188,10 @@
   end
 
   // Hold the response until the next request is answered
-  always_ff @(posedge dst_clk or negedge dst_rst_n) begin
-    if (!dst_rst_n) begin
-      response_q <= '0;
-    end else if (serving_q && dst_done) begin
+  // The core reset leaves it alone, because the source side may be taking
+  // it on the very edge at which the reset arrives.
+  always_ff @(posedge dst_clk) begin
+    if (serving_q && dst_done) begin
       response_q <= dst_response;
     end
   end
diff -ruN a/rtl/bhd_metric.sv b/rtl/bhd_metric.sv
--- a/rtl/bhd_metric.sv
+++ b/rtl/bhd_metric.sv
@@ -595,7 +595,8 @@
     end
   end
 
-  assign scan_busy = scan_pipeline_busy | threshold_busy;
+  // Hold search_busy through the last read-modify-writes ahead of the scan
+  assign scan_busy = rmw_busy | scan_pipeline_busy | threshold_busy;
   assign report_soon = threshold_busy;
   assign report_valid = report_valid_q;
   assign report_detect = report_detect_q;
diff -ruN a/rtl/bhd_regs.sv b/rtl/bhd_regs.sv
--- a/rtl/bhd_regs.sv
+++ b/rtl/bhd_regs.sv
@@ -33,10 +33,12 @@
   input  logic        framing_error,
   output logic        framing_clear,
   input  logic        search_busy,
-  input  logic        drop_toggle,
-  input  logic        abort_toggle,
-  input  logic        late_toggle,
-  input  logic        lost_toggle,
+  input  logic [1:0]  drop_toggle,
+  input  logic [1:0]  abort_toggle,
+  input  logic [1:0]  late_toggle,
+  input  logic [1:0]  lost_toggle,
+  input  logic [1:0]  report_toggle,
+  input  logic [1:0]  detect_toggle,
 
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
 
@@ -100,12 +104,28 @@
   logic [15:0] late_count_q;
   logic [15:0] lost_count_q;
   logic [15:0] abort_count_q;
+  logic [15:0] report_count_q;
+  logic [15:0] detect_count_q;
   logic        drop_seen_q;
+  logic        drop_seen_high_q;
   logic        abort_seen_q;
+  logic        abort_seen_high_q;
   logic        late_seen_q;
+  logic        late_seen_high_q;
   logic        lost_seen_q;
+  logic        lost_seen_high_q;
+  logic        report_seen_q;
+  logic        report_seen_high_q;
+  logic        detect_seen_q;
+  logic        detect_seen_high_q;
 
   logic        event_pending;
+  logic [1:0]  drop_new;
+  logic [1:0]  abort_new;
+  logic [1:0]  late_new;
+  logic [1:0]  lost_new;
+  logic [1:0]  report_new;
+  logic [1:0]  detect_new;
   logic        take_apb;
   logic        take_tap;
   logic        request_write;
@@ -125,9 +145,19 @@
   logic        clear_late;
   logic        clear_lost;
   logic        clear_abort;
+  logic        clear_reports;
+  logic        clear_detects;
 
-  assign event_pending = (drop_toggle != drop_seen_q) | (abort_toggle != abort_seen_q)
-                         | (late_toggle != late_seen_q) | (lost_toggle != lost_seen_q);
+  // Events since the last edge of reg_clk, from counts modulo 4
+  // The gate opens two edges after an event, so a second event in the next
+  // cycle must not cancel the first.
+  assign drop_new = drop_toggle - {drop_seen_high_q, drop_seen_q};
+  assign abort_new = abort_toggle - {abort_seen_high_q, abort_seen_q};
+  assign late_new = late_toggle - {late_seen_high_q, late_seen_q};
+  assign lost_new = lost_toggle - {lost_seen_high_q, lost_seen_q};
+  assign report_new = report_toggle - {report_seen_high_q, report_seen_q};
+  assign detect_new = detect_toggle - {detect_seen_high_q, detect_seen_q};
+  assign event_pending = (|drop_new) | (|abort_new) | (|late_new) | (|lost_new) | (|report_new) | (|detect_new);
   assign wake = apb_valid | tap_valid | apb_pending_q | tap_pending_q | busy_q | event_pending
                 | start_flight_q;
 
@@ -185,6 +215,12 @@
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
@@ -214,6 +250,8 @@
   assign clear_late = accept_write & (request_word == ADDRESS_LATE);
   assign clear_lost = accept_write & (request_word == ADDRESS_LOST);
   assign clear_abort = accept_write & (request_word == ADDRESS_ABORT);
+  assign clear_reports = accept_write & (request_word == ADDRESS_REPORTS);
+  assign clear_detects = accept_write & (request_word == ADDRESS_DETECTS);
 
   // Latch a request, decode it in the next cycle, and answer then or when the plan access ends
   always_ff @(posedge reg_clk or negedge rst_n) begin
@@ -306,36 +344,68 @@
     end
   end
 
-  // Count events from the other units, saturating
-  function automatic logic [15:0] count_next(logic [15:0] count, logic event_seen, logic clear);
+  // Count events from the other units
+  // Saturate from the count's own bits, so that the select does not wait for the carry
+  // The carry out of the two low bits enters each upper bit through a run of
+  // the count's own ones, because the events come from units across the block
+  // and synthesis rippled them through all sixteen bits of an adder.
+  function automatic logic [15:0] count_next(logic [15:0] count, logic [1:0] events, logic clear);
+    logic [2:0]  low_sum;
+    logic [13:0] ones;
+    logic [13:0] high;
+    logic        full;
+    low_sum = {1'b0, count[1:0]} + {1'b0, events};
+    ones[0] = count[2];
+    high[0] = count[2] ^ low_sum[2];
+    for (int bit_index = 1; bit_index < 14; bit_index++) begin
+      ones[bit_index] = ones[bit_index - 1] & count[bit_index + 2];
+      high[bit_index] = count[bit_index + 2] ^ (low_sum[2] & ones[bit_index - 1]);
+    end
+    full = ones[13] & low_sum[2];
     if (clear) begin
-      return {15'd0, event_seen};
-    end else if (event_seen & (count != COUNT_LIMIT)) begin
-      return count + 16'd1;
-    end else begin
+      return {14'd0, events};
+    end else if (events == 2'd0) begin
       return count;
+    end else if (full) begin
+      return COUNT_LIMIT;
+    end else begin
+      return {high, low_sum[1:0]};
     end
   endfunction
 
   always_ff @(posedge reg_clk or negedge rst_n) begin
     if (!rst_n) begin
       drop_seen_q <= 1'b0;
+      drop_seen_high_q <= 1'b0;
       abort_seen_q <= 1'b0;
+      abort_seen_high_q <= 1'b0;
       late_seen_q <= 1'b0;
+      late_seen_high_q <= 1'b0;
       lost_seen_q <= 1'b0;
+      lost_seen_high_q <= 1'b0;
+      report_seen_q <= 1'b0;
+      report_seen_high_q <= 1'b0;
+      detect_seen_q <= 1'b0;
+      detect_seen_high_q <= 1'b0;
       drop_count_q <= '0;
       late_count_q <= '0;
       lost_count_q <= '0;
       abort_count_q <= '0;
+      report_count_q <= '0;
+      detect_count_q <= '0;
     end else begin
-      drop_seen_q <= drop_toggle;
-      abort_seen_q <= abort_toggle;
-      late_seen_q <= late_toggle;
-      lost_seen_q <= lost_toggle;
-      drop_count_q <= count_next(drop_count_q, drop_toggle != drop_seen_q, clear_drop);
-      late_count_q <= count_next(late_count_q, late_toggle != late_seen_q, clear_late);
-      lost_count_q <= count_next(lost_count_q, lost_toggle != lost_seen_q, clear_lost);
-      abort_count_q <= count_next(abort_count_q, abort_toggle != abort_seen_q, clear_abort);
+      {drop_seen_high_q, drop_seen_q} <= drop_toggle;
+      {abort_seen_high_q, abort_seen_q} <= abort_toggle;
+      {late_seen_high_q, late_seen_q} <= late_toggle;
+      {lost_seen_high_q, lost_seen_q} <= lost_toggle;
+      {report_seen_high_q, report_seen_q} <= report_toggle;
+      {detect_seen_high_q, detect_seen_q} <= detect_toggle;
+      drop_count_q <= count_next(drop_count_q, drop_new, clear_drop);
+      late_count_q <= count_next(late_count_q, late_new, clear_late);
+      lost_count_q <= count_next(lost_count_q, lost_new, clear_lost);
+      abort_count_q <= count_next(abort_count_q, abort_new, clear_abort);
+      report_count_q <= count_next(report_count_q, report_new, clear_reports);
+      detect_count_q <= count_next(detect_count_q, detect_new, clear_detects);
     end
   end
 
diff -ruN a/rtl/bhd_report.sv b/rtl/bhd_report.sv
--- a/rtl/bhd_report.sv
+++ b/rtl/bhd_report.sv
@@ -20,7 +20,12 @@
   output logic        rpt_valid,
   input  logic        rpt_ready,
 
-  output logic        lost_toggle
+  output logic        lost_toggle,
+  output logic        lost_toggle_high,
+  output logic        report_toggle,
+  output logic        report_toggle_high,
+  output logic        detect_toggle,
+  output logic        detect_toggle_high
 );
 
   logic        report_enable_q;
@@ -29,13 +34,20 @@
   logic [63:0] data_q;
   logic [7:0]  sequence_q;
   logic        lost_toggle_q;
+  logic        lost_toggle_high_q;
+  logic        report_toggle_q;
+  logic        report_toggle_high_q;
+  logic        detect_toggle_q;
+  logic        detect_toggle_high_q;
 
   logic        load;
   logic        lost;
+  logic        taken;
 
   // Load a result into an empty stage, or into one that empties in this cycle
   assign load = report_valid & (~valid_q | rpt_ready);
   assign lost = report_valid & valid_q & ~rpt_ready;
+  assign taken = valid_q & rpt_ready;
 
   // Gate enable, on the ungated clock
   // The gate opens during reset, so that the flops behind it also see the reset on clock edges.
@@ -60,6 +72,11 @@
       data_q <= '0;
       sequence_q <= '0;
       lost_toggle_q <= 1'b0;
+      lost_toggle_high_q <= 1'b0;
+      report_toggle_q <= 1'b0;
+      report_toggle_high_q <= 1'b0;
+      detect_toggle_q <= 1'b0;
+      detect_toggle_high_q <= 1'b0;
     end else begin
       if (load) begin
         valid_q <= 1'b1;
@@ -73,8 +90,20 @@
       if (report_valid) begin
         sequence_q <= sequence_q + 8'd1;
       end
+
+      // Count events modulo 4
+      // The register unit's gated clock can see two events at once.
       if (lost) begin
         lost_toggle_q <= ~lost_toggle_q;
+        lost_toggle_high_q <= lost_toggle_high_q ^ lost_toggle_q;
+      end
+      if (taken) begin
+        report_toggle_q <= ~report_toggle_q;
+        report_toggle_high_q <= report_toggle_high_q ^ report_toggle_q;
+      end
+      if (taken & data_q[39]) begin
+        detect_toggle_q <= ~detect_toggle_q;
+        detect_toggle_high_q <= detect_toggle_high_q ^ detect_toggle_q;
       end
     end
   end
@@ -82,5 +111,10 @@
   assign rpt_valid = valid_q;
   assign rpt_data = data_q;
   assign lost_toggle = lost_toggle_q;
+  assign lost_toggle_high = lost_toggle_high_q;
+  assign report_toggle = report_toggle_q;
+  assign report_toggle_high = report_toggle_high_q;
+  assign detect_toggle = detect_toggle_q;
+  assign detect_toggle_high = detect_toggle_high_q;
 
 endmodule
diff -ruN a/rtl/bhd_reset_sync.sv b/rtl/bhd_reset_sync.sv
--- a/rtl/bhd_reset_sync.sv
+++ b/rtl/bhd_reset_sync.sv
@@ -1,6 +1,8 @@
 // Reset synchronizer
 
-module bhd_reset_sync (
+module bhd_reset_sync #(
+  parameter bit IN_STEP = 1'b0
+) (
   input  logic clk,
   input  logic rst_n_in,
   input  logic test_mode,
@@ -9,14 +11,22 @@
 
   logic stage1_q;
   logic stage2_q;
+  logic stage_reset_n;
+  logic stage1_next;
 
   // Assert at once, release after two edges
-  always_ff @(posedge clk or negedge rst_n_in) begin
-    if (!rst_n_in) begin
+  // With IN_STEP the reset is sampled as data and asserts at the second edge
+  // too, so that the flip-flops that feed or sample a request crossing change
+  // only just after their own clock edge.
+  assign stage_reset_n = IN_STEP ? 1'b1 : rst_n_in;
+  assign stage1_next = IN_STEP ? rst_n_in : 1'b1;
+
+  always_ff @(posedge clk or negedge stage_reset_n) begin
+    if (!stage_reset_n) begin
       stage1_q <= 1'b0;
       stage2_q <= 1'b0;
     end else begin
-      stage1_q <= 1'b1;
+      stage1_q <= stage1_next;
       stage2_q <= stage1_q;
     end
   end
diff -ruN a/rtl/bhd_search.sv b/rtl/bhd_search.sv
--- a/rtl/bhd_search.sv
+++ b/rtl/bhd_search.sv
@@ -36,7 +36,8 @@
   output logic                 pass_end_toggle,
   input  logic                 pass_result_toggle,
 
-  output logic                 late_toggle
+  output logic                 late_toggle,
+  output logic                 late_toggle_high
 );
 
   localparam int PASSES = 8 / ENGINES;
@@ -96,6 +97,7 @@
   logic [11:0] pass_threshold_q;
   logic        pass_late_q;
   logic        late_toggle_q;
+  logic        late_toggle_high_q;
 
   logic [1:0]  waiting;
   logic        pick_half;
@@ -199,6 +201,7 @@
       age_q[0] <= '0;
       age_q[1] <= '0;
       late_toggle_q <= 1'b0;
+      late_toggle_high_q <= 1'b0;
     end else if (mbist_active) begin
       taken_toggle_q <= full_toggle;
       freed_toggle_q <= full_toggle;
@@ -210,6 +213,7 @@
       end
       if (start_now & start_late) begin
         late_toggle_q <= ~late_toggle_q;
+        late_toggle_high_q <= late_toggle_high_q ^ late_toggle_q;
       end
       if (freeing_q) begin
         freed_toggle_q[freeing_half_q] <= ~freed_toggle_q[freeing_half_q];
@@ -336,6 +340,7 @@
   assign pass_threshold = pass_threshold_q;
   assign pass_late = pass_late_q;
   assign late_toggle = late_toggle_q;
+  assign late_toggle_high = late_toggle_high_q;
 
   for (genvar e = 0; e < ENGINES; e++) begin : g_bin
     assign in_bin[3 * e +: 3] = in_bin_q[e];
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

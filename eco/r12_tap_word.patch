diff -ruN a/rtl/bhd_cdc.sv b/rtl/bhd_cdc.sv
--- a/rtl/bhd_cdc.sv
+++ b/rtl/bhd_cdc.sv
@@ -79,9 +79,8 @@
   // waits behind a stopped tck is lost with the reset and not served again
   // after it. The tck side keeps its own copy of the line (sent_q) and sees
   // the core reset only through core_down, so no tck flip-flop samples a
-  // reset edge. The request word there takes trst_n alone: a reset that
-  // catches the edge that loads it holds the line low. The APB crossing
-  // resets its whole link with the core reset as pclk sees it.
+  // reset edge. The APB crossing resets its whole link with the core reset
+  // as pclk sees it.
   logic line_reset_n;
   logic link_reset_n;
 
@@ -130,8 +129,13 @@
   end
 
   // Hold the request word until the next start
-  always_ff @(posedge src_clk or negedge link_reset_n) begin
-    if (!link_reset_n) begin
+  // Only the core reset clears the word, because the core takes it some
+  // cycles after it has seen the line, and a source reset in between would
+  // change it under the core's capturing edge. A source reset withdraws the
+  // line instead. The core reset as pclk sees it clears the word at least two
+  // core_clk edges before the core can take it, or while the core is in reset.
+  always_ff @(posedge src_clk or negedge src_core_rst_n) begin
+    if (!src_core_rst_n) begin
       request_q <= '0;
     end else if (link_start) begin
       request_q <= src_request;
diff -ruN a/rtl/bhd_tap.sv b/rtl/bhd_tap.sv
--- a/rtl/bhd_tap.sv
+++ b/rtl/bhd_tap.sv
@@ -176,8 +176,11 @@
                       || (entering_update_dr && (ir_q == MBIST_STATUS || ir_q == MBIST_CTRL));
 
   // Send a start ahead of a status read
-  // While MBIST_CTRL or MBIST_STATUS is selected the snapshot is refreshed
-  // back to back, so that a capture is never more than one round trip old.
+  // While MBIST_CTRL or MBIST_STATUS is selected a status request is always
+  // in flight or waiting. A start waits for the request in flight and takes a
+  // round trip of its own, and only the status request after it loads the
+  // snapshot, so the first snapshot that shows a start can come up to three
+  // round trips after its Update-DR.
   assign status_selected = ir_q == MBIST_STATUS || ir_q == MBIST_CTRL;
   assign start_wanted = start_event | start_pending_q;
   assign status_wanted = status_event | status_pending_q | status_selected;

diff -ruN a/design.json b/design.json
--- a/design.json
+++ b/design.json
@@ -78,9 +78,9 @@
       "+test=tap_reset",
       "+test=spacing",
       "+test=plan",
-      "+test=mbist",
+      "+test=mbist +mbist_fail=0f0",
       "+test=registers",
-      "+test=tap",
+      "+test=tap +mbist_fail=0f0",
       "+test=report_stall"
     ]
   },
diff -ruN a/tb/bhd_regs_tb.sv b/tb/bhd_regs_tb.sv
--- /dev/null
+++ b/tb/bhd_regs_tb.sv
@@ -0,0 +1,305 @@
+// Register unit counter testbench
+`timescale 1ns/1ps
+
+module bhd_regs_tb;
+
+  // word addresses
+  localparam logic [9:0] WORD_DROP = 10'h005;
+  localparam logic [9:0] WORD_LATE = 10'h006;
+  localparam logic [9:0] WORD_LOST = 10'h007;
+  localparam logic [9:0] WORD_ABORT = 10'h008;
+  localparam logic [9:0] WORD_REPORTS = 10'h009;
+  localparam logic [9:0] WORD_DETECTS = 10'h00A;
+  localparam logic [9:0] WORD_UNMAPPED = 10'h00B;
+
+  localparam int COUNTERS = 6;
+  localparam int LIMIT = 16'hFFFF;
+  localparam int DONE_TIMEOUT = 50;
+
+  logic clk = 1'b0;
+  logic rst_n = 1'b0;
+  logic gate_open = 1'b0;
+  logic reg_clk;
+
+  logic        apb_valid = 1'b0;
+  logic [42:0] apb_request = '0;
+  logic        apb_done;
+  logic [32:0] apb_response;
+  logic        tap_done;
+  logic [32:0] tap_response;
+  logic        wake;
+  logic [3:0]  qshift;
+  logic        commit_set;
+  logic        access_request;
+  logic        access_write;
+  logic [7:0]  access_index;
+  logic [31:0] access_wdata;
+  logic        framing_clear;
+  logic        mbist_start;
+  logic        mbist_active = 1'b0;
+  logic [5:0]  toggles = '0;
+
+  bhd_regs #(
+    .ENGINES(2)
+  ) dut (
+    .clk           (clk),
+    .reg_clk       (reg_clk),
+    .rst_n         (rst_n),
+    .apb_valid     (apb_valid),
+    .apb_request   (apb_request),
+    .apb_done      (apb_done),
+    .apb_response  (apb_response),
+    .tap_valid     (1'b0),
+    .tap_request   (43'd0),
+    .tap_done      (tap_done),
+    .tap_response  (tap_response),
+    .wake          (wake),
+    .qshift        (qshift),
+    .plan_valid    (1'b0),
+    .commit_pending(1'b0),
+    .swap_pulse    (1'b0),
+    .commit_set    (commit_set),
+    .access_request(access_request),
+    .access_write  (access_write),
+    .access_index  (access_index),
+    .access_wdata  (access_wdata),
+    .access_done   (1'b0),
+    .access_rdata  (32'd0),
+    .framing_error (1'b0),
+    .framing_clear (framing_clear),
+    .search_busy   (1'b0),
+    .drop_toggle   (toggles[0]),
+    .late_toggle   (toggles[1]),
+    .lost_toggle   (toggles[2]),
+    .abort_toggle  (toggles[3]),
+    .report_toggle (toggles[4]),
+    .detect_toggle (toggles[5]),
+    .mbist_active  (mbist_active),
+    .mbist_busy    (mbist_active),
+    .mbist_done    (10'd0),
+    .mbist_fail    (10'd0),
+    .mbist_start   (mbist_start)
+  );
+
+  // Gate reg_clk with wake as the block's latch-based clock gate does, so that a missing wake
+  // loses events here too
+  always @(clk or wake) begin
+    if (!clk) gate_open = wake;
+  end
+  assign reg_clk = clk & gate_open;
+
+  always #5.0 clk = ~clk;
+
+  // Count rising edges
+  int edges = 0;
+  always @(posedge clk) edges = edges + 1;
+
+  int errors = 0;
+
+  function automatic void fail(string message);
+    $display("ERROR at %0.1f ns (edge %0d): %s", $realtime, edges, message);
+    errors++;
+  endfunction
+
+  function automatic logic [9:0] counter_word(int index);
+    case (index)
+      0: return WORD_DROP;
+      1: return WORD_LATE;
+      2: return WORD_LOST;
+      3: return WORD_ABORT;
+      4: return WORD_REPORTS;
+      default: return WORD_DETECTS;
+    endcase
+  endfunction
+
+  function automatic string counter_name(int index);
+    case (index)
+      0: return "DROP";
+      1: return "LATE";
+      2: return "LOST";
+      3: return "ABORT";
+      4: return "REPORTS";
+      default: return "DETECTS";
+    endcase
+  endfunction
+
+  // Post a request as the crossing does: the word is held and apb_valid pulses for one cycle.
+  // Returns the edge that raised apb_done.
+  int done_edge;
+
+  task automatic access(input bit write, input logic [9:0] word, input logic [31:0] data, output bit error,
+                        output logic [31:0] read_data);
+    int waited = 0;
+    @(negedge clk);
+    apb_request = {write, word, data};
+    apb_valid = 1'b1;
+    @(negedge clk);
+    apb_valid = 1'b0;
+    while (apb_done !== 1'b1 && waited < DONE_TIMEOUT) begin
+      @(posedge clk);
+      #1;
+      waited++;
+    end
+    done_edge = edges;
+    if (apb_done !== 1'b1) fail($sformatf("no answer to the access of word %03h", word));
+    error = apb_response[32];
+    read_data = apb_response[31:0];
+    @(negedge clk);
+  endtask
+
+  task automatic expect_read(logic [9:0] word, int value, string what);
+    bit error;
+    logic [31:0] data;
+    access(1'b0, word, 32'd0, error, data);
+    if (error || data !== 32'(value))
+      fail($sformatf("%s: word %03h read %08h error %0d, expected %08h", what, word, data, error, value));
+  endtask
+
+  task automatic expect_count(int index, int value, string what);
+    expect_read(counter_word(index), value, {what, " ", counter_name(index)});
+  endtask
+
+  task automatic clear(int index, logic [31:0] data);
+    bit error;
+    logic [31:0] unused;
+    access(1'b1, counter_word(index), data, error, unused);
+    if (error) fail($sformatf("clearing %s gave an error", counter_name(index)));
+  endtask
+
+  // Flip the toggles in mask at a falling edge, which gives one event each at the next rising edge
+  task automatic events(logic [5:0] mask, int count);
+    repeat (count) begin
+      @(negedge clk);
+      toggles = toggles ^ mask;
+    end
+  endtask
+
+  // Count three events, then clear the counter with one more event offset edges after the clearing edge
+  int clear_latency = 0;
+
+  task automatic clear_with_event(int index, int offset, output int value);
+    bit error;
+    logic [31:0] data;
+    int start;
+    int event_edge;
+    events(6'b1 << index, 3);
+    @(negedge clk);
+    start = edges;
+    fork
+      access(1'b1, counter_word(index), 32'hA5A5_A5A5, error, data);
+      begin
+        @(negedge clk);
+        while (edges < start + clear_latency + offset - 1) @(negedge clk);
+        toggles[index] = ~toggles[index];
+        event_edge = edges + 1;
+      end
+    join
+    if (done_edge != start + clear_latency) fail("bench: the clear did not answer at the calibrated edge");
+    if (event_edge != done_edge + offset) fail($sformatf("bench: the event came %0d edges after the clearing edge",
+                                                          event_edge - done_edge));
+    access(1'b0, counter_word(index), 32'd0, error, data);
+    value = int'(data);
+  endtask
+
+  initial begin
+    bit error;
+    logic [31:0] data;
+    int value;
+    int pattern [COUNTERS];
+
+    $display("register unit counters: reset");
+    #23.0;
+    rst_n = 1'b1;
+    for (int i = 0; i < COUNTERS; i++) expect_count(i, 0, "after reset");
+
+    $display("register unit counters: map");
+    access(1'b0, WORD_UNMAPPED, 32'd0, error, data);
+    if (!error || data !== 32'd0) fail($sformatf("word 00B read %08h error %0d, expected an error", data, error));
+    access(1'b1, WORD_UNMAPPED, 32'hFFFF_FFFF, error, data);
+    if (!error) fail("a write to word 00B gave no error");
+    for (int i = 0; i < COUNTERS; i++) expect_count(i, 0, "after the unmapped accesses");
+
+    $display("register unit counters: counting");
+    events(6'b01_0000, 5);
+    events(6'b11_0000, 3);
+    events(6'b10_0000, 1);
+    events(6'b11_1111, 2);
+    expect_count(4, 10, "after single and back-to-back events");
+    expect_count(5, 6, "after single and back-to-back events");
+    for (int i = 0; i < 4; i++) expect_count(i, 2, "after two events");
+
+    $display("register unit counters: each clear acts on its own counter");
+    for (int i = 0; i < 4; i++) clear(i, 32'h0);
+    expect_count(4, 10, "after clearing the other counters");
+    expect_count(5, 6, "after clearing the other counters");
+    clear(4, 32'hFFFF_FFFF);
+    expect_count(4, 0, "after its clear");
+    expect_count(5, 6, "after clearing REPORTS");
+    clear(5, 32'h0000_0001);
+    expect_count(5, 0, "after its clear");
+
+    // The clearing edge is the one that raises apb_done
+    $display("register unit counters: event against the clearing edge");
+    access(1'b1, WORD_REPORTS, 32'd0, error, data);
+    @(negedge clk);
+    value = edges;
+    access(1'b1, WORD_REPORTS, 32'd0, error, data);
+    clear_latency = done_edge - value;
+    $display("register unit counters: a write clears on edge %0d after its request", clear_latency);
+    for (int offset = -2; offset <= 2; offset++) begin
+      for (int i = 0; i < COUNTERS; i++) begin
+        clear_with_event(i, offset, value);
+        if (value != (offset >= 0 ? 1 : 0))
+          fail($sformatf("%s read %0d after a clear with its event %0d edges after the clearing edge, expected %0d",
+                         counter_name(i), value, offset, offset >= 0 ? 1 : 0));
+        clear(i, 32'h0);
+      end
+    end
+
+    $display("register unit counters: counting through MBIST");
+    mbist_active = 1'b1;
+    events(6'b11_0000, 4);
+    expect_count(4, 4, "during MBIST");
+    expect_count(5, 4, "during MBIST");
+    clear(5, 32'h0);
+    expect_count(5, 0, "cleared during MBIST");
+    mbist_active = 1'b0;
+
+    $display("register unit counters: saturation");
+    clear(4, 32'h0);
+    clear(5, 32'h0);
+    events(6'b11_0000, LIMIT - 1);
+    expect_count(4, LIMIT - 1, "one event short of the limit");
+    expect_count(5, LIMIT - 1, "one event short of the limit");
+    events(6'b11_0000, 1);
+    expect_count(4, LIMIT, "at the limit");
+    events(6'b11_0000, 3);
+    expect_count(4, LIMIT, "three events past the limit");
+    expect_count(5, LIMIT, "three events past the limit");
+    clear(5, 32'hFFFF_FFFF);
+    expect_count(5, 0, "cleared at the limit");
+    expect_count(4, LIMIT, "with DETECTS cleared at the limit");
+    clear_with_event(4, 0, value);
+    if (value != 1) fail($sformatf("REPORTS read %0d after a clear at the limit with an event in its cycle", value));
+
+    // The units that own the toggles are reset with the register unit
+    $display("register unit counters: core reset");
+    events(6'b11_1111, 7);
+    #2.0;
+    rst_n = 1'b0;
+    toggles = '0;
+    #13.0;
+    rst_n = 1'b1;
+    for (int i = 0; i < COUNTERS; i++) expect_count(i, 0, "after the core reset");
+    events(6'b11_0000, 1);
+    expect_count(4, 1, "after an event that follows the reset");
+
+    if (errors != 0) begin
+      $fatal(1, "BENCH FAIL with %0d errors", errors);
+    end else begin
+      $display("BENCH PASS");
+      $finish;
+    end
+  end
+
+endmodule
diff -ruN a/tb/bhd_tb.sv b/tb/bhd_tb.sv
--- a/tb/bhd_tb.sv
+++ b/tb/bhd_tb.sv
@@ -13,12 +13,14 @@
   localparam logic [11:0] ADDR_LATE         = 12'h018;
   localparam logic [11:0] ADDR_LOST         = 12'h01C;
   localparam logic [11:0] ADDR_ABORT        = 12'h020;
+  localparam logic [11:0] ADDR_REPORTS      = 12'h024;
+  localparam logic [11:0] ADDR_DETECTS      = 12'h028;
   localparam logic [11:0] ADDR_MBIST_CTRL   = 12'h030;
   localparam logic [11:0] ADDR_MBIST_STATUS = 12'h034;
   localparam logic [11:0] ADDR_PLAN         = 12'h400;
 
-  localparam logic [31:0] ID_VALUE     = 32'h4248_4401;
-  localparam logic [31:0] IDCODE_VALUE = {4'h1, 16'hB4D1, 11'd0, 1'b1};
+  localparam logic [31:0] ID_VALUE     = 32'h4248_4402;
+  localparam logic [31:0] IDCODE_VALUE = {4'h2, 16'hB4D1, 11'd0, 1'b1};
 
   // STATUS bits
   localparam int PLAN_VALID      = 0;
@@ -45,6 +47,7 @@
 
   // clocks and resets
   real core_period = 8.70;
+  real core_edge_time = 0.0;
   logic core_clk = 1'b0;
   logic pclk = 1'b0;
   logic tck = 1'b0;
@@ -117,6 +120,7 @@
     #1.3;
     forever begin
       core_clk = 1'b1;
+      core_edge_time = $realtime;
       #(core_period / 2.0);
       core_clk = 1'b0;
       #(core_period / 2.0);
@@ -199,6 +203,7 @@
     void'($value$plusargs("test=%s", test_name));
     void'($value$plusargs("max_errors=%d", max_errors));
     void'($value$plusargs("seed=%d", prng_state));
+    void'($value$plusargs("mbist_fail=%h", mbist_fail_expected));
     if (prng_state == 0) prng_state = 32'h1;
     note($sformatf("test %s, core_clk period %0.3f ns", test_name, core_period));
     if (!(test_name inside {"workload", "detect", "core_reset", "apb_reset", "tap_reset", "spacing", "plan",
diff -ruN a/tb/bhd_tb_agents.svh b/tb/bhd_tb_agents.svh
--- a/tb/bhd_tb_agents.svh
+++ b/tb/bhd_tb_agents.svh
@@ -48,6 +48,7 @@
   int next_tag = 0;
   int sequence_next = 0;
   int reports_taken = 0;
+  int detects_taken = 0;
   int lost_seen = 0;
   longint latency_max = 0;
   longint window_end_cycle [int];
@@ -194,6 +195,7 @@
   localparam int READY_PULSE = 3;
   int ready_mode = READY_RANDOM;
   longint ready_pulse_cycle = -1;
+  longint taken_cycle = -1;
 
   function automatic void check_report(logic [63:0] seen);
     expect_t entry;
@@ -266,6 +268,8 @@
       if (valid === 1'b1 && rpt_ready === 1'b1) begin
         if (expect_queue.size() != 0) void'(expect_queue.pop_front());
         reports_taken++;
+        if (data[39] === 1'b1) detects_taken++;
+        taken_cycle = cycle + 1;
       end
       previous_valid = (valid === 1'b1);
       previous_taken = (valid === 1'b1 && rpt_ready === 1'b1);
@@ -324,6 +328,15 @@
   bit apb_response_error;
   bit apb_response_aborted;
   real apb_last_end_time = 0.0;
+  int apb_served = 0;
+  int apb_next_delay = 0;
+  int apb_request_delay = 0;
+  longint apb_setup_cycle = 0;
+  longint apb_end_cycle = 0;
+  int apb_setup_reports = 0;
+  int apb_setup_detects = 0;
+  int apb_end_reports = 0;
+  int apb_end_detects = 0;
 
   initial begin : apb_reset_checks
     forever begin
@@ -341,13 +354,17 @@
       waited = 0;
       bus_address = apb_request_address;
       if (apb_random_low_bits) bus_address[1:0] = 2'(filler());
-      apb_response_aborted = 1'b0;
-      apb_response_error = 1'b0;
-      apb_response_data = '0;
 
       // setup and access phases; presetn abandons the access
       if (!apb_bus_held) @(negedge pclk);
+      repeat (apb_request_delay) @(negedge pclk);
       apb_bus_held = 1'b0;
+      apb_response_aborted = 1'b0;
+      apb_response_error = 1'b0;
+      apb_response_data = '0;
+      apb_setup_cycle = cycle;
+      apb_setup_reports = reports_taken;
+      apb_setup_detects = detects_taken;
       apb_psel <= 1'b1;
       apb_penable <= 1'b0;
       apb_pwrite <= apb_request_write;
@@ -375,6 +392,9 @@
         @(negedge pclk);
       end
       apb_last_end_time = $realtime + 0.5;
+      apb_end_cycle = cycle;
+      apb_end_reports = reports_taken;
+      apb_end_detects = detects_taken;
       if (!apb_back_to_back) begin
         @(negedge pclk);
         apb_psel <= 1'b0;
@@ -396,6 +416,7 @@
       end else if (apb_request_check_error) begin
         fail($sformatf("access to %03h was abandoned by presetn", apb_request_address));
       end
+      apb_served++;
       apb_request = 1'b0;
 
       // Go from the access phase straight to the next setup phase when the caller has posted
@@ -414,7 +435,10 @@
 
   task automatic apb_call(bit write, logic [11:0] address, logic [31:0] data, bit check_error, bit expect_error,
                           bit check_value, logic [31:0] value, logic [31:0] mask, string what);
-    wait (!apb_request);
+    int ticket;
+
+    // Check again after each wake, because two processes of a test can wait for the agent at once
+    while (apb_request) wait (!apb_request);
     apb_request_write = write;
     apb_request_address = address;
     apb_request_data = data;
@@ -424,8 +448,11 @@
     apb_request_value = value;
     apb_request_mask = mask;
     apb_request_what = what;
+    apb_request_delay = apb_next_delay;
+    apb_next_delay = 0;
+    ticket = apb_served;
     apb_request = 1'b1;
-    wait (!apb_request);
+    do @(apb_served); while (apb_served == ticket);
   endtask
 
   // One access with no checks; aborted when presetn falls while it waits
diff -ruN a/tb/bhd_tb_tests.svh b/tb/bhd_tb_tests.svh
--- a/tb/bhd_tb_tests.svh
+++ b/tb/bhd_tb_tests.svh
@@ -153,6 +153,11 @@
     commit_will_swap = 1'b0;
     qshift_now = 8;
     bist_window = 1'b0;
+    report_base_low = reports_taken;
+    report_base_high = reports_taken;
+    detect_base_low = detects_taken;
+    detect_base_high = detects_taken;
+    counter_cleared = 1'b0;
   endfunction
 
   function automatic void on_bist_start();
@@ -175,11 +180,153 @@
     bist_window = 1'b0;
   endtask
 
+  // ---------------------------------------------------------------- report counters
+
+  // REPORTS and DETECTS hold the reports taken since their last clear. The bench knows a clear
+  // only to within its access, so it keeps the range of handshake totals that the clear left.
+  int report_base_low = 0;
+  int report_base_high = 0;
+  int detect_base_low = 0;
+  int detect_base_high = 0;
+
+  function automatic int saturate(int count);
+    return count > 32'hFFFF ? 32'hFFFF : count;
+  endfunction
+
+  // Read one counter, check it against the handshakes seen before and during the access, and
+  // narrow the range of its last clear with the value read
+  task automatic expect_count(logic [11:0] address, string what, output int value);
+    logic [31:0] data;
+    bit detect = (address == ADDR_DETECTS);
+    int setup_total;
+    int end_total;
+    int base_low;
+    int base_high;
+    int low;
+    int high;
+
+    apb_read(address, data);
+    setup_total = detect ? apb_setup_detects : apb_setup_reports;
+    end_total = detect ? apb_end_detects : apb_end_reports;
+    base_low = detect ? detect_base_low : report_base_low;
+    base_high = detect ? detect_base_high : report_base_high;
+    low = saturate(setup_total - base_high);
+    high = saturate(end_total - base_low);
+    value = int'(data[15:0]);
+    if (data[31:16] !== 16'd0 || value < low || value > high) begin
+      fail($sformatf("%s %s read %08h, expected %0d%s", what, detect ? "DETECTS" : "REPORTS", data, low,
+                     high > low ? $sformatf(" to %0d", high) : ""));
+      return;
+    end
+    if (value == 32'hFFFF) return;
+    if (setup_total - value > base_low) base_low = setup_total - value;
+    if (end_total - value < base_high) base_high = end_total - value;
+    if (detect) begin
+      detect_base_low = base_low;
+      detect_base_high = base_high;
+    end else begin
+      report_base_low = base_low;
+      report_base_high = base_high;
+    end
+  endtask
+
+  // Read DETECTS first, so that a report taken between the reads cannot put it above REPORTS
+  bit counter_cleared = 1'b0;
+
+  task automatic expect_report_counters(string what);
+    int detects;
+    int reports;
+    expect_count(ADDR_DETECTS, what, detects);
+    expect_count(ADDR_REPORTS, what, reports);
+    if (!counter_cleared && detects > reports)
+      fail($sformatf("%s DETECTS read %0d before REPORTS read %0d", what, detects, reports));
+  endtask
+
+  // Clear one counter; the clear falls somewhere inside the access
+  task automatic clear_count(logic [11:0] address, logic [31:0] data);
+    apb_write(address, data);
+    counter_cleared = 1'b1;
+    if (address == ADDR_DETECTS) begin
+      detect_base_low = apb_setup_detects;
+      detect_base_high = apb_end_detects;
+    end else begin
+      report_base_low = apb_setup_reports;
+      report_base_high = apb_end_reports;
+    end
+  endtask
+
   task automatic expect_counters(int drop, int late, int lost, int abandoned, string what);
     apb_expect(ADDR_DROP, 32'(drop), 32'hFFFF_FFFF, {what, " DROP"});
     apb_expect(ADDR_LATE, 32'(late), 32'hFFFF_FFFF, {what, " LATE"});
     apb_expect(ADDR_LOST, 32'(lost), 32'hFFFF_FFFF, {what, " LOST"});
     apb_expect(ADDR_ABORT, 32'(abandoned), 32'hFFFF_FFFF, {what, " ABORT"});
+    expect_report_counters(what);
+  endtask
+
+  task automatic wait_report_waiting(int timeout_cycles);
+    int waited = 0;
+    while (rpt_valid !== 1'b1) begin
+      @(negedge core_clk);
+      waited++;
+      if (waited > timeout_cycles) begin
+        fail("no report is waiting");
+        return;
+      end
+    end
+  endtask
+
+  // Take the waiting report with a one-cycle rpt_ready pulse; returns in the cycle after the handshake
+  task automatic take_report();
+    wait_report_waiting(2 * latency_bound);
+    @(negedge core_clk);
+    #0.5;
+    ready_pulse_cycle = cycle + 1;
+    ready_mode = READY_PULSE;
+    wait_cycle(ready_pulse_cycle + 2);
+    ready_mode = READY_LOW;
+    if (taken_cycle != ready_pulse_cycle + 1) fail("the waiting report was not taken by the rpt_ready pulse");
+  endtask
+
+  // pclk falling edges fall at 87 phases of core_clk, 0.1 ns apart, and the pattern repeats every
+  // 1,740 ns. Accesses that start at one phase cross into the core alike, so a report can be
+  // placed at a chosen core cycle of the access.
+  localparam real ACCESS_PHASE = 4.0;
+  localparam real PCLK_PERIOD = 20.0;
+
+  // Take the waiting report offset core cycles after the setup phase of one counter access
+  // begins, that is, after the falling pclk edge that drives apb_psel high. At offset 0 or
+  // less the handshake comes before the setup phase.
+  int access_cycles = 0;
+
+  task automatic placed_access(bit write, logic [11:0] address, int offset, output int value);
+    real phase;
+    int tries = 0;
+    longint setup_cycle;
+
+    wait_report_waiting(2 * latency_bound);
+    do begin
+      @(negedge pclk);
+      phase = $realtime - core_edge_time;
+      tries++;
+    end while ((phase < ACCESS_PHASE - 0.05 || phase > ACCESS_PHASE + 0.05 || apb_request) && tries < 400);
+    if (tries >= 400) fail("bench: no idle pclk edge at the access phase");
+
+    // Claim the agent now and let it wait two more edges, so that a report can be placed
+    // before the setup phase
+    setup_cycle = cycle + longint'($floor((phase + 3 * PCLK_PERIOD) / core_period));
+    ready_pulse_cycle = setup_cycle + offset - 1;
+    ready_mode = READY_PULSE;
+    apb_next_delay = 2;
+    if (write) clear_count(address, prng());
+    else expect_count(address, $sformatf("with a report taken %0d cycles into the read", offset), value);
+    access_cycles = int'(apb_end_cycle - apb_setup_cycle);
+    wait_cycle(ready_pulse_cycle + 2);
+    ready_mode = READY_LOW;
+    if (apb_setup_cycle != setup_cycle)
+      fail($sformatf("bench: the setup phase began in core cycle %0d, not %0d", apb_setup_cycle, setup_cycle));
+    if (taken_cycle != setup_cycle + offset)
+      fail($sformatf("bench: the report was taken in core cycle %0d, not %0d", taken_cycle, setup_cycle + offset));
+    if (write) expect_count(address, $sformatf("after a clear with a report taken %0d cycles into it", offset), value);
   endtask
 
   // ---------------------------------------------------------------- workload
@@ -287,6 +434,65 @@
   localparam int SWEEP_DWELL = 200;
   localparam int PULSE_QSHIFT = 8;
 
+  // Clears of REPORTS with a report taken at offsets around the clearing cycle. The counter reads
+  // 0 if the report came before the clear and 1 if it came after or in the clearing cycle.
+  localparam int CLEAR_FIRST = 0;
+  localparam int CLEAR_TRIALS = 14;
+
+  bit clear_sweep_request = 1'b0;
+  int clear_sweep_reports;
+
+  initial begin : clear_sweep_agent
+    int boundary = -1000;
+    int detect_trials = 0;
+    int offset;
+    int value;
+    string row = "";
+
+    wait (clear_sweep_request);
+    note("PHASE counter clears with a report taken in and around the clearing cycle");
+    for (int i = 0; i < clear_sweep_reports; i++) begin
+      wait (rpt_valid === 1'b1);
+
+      // sweep the REPORTS clear
+      if (i < CLEAR_TRIALS) begin
+        offset = CLEAR_FIRST + i;
+        placed_access(1'b1, ADDR_REPORTS, offset, value);
+        note($sformatf("REPORTS reads %0d after its clear with a report taken %0d cycles into the write", value,
+                       offset));
+        row = {row, $sformatf("%0d", value)};
+        if (value == 1 && boundary == -1000) boundary = offset;
+        if (value == 0 && boundary != -1000)
+          fail($sformatf("REPORTS lost a report taken %0d cycles into its clear, after one at %0d was kept", offset,
+                         boundary));
+        if (i == CLEAR_TRIALS - 1) begin
+          note($sformatf("REPORTS after its clear, report at offsets %0d to %0d: %s, write ended at %0d", CLEAR_FIRST,
+                         offset, row, access_cycles));
+          if (boundary == -1000 || boundary == CLEAR_FIRST)
+            fail("the REPORTS clear sweep did not find the clearing cycle between its first and last offset");
+        end
+
+      // DETECTS either side of the same boundary, since one report enters both counters in one cycle
+      end else if (rpt_data[39] === 1'b1 && detect_trials < 2) begin
+        offset = boundary - 1 + detect_trials;
+        placed_access(1'b1, ADDR_DETECTS, offset, value);
+        note($sformatf("DETECTS reads %0d after its clear with a report taken %0d cycles into the write", value,
+                       offset));
+        if (value != detect_trials)
+          fail($sformatf("DETECTS read %0d after a report %0d cycles into its clear, where REPORTS read %0d", value,
+                         offset, detect_trials));
+        detect_trials++;
+
+      // read each counter in the setup phase right after a take
+      end else begin
+        placed_access(1'b0, rpt_data[39] === 1'b1 ? ADDR_DETECTS : ADDR_REPORTS, 0, value);
+      end
+    end
+    if (detect_trials != 2) fail("bench: too few reports with detect set for the DETECTS clears");
+    ready_mode = READY_RANDOM;
+    clear_sweep_request = 1'b0;
+  end
+
   task automatic test_detect();
     int count;
     int order [$];
@@ -342,6 +548,9 @@
       plan_shadow[SWEEP_DWELL + i] = plan_entry(1'b1, pass_cycles - WINDOW, boundary - 1 + i);
     apb_write(ADDR_CTRL, 32'(qshift[order[0]]));
     qshift_now = qshift[order[0]];
+    ready_mode = READY_LOW;
+    clear_sweep_reports = count + 3;
+    clear_sweep_request = 1'b1;
     bring_up();
     push_dwell(make_dwell(SHORT_DWELL, 2'b11));
     push_short_dwells_to(CASE_DWELL - 1);
@@ -387,6 +596,7 @@
     push_short_dwells_to(SWEEP_DWELL + 3);
     wait_stream_idle();
     wait_reports(2 * latency_bound);
+    wait (!clear_sweep_request);
     expect_counters(0, 0, 0, 0, "after the threshold sweep");
     $display("FIGURE engines %0d", engines);
   endtask
@@ -436,6 +646,9 @@
     wait_window_end(third.tag);
     core_cycles(pass_cycles / 2);
     if (rpt_valid !== 1'b1) fail("the first report is not waiting before the reset");
+    take_report();
+    expect_report_counters("with one report taken before the reset");
+    if (reports_taken != 1 || detects_taken != 1) fail("bench: the first report is not a detection");
 
     note("PHASE core reset in mid-search, mid-superframe and mid-access");
     fork
@@ -495,9 +708,16 @@
       if (access_end > fall_time + 130.0)
         fail($sformatf("access %0d did not end at once when the core reset asserted", i));
       release_core_reset();
-      apb_access(1'b0, ADDR_STATUS, 32'd0, data, error, aborted);
-      if (!error && data !== 32'h0000_0008)
-        fail($sformatf("STATUS read %08h in the first cycle after the core reset", data));
+      if (i % 3 == 2) begin
+        apb_access(1'b0, i % 2 ? ADDR_DETECTS : ADDR_REPORTS, 32'd0, data, error, aborted);
+        if (!error && data !== 32'd0)
+          fail($sformatf("%s read %08h in the first cycle after the core reset", i % 2 ? "DETECTS" : "REPORTS",
+                         data));
+      end else begin
+        apb_access(1'b0, ADDR_STATUS, 32'd0, data, error, aborted);
+        if (!error && data !== 32'h0000_0008)
+          fail($sformatf("STATUS read %08h in the first cycle after the core reset", data));
+      end
       core_cycles(10);
       apb_expect(ADDR_CTRL, 32'd8, 32'hFFFF_FFFF, "CTRL after a core reset");
     end
@@ -509,14 +729,42 @@
     for (int d = 1; d <= 3; d++) push_dwell(make_dwell(2600));
     plan_clear();
     plan_shadow[1] = plan_entry(1'b1, 100, 40);
+    plan_shadow[2] = plan_entry(1'b1, 100, 40);
     push_dwell_255_paused(4);
     commit_before_prefetch();
     expect_counters(0, 0, 0, 0, "after a superframe with no valid plan");
     item = make_dwell(SHORT_DWELL, 2'b11);
     push_dwell(item);
     push_dwell(make_dwell(2200, 2'b01, burst_slot(14, 3, 77, 20, 20)));
+    push_dwell(make_dwell(2200, 2'b01, burst_slot(3, 5, 1500, 20, 20), pass_cycles));
     push_short_dwells_to(4);
     check_swapped(item.tag);
+
+    note("PHASE counting after the core reset");
+    ready_mode = READY_LOW;
+    take_report();
+    expect_report_counters("with one report taken after the core reset");
+
+    // Raise rpt_ready for the next edge and assert the reset 1 ns before that edge
+    note("PHASE core reset in the cycle of a report handshake");
+    wait_report_waiting(2 * latency_bound);
+    @(negedge core_clk);
+    #0.5;
+    ready_mode = READY_HIGH;
+    @(negedge core_clk);
+    #(core_period / 2.0 - 1.0);
+    core_rst_n = 1'b0;
+    on_core_reset();
+    #0.5;
+    if (rpt_valid !== 1'b0) fail("rpt_valid did not fall with the core reset");
+    #300.0;
+    release_core_reset();
+    apb_access(1'b0, ADDR_REPORTS, 32'd0, data, error, aborted);
+    if (!error && data !== 32'd0) fail($sformatf("REPORTS read %08h in the first cycle after the core reset", data));
+    core_cycles(50);
+    if (rpt_valid !== 1'b0) fail("the report of the handshake cycle came back after the core reset");
+    expect_counters(0, 0, 0, 0, "after a core reset in a handshake cycle");
+    ready_mode = READY_RANDOM;
     wait_stream_idle();
   endtask
 
@@ -527,15 +775,19 @@
     logic [31:0] data;
     logic [31:0] ctrl_value = 32'd8;
     logic [31:0] written;
+    int kept;
     bit error;
     bit aborted;
 
     plan_clear();
     plan_shadow[1] = plan_entry(1'b1, 100, 40);
+    plan_shadow[2] = plan_entry(1'b1, 100, 40);
     bring_up();
+    ready_mode = READY_LOW;
     push_dwell(make_dwell(SHORT_DWELL, 2'b11));
     window = make_dwell(2200, 2'b01, burst_slot(27, 5, 1300, 20, 20));
     push_dwell(window);
+    push_dwell(make_dwell(2200, 2'b01, burst_slot(12, 2, 400, 20, 20), pass_cycles));
     push_short_dwells_to(10);
     wait_window_end(window.tag);
     core_cycles(300);
@@ -572,6 +824,47 @@
     end
     apb_write(ADDR_CTRL, 32'd8);
     expect_status_bit(PLAN_VALID, 1'b1, "plan_valid after presetn");
+
+    // The counters are core registers, so they count on while the APB side is in reset
+    note("PHASE report taken while presetn is low");
+    wait_report_waiting(2 * latency_bound);
+    expect_report_counters("before presetn");
+    @(posedge pclk);
+    #3.0;
+    presetn = 1'b0;
+    take_report();
+    @(posedge pclk);
+    #1.5;
+    presetn = 1'b1;
+    expect_report_counters("in the first pclk cycle after presetn");
+
+    // A clear abandoned by presetn may or may not have taken effect, so either value is right
+    note("PHASE presetn during a clearing write");
+    for (int i = 0; i < 2; i++) begin
+      fork
+        apb_access(1'b1, ADDR_REPORTS, 32'hFFFF_FFFF, data, error, aborted);
+        begin
+          #(45.0 + 80.0 * i);
+          presetn = 1'b0;
+          #(60.0);
+          @(posedge pclk);
+          #1.5;
+          presetn = 1'b1;
+        end
+      join
+      if (!aborted) fail("the clearing write was not abandoned by presetn");
+      kept = reports_taken - report_base_low;
+      apb_read(ADDR_REPORTS, data);
+      note($sformatf("REPORTS reads %0d after a clear abandoned by presetn %0d ns into it", data, 45 + 80 * i));
+      if (data !== 32'd0 && data !== 32'(kept))
+        fail($sformatf("REPORTS read %08h after an abandoned clear, expected 0 or %0d", data, kept));
+      else if (data === 32'd0) begin
+        report_base_low = reports_taken;
+        report_base_high = reports_taken;
+        counter_cleared = 1'b1;
+      end
+    end
+    ready_mode = READY_RANDOM;
     wait_stream_idle();
     wait_reports(2 * latency_bound);
     expect_counters(0, 0, 0, 0, "after presetn");
@@ -620,6 +913,7 @@
     plan_clear();
     plan_shadow[1] = plan_entry(1'b1, 100, 40);
     bring_up();
+    ready_mode = READY_LOW;
     push_dwell(make_dwell(SHORT_DWELL, 2'b11));
     window = make_dwell(2200, 2'b01, burst_slot(4, 2, 222, 20, 20));
     push_dwell(window);
@@ -651,8 +945,23 @@
     tap_idle(2, 1'b1);
     tap_idle(1);
     tap_expect_idcode("first shift after trst_n in Shift-IR");
+
+    // Hold tms high through the release, since the TAP leaves its reset two tck edges late
+    note("PHASE report taken while trst_n is low");
+    wait_report_waiting(2 * latency_bound);
+    trst_n = 1'b0;
+    tms = 1'b1;
+    take_report();
+    @(posedge tck);
+    #5.0;
+    trst_n = 1'b1;
+    expect_report_counters("in the first pclk cycle after trst_n");
+    tap_idle(1);
+    tap_expect_idcode("first shift after trst_n in Run-Test/Idle");
+    ready_mode = READY_RANDOM;
     wait_stream_idle();
     wait_reports(2 * latency_bound);
+    expect_counters(0, 0, 0, 0, "after trst_n");
   endtask
 
   // ---------------------------------------------------------------- spacing
@@ -899,6 +1208,17 @@
 
   // ---------------------------------------------------------------- MBIST
 
+  // Macros that the configuration's memory models make fail, in MBIST_STATUS order
+  logic [9:0] mbist_fail_expected = '0;
+
+  function automatic logic [31:0] mbist_status_after(bit start_ignored);
+    return {10'd0, start_ignored, 1'b0, mbist_fail_expected, 10'h3FF};
+  endfunction
+
+  function automatic logic [31:0] status_after_mbist(bit start_ignored);
+    return {23'd0, start_ignored, |mbist_fail_expected, 1'b1, 1'b0, 5'd0};
+  endfunction
+
   task automatic test_mbist();
     dwell_t first;
     dwell_t second;
@@ -940,10 +1260,10 @@
     if (s_axis_tready !== 1'b0) fail("s_axis_tready rose during MBIST");
     wait_bist_end(length);
     note($sformatf("MBIST ended after %0d cycles", length));
-    apb_expect(ADDR_MBIST_STATUS, 32'h0020_03FF, 32'hFFFF_FFFF, "MBIST_STATUS after MBIST");
-    apb_expect(ADDR_STATUS, 32'h0000_0140, 32'h0000_01E1, "STATUS after MBIST");
+    apb_expect(ADDR_MBIST_STATUS, mbist_status_after(1'b1), 32'hFFFF_FFFF, "MBIST_STATUS after MBIST");
+    apb_expect(ADDR_STATUS, status_after_mbist(1'b1), 32'h0000_01E1, "STATUS after MBIST");
     apb_write(ADDR_STATUS, 32'h0000_0100);
-    apb_expect(ADDR_MBIST_STATUS, 32'h0000_03FF, 32'hFFFF_FFFF, "MBIST_STATUS after clearing start_ignored");
+    apb_expect(ADDR_MBIST_STATUS, mbist_status_after(1'b0), 32'hFFFF_FFFF, "MBIST_STATUS after clearing start_ignored");
     expect_status_bit(START_IGNORED, 1'b0, "start_ignored after its write-one-to-clear");
     if (rpt_valid !== 1'b1) fail("the waiting report was withdrawn by MBIST");
     ready_mode = READY_RANDOM;
@@ -957,6 +1277,7 @@
 
     // The first search after an abort in mid-search must start again from pass 0
     note("PHASE first search after the abort");
+    ready_mode = READY_LOW;
     tap_logic_reset();
     tap_instruction(IR_MBIST_CTRL);
     plan_clear();
@@ -982,15 +1303,26 @@
       end
     join
     if (captured[0] !== 1'b0) fail("MBIST_CTRL captured bist_busy 1 before the start");
+
+    // The counters count on through MBIST, and their clears act as at any other time
+    note("PHASE report taken and DETECTS cleared during MBIST");
+    take_report();
+    expect_report_counters("with a report taken during MBIST");
+    clear_count(ADDR_DETECTS, 32'h0000_0000);
+    expect_report_counters("after clearing DETECTS during MBIST");
+    if (s_axis_tready !== 1'b0) fail("bench: MBIST ended before the counter accesses");
+    ready_mode = READY_RANDOM;
+
     wait_bist_end(length);
     note($sformatf("MBIST ended after %0d cycles", length));
     core_cycles(2000);
-    apb_expect(ADDR_STATUS, 32'h0000_0140, 32'h0000_01E1, "STATUS after the TAP and APB starts");
-    apb_expect(ADDR_MBIST_STATUS, 32'h0020_03FF, 32'hFFFF_FFFF, "MBIST_STATUS after the TAP and APB starts");
+    apb_expect(ADDR_STATUS, status_after_mbist(1'b1), 32'h0000_01E1, "STATUS after the TAP and APB starts");
+    apb_expect(ADDR_MBIST_STATUS, mbist_status_after(1'b1), 32'hFFFF_FFFF, "MBIST_STATUS after the TAP and APB starts");
     tap_instruction(IR_MBIST_STATUS);
     tap_data(22, 64'd0, captured);
-    if (captured[21:0] !== 22'h20_03FF)
-      fail($sformatf("MBIST_STATUS over the TAP read %06h, expected 2003ff", captured[21:0]));
+    if (captured[21:0] !== 22'(mbist_status_after(1'b1)))
+      fail($sformatf("MBIST_STATUS over the TAP read %06h, expected %06h", captured[21:0],
+                     22'(mbist_status_after(1'b1))));
     wait_stream_idle();
     expect_counters(0, 0, 0, 0, "after both MBIST runs");
   endtask
@@ -1022,11 +1354,13 @@
     apb_expect(ADDR_ID, ID_VALUE, 32'hFFFF_FFFF, "ID after a write");
     apb_expect(ADDR_CONFIG, 32'(engines), 32'hFFFF_FFFF, "CONFIG after a write");
     apb_expect(ADDR_MBIST_STATUS, 32'd0, 32'hFFFF_FFFF, "MBIST_STATUS after a write");
-    unmapped = '{12'h024, 12'h028, 12'h02C, 12'h038, 12'h03C, 12'h040, 12'h200, 12'h3FC, 12'h800, 12'hC00, 12'hFFC};
+    unmapped = '{12'h02C, 12'h02D, 12'h02F, 12'h038, 12'h03C, 12'h040, 12'h200, 12'h3FC, 12'h800, 12'hC00, 12'hFFC};
+    apb_random_low_bits = 1'b0;
     foreach (unmapped[i]) begin
       apb_read(unmapped[i], data, 1'b1);
       apb_write(unmapped[i], 32'hFFFF_FFFF, 1'b1);
     end
+    apb_random_low_bits = 1'b1;
     apb_read(ADDR_COMMIT, data);
     apb_read(ADDR_MBIST_CTRL, data);
     apb_random_low_bits = 1'b0;
@@ -1048,8 +1382,10 @@
     apb_write(ADDR_CTRL, 32'hC);
     apb_expect(ADDR_CONFIG, 32'(engines), 32'hFFFF_FFFF, "CONFIG straight after a core access");
     apb_expect(ADDR_CTRL, 32'hC, 32'hFFFF_FFFF, "CTRL after a local read");
-    apb_read(12'h024, data, 1'b1);
+    apb_read(12'h02C, data, 1'b1);
     apb_expect(ADDR_STATUS, 32'h0000_0008, 32'hFFFF_FFFF, "STATUS straight after an error");
+    apb_write(12'h02C, 32'h0000_0001, 1'b1);
+    expect_report_counters("straight after a refused write to 02C");
     apb_write(ADDR_PLAN + 12'h010, 32'h8123_4567);
     apb_write(ADDR_PLAN + 12'h014, 32'h0765_4321);
     apb_expect(ADDR_PLAN + 12'h010, 32'h8123_4567, 32'h8FFF_CFFF, "plan entry 4 back to back");
@@ -1077,6 +1413,8 @@
     apb_expect(ADDR_MBIST_STATUS, 32'd0, 32'hFFFF_FFFF, "MBIST_STATUS after writing 0 to MBIST_CTRL");
     apb_write(ADDR_DROP, 32'hFFFF);
     apb_write(ADDR_LOST, 32'h0);
+    clear_count(ADDR_REPORTS, 32'h0000_FFFF);
+    clear_count(ADDR_DETECTS, 32'hFFFF_0000);
     expect_counters(0, 0, 0, 0, "after writing zero counters");
 
     note("PHASE plan window");
@@ -1088,6 +1426,7 @@
     end
     plan_clear();
     for (int d = 1; d <= 3; d++) plan_shadow[d] = plan_entry(1'b1, 100, 40);
+    plan_shadow[2] = plan_entry(1'b1, 100, 20);
     plan_shadow[5] = plan_entry(1'b1, 100, 40);
     bring_up();
     slot = burst_slot(17, 3, 1000, 12, 30);
@@ -1115,11 +1454,26 @@
     model_run(slot, 8, 40, first_result);
     model_run(slot, 5, 40, second_result);
     if (first_result == second_result) fail("bench: QSHIFT 5 and 8 predict the same report");
+    ready_mode = READY_LOW;
     push_dwell(second);
     wait_stream_idle();
-    wait_reports(2 * latency_bound);
+
+    // A read whose setup phase follows a take sees it
+    note("PHASE REPORTS and DETECTS");
+    take_report();
+    expect_report_counters("straight after a take");
     apb_write(ADDR_CTRL, 32'h8);
     qshift_now = 8;
+    expect_counters(0, 0, 0, 0, "after two reports");
+    if (reports_taken != 2) fail("bench: the registers test did not take two reports");
+    if (detects_taken == 0) fail("bench: the registers test took no detection");
+
+    // Each counter is cleared by any value written to its own address alone
+    clear_count(ADDR_REPORTS, 32'h1234_5678);
+    expect_counters(0, 0, 0, 0, "after clearing REPORTS");
+    clear_count(ADDR_DETECTS, 32'hFFFF_FFFF);
+    expect_counters(0, 0, 0, 0, "after clearing DETECTS");
+    ready_mode = READY_RANDOM;
 
     // The dwell ends, and its window is abandoned, when the next dwell starts
     note("PHASE counter cleared by a write");
@@ -1217,9 +1571,11 @@
     if (captured[0] !== 1'b0) fail("MBIST_CTRL captured bist_busy 1 after MBIST");
     tap_instruction(IR_MBIST_STATUS);
     tap_data(22, 64'd0, captured);
-    if (captured[21:0] !== 22'h3FF) fail($sformatf("MBIST_STATUS over the TAP read %06h, expected 0003ff", captured[21:0]));
-    apb_expect(ADDR_MBIST_STATUS, 32'h3FF, 32'hFFFF_FFFF, "MBIST_STATUS after the TAP start");
-    apb_expect(ADDR_STATUS, 32'h0000_0040, 32'h0000_01E0, "STATUS after the TAP start");
+    if (captured[21:0] !== 22'(mbist_status_after(1'b0)))
+      fail($sformatf("MBIST_STATUS over the TAP read %06h, expected %06h", captured[21:0],
+                     22'(mbist_status_after(1'b0))));
+    apb_expect(ADDR_MBIST_STATUS, mbist_status_after(1'b0), 32'hFFFF_FFFF, "MBIST_STATUS after the TAP start");
+    apb_expect(ADDR_STATUS, status_after_mbist(1'b0), 32'h0000_01E0, "STATUS after the TAP start");
 
     // Repeat the start with core_clk far slower than tck, because the handshakes must hold for
     // any ratio of the asynchronous clocks. The APB stays idle, as its accesses would time out.
@@ -1242,7 +1598,7 @@
     tap_idle(20);
     tap_data(1, 64'd0, captured);
     if (captured[0] !== 1'b0) fail("MBIST_CTRL captured bist_busy 1 after the second MBIST");
-    apb_expect(ADDR_MBIST_STATUS, 32'h3FF, 32'hFFFF_FFFF, "MBIST_STATUS after the slow-clock start");
+    apb_expect(ADDR_MBIST_STATUS, mbist_status_after(1'b0), 32'hFFFF_FFFF, "MBIST_STATUS after the slow-clock start");
 
     note("PHASE TAP requests during the core reset");
     core_rst_n = 1'b0;
diff -ruN a/tb/sram_2p_stuck_bit.v b/tb/sram_2p_stuck_bit.v
--- /dev/null
+++ b/tb/sram_2p_stuck_bit.v
@@ -0,0 +1,109 @@
+// Two-port 512x32 SRAM with one stuck cell
+
+module RM_IHPSG13_2P_512x32_c2_bm_bist (
+  input         A_CLK,
+  input         A_MEN,
+  input         A_WEN,
+  input         A_REN,
+  input  [8:0]  A_ADDR,
+  input  [31:0] A_DIN,
+  input         A_DLY,
+  output [31:0] A_DOUT,
+  input  [31:0] A_BM,
+  input         A_BIST_CLK,
+  input         A_BIST_EN,
+  input         A_BIST_MEN,
+  input         A_BIST_WEN,
+  input         A_BIST_REN,
+  input  [8:0]  A_BIST_ADDR,
+  input  [31:0] A_BIST_DIN,
+  input  [31:0] A_BIST_BM,
+  input         B_CLK,
+  input         B_MEN,
+  input         B_WEN,
+  input         B_REN,
+  input  [8:0]  B_ADDR,
+  input  [31:0] B_DIN,
+  input         B_DLY,
+  output [31:0] B_DOUT,
+  input  [31:0] B_BM,
+  input         B_BIST_CLK,
+  input         B_BIST_EN,
+  input         B_BIST_MEN,
+  input         B_BIST_WEN,
+  input         B_BIST_REN,
+  input  [8:0]  B_BIST_ADDR,
+  input  [31:0] B_BIST_DIN,
+  input  [31:0] B_BIST_BM
+);
+
+  // Bit 21 of row 500 reads 1 whatever is written. Row 500 holds hypotheses 2,000 to 2,003 of
+  // a metric bank, which no pass writes and the peak scan never reads.
+  localparam [8:0]  STUCK_ROW = 9'd500;
+  localparam [31:0] STUCK_ONES = 32'h0020_0000;
+
+  reg [31:0] array [0:511];
+  reg [31:0] a_data;
+  reg [31:0] b_data;
+
+  // Port pins, or the BIST pins while BIST_EN is high
+  wire        a_clock = A_BIST_EN ? A_BIST_CLK : A_CLK;
+  wire        a_enable = A_BIST_EN ? A_BIST_MEN : A_MEN;
+  wire        a_write = A_BIST_EN ? A_BIST_WEN : A_WEN;
+  wire        a_read = A_BIST_EN ? A_BIST_REN : A_REN;
+  wire [8:0]  a_address = A_BIST_EN ? A_BIST_ADDR : A_ADDR;
+  wire [31:0] a_write_data = A_BIST_EN ? A_BIST_DIN : A_DIN;
+  wire [31:0] a_mask = A_BIST_EN ? A_BIST_BM : A_BM;
+
+  wire        b_clock = B_BIST_EN ? B_BIST_CLK : B_CLK;
+  wire        b_enable = B_BIST_EN ? B_BIST_MEN : B_MEN;
+  wire        b_write = B_BIST_EN ? B_BIST_WEN : B_WEN;
+  wire        b_read = B_BIST_EN ? B_BIST_REN : B_REN;
+  wire [8:0]  b_address = B_BIST_EN ? B_BIST_ADDR : B_ADDR;
+  wire [31:0] b_write_data = B_BIST_EN ? B_BIST_DIN : B_DIN;
+  wire [31:0] b_mask = B_BIST_EN ? B_BIST_BM : B_BM;
+
+  // Word as the cells hold it after a masked write
+  function [31:0] stored;
+    input [8:0]  address;
+    input [31:0] old_word;
+    input [31:0] data;
+    input [31:0] mask;
+    begin
+      stored = (old_word & ~mask) | (data & mask);
+      if (address == STUCK_ROW) stored = stored | STUCK_ONES;
+    end
+  endfunction
+
+  function [31:0] sensed;
+    input [8:0]  address;
+    input [31:0] word;
+    begin
+      sensed = (address == STUCK_ROW) ? (word | STUCK_ONES) : word;
+    end
+  endfunction
+
+  // Port A: a write also drives DOUT with the new word, a read drives the stored word
+  always @(posedge a_clock) begin
+    if (a_enable && a_write) begin
+      array[a_address] <= stored(a_address, array[a_address], a_write_data, a_mask);
+      if (a_read) a_data <= stored(a_address, array[a_address], a_write_data, a_mask);
+    end else if (a_enable && a_read) begin
+      a_data <= sensed(a_address, array[a_address]);
+    end
+  end
+
+  // Port B
+  always @(posedge b_clock) begin
+    if (b_enable && b_write) begin
+      array[b_address] <= stored(b_address, array[b_address], b_write_data, b_mask);
+      if (b_read) b_data <= stored(b_address, array[b_address], b_write_data, b_mask);
+    end else if (b_enable && b_read) begin
+      b_data <= sensed(b_address, array[b_address]);
+    end
+  end
+
+  assign A_DOUT = a_data;
+  assign B_DOUT = b_data;
+
+endmodule
diff -ruN a/tests/cases/tap_table.svh b/tests/cases/tap_table.svh
--- a/tests/cases/tap_table.svh
+++ b/tests/cases/tap_table.svh
@@ -19,7 +19,7 @@
       code = 16'b0001;
       length = 32;
       stated = 1'b1;
-      capture = 64'h1B4D1001;
+      capture = 64'h2B4D1001;
     end
     1: begin
       name = "SCAN_MODE";

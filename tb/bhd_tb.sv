// Agate-BHD top-level testbench
`timescale 1ns/1ps

module bhd_tb;

  // register map
  localparam logic [11:0] ADDR_ID           = 12'h000;
  localparam logic [11:0] ADDR_CONFIG       = 12'h004;
  localparam logic [11:0] ADDR_CTRL         = 12'h008;
  localparam logic [11:0] ADDR_STATUS       = 12'h00C;
  localparam logic [11:0] ADDR_COMMIT       = 12'h010;
  localparam logic [11:0] ADDR_DROP         = 12'h014;
  localparam logic [11:0] ADDR_LATE         = 12'h018;
  localparam logic [11:0] ADDR_LOST         = 12'h01C;
  localparam logic [11:0] ADDR_ABORT        = 12'h020;
  localparam logic [11:0] ADDR_MBIST_CTRL   = 12'h030;
  localparam logic [11:0] ADDR_MBIST_STATUS = 12'h034;
  localparam logic [11:0] ADDR_PLAN         = 12'h400;

  localparam logic [31:0] ID_VALUE     = 32'h4248_4401;
  localparam logic [31:0] IDCODE_VALUE = {4'h1, 16'hB4D1, 11'd0, 1'b1};

  // STATUS bits
  localparam int PLAN_VALID      = 0;
  localparam int COMMIT_PENDING  = 1;
  localparam int SWAP_DONE       = 2;
  localparam int FRAMING_ERROR   = 4;
  localparam int START_IGNORED   = 8;
  localparam int SEARCH_BUSY     = 9;

  // TAP instructions
  localparam logic [3:0] IR_IDCODE       = 4'b0001;
  localparam logic [3:0] IR_SCAN_MODE    = 4'b1000;
  localparam logic [3:0] IR_MBIST_CTRL   = 4'b1001;
  localparam logic [3:0] IR_MBIST_STATUS = 4'b1010;
  localparam logic [3:0] IR_BYPASS       = 4'b1111;

  // bench limits
  localparam int WINDOW = 2048;
  localparam int WINDOW_SLOTS = 16;
  localparam int SHORT_DWELL = 24;
  localparam int TREADY_RISE_CYCLES = 8;
  localparam int APB_TIMEOUT_CYCLES = 400;
  localparam int BIST_TIMEOUT_CYCLES = 60000;

  // clocks and resets
  real core_period = 8.70;
  logic core_clk = 1'b0;
  logic pclk = 1'b0;
  logic tck = 1'b0;
  logic core_rst_n = 1'b0;
  logic presetn = 1'b0;
  logic trst_n = 1'b0;

  // sample stream
  logic [15:0] s_axis_tdata = '0;
  logic s_axis_tvalid = 1'b0;
  logic s_axis_tready;
  logic [1:0] s_axis_tuser = '0;

  // report
  logic [63:0] rpt_data;
  logic rpt_valid;
  logic rpt_ready = 1'b0;

  // APB
  logic [11:0] apb_paddr = '0;
  logic apb_psel = 1'b0;
  logic apb_penable = 1'b0;
  logic apb_pwrite = 1'b0;
  logic [31:0] apb_pwdata = '0;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;

  // TAP and scan
  logic tms = 1'b1;
  logic tdi = 1'b0;
  logic tdo;
  logic [7:0] scan_in = '0;
  logic [7:0] scan_out;
  logic scan_en = 1'b0;

  bhd dut (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .pclk          (pclk),
    .presetn       (presetn),
    .tck           (tck),
    .trst_n        (trst_n),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tready (s_axis_tready),
    .s_axis_tuser  (s_axis_tuser),
    .rpt_data      (rpt_data),
    .rpt_valid     (rpt_valid),
    .rpt_ready     (rpt_ready),
    .apb_paddr     (apb_paddr),
    .apb_psel      (apb_psel),
    .apb_penable   (apb_penable),
    .apb_pwrite    (apb_pwrite),
    .apb_pwdata    (apb_pwdata),
    .apb_prdata    (apb_prdata),
    .apb_pready    (apb_pready),
    .apb_pslverr   (apb_pslverr),
    .tms           (tms),
    .tdi           (tdi),
    .tdo           (tdo),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .scan_en       (scan_en)
  );

  // Start the three clocks at unrelated phases
  initial begin
    void'($value$plusargs("period_ns=%f", core_period));
    #1.3;
    forever begin
      core_clk = 1'b1;
      #(core_period / 2.0);
      core_clk = 1'b0;
      #(core_period / 2.0);
    end
  end

  initial begin
    #3.7;
    forever #10.0 pclk = ~pclk;
  end

  initial begin
    #21.9;
    forever #50.0 tck = ~tck;
  end

  // Count core cycles
  longint cycle = 0;
  always @(posedge core_clk) cycle = cycle + 1;

  // Error handling
  string test_name = "workload";
  int errors = 0;
  int max_errors = 1;
  bit checks_on = 1'b0;
  bit started = 1'b0;
  bit test_done = 1'b0;

  function automatic void fail(string message);
    $display("ERROR at %0.1f ns (core cycle %0d): %s", $realtime, cycle, message);
    errors++;
  endfunction

  function automatic void note(string message);
    $display("[%0.1f ns] %s", $realtime, message);
  endfunction

  always @(errors) begin
    if (errors >= max_errors) begin
      $display("BENCH FAIL");
      $finish;
    end
  end

  `include "bhd_tb_model.svh"
  `include "bhd_tb_agents.svh"
  `include "bhd_tb_tests.svh"

  // Stop a hung run, allowing about three times the run's length with two engines
  real watchdog_ns = 0.0;

  task automatic watchdog_expired();
    $display("ERROR at %0.1f ns: watchdog expired in test %s", $realtime, test_name);
    $display("BENCH FAIL");
    $finish;
  endtask

  initial begin
    #50000.0;
    if (!started) watchdog_expired();
  end

  initial begin
    wait (started);
    case (test_name)
      "workload": watchdog_ns = 5.0e6;
      "detect":   watchdog_ns = 6.0e6;
      "plan":     watchdog_ns = 3.0e6;
      "spacing":  watchdog_ns = 3.0e7;
      default:    watchdog_ns = 2.0e6;
    endcase
    if (engines == 1) watchdog_ns = 2.0 * watchdog_ns;
    void'($value$plusargs("watchdog_ns=%f", watchdog_ns));
    #(watchdog_ns);
    watchdog_expired();
  end

  // Start every run the same way, then let the selected test run in its own process
  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("max_errors=%d", max_errors));
    void'($value$plusargs("seed=%d", prng_state));
    if (prng_state == 0) prng_state = 32'h1;
    note($sformatf("test %s, core_clk period %0.3f ns", test_name, core_period));
    if (!(test_name inside {"workload", "detect", "core_reset", "apb_reset", "tap_reset", "spacing", "plan",
                            "mbist", "registers", "tap", "report_stall"}))
      fail($sformatf("unknown test %s", test_name));
    start_up();
    started = 1'b1;
    wait (test_done);
    finish_test();
  end

  initial begin
    wait (started);
    if (test_name == "workload") begin
      test_workload();
      test_done = 1'b1;
    end
  end

  initial begin
    wait (started);
    if (test_name == "detect") begin
      test_detect();
      test_done = 1'b1;
    end
  end

  initial begin
    wait (started);
    if (test_name == "core_reset") begin
      test_core_reset();
      test_done = 1'b1;
    end
  end

  initial begin
    wait (started);
    if (test_name == "apb_reset") begin
      test_apb_reset();
      test_done = 1'b1;
    end
  end

  initial begin
    wait (started);
    if (test_name == "tap_reset") begin
      test_tap_reset();
      test_done = 1'b1;
    end
  end

  initial begin
    wait (started);
    if (test_name == "spacing") begin
      test_spacing();
      test_done = 1'b1;
    end
  end

  initial begin
    wait (started);
    if (test_name == "plan") begin
      test_plan();
      test_done = 1'b1;
    end
  end

  initial begin
    wait (started);
    if (test_name == "mbist") begin
      test_mbist();
      test_done = 1'b1;
    end
  end

  initial begin
    wait (started);
    if (test_name == "registers") begin
      test_registers();
      test_done = 1'b1;
    end
  end

  initial begin
    wait (started);
    if (test_name == "tap") begin
      test_tap();
      test_done = 1'b1;
    end
  end

  initial begin
    wait (started);
    if (test_name == "report_stall") begin
      test_report_stall();
      test_done = 1'b1;
    end
  end

endmodule

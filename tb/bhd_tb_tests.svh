// Agate-BHD bench plan handling and test sequences

  // ---------------------------------------------------------------- plan and dwell prediction

  logic [31:0] plan_shadow [256];
  logic [31:0] plan_active [256];
  bit plan_valid_expected = 1'b0;
  bit index_valid_expected = 1'b0;
  bit commit_will_swap = 1'b0;
  int last_dwell = 0;
  int qshift_now = 8;

  function automatic logic [31:0] plan_entry(bit enable, int offset, int threshold);
    return {enable, 3'b000, 14'(offset), 2'b00, 12'(threshold)};
  endfunction

  function automatic void plan_clear();
    for (int d = 0; d < 256; d++) plan_shadow[d] = plan_entry(1'b0, 0, 0);
  endfunction

  // Predict one dwell from the bench's copy of the plan
  function automatic dwell_t make_dwell(int length, logic [1:0] user = 2'b01, int slot = -1, int gap = 0);
    dwell_t item;
    bit prefetched;
    logic [31:0] entry;
    logic [31:0] swap;
    int dwell;
    item = '0;
    item.length = length;
    item.user = user;
    item.gap = gap;
    item.offset = -1;
    item.slot = -1;
    item.pause_at = -1;
    item.user_at = -1;
    item.outcome = OUT_NONE;
    item.tag = next_tag++;

    // A superframe start must follow dwell 255, and the dwell start after dwell 255 must be a
    // superframe start. Either mistake is a framing error, which drops the index and any commit
    // taken in dwell 255.
    if (index_valid_expected && user[0] && (user[1] != (last_dwell == 255))) begin
      index_valid_expected = 1'b0;
      commit_will_swap = 1'b0;
      return item;
    end

    if (user[1]) begin
      prefetched = index_valid_expected && last_dwell == 255;
      index_valid_expected = 1'b1;
      dwell = 0;
      if (commit_will_swap) begin
        for (int d = 0; d < 256; d++) begin
          swap = plan_active[d];
          plan_active[d] = plan_shadow[d];
          plan_shadow[d] = swap;
        end
        plan_valid_expected = 1'b1;
        commit_will_swap = 1'b0;
      end
    end else begin
      prefetched = index_valid_expected;
      dwell = (last_dwell + 1) % 256;
    end
    last_dwell = dwell;
    item.dwell = 8'(dwell);
    entry = plan_active[dwell];
    if (plan_valid_expected && prefetched && entry[31] === 1'b1) begin
      item.offset = int'(entry[27:14]);
      if (item.offset + WINDOW <= length) begin
        if (slot < 0) begin
          slot = alloc_slot();
          window_noise(slot, 30);
        end
        item.slot = slot;
        item.outcome = OUT_REPORT;
        item.qshift = qshift_now;
        item.threshold = int'(entry[11:0]);
      end else begin
        item.outcome = OUT_ABORT;
      end
    end
    return item;
  endfunction

  function automatic void push_short_dwells_to(int last);
    while (last_dwell < last) push_dwell(make_dwell(SHORT_DWELL));
  endfunction

  function automatic void push_dwell_255_paused(int pause_sample);
    dwell_t item;
    push_short_dwells_to(254);
    item = make_dwell(SHORT_DWELL);
    item.pause_at = pause_sample;
    push_dwell(item);
  endfunction

  function automatic int burst_slot(int code, int bin, int start, int amplitude, int noise);
    int slot = alloc_slot();
    window_noise(slot, noise);
    window_burst(slot, code, bin, start, amplitude);
    return slot;
  endfunction

  function automatic void remove_expectation(int tag);
    for (int i = 0; i < expect_queue.size(); i++) begin
      if (expect_queue[i].tag == tag) begin
        expect_queue.delete(i);
        return;
      end
    end
    fail($sformatf("no expected report for tag %0d to remove", tag));
  endfunction

  task automatic plan_write_all();
    for (int d = 0; d < 256; d++) apb_write(ADDR_PLAN + 12'(4 * d), plan_shadow[d]);
  endtask

  // Commit while dwell 255 waits before its prefetch
  task automatic commit_before_prefetch();
    plan_write_all();
    apb_write(ADDR_COMMIT, 32'd1);
    expect_status_bit(COMMIT_PENDING, 1'b1, "commit_pending after COMMIT");
    wait_pause();
    commit_will_swap = 1'b1;
    stream_paused = 1'b0;
  endtask

  // Run one superframe from a fresh start, committing the bench's shadow plan before dwell 255
  task automatic bring_up();
    note("PHASE plan commit superframe");
    push_dwell(make_dwell(SHORT_DWELL, 2'b11));
    push_dwell_255_paused(4);
    commit_before_prefetch();
  endtask

  task automatic check_swapped(int tag);
    wait_dwell_start(tag);
    core_cycles(8);
    apb_expect(ADDR_STATUS, 32'h0000_0005, 32'h0000_0007, "STATUS after the swap");
    apb_write(ADDR_STATUS, 32'h0000_0004);
    expect_status_bit(SWAP_DONE, 1'b0, "swap_done after its write-one-to-clear");
  endtask

  // Bench state after the core reset asserts
  function automatic void on_core_reset();
    stream_flush = 1'b1;
    dwell_queue.delete();
    expect_queue.delete();
    sequence_next = 0;
    plan_valid_expected = 1'b0;
    index_valid_expected = 1'b0;
    commit_will_swap = 1'b0;
    qshift_now = 8;
    bist_window = 1'b0;
  endfunction

  function automatic void on_bist_start();
    plan_valid_expected = 1'b0;
    index_valid_expected = 1'b0;
    bist_window = 1'b1;
  endfunction

  // Wait for MBIST to end; returns its length in core cycles
  task automatic wait_bist_end(output int length);
    length = 0;
    while (s_axis_tready !== 1'b1) begin
      core_cycles(1);
      length++;
      if (length > BIST_TIMEOUT_CYCLES) begin
        fail("MBIST did not end");
        return;
      end
    end
    bist_window = 1'b0;
  endtask

  task automatic expect_counters(int drop, int late, int lost, int abandoned, string what);
    apb_expect(ADDR_DROP, 32'(drop), 32'hFFFF_FFFF, {what, " DROP"});
    apb_expect(ADDR_LATE, 32'(late), 32'hFFFF_FFFF, {what, " LATE"});
    apb_expect(ADDR_LOST, 32'(lost), 32'hFFFF_FFFF, {what, " LOST"});
    apb_expect(ADDR_ABORT, 32'(abandoned), 32'hFFFF_FFFF, {what, " ABORT"});
  endtask

  // ---------------------------------------------------------------- workload

  task automatic test_workload();
    int wish [6];
    int offsets [6];
    int slots [6];
    int tags [9];
    int limit_gap = 18400 - pass_cycles;
    longint spacing;
    dwell_t item;
    real search_end;

    // offsets that keep the spacing rule, dwells 1 and 2 exactly at it
    wish = '{1000, 16352, 0, 3000, 12000, 500};
    wish[2] = pass_cycles - 2048;
    offsets[0] = wish[0];
    for (int k = 1; k < 6; k++) begin
      offsets[k] = wish[k];
      if (offsets[k] < offsets[k - 1] - limit_gap) offsets[k] = offsets[k - 1] - limit_gap;
      if (offsets[k] > 18400 - WINDOW) offsets[k] = 18400 - WINDOW;
    end

    plan_clear();
    for (int k = 0; k < 6; k++) begin
      plan_shadow[k] = plan_entry(1'b1, offsets[k], 40 + 8 * k);
      slots[k] = burst_slot(3 + 5 * k, (2 * k + 1) % 8, 150 + 310 * k, 18 + 2 * k, 24);
    end
    bring_up();

    note("PHASE searched dwells of 18,400 samples");
    for (int k = 0; k < 9; k++) begin
      item = make_dwell(18400, k == 0 ? 2'b11 : 2'b01, k < 6 ? slots[k] : -1);
      tags[k] = item.tag;
      push_dwell(item);
    end
    check_swapped(tags[0]);
    wait_window_end(tags[3]);
    core_cycles(100);
    apb_expect(ADDR_STATUS, 32'h0000_0209, 32'h0000_03FF, "STATUS during a search");
    wait_window_end(tags[5]);
    note("PHASE unsearched dwells");
    wait_dwell_start(tags[7]);
    apb_expect(ADDR_STATUS, 32'h0000_0009, 32'h0000_03FF, "STATUS in unsearched dwells");
    wait_stream_idle();
    wait_reports(2 * latency_bound);

    // spacing premise
    spacing = window_end_cycle[tags[2]] - window_end_cycle[tags[1]];
    note($sformatf("windows of dwells 1 and 2 end %0d cycles apart, limit %0d", spacing, pass_cycles));
    if (spacing != pass_cycles) fail("the spacing-limit pair is not exactly at the limit");
    for (int k = 1; k < 6; k++)
      if (window_end_cycle[tags[k]] - window_end_cycle[tags[k - 1]] < pass_cycles)
        fail($sformatf("windows of dwells %0d and %0d break the spacing rule", k - 1, k));
    if (report_rise_time[tags[5]] > dwell_start_time[tags[7]]) fail("the last report left inside the idle stretch");
    expect_counters(0, 0, 0, 0, "after the workload");

    // The power window cannot be seen at the ports, so it is taken from the schedule:
    // the search starts with the window's last sample and its last metric write comes
    // before the peak scan (496 + 6 cycles) and the threshold test and report (8 cycles).
    search_end = report_rise_time[tags[3]] - (496 + 6 + 8) * core_period;
    $display("FIGURE engines %0d", engines);
    $display("FIGURE report_latency_cycles %0d", latency_max);
    $display("FIGURE search_start_ns %0d", longint'(window_end_time[tags[3]]));
    $display("FIGURE search_end_ns %0d", longint'(search_end));
    $display("FIGURE load_start_ns %0d", longint'(dwell_start_time[tags[1]]));
    $display("FIGURE load_end_ns %0d", longint'(dwell_start_time[tags[6]]));
    $display("FIGURE idle_start_ns %0d", longint'(dwell_start_time[tags[7]]));
    $display("FIGURE idle_end_ns %0d", longint'(dwell_end_time[tags[8]]));
  endtask

  // ---------------------------------------------------------------- detect

  // Bit 16 or 32 marks a word that the file did not fill
  logic [32:0] case_index [1];
  logic [16:0] case_window [WINDOW];
  logic [32:0] case_expected [3];

  task automatic load_case(int number, int slot, output int qshift, output int threshold,
                           output logic [39:0] expected);
    string name = $sformatf("tests/cases/case%02d", number);
    for (int n = 0; n < WINDOW; n++) case_window[n] = 17'h1_0000;
    case_expected = '{33'h1_0000_0000, 33'h1_0000_0000, 33'h1_0000_0000};
    $readmemh({name, ".win.hex"}, case_window);
    $readmemh({name, ".exp.hex"}, case_expected);
    for (int n = 0; n < WINDOW; n++) begin
      if (case_window[n][16] !== 1'b0) begin
        fail($sformatf("%s.win.hex is missing or short", name));
        return;
      end
      window_mem[slot][n] = case_window[n][15:0];
    end
    if (case_expected[0][32] !== 1'b0 || case_expected[1][32] !== 1'b0 || case_expected[2][32] !== 1'b0) begin
      fail($sformatf("%s.exp.hex is missing or short", name));
      return;
    end
    if (case_expected[1][31:9] != 0) fail($sformatf("%s.exp.hex has nonzero dwell, late or sequence", name));
    qshift = int'(case_expected[0][19:16]);
    threshold = int'(case_expected[0][11:0]);
    expected = {case_expected[1][7:0], case_expected[2][31:0]};
  endtask

  localparam int CASE_DWELL = 120;
  localparam int SWEEP_DWELL = 200;
  localparam int PULSE_QSHIFT = 8;

  task automatic test_detect();
    int count;
    int order [$];
    int qshift [256];
    int threshold [256];
    int tags [256];
    logic [39:0] expected;
    logic [39:0] unused;
    int boundary;
    int unused_qshift;
    int unused_threshold;
    int slot;
    dwell_t item;

    case_index[0] = 33'h1_0000_0000;
    $readmemh("tests/cases/index.hex", case_index);
    if (case_index[0] == 0 || case_index[0] > SWEEP_DWELL - CASE_DWELL) begin
      fail("tests/cases/index.hex is missing or holds no usable case count");
      return;
    end
    count = int'(case_index[0][31:0]);
    note($sformatf("%0d cases", count));

    // read the settings and group the cases by QSHIFT
    for (int c = 0; c < count; c++) begin
      load_case(c, 0, qshift[c], threshold[c], unused);
      if (errors != 0) return;
    end
    for (int q = 0; q < 16; q++)
      for (int c = 0; c < count; c++)
        if (qshift[c] == q) order.push_back(c);

    // An eight-sample pulse gives a total of about 1,200, so one THR step moves T x THR by
    // less than 2,048 and the sweep reaches the low bits of the product
    slot = alloc_slot();
    window_clear(slot);
    window_pulse(slot, 4, 1000, 8, 8);
    model_run(slot, PULSE_QSHIFT, 0, unused);
    if (model_total == 0 || model_peak == 0) begin
      fail("bench: the threshold pulse gives no metric");
      return;
    end
    boundary = int'((longint'(model_peak) * 253824 - 1) / model_total);
    note($sformatf("threshold pulse: peak %0d, total %0d, largest detecting THR %0d", model_peak, model_total,
                   boundary));
    if (boundary < 1 || boundary > 4094) fail("bench: the threshold pulse has no usable boundary");

    // one window a dwell, each ending exactly at the spacing limit, in dwells with the upper index bits set
    plan_clear();
    for (int k = 0; k < count; k++)
      plan_shadow[CASE_DWELL + k] = plan_entry(1'b1, pass_cycles - WINDOW, threshold[order[k]]);
    for (int i = 0; i < 3; i++)
      plan_shadow[SWEEP_DWELL + i] = plan_entry(1'b1, pass_cycles - WINDOW, boundary - 1 + i);
    apb_write(ADDR_CTRL, 32'(qshift[order[0]]));
    qshift_now = qshift[order[0]];
    bring_up();
    push_dwell(make_dwell(SHORT_DWELL, 2'b11));
    push_short_dwells_to(CASE_DWELL - 1);

    for (int k = 0; k < count; k++) begin
      int c = order[k];
      if (qshift[c] != qshift_now) begin
        wait_stream_idle();
        wait_reports(2 * latency_bound);
        apb_write(ADDR_CTRL, 32'(qshift[c]));
        qshift_now = qshift[c];
      end
      if (k >= 8) wait_dwell_end(tags[k - 8]);
      note($sformatf("PHASE case %0d, QSHIFT %0d, THR %0d", c, qshift[c], threshold[c]));
      slot = alloc_slot();
      load_case(c, slot, unused_qshift, unused_threshold, expected);
      item = make_dwell(pass_cycles, 2'b01, slot);
      if (item.outcome != OUT_REPORT) fail("case window is not predicted as searched");
      item.given = 1'b1;
      item.result = expected;
      tags[k] = item.tag;
      push_dwell(item);
    end
    wait_stream_idle();
    wait_reports(2 * latency_bound);
    expect_counters(0, 0, 0, 0, "after the cases");

    note("PHASE threshold either side of the boundary");
    if (qshift_now != PULSE_QSHIFT) begin
      apb_write(ADDR_CTRL, 32'(PULSE_QSHIFT));
      qshift_now = PULSE_QSHIFT;
    end
    push_short_dwells_to(SWEEP_DWELL - 1);
    for (int i = 0; i < 3; i++) begin
      slot = alloc_slot();
      window_clear(slot);
      window_pulse(slot, 4, 1000, 8, 8);
      item = make_dwell(pass_cycles, 2'b01, slot);
      if (item.outcome != OUT_REPORT || item.threshold != boundary - 1 + i)
        fail("pulse window is not predicted as searched with its THR");
      push_dwell(item);
    end
    push_short_dwells_to(SWEEP_DWELL + 3);
    wait_stream_idle();
    wait_reports(2 * latency_bound);
    expect_counters(0, 0, 0, 0, "after the threshold sweep");
    $display("FIGURE engines %0d", engines);
  endtask

  // ---------------------------------------------------------------- core reset

  // Release a reset just after a pclk rising edge, so that an access can start in the next cycle
  task automatic release_core_reset();
    @(posedge pclk);
    #1.5;
    core_rst_n = 1'b1;
  endtask

  task automatic test_core_reset();
    dwell_t first;
    dwell_t abandoned;
    dwell_t third;
    dwell_t item;
    logic [31:0] data;
    bit error;
    bit aborted;
    real fall_time;
    real access_end;

    plan_clear();
    plan_shadow[1] = plan_entry(1'b1, 100, 40);
    plan_shadow[2] = plan_entry(1'b1, 300, 40);
    plan_shadow[3] = plan_entry(1'b1, 200, 40);
    apb_write(ADDR_CTRL, 32'd6);
    qshift_now = 6;
    bring_up();

    note("PHASE traffic before the reset");
    ready_mode = READY_LOW;
    push_dwell(make_dwell(SHORT_DWELL, 2'b11));
    first = make_dwell(2200, 2'b01, burst_slot(21, 6, 640, 20, 20));
    abandoned = make_dwell(1000);
    third = make_dwell(2300, 2'b01, burst_slot(9, 1, 1200, 20, 20), pass_cycles);
    push_dwell(first);
    push_dwell(abandoned);
    push_dwell(third);
    push_short_dwells_to(20);
    wait_dwell_start(third.tag);
    core_cycles(20);
    apb_expect(ADDR_ABORT, 32'd1, 32'hFFFF_FFFF, "ABORT before the reset");
    apb_expect(ADDR_STATUS, 32'h0000_0005, 32'h0000_0007, "STATUS before the reset");
    wait_window_end(third.tag);
    core_cycles(pass_cycles / 2);
    if (rpt_valid !== 1'b1) fail("the first report is not waiting before the reset");

    note("PHASE core reset in mid-search, mid-superframe and mid-access");
    fork
      begin
        apb_access(1'b0, ADDR_STATUS, 32'd0, data, error, aborted);
        access_end = apb_last_end_time;
      end
      begin
        #97.1;
        core_rst_n = 1'b0;
        fall_time = $realtime;
        on_core_reset();
        #1500.0;
        apb_read(ADDR_STATUS, data, 1'b1);
        apb_write(ADDR_CTRL, 32'd2, 1'b1);
        apb_expect(ADDR_ID, ID_VALUE, 32'hFFFF_FFFF, "ID during the core reset");
        apb_expect(ADDR_CONFIG, 32'(engines), 32'hFFFF_FFFF, "CONFIG during the core reset");
        #1500.0;
      end
    join
    if (access_end > fall_time + 50.0 && !error) fail("an access waiting across the core reset ended without apb_pslverr");
    if (access_end > fall_time + 130.0) fail("an access waiting on the core did not end at once when the core reset asserted");

    // access in the first pclk cycle after the reset
    release_core_reset();
    apb_access(1'b1, ADDR_CTRL, 32'd3, data, error, aborted);
    note($sformatf("write in the first pclk cycle after the core reset: apb_pslverr %0d", error));
    core_cycles(10);
    apb_expect(ADDR_CTRL, error ? 32'd8 : 32'd3, 32'hFFFF_FFFF, "CTRL after the first write");
    apb_write(ADDR_CTRL, 32'd8);

    note("PHASE state after the core reset");
    apb_expect(ADDR_STATUS, 32'h0000_0008, 32'hFFFF_FFFF, "STATUS after the core reset");
    expect_counters(0, 0, 0, 0, "after the core reset");
    apb_expect(ADDR_MBIST_STATUS, 32'd0, 32'hFFFF_FFFF, "MBIST_STATUS after the core reset");

    note("PHASE core reset in each phase of an access");
    for (int i = 0; i < 10; i++) begin
      bit write = i % 2;
      fork
        begin
          apb_access(write, write ? ADDR_CTRL : ADDR_STATUS, 32'(4 + i), data, error, aborted);
          access_end = apb_last_end_time;
        end
        begin
          #(13.0 + 23.7 * i);
          core_rst_n = 1'b0;
          fall_time = $realtime;
          on_core_reset();
          #(150.0 + 3.3 * i);
        end
      join
      note($sformatf("%s with the core reset %0.1f ns into it: ended %0.1f ns after the reset, apb_pslverr %0d",
                     write ? "write" : "read", 13.0 + 23.7 * i, access_end - fall_time, error));
      if (access_end > fall_time + 50.0 && !error)
        fail($sformatf("access %0d ended %0.1f ns after the core reset without apb_pslverr", i, access_end - fall_time));
      if (access_end > fall_time + 130.0)
        fail($sformatf("access %0d did not end at once when the core reset asserted", i));
      release_core_reset();
      apb_access(1'b0, ADDR_STATUS, 32'd0, data, error, aborted);
      if (!error && data !== 32'h0000_0008)
        fail($sformatf("STATUS read %08h in the first cycle after the core reset", data));
      core_cycles(10);
      apb_expect(ADDR_CTRL, 32'd8, 32'hFFFF_FFFF, "CTRL after a core reset");
    end
    apb_expect(ADDR_STATUS, 32'h0000_0008, 32'hFFFF_FFFF, "STATUS after the reset sweep");

    note("PHASE no search until a new commit and swap");
    ready_mode = READY_RANDOM;
    push_dwell(make_dwell(SHORT_DWELL, 2'b11));
    for (int d = 1; d <= 3; d++) push_dwell(make_dwell(2600));
    plan_clear();
    plan_shadow[1] = plan_entry(1'b1, 100, 40);
    push_dwell_255_paused(4);
    commit_before_prefetch();
    expect_counters(0, 0, 0, 0, "after a superframe with no valid plan");
    item = make_dwell(SHORT_DWELL, 2'b11);
    push_dwell(item);
    push_dwell(make_dwell(2200, 2'b01, burst_slot(14, 3, 77, 20, 20)));
    push_short_dwells_to(4);
    check_swapped(item.tag);
    wait_stream_idle();
  endtask

  // ---------------------------------------------------------------- APB reset

  task automatic test_apb_reset();
    dwell_t window;
    logic [31:0] data;
    logic [31:0] ctrl_value = 32'd8;
    logic [31:0] written;
    bit error;
    bit aborted;

    plan_clear();
    plan_shadow[1] = plan_entry(1'b1, 100, 40);
    bring_up();
    push_dwell(make_dwell(SHORT_DWELL, 2'b11));
    window = make_dwell(2200, 2'b01, burst_slot(27, 5, 1300, 20, 20));
    push_dwell(window);
    push_short_dwells_to(10);
    wait_window_end(window.tag);
    core_cycles(300);

    note("PHASE presetn in mid-search and mid-access");
    for (int i = 0; i < 6; i++) begin
      int kind = i % 3;
      written = 32'((9 + i) % 16);
      fork
        begin
          case (kind)
            0: apb_access(1'b0, ADDR_STATUS, 32'd0, data, error, aborted);
            1: apb_access(1'b1, ADDR_CTRL, written, data, error, aborted);
            default: apb_access(1'b0, ADDR_PLAN + 12'd4, 32'd0, data, error, aborted);
          endcase
        end
        begin
          #(17.0 + 41.3 * i);
          presetn = 1'b0;
          #(50.0 + 7.1 * i);
          @(posedge pclk);
          #1.5;
          presetn = 1'b1;
        end
      join
      if (kind == 1 && !aborted && !error) ctrl_value = written;

      // access in the first pclk cycle after presetn
      apb_access(1'b0, ADDR_CTRL, 32'd0, data, error, aborted);
      if (error || aborted) fail("the first access after presetn was not served");
      else if (data !== ctrl_value && !(kind == 1 && data === written))
        fail($sformatf("CTRL read %08h after presetn, expected %08h or %08h", data, ctrl_value, written));
      ctrl_value = data;
    end
    apb_write(ADDR_CTRL, 32'd8);
    expect_status_bit(PLAN_VALID, 1'b1, "plan_valid after presetn");
    wait_stream_idle();
    wait_reports(2 * latency_bound);
    expect_counters(0, 0, 0, 0, "after presetn");
  endtask

  // ---------------------------------------------------------------- TAP reset

  // The TAP's reset is released through a two-stage synchronizer, so tms is held high
  // for the first two tck cycles after trst_n rises; the TAP stays in Test-Logic-Reset
  // whether or not its reset has ended
  task automatic trst_pulse(real delay_ns, real hold_ns);
    #(delay_ns);
    trst_n = 1'b0;
    tap_abort = 1'b1;
    #(hold_ns);
    @(posedge tck);
    #5.0;
    trst_n = 1'b1;
    tap_abort = 1'b0;
  endtask

  task automatic test_tap_reset();
    dwell_t window;
    logic [63:0] captured;

    note("PHASE trst_n clears test_mode");
    tap_logic_reset();
    tap_instruction(IR_SCAN_MODE);
    tap_data(1, 64'd1, captured);
    if (captured[0] !== 1'b0) fail("SCAN_MODE captured 1 after reset");
    tap_data(1, 64'd1, captured);
    if (captured[0] !== 1'b1) fail("SCAN_MODE did not load 1");
    fork
      tap_instruction(IR_BYPASS);
      begin
        while (tap_state != SHIFT_IR) @(posedge tck);
        trst_pulse(130.0, 230.0);
      end
    join
    tap_idle(2, 1'b1);
    tap_idle(1);
    tap_instruction(IR_SCAN_MODE);
    tap_data(1, 64'd0, captured);
    if (captured[0] !== 1'b0) fail("test_mode is still 1 after trst_n");

    plan_clear();
    plan_shadow[1] = plan_entry(1'b1, 100, 40);
    bring_up();
    push_dwell(make_dwell(SHORT_DWELL, 2'b11));
    window = make_dwell(2200, 2'b01, burst_slot(4, 2, 222, 20, 20));
    push_dwell(window);
    push_short_dwells_to(10);
    wait_window_end(window.tag);
    core_cycles(200);

    note("PHASE trst_n in mid-shift during a search");
    tap_instruction(IR_IDCODE);
    fork
      tap_data(32, 64'h0, captured);
      begin
        while (tap_state != SHIFT_DR) @(posedge tck);
        trst_pulse(1337.7, 340.0);
      end
    join
    tap_idle(2, 1'b1);
    tap_idle(1);
    tap_expect_idcode("first shift after trst_n in Shift-DR");

    tap_instruction(IR_BYPASS);
    fork
      tap_instruction(IR_SCAN_MODE);
      begin
        while (tap_state != SHIFT_IR) @(posedge tck);
        trst_pulse(161.0, 120.0);
      end
    join
    tap_idle(2, 1'b1);
    tap_idle(1);
    tap_expect_idcode("first shift after trst_n in Shift-IR");
    wait_stream_idle();
    wait_reports(2 * latency_bound);
  endtask

  // ---------------------------------------------------------------- spacing

  // Dwells of 16 samples keep the 65,537 dwells of the saturation phase near 9 ms, and leave
  // 7 samples between the prefetch at sample 8 and the next dwell start
  localparam int ABORT_DWELL = 16;

  task automatic test_spacing();
    dwell_t first;
    dwell_t late;
    dwell_t dropped;
    dwell_t abandoned;
    dwell_t after;
    dwell_t item;
    int abort_dwells = 0;
    int abort_stops [3] = '{65534, 65535, 65537};

    plan_clear();
    plan_shadow[1] = plan_entry(1'b1, 16, 40);
    plan_shadow[2] = plan_entry(1'b1, 8, 40);
    plan_shadow[3] = plan_entry(1'b1, 20, 40);
    plan_shadow[4] = plan_entry(1'b1, 0, 40);
    plan_shadow[5] = plan_entry(1'b1, 100, 40);
    bring_up();

    note("PHASE windows closer than the spacing rule");
    push_dwell(make_dwell(SHORT_DWELL, 2'b11));
    first = make_dwell(2064, 2'b01, burst_slot(1, 0, 10, 20, 20));
    late = make_dwell(2056, 2'b01, burst_slot(2, 7, 1900, 20, 20));
    late.late = 1'b1;
    dropped = make_dwell(2100, 2'b01, burst_slot(3, 3, 500, 20, 20));
    dropped.outcome = OUT_DROP;
    abandoned = make_dwell(1000, 2'b01, -1, 2 * pass_cycles + 1000);
    if (abandoned.outcome != OUT_ABORT) fail("bench: dwell 4 is not predicted as abandoned");
    after = make_dwell(2200, 2'b01, burst_slot(5, 4, 800, 20, 20), pass_cycles);
    push_dwell(first);
    push_dwell(late);
    push_dwell(dropped);
    push_dwell(abandoned);
    push_dwell(after);
    push_short_dwells_to(8);
    wait_stream_idle();
    wait_reports(2 * latency_bound);

    note("PHASE counters");
    expect_counters(1, 1, 0, 1, "after the spacing cases");
    apb_write(ADDR_DROP, 32'h0);
    apb_write(ADDR_LATE, 32'hFFFF_FFFF);
    apb_write(ADDR_ABORT, 32'h1);
    expect_counters(0, 0, 0, 0, "after clearing the counters");

    // Search every dwell at an offset past its end, so that each dwell start abandons the window
    // of the dwell before it
    note("PHASE ABORT_COUNT saturation");
    for (int d = 0; d < 256; d++) plan_shadow[d] = plan_entry(1'b1, 1000, 40);
    push_dwell_255_paused(4);
    commit_before_prefetch();
    for (int k = 0; k < 3; k++) begin
      while (abort_dwells <= abort_stops[k]) begin
        item = make_dwell(ABORT_DWELL, abort_dwells % 256 == 0 ? 2'b11 : 2'b01);
        if (item.outcome != OUT_ABORT)
          fail($sformatf("bench: dwell %0d is not predicted as abandoned", item.dwell));
        if (abort_dwells == abort_stops[k]) item.pause_at = 4;
        push_dwell(item);
        abort_dwells++;
        while (dwell_queue.size() > 512) core_cycles(256);
      end
      wait_pause();
      note($sformatf("%0d windows abandoned", abort_stops[k]));
      apb_expect(ADDR_ABORT, abort_stops[k] > 32'hFFFF ? 32'hFFFF : 32'(abort_stops[k]), 32'hFFFF_FFFF,
                 "ABORT near saturation");
      stream_paused = 1'b0;
    end
    wait_stream_idle();
    expect_counters(0, 0, 0, 16'hFFFF, "after saturation");
    apb_write(ADDR_ABORT, 32'h0);
    expect_counters(0, 0, 0, 0, "after clearing the saturated ABORT");
  endtask

  // ---------------------------------------------------------------- plan

  task automatic test_plan();
    dwell_t start_item;
    dwell_t cut;
    int lengths [5];
    int shadow_check [7] = '{0, 1, 2, 3, 128, 254, 255};

    note("PHASE uncommitted plan");
    for (int d = 0; d < 256; d++) plan_shadow[d] = prng();
    for (int d = 1; d <= 4; d++) begin
      plan_shadow[d] = plan_entry(1'b1, prng_range(0, 400), prng_range(0, 80)) | (prng() & 32'h7000_3000);
      lengths[d] = int'(plan_shadow[d][27:14]) + WINDOW + 40;
    end
    plan_write_all();
    for (int d = 1; d <= 4; d++)
      apb_expect(ADDR_PLAN + 12'(4 * d), plan_shadow[d], 32'h8FFF_CFFF, "plan entry read back");
    push_dwell(make_dwell(SHORT_DWELL, 2'b11));
    for (int d = 1; d <= 4; d++) push_dwell(make_dwell(lengths[d]));
    push_short_dwells_to(255);
    push_dwell(make_dwell(SHORT_DWELL, 2'b11));
    for (int d = 1; d <= 4; d++) push_dwell(make_dwell(lengths[d]));
    wait_stream_idle();
    core_cycles(50);
    apb_expect(ADDR_STATUS, 32'h0000_0000, 32'h0000_0007, "STATUS with an uncommitted plan");
    expect_counters(0, 0, 0, 0, "with an uncommitted plan");

    note("PHASE commit with rejected writes");
    plan_clear();
    plan_shadow[0] = plan_entry(1'b1, 0, 40);
    plan_shadow[2] = plan_entry(1'b1, 300, 40);
    push_dwell_255_paused(4);
    plan_write_all();
    apb_write(ADDR_COMMIT, 32'd1);
    expect_status_bit(COMMIT_PENDING, 1'b1, "commit_pending after COMMIT");
    apb_write(ADDR_PLAN + 12'd20, plan_entry(1'b1, 5, 5), 1'b1);
    apb_expect(ADDR_PLAN + 12'd20, plan_shadow[5], 32'hFFFF_FFFF, "plan entry after a rejected write");
    apb_write(ADDR_COMMIT, 32'd1, 1'b1);
    expect_status_bit(COMMIT_PENDING, 1'b1, "commit_pending after a rejected COMMIT");
    wait_pause();
    commit_will_swap = 1'b1;
    stream_paused = 1'b0;

    note("PHASE plan A, window at offset 0");
    start_item = make_dwell(2100, 2'b11, burst_slot(6, 4, 0, 20, 20));
    push_dwell(start_item);
    push_dwell(make_dwell(2150));
    push_dwell(make_dwell(2400, 2'b01, burst_slot(16, 2, 900, 20, 20), pass_cycles));
    push_dwell_255_paused(12);
    check_swapped(start_item.tag);

    note("PHASE commit in dwell 255 after its prefetch");
    plan_clear();
    plan_shadow[1] = plan_entry(1'b1, 50, 30);
    plan_shadow[2] = plan_entry(1'b1, 150, 60);
    plan_shadow[255] = plan_entry(1'b0, 777, 1365);
    plan_write_all();
    wait_pause();
    apb_write(ADDR_COMMIT, 32'd1);
    stream_paused = 1'b0;

    note("PHASE superframe still on plan A");
    start_item = make_dwell(2100, 2'b11, burst_slot(30, 5, 0, 20, 20), pass_cycles);
    push_dwell(start_item);
    push_dwell(make_dwell(2150));
    push_dwell(make_dwell(2400, 2'b01, burst_slot(8, 6, 1500, 20, 20), pass_cycles));
    push_short_dwells_to(255);
    wait_dwell_start(start_item.tag);
    core_cycles(8);
    apb_expect(ADDR_STATUS, 32'h0000_0003, 32'h0000_0007, "STATUS with the commit still pending");
    commit_will_swap = 1'b1;

    note("PHASE plan B");
    start_item = make_dwell(2100, 2'b11);
    push_dwell(start_item);
    push_dwell(make_dwell(2150, 2'b01, burst_slot(12, 1, 60, 20, 20), pass_cycles));
    push_dwell(make_dwell(2400, 2'b01, burst_slot(25, 3, 1200, 20, 20), pass_cycles));
    push_short_dwells_to(4);
    check_swapped(start_item.tag);

    note("PHASE previous plan in the shadow copy");
    foreach (shadow_check[i])
      apb_expect(ADDR_PLAN + 12'(4 * shadow_check[i]), plan_shadow[shadow_check[i]], 32'h8FFF_CFFF,
                 $sformatf("shadow entry %0d after the swap", shadow_check[i]));
    wait_stream_idle();
    wait_reports(2 * latency_bound);
    expect_counters(0, 0, 0, 0, "after the plan changes");

    // Plan B searches dwells 1 and 2, so the two dwells after the early start would give
    // reports if the index survived it
    note("PHASE superframe start before dwell 255 has ended");
    push_short_dwells_to(255);
    push_dwell(make_dwell(SHORT_DWELL, 2'b11));
    cut = make_dwell(1000);
    if (cut.outcome != OUT_ABORT) fail("bench: dwell 1 is not predicted as abandoned");
    push_dwell(cut);
    push_dwell(make_dwell(2300, 2'b11));
    push_dwell(make_dwell(2300));
    push_dwell(make_dwell(2300));
    wait_stream_idle();
    core_cycles(20);
    apb_expect(ADDR_STATUS, 32'h0000_0011, 32'h0000_0217, "STATUS after an early superframe start");
    expect_counters(0, 0, 0, 1, "after an early superframe start");
    apb_write(ADDR_STATUS, 32'h0000_0010);
    apb_write(ADDR_ABORT, 32'h0);

    note("PHASE superframe start after the framing error");
    push_dwell(make_dwell(SHORT_DWELL, 2'b11));
    push_dwell(make_dwell(2300, 2'b01, burst_slot(19, 7, 400, 20, 20)));
    push_short_dwells_to(3);
    wait_stream_idle();
    wait_reports(2 * latency_bound);
    apb_expect(ADDR_STATUS, 32'h0000_0001, 32'h0000_0217, "STATUS after the superframe start");
    expect_counters(0, 0, 0, 1, "with dwell 2 of plan B cut short");
    apb_write(ADDR_ABORT, 32'h0);

    // Commit plan A, which is still in the shadow copy, and let the prefetch in dwell 255
    // take it. Plan A searches dwell 0 at offset 0, so a dwell start taken as dwell 0 would report.
    note("PHASE commit taken in dwell 255, then a dwell start without tuser[1]");
    push_dwell_255_paused(4);
    wait_pause();
    apb_write(ADDR_COMMIT, 32'd1);
    expect_status_bit(COMMIT_PENDING, 1'b1, "commit_pending after COMMIT");
    commit_will_swap = 1'b1;
    stream_paused = 1'b0;
    push_dwell(make_dwell(2200));
    if (commit_will_swap) fail("bench: the commit survives a 257th dwell start");
    push_dwell(make_dwell(2200));
    wait_stream_idle();
    core_cycles(20);
    apb_expect(ADDR_STATUS, 32'h0000_0013, 32'h0000_0217, "STATUS after a 257th dwell start");
    apb_write(ADDR_PLAN + 12'd4, plan_entry(1'b1, 1, 1), 1'b1);
    apb_expect(ADDR_PLAN + 12'd4, plan_shadow[1], 32'hFFFF_FFFF, "shadow entry 1 after a refused write");
    expect_counters(0, 0, 0, 0, "after a 257th dwell start");
    apb_write(ADDR_STATUS, 32'h0000_0010);

    // Plan B stays active, so dwell 1 is searched, which plan A would not do
    note("PHASE superframe start with the commit still pending");
    start_item = make_dwell(SHORT_DWELL, 2'b11);
    push_dwell(start_item);
    push_dwell(make_dwell(2300, 2'b01, burst_slot(26, 0, 1300, 20, 20)));
    push_short_dwells_to(3);
    wait_dwell_start(start_item.tag);
    core_cycles(8);
    apb_expect(ADDR_STATUS, 32'h0000_0003, 32'h0000_0017, "STATUS with the commit still pending");
    wait_stream_idle();
    wait_reports(2 * latency_bound);
    expect_counters(0, 0, 0, 1, "with dwell 2 of plan B cut short again");
    apb_write(ADDR_ABORT, 32'h0);

    note("PHASE swap after the next dwell 255");
    push_dwell_255_paused(4);
    wait_pause();
    commit_will_swap = 1'b1;
    stream_paused = 1'b0;
    start_item = make_dwell(2100, 2'b11, burst_slot(5, 3, 0, 20, 20));
    push_dwell(start_item);
    push_dwell(make_dwell(SHORT_DWELL));
    check_swapped(start_item.tag);
    wait_stream_idle();
    wait_reports(2 * latency_bound);
    expect_counters(0, 0, 0, 0, "after the framing errors");
  endtask

  // ---------------------------------------------------------------- MBIST

  task automatic test_mbist();
    dwell_t first;
    dwell_t second;
    dwell_t third;
    logic [31:0] data;
    logic [63:0] captured;
    int length;

    plan_clear();
    plan_shadow[1] = plan_entry(1'b1, 100, 40);
    plan_shadow[2] = plan_entry(1'b1, 100, 40);
    bring_up();

    note("PHASE report waiting and a search running");
    ready_mode = READY_LOW;
    push_dwell(make_dwell(SHORT_DWELL, 2'b11));
    first = make_dwell(2200, 2'b01, burst_slot(10, 2, 345, 20, 20));
    second = make_dwell(2200, 2'b01, burst_slot(20, 6, 1111, 20, 20), pass_cycles);
    push_dwell(first);
    push_dwell(second);
    push_short_dwells_to(10);
    wait_window_end(second.tag);
    core_cycles(pass_cycles / 2);
    if (rpt_valid !== 1'b1) fail("the first report is not waiting when MBIST starts");
    remove_expectation(second.tag);
    sequence_next--;

    note("PHASE MBIST from APB in mid-search");
    on_bist_start();
    apb_write(ADDR_MBIST_CTRL, 32'd1);
    core_cycles(2);
    if (s_axis_tready !== 1'b0) fail("s_axis_tready is high after the MBIST start was accepted");
    apb_expect(ADDR_STATUS, 32'h0000_0020, 32'h0000_0021, "STATUS during MBIST");
    apb_expect(ADDR_MBIST_STATUS, 32'h0010_0000, 32'hFFFF_FFFF, "MBIST_STATUS during MBIST");
    apb_read(ADDR_PLAN + 12'd4, data, 1'b1);
    apb_write(ADDR_PLAN + 12'd8, 32'h8000_0000, 1'b1);
    apb_write(ADDR_MBIST_CTRL, 32'd1);
    expect_status_bit(START_IGNORED, 1'b1, "start_ignored after a start during MBIST");
    if (s_axis_tready !== 1'b0) fail("s_axis_tready rose during MBIST");
    wait_bist_end(length);
    note($sformatf("MBIST ended after %0d cycles", length));
    apb_expect(ADDR_MBIST_STATUS, 32'h0020_03FF, 32'hFFFF_FFFF, "MBIST_STATUS after MBIST");
    apb_expect(ADDR_STATUS, 32'h0000_0140, 32'h0000_01E1, "STATUS after MBIST");
    apb_write(ADDR_STATUS, 32'h0000_0100);
    apb_expect(ADDR_MBIST_STATUS, 32'h0000_03FF, 32'hFFFF_FFFF, "MBIST_STATUS after clearing start_ignored");
    expect_status_bit(START_IGNORED, 1'b0, "start_ignored after its write-one-to-clear");
    if (rpt_valid !== 1'b1) fail("the waiting report was withdrawn by MBIST");
    ready_mode = READY_RANDOM;
    wait_reports(100);
    expect_counters(0, 0, 0, 0, "after MBIST");

    note("PHASE no search after MBIST until a commit");
    push_dwell(make_dwell(2200));
    push_dwell(make_dwell(2200));
    wait_stream_idle();

    // The first search after an abort in mid-search must start again from pass 0
    note("PHASE first search after the abort");
    tap_logic_reset();
    tap_instruction(IR_MBIST_CTRL);
    plan_clear();
    plan_shadow[1] = plan_entry(1'b1, 100, 40);
    plan_shadow[2] = plan_entry(1'b1, 100, 40);
    bring_up();
    push_dwell(make_dwell(SHORT_DWELL, 2'b11));
    push_dwell(make_dwell(2200, 2'b01, burst_slot(13, 0, 900, 20, 20)));
    third = make_dwell(2200, 2'b01, burst_slot(31, 0, 1700, 20, 20), pass_cycles);
    push_dwell(third);
    push_short_dwells_to(6);
    wait_window_end(third.tag);
    note("PHASE MBIST from TAP and APB together during the peak scan");
    remove_expectation(third.tag);
    sequence_next--;
    core_cycles(pass_cycles + 150);
    on_bist_start();
    fork
      tap_data(1, 64'd1, captured);
      begin
        #260.0;
        apb_write(ADDR_MBIST_CTRL, 32'd1);
      end
    join
    if (captured[0] !== 1'b0) fail("MBIST_CTRL captured bist_busy 1 before the start");
    wait_bist_end(length);
    note($sformatf("MBIST ended after %0d cycles", length));
    core_cycles(2000);
    apb_expect(ADDR_STATUS, 32'h0000_0140, 32'h0000_01E1, "STATUS after the TAP and APB starts");
    apb_expect(ADDR_MBIST_STATUS, 32'h0020_03FF, 32'hFFFF_FFFF, "MBIST_STATUS after the TAP and APB starts");
    tap_instruction(IR_MBIST_STATUS);
    tap_data(22, 64'd0, captured);
    if (captured[21:0] !== 22'h20_03FF)
      fail($sformatf("MBIST_STATUS over the TAP read %06h, expected 2003ff", captured[21:0]));
    wait_stream_idle();
    expect_counters(0, 0, 0, 0, "after both MBIST runs");
  endtask

  // ---------------------------------------------------------------- registers

  task automatic test_registers();
    logic [11:0] unmapped [11];
    logic [31:0] data;
    logic [31:0] value;
    int slot;
    int address;
    dwell_t start_item;
    dwell_t first;
    dwell_t second;
    dwell_t item;
    logic [39:0] first_result;
    logic [39:0] second_result;

    note("PHASE reset values");
    apb_expect(ADDR_CONFIG, 32'(engines), 32'hFFFF_FFFF, "CONFIG");
    expect_counters(0, 0, 0, 0, "after power-up");
    apb_expect(ADDR_MBIST_STATUS, 32'd0, 32'hFFFF_FFFF, "MBIST_STATUS after power-up");

    note("PHASE read-only and unmapped addresses");
    apb_write(ADDR_ID, 32'h0, 1'b1);
    apb_write(ADDR_CONFIG, 32'h7, 1'b1);
    apb_write(ADDR_MBIST_STATUS, 32'hFFFF_FFFF, 1'b1);
    apb_expect(ADDR_ID, ID_VALUE, 32'hFFFF_FFFF, "ID after a write");
    apb_expect(ADDR_CONFIG, 32'(engines), 32'hFFFF_FFFF, "CONFIG after a write");
    apb_expect(ADDR_MBIST_STATUS, 32'd0, 32'hFFFF_FFFF, "MBIST_STATUS after a write");
    unmapped = '{12'h024, 12'h028, 12'h02C, 12'h038, 12'h03C, 12'h040, 12'h200, 12'h3FC, 12'h800, 12'hC00, 12'hFFC};
    foreach (unmapped[i]) begin
      apb_read(unmapped[i], data, 1'b1);
      apb_write(unmapped[i], 32'hFFFF_FFFF, 1'b1);
    end
    apb_read(ADDR_COMMIT, data);
    apb_read(ADDR_MBIST_CTRL, data);
    apb_random_low_bits = 1'b0;
    apb_expect(12'h003, ID_VALUE, 32'hFFFF_FFFF, "ID at byte address 3");
    apb_random_low_bits = 1'b1;

    note("PHASE CTRL");
    apb_write(ADDR_CTRL, 32'hFFFF_FFF5);
    apb_expect(ADDR_CTRL, 32'h5, 32'hFFFF_FFFF, "CTRL with the upper bits written");
    apb_write(ADDR_CTRL, 32'hA);
    apb_expect(ADDR_CTRL, 32'hA, 32'hFFFF_FFFF, "CTRL");
    apb_write(ADDR_CTRL, 32'h8);

    note("PHASE back-to-back accesses");
    apb_back_to_back = 1'b1;
    apb_write(ADDR_CTRL, 32'h3);
    apb_expect(ADDR_CTRL, 32'h3, 32'hFFFF_FFFF, "CTRL straight after its write");
    apb_expect(ADDR_ID, ID_VALUE, 32'hFFFF_FFFF, "ID between core accesses");
    apb_write(ADDR_CTRL, 32'hC);
    apb_expect(ADDR_CONFIG, 32'(engines), 32'hFFFF_FFFF, "CONFIG straight after a core access");
    apb_expect(ADDR_CTRL, 32'hC, 32'hFFFF_FFFF, "CTRL after a local read");
    apb_read(12'h024, data, 1'b1);
    apb_expect(ADDR_STATUS, 32'h0000_0008, 32'hFFFF_FFFF, "STATUS straight after an error");
    apb_write(ADDR_PLAN + 12'h010, 32'h8123_4567);
    apb_write(ADDR_PLAN + 12'h014, 32'h0765_4321);
    apb_expect(ADDR_PLAN + 12'h010, 32'h8123_4567, 32'h8FFF_CFFF, "plan entry 4 back to back");
    apb_expect(ADDR_PLAN + 12'h014, 32'h0765_4321, 32'h8FFF_CFFF, "plan entry 5 back to back");
    apb_write(ADDR_ID, 32'h0, 1'b1);
    apb_expect(ADDR_LOST, 32'd0, 32'hFFFF_FFFF, "LOST straight after a refused write");
    for (int i = 0; i < 16; i++) begin
      apb_write(ADDR_CTRL, 32'(i));
      apb_expect(ADDR_CTRL, 32'(i), 32'hFFFF_FFFF, "CTRL in a run of writes and reads");
    end
    apb_write(ADDR_CTRL, 32'h8);
    apb_back_to_back = 1'b0;

    note("PHASE STATUS write-one-to-clear");
    apb_write(ADDR_STATUS, 32'hFFFF_FEF7);
    apb_expect(ADDR_STATUS, 32'h0000_0008, 32'hFFFF_FFFF, "STATUS after writing ones to other bits");
    apb_write(ADDR_STATUS, 32'h0000_0008);
    apb_expect(ADDR_STATUS, 32'h0000_0000, 32'hFFFF_FFFF, "STATUS after clearing core_reset_seen");

    note("PHASE write-only registers written with 0");
    apb_write(ADDR_COMMIT, 32'h0);
    apb_write(ADDR_MBIST_CTRL, 32'h0);
    core_cycles(100);
    apb_expect(ADDR_STATUS, 32'h0000_0000, 32'hFFFF_FFFF, "STATUS after writing 0 to COMMIT and MBIST_CTRL");
    apb_expect(ADDR_MBIST_STATUS, 32'd0, 32'hFFFF_FFFF, "MBIST_STATUS after writing 0 to MBIST_CTRL");
    apb_write(ADDR_DROP, 32'hFFFF);
    apb_write(ADDR_LOST, 32'h0);
    expect_counters(0, 0, 0, 0, "after writing zero counters");

    note("PHASE plan window");
    for (int i = 0; i < 10; i++) begin
      address = i == 0 ? 0 : (i == 1 ? 255 : prng_range(2, 254));
      value = prng();
      apb_write(ADDR_PLAN + 12'(4 * address), value);
      apb_expect(ADDR_PLAN + 12'(4 * address), value, 32'h8FFF_CFFF, "plan entry read back");
    end
    plan_clear();
    for (int d = 1; d <= 3; d++) plan_shadow[d] = plan_entry(1'b1, 100, 40);
    plan_shadow[5] = plan_entry(1'b1, 100, 40);
    bring_up();
    slot = burst_slot(17, 3, 1000, 12, 30);
    start_item = make_dwell(SHORT_DWELL, 2'b11);
    first = make_dwell(2200, 2'b01, slot);
    push_dwell(start_item);
    push_dwell(first);
    check_swapped(start_item.tag);

    // The scan starts at most 4 + passes + 48 cycles after the last sample and runs for 496 or more
    note("PHASE search_busy");
    wait_window_end(first.tag);
    wait_cycle(window_end_cycle[first.tag] + 3000);
    expect_status_bit(SEARCH_BUSY, 1'b1, "search_busy during the passes");
    wait_cycle(window_end_cycle[first.tag] + pass_cycles + 4 + 48 + 100);
    expect_status_bit(SEARCH_BUSY, 1'b1, "search_busy during the peak scan");
    wait_stream_idle();
    wait_reports(2 * latency_bound);
    expect_status_bit(SEARCH_BUSY, 1'b0, "search_busy after the report");

    note("PHASE QSHIFT");
    apb_write(ADDR_CTRL, 32'h5);
    qshift_now = 5;
    second = make_dwell(2200, 2'b01, slot);
    model_run(slot, 8, 40, first_result);
    model_run(slot, 5, 40, second_result);
    if (first_result == second_result) fail("bench: QSHIFT 5 and 8 predict the same report");
    push_dwell(second);
    wait_stream_idle();
    wait_reports(2 * latency_bound);
    apb_write(ADDR_CTRL, 32'h8);
    qshift_now = 8;

    // The dwell ends, and its window is abandoned, when the next dwell starts
    note("PHASE counter cleared by a write");
    item = make_dwell(500);
    if (item.outcome != OUT_ABORT) fail("bench: dwell 3 is not predicted as abandoned");
    push_dwell(item);
    item = make_dwell(SHORT_DWELL);
    item.user_at = 5;
    item.user_bad = 2'b10;
    push_dwell(item);
    index_valid_expected = 1'b0;
    wait_dwell_start(item.tag);
    core_cycles(20);
    expect_counters(0, 0, 0, 1, "after an abandoned window");
    apb_write(ADDR_ABORT, 32'h1234);
    expect_counters(0, 0, 0, 0, "after clearing ABORT");

    note("PHASE framing error");
    item = make_dwell(2200);
    push_dwell(item);
    wait_stream_idle();
    core_cycles(20);
    expect_status_bit(FRAMING_ERROR, 1'b1, "framing_error after tuser[1] without tuser[0]");
    apb_write(ADDR_STATUS, 32'h0000_0010);
    expect_status_bit(FRAMING_ERROR, 1'b0, "framing_error after its write-one-to-clear");
    push_dwell(make_dwell(SHORT_DWELL, 2'b11));
    push_dwell(make_dwell(2200, 2'b01, burst_slot(2, 5, 10, 20, 20)));
    wait_stream_idle();
    wait_reports(2 * latency_bound);
    expect_status_bit(FRAMING_ERROR, 1'b0, "framing_error after a superframe start that restores the index");
  endtask

  // ---------------------------------------------------------------- TAP

  task automatic check_bypass(string what);
    logic [63:0] pattern;
    logic [63:0] captured;
    pattern = {prng(), prng()};
    tap_data(16, pattern, captured);
    if (captured[15:0] !== {pattern[14:0], 1'b0})
      fail($sformatf("%s: bypass shifted out %04h for %04h", what, captured[15:0], pattern[15:0]));
  endtask

  localparam real SLOW_CORE_PERIOD = 1000.0;

  task automatic test_tap();
    logic [63:0] captured;
    logic [63:0] pattern;
    int length;
    int waited;
    real normal_period;
    logic [3:0] unknown [11];

    note("PHASE IDCODE and BYPASS");
    tap_logic_reset();
    tap_expect_idcode("IDCODE after Test-Logic-Reset");
    tap_instruction(IR_IDCODE);
    pattern = {prng(), prng()};
    tap_data(40, pattern, captured);
    if (captured[31:0] !== IDCODE_VALUE) fail($sformatf("IDCODE read %08h", captured[31:0]));
    if (captured[39:32] !== pattern[7:0]) fail("IDCODE register is not a 32-bit shift path");
    tap_instruction(IR_BYPASS);
    check_bypass("BYPASS");
    unknown = '{4'b0000, 4'b0010, 4'b0011, 4'b0100, 4'b0101, 4'b0110, 4'b0111, 4'b1011, 4'b1100, 4'b1101, 4'b1110};
    foreach (unknown[i]) begin
      tap_instruction(unknown[i]);
      check_bypass($sformatf("instruction %b", unknown[i]));
    end

    note("PHASE SCAN_MODE");
    tap_instruction(IR_SCAN_MODE);
    tap_data(1, 64'd1, captured);
    if (captured[0] !== 1'b0) fail("SCAN_MODE captured 1 after reset");
    tap_data(1, 64'd0, captured);
    if (captured[0] !== 1'b1) fail("SCAN_MODE did not load 1");
    tap_data(1, 64'd0, captured);
    if (captured[0] !== 1'b0) fail("SCAN_MODE did not return to 0");

    note("PHASE MBIST from the TAP");
    tap_instruction(IR_MBIST_STATUS);
    tap_data(22, 64'd0, captured);
    if (captured[21:0] !== 22'd0) fail($sformatf("MBIST_STATUS read %06h before any run", captured[21:0]));
    tap_instruction(IR_MBIST_CTRL);
    on_bist_start();
    tap_data(1, 64'd1, captured);
    if (captured[0] !== 1'b0) fail("MBIST_CTRL captured bist_busy 1 before the start");
    tap_idle(20);
    if (s_axis_tready !== 1'b0) fail("s_axis_tready is high after the TAP started MBIST");
    tap_data(1, 64'd0, captured);
    if (captured[0] !== 1'b1) fail("MBIST_CTRL captured bist_busy 0 during MBIST");
    wait_bist_end(length);
    note($sformatf("MBIST ended after %0d cycles", length));
    tap_idle(20);
    tap_data(1, 64'd0, captured);
    if (captured[0] !== 1'b0) fail("MBIST_CTRL captured bist_busy 1 after MBIST");
    tap_instruction(IR_MBIST_STATUS);
    tap_data(22, 64'd0, captured);
    if (captured[21:0] !== 22'h3FF) fail($sformatf("MBIST_STATUS over the TAP read %06h, expected 0003ff", captured[21:0]));
    apb_expect(ADDR_MBIST_STATUS, 32'h3FF, 32'hFFFF_FFFF, "MBIST_STATUS after the TAP start");
    apb_expect(ADDR_STATUS, 32'h0000_0040, 32'h0000_01E0, "STATUS after the TAP start");

    // Repeat the start with core_clk far slower than tck, because the handshakes must hold for
    // any ratio of the asynchronous clocks. The APB stays idle, as its accesses would time out.
    note("PHASE MBIST from the TAP with core_clk slower than tck");
    tap_instruction(IR_MBIST_CTRL);
    normal_period = core_period;
    core_period = SLOW_CORE_PERIOD;
    tap_idle(40);
    on_bist_start();
    tap_data(1, 64'd1, captured);
    waited = 0;
    while (s_axis_tready !== 1'b0 && waited < 40) begin
      core_cycles(1);
      waited++;
    end
    if (s_axis_tready !== 1'b0) fail("MBIST did not start from the TAP with the slow core clock");
    core_period = normal_period;
    wait_bist_end(length);
    note($sformatf("MBIST ended after %0d cycles", length));
    tap_idle(20);
    tap_data(1, 64'd0, captured);
    if (captured[0] !== 1'b0) fail("MBIST_CTRL captured bist_busy 1 after the second MBIST");
    apb_expect(ADDR_MBIST_STATUS, 32'h3FF, 32'hFFFF_FFFF, "MBIST_STATUS after the slow-clock start");

    note("PHASE TAP requests during the core reset");
    core_rst_n = 1'b0;
    on_core_reset();
    tap_instruction(IR_MBIST_STATUS);
    tap_data(22, 64'd0, captured);
    if (captured[21:0] !== 22'd0) fail($sformatf("MBIST_STATUS snapshot read %06h during the core reset", captured[21:0]));
    tap_instruction(IR_MBIST_CTRL);
    tap_data(1, 64'd1, captured);
    tap_idle(3);
    release_core_reset();
    core_cycles(500);
    apb_expect(ADDR_MBIST_STATUS, 32'd0, 32'hFFFF_FFFF, "MBIST_STATUS after a start during the core reset");
    apb_expect(ADDR_STATUS, 32'h0000_0008, 32'hFFFF_FFFF, "STATUS after the core reset");
    tap_instruction(IR_MBIST_STATUS);
    tap_data(22, 64'd0, captured);
    if (captured[21:0] !== 22'd0) fail($sformatf("MBIST_STATUS snapshot read %06h after the core reset", captured[21:0]));

    note("PHASE return to IDCODE");
    tap_logic_reset();
    tap_expect_idcode("IDCODE after the second Test-Logic-Reset");
  endtask

  // ---------------------------------------------------------------- report stall

  // Raise rpt_ready for one cycle, offset cycles from the cycle in which the window's result
  // reaches the report stage, and return when the pulse has passed
  task automatic ready_pulse_after(int tag, longint latency, int offset);
    wait_window_end(tag);
    ready_pulse_cycle = window_end_cycle[tag] + latency - 1 + offset;
    ready_mode = READY_PULSE;
    wait_cycle(ready_pulse_cycle + 4);
    ready_mode = READY_LOW;
  endtask

  task automatic test_report_stall();
    dwell_t first;
    dwell_t second;
    dwell_t third;
    dwell_t fourth;
    dwell_t fifth;
    longint latency;

    plan_clear();
    for (int d = 1; d <= 5; d++) plan_shadow[d] = plan_entry(1'b1, 100, 40);
    bring_up();

    note("PHASE report held while the next result arrives");
    ready_mode = READY_LOW;
    push_dwell(make_dwell(SHORT_DWELL, 2'b11));
    first = make_dwell(2200, 2'b01, burst_slot(7, 1, 600, 20, 20));
    second = make_dwell(2200, 2'b01, burst_slot(8, 2, 700, 20, 20), pass_cycles);
    second.outcome = OUT_LOST;
    third = make_dwell(2200, 2'b01, burst_slot(9, 3, 800, 20, 20), pass_cycles);
    fourth = make_dwell(2200, 2'b01, burst_slot(10, 5, 900, 20, 20), pass_cycles);
    fifth = make_dwell(2200, 2'b01, burst_slot(11, 6, 1000, 20, 20), pass_cycles);
    fifth.outcome = OUT_LOST;
    push_dwell(first);
    push_dwell(second);
    push_dwell(third);
    push_dwell(fourth);
    push_dwell(fifth);
    push_short_dwells_to(8);
    wait_window_end(second.tag);
    core_cycles(latency_bound + 100);
    if (rpt_valid !== 1'b1) fail("the first report is not waiting");
    expect_counters(0, 0, 1, 0, "with the second result discarded");

    // The latency is the same for every window that starts on an idle search
    latency = report_latency[first.tag];
    note($sformatf("PHASE report taken in the cycle in which the next result arrives (latency %0d)", latency));
    ready_pulse_after(third.tag, latency, 0);
    if (rpt_valid !== 1'b1) fail("the third report is not waiting after the take");
    if (report_latency.exists(third.tag) && report_latency[third.tag] != latency)
      fail($sformatf("the third report came after %0d cycles, not %0d", report_latency[third.tag], latency));
    expect_counters(0, 0, 1, 0, "with the result loaded as the waiting report was taken");

    note("PHASE report taken one cycle before the next result");
    ready_pulse_after(fourth.tag, latency, -1);
    if (rpt_valid !== 1'b1) fail("the fourth report is not waiting");
    if (report_latency.exists(fourth.tag) && report_latency[fourth.tag] != latency)
      fail($sformatf("the fourth report came after %0d cycles, not %0d", report_latency[fourth.tag], latency));
    expect_counters(0, 0, 1, 0, "with the stage emptied before the result");

    note("PHASE report taken one cycle after the next result");
    ready_pulse_after(fifth.tag, latency, 1);
    core_cycles(2);
    if (rpt_valid !== 1'b0) fail("a report is waiting after the fifth result was discarded");
    expect_counters(0, 0, 2, 0, "with the fifth result discarded");
    if (!report_latency.exists(third.tag) || !report_latency.exists(fourth.tag))
      fail("the third or fourth report was not seen");
    remove_expectation(fifth.tag);
    ready_mode = READY_RANDOM;
    wait_stream_idle();
    wait_reports(2 * latency_bound);
    if (lost_seen != 1) fail("the discarded result was not skipped in the sequence");
    apb_write(ADDR_LOST, 32'h5);
    expect_counters(0, 0, 0, 0, "after clearing LOST");
  endtask

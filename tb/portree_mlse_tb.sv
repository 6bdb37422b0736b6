// =============================================================================
// portree_mlse_tb.sv: self-checking testbench of the detector
// =============================================================================

`timescale 1ns / 1ps

module portree_mlse_tb;

  // ---------------------------------------------------------------------------
  // Sizes and encodings
  // ---------------------------------------------------------------------------

  localparam int StimulusDepth  = 16384;
  localparam int ExpectDepth    = 8192;
  localparam int FabPeriodPs    = 2500;
  localparam int EdgeMarginPs   = 20;
  localparam int WordLatency    = 260;
  localparam int WaitLimit      = 4000;
  localparam int DrainCycles    = 300;

  localparam logic [7:0] OpEnd         = 8'h00;
  localparam logic [7:0] OpCycle       = 8'h01;
  localparam logic [7:0] OpIdle        = 8'h02;
  localparam logic [7:0] OpWord        = 8'h03;
  localparam logic [7:0] OpSync        = 8'h04;
  localparam logic [7:0] OpWait        = 8'h05;
  localparam logic [7:0] OpCoreReset   = 8'h06;
  localparam logic [7:0] OpFabReset    = 8'h07;
  localparam logic [7:0] OpBothReset   = 8'h08;
  localparam logic [7:0] OpOutputWait  = 8'h09;
  localparam logic [7:0] OpSetup       = 8'h0F;

  localparam logic [7:0] KindEnd       = 8'h00;
  localparam logic [7:0] KindWord      = 8'h01;
  localparam logic [7:0] KindChoice    = 8'h02;
  localparam logic [7:0] KindSegment   = 8'h03;
  localparam logic [7:0] KindMark      = 8'h04;

  // ---------------------------------------------------------------------------
  // Design under test
  // ---------------------------------------------------------------------------

  logic           core_clk = 1'b0;
  logic           fab_clk = 1'b0;
  logic           core_rst_n = 1'b1;
  logic           fab_rst_n = 1'b1;
  logic           smp_valid = 1'b0;
  logic [143:0]   smp_data = '0;
  logic           sch_slot = 1'b0;
  logic [4:0]     sch_lane = '0;
  logic [7:0]     sch_source = '0;
  logic           dec_valid;
  logic           dec_first;
  logic           dec_last;
  logic [7:0]     dec_source;
  logic [63:0]    dec_data;
  logic           cfg_valid = 1'b0;
  logic [31:0]    cfg_data = '0;
  logic           cfg_ready;
  logic           scan_en = 1'b0;
  logic           scan_mode = 1'b0;
  logic [27:0]    scan_in = '0;
  logic [27:0]    scan_out;

  portree_mlse dut (
    .core_clk   (core_clk),
    .fab_clk    (fab_clk),
    .core_rst_n (core_rst_n),
    .fab_rst_n  (fab_rst_n),
    .smp_valid  (smp_valid),
    .smp_data   (smp_data),
    .sch_slot   (sch_slot),
    .sch_lane   (sch_lane),
    .sch_source (sch_source),
    .dec_valid  (dec_valid),
    .dec_first  (dec_first),
    .dec_last   (dec_last),
    .dec_source (dec_source),
    .dec_data   (dec_data),
    .cfg_valid  (cfg_valid),
    .cfg_data   (cfg_data),
    .cfg_ready  (cfg_ready),
    .scan_en    (scan_en),
    .scan_mode  (scan_mode),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // ---------------------------------------------------------------------------
  // Run set-up
  // ---------------------------------------------------------------------------

  logic [175:0] stimulus [StimulusDepth];
  logic [111:0] expected [ExpectDepth];
  int           applied_cycle [StimulusDepth];

  string        test_name;
  string        case_folder;
  real          period_ns;
  int           core_period_ps;
  int           core_low_ps;
  int           fab_phase_ps;
  int           watchdog_cycles;
  bit           setup_done = 1'b0;

  // ---------------------------------------------------------------------------
  // Bench state
  // ---------------------------------------------------------------------------

  int           core_cycle = 0;
  int           core_low_edges = 0;
  int           core_high_edges = 0;
  bit           core_in_reset = 1'b0;
  bit           core_started = 1'b0;
  int           core_reset_count = 0;
  int           fab_low_edges = 0;
  int           fab_high_edges = 0;
  bit           fab_in_reset = 1'b0;
  bit           fab_reset_due = 1'b0;
  int           core_blocks_ready = 0;

  int           fab_queue [$];
  int           pushed_words = 0;
  int           taken_words = 0;
  int           dropped_words = 0;
  int           settled_stamp = -1;
  bit           presenting = 1'b0;
  int           present_index = 0;
  bit           in_packet = 1'b0;
  bit           ready_sampled = 1'b0;
  bit           ready_low_due = 1'b0;
  int           trigger_count = -1;
  int           trigger_index = 0;
  int           triggers_running = 0;
  int           gap_count = 0;

  int           expect_index = 0;
  int           choice_length = 0;
  int           choice_position = 0;
  int           choice_base = 0;
  bit           choice_first_ok = 1'b0;
  bit           choice_second_ok = 1'b0;
  int           checked_words = 0;
  int           checked_choices = 0;
  int           old_rows = 0;
  int           new_rows = 0;
  int           figure_start = 0;
  int           figure_end = 0;
  bit           framing_open = 1'b0;
  logic [7:0]   framing_source = '0;
  logic [7:0]   held_source = '0;
  logic [63:0]  held_data = '0;
  int           seen_resets = 1;
  int           marks_passed = 0;
  int           output_waits = 0;

  task automatic fail(input string message);
    $display("BENCH FAIL %s: %s (core cycle %0d, %0t)", test_name, message, core_cycle, $time);
    $finish;
  endtask

  initial begin : setup
    if (!$value$plusargs("test=%s", test_name)) test_name = "basic";
    if (!$value$plusargs("cases=%s", case_folder)) case_folder = "tests/cases";
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 0.903;
    for (int i = 0; i < StimulusDepth; i++) stimulus[i] = '0;
    for (int i = 0; i < ExpectDepth; i++) expected[i] = '0;
    $readmemh({case_folder, "/", test_name, ".stim"}, stimulus);
    $readmemh({case_folder, "/", test_name, ".expect"}, expected);
    if (stimulus[0][175:168] != OpSetup) begin
      $display("BENCH FAIL %s: no stimulus read from %s", test_name, case_folder);
      $finish;
    end
    core_period_ps = int'(period_ns * 1000.0);
    core_low_ps = core_period_ps - core_period_ps / 2;
    fab_phase_ps = int'(stimulus[0][31:0]);
    watchdog_cycles = int'(stimulus[0][63:32]);
    $display("BENCH run %s, core_clk %0d ps, fab_clk phase %0d ps", test_name, core_period_ps, fab_phase_ps);
    setup_done = 1'b1;
  end

  // ---------------------------------------------------------------------------
  // Clocks
  // ---------------------------------------------------------------------------

  initial begin : core_clock
    wait (setup_done);
    forever begin
      #(core_low_ps / 1000.0);
      core_clk = 1'b1;
      #((core_period_ps - core_low_ps) / 1000.0);
      core_clk = 1'b0;
    end
  end

  initial begin : fab_clock
    wait (setup_done);
    #(fab_phase_ps / 1000.0);
    forever begin
      fab_clk = 1'b1;
      #(FabPeriodPs / 2000.0);
      fab_clk = 1'b0;
      #(FabPeriodPs / 2000.0);
    end
  end

  // Pin changes stay clear of every clock edge, so edge counts are exact
  function automatic bit near_edge(input longint time_ps);
    longint core_phase;
    longint fab_phase;
    core_phase = time_ps % core_period_ps;
    fab_phase = (time_ps - fab_phase_ps + 1000 * FabPeriodPs) % (FabPeriodPs / 2);
    return core_phase < EdgeMarginPs
        || core_phase > core_period_ps - EdgeMarginPs
        || (core_phase > core_low_ps - EdgeMarginPs && core_phase < core_low_ps + EdgeMarginPs)
        || fab_phase < EdgeMarginPs
        || fab_phase > FabPeriodPs / 2 - EdgeMarginPs;
  endfunction

  function automatic longint clear_time(input longint start_ps, input longint length_ps);
    longint time_ps;
    time_ps = start_ps;
    while (near_edge(time_ps) || near_edge(time_ps + length_ps)) time_ps += 7;
    return time_ps;
  endfunction

  // The time is read into a real first, because an integer cast of an
  // expression holding $realtime truncates it to whole units in Verilator
  function automatic longint now_ps();
    real now_ns;
    now_ns = $realtime;
    return longint'(now_ns * 1000.0);
  endfunction

  // ---------------------------------------------------------------------------
  // Reset pins and edge counts (specification, section 2.1)
  // ---------------------------------------------------------------------------

  always @(posedge core_clk) begin
    core_cycle = core_cycle + 1;
    if (!core_rst_n) begin
      core_low_edges = core_low_edges + 1;
      core_high_edges = 0;
      if (core_low_edges >= 3 && !core_in_reset) begin
        core_in_reset = 1'b1;
        core_reset_count = core_reset_count + 1;
      end
    end else begin
      core_low_edges = 0;
      core_high_edges = core_high_edges + 1;
      if (core_in_reset && core_high_edges >= 5) begin
        core_in_reset = 1'b0;
        core_started = 1'b1;
      end
    end
    if (core_cycle > watchdog_cycles && setup_done) fail("watchdog expired");
  end

  always @(posedge fab_clk) begin
    if (core_in_reset) core_blocks_ready = core_blocks_ready + 1;
    else core_blocks_ready = 0;
    if (!fab_rst_n) begin
      fab_low_edges = fab_low_edges + 1;
      fab_high_edges = 0;
      if (fab_low_edges >= 3) fab_in_reset = 1'b1;
    end else begin
      fab_low_edges = 0;
      fab_high_edges = fab_high_edges + 1;
      if (fab_in_reset && fab_high_edges >= 5) fab_in_reset = 1'b0;
    end
  end

  task automatic pulse_core_reset(input longint start_ps, input longint length_ps);
    longint time_ps;
    time_ps = clear_time(start_ps, length_ps);
    #((time_ps - now_ps()) / 1000.0);
    core_rst_n = 1'b0;
    #(length_ps / 1000.0);
    core_rst_n = 1'b1;
  endtask

  task automatic pulse_fab_reset(input longint start_ps, input longint length_ps);
    longint time_ps;
    time_ps = clear_time(start_ps, length_ps);
    #((time_ps - now_ps()) / 1000.0);
    fab_rst_n = 1'b0;
    fab_reset_due = 1'b0;
    #(length_ps / 1000.0);
    fab_rst_n = 1'b1;
  endtask

  task automatic pulse_both_resets(input longint start_ps, input longint core_length_ps,
                                   input longint fab_length_ps);
    longint time_ps;
    time_ps = start_ps;
    while (near_edge(time_ps) || near_edge(time_ps + core_length_ps)
           || near_edge(time_ps + fab_length_ps)) time_ps += 7;
    #((time_ps - now_ps()) / 1000.0);
    core_rst_n = 1'b0;
    fab_rst_n = 1'b0;
    fab_reset_due = 1'b0;
    fork
      begin
        #(core_length_ps / 1000.0);
        core_rst_n = 1'b1;
      end
      begin
        #(fab_length_ps / 1000.0);
        fab_rst_n = 1'b1;
      end
    join
  endtask

  // ---------------------------------------------------------------------------
  // Sample and scheduler stimulus
  // ---------------------------------------------------------------------------

  task automatic drive_idle();
    smp_valid = 1'b0;
    smp_data = {$urandom, $urandom, $urandom, $urandom, $urandom};
    sch_slot = 1'b0;
    sch_lane = 5'($urandom);
    sch_source = 8'($urandom);
  endtask

  // Inputs during reset are random, except in the two edges before it acts
  task automatic drive_reset_cycle();
    if (core_in_reset || core_low_edges >= 2) begin
      smp_valid = 1'($urandom);
      smp_data = {$urandom, $urandom, $urandom, $urandom, $urandom};
      sch_slot = 1'($urandom);
      sch_lane = 5'($urandom);
      sch_source = 8'($urandom);
    end else begin
      drive_idle();
    end
  endtask

  task automatic next_cycle();
    @(negedge core_clk);
  endtask

  task automatic await_core_resume(input int resume_edge);
    // Wait for the pin to fall, then until the edge before the resume edge
    while (core_rst_n) begin
      drive_idle();
      next_cycle();
    end
    while (!(core_rst_n && core_in_reset && core_high_edges == resume_edge - 1)) begin
      drive_reset_cycle();
      next_cycle();
    end
  endtask

  initial begin : player
    int      index;
    int      limit;
    logic [175:0] entry;

    wait (setup_done);
    drive_idle();
    scan_in = 28'($urandom);

    // Power-up: random inputs, both resets at their minimum length
    fork
      pulse_both_resets(100, 7500, 10836);
    join_none
    await_core_resume(5);

    index = 1;
    forever begin
      entry = stimulus[index];
      case (entry[175:168])
        OpCycle: begin
          smp_valid = entry[158];
          sch_slot = entry[157];
          sch_lane = entry[156:152];
          sch_source = entry[151:144];
          smp_data = entry[143:0];
          applied_cycle[index] = core_cycle + 1;
          next_cycle();
        end
        OpIdle: begin
          for (int i = 0; i < int'(entry[31:0]); i++) begin
            drive_idle();
            next_cycle();
          end
        end
        OpWord: begin
          fab_queue.push_back(index);
          pushed_words++;
        end
        OpSync: begin
          limit = core_cycle + WaitLimit;
          while (taken_words + dropped_words < pushed_words - int'(entry[31:0])) begin
            if (core_cycle > limit) fail("configuration words not taken");
            drive_idle();
            next_cycle();
          end
        end
        OpWait: begin
          limit = core_cycle + WaitLimit;
          while (settled_stamp != pushed_words) begin
            if (core_cycle > limit)
              fail($sformatf("configuration crossing did not settle (queue %0d, offered %0d, cfg_ready %0d)",
                             fab_queue.size(), presenting, cfg_ready));
            drive_idle();
            next_cycle();
          end
          for (int i = 0; i < int'(entry[31:0]); i++) begin
            drive_idle();
            next_cycle();
          end
        end
        OpCoreReset: begin
          automatic longint start_ps = now_ps() + longint'(entry[31:0]);
          automatic longint length_ps = longint'(entry[63:32]);
          drive_idle();
          fork
            pulse_core_reset(start_ps, length_ps);
          join_none
          await_core_resume(int'(entry[71:64]));
        end
        OpFabReset: begin
          automatic longint start_ps = now_ps() + longint'(entry[31:0]);
          automatic longint length_ps = longint'(entry[63:32]);
          fab_reset_due = 1'b1;
          fork
            pulse_fab_reset(start_ps, length_ps);
          join_none
        end
        OpBothReset: begin
          automatic longint start_ps = now_ps() + longint'(entry[31:0]);
          automatic longint core_length_ps = longint'(entry[63:32]);
          automatic longint fab_length_ps = longint'(entry[95:64]);
          drive_idle();
          fab_reset_due = 1'b1;
          fork
            pulse_both_resets(start_ps, core_length_ps, fab_length_ps);
          join_none
          await_core_resume(int'(entry[103:96]));
        end
        OpOutputWait: begin
          output_waits++;
          limit = core_cycle + WaitLimit;
          while (marks_passed < output_waits) begin
            if (core_cycle > limit)
              fail($sformatf("expected words not emitted, next expected entry %0d", expect_index));
            drive_idle();
            next_cycle();
          end
          for (int i = 0; i < int'(entry[31:0]); i++) begin
            drive_idle();
            next_cycle();
          end
        end
        OpEnd: begin
          limit = core_cycle + WaitLimit;
          while (expected[expect_index][95:88] != KindEnd) begin
            if (core_cycle > limit)
              fail($sformatf("expected words not emitted by the end, next expected entry %0d",
                             expect_index));
            drive_idle();
            next_cycle();
          end
          for (int i = 0; i < DrainCycles; i++) begin
            drive_idle();
            next_cycle();
          end
          if (figure_start > 0 && figure_end > figure_start)
            $display("FIGURE decoded_symbols_per_kcycle %0d",
                     (1000 * 128 * 256) / (figure_end - figure_start));
          $display("BENCH %0d cycles, %0d words, %0d core resets, %0d configuration words",
                   core_cycle, checked_words, core_reset_count, taken_words);
          if (checked_choices > 0)
            $display("BENCH rows after cut transfers: %0d old, %0d new", old_rows, new_rows);
          $display("BENCH PASS");
          $finish;
        end
        default: fail($sformatf("bad stimulus entry %0d", index));
      endcase
      index++;
    end
  end

  // ---------------------------------------------------------------------------
  // Configuration stream on fab_clk
  // ---------------------------------------------------------------------------

  task automatic fire_trigger(input int index);
    logic [175:0] entry;
    longint start_ps;
    entry = stimulus[index];
    start_ps = now_ps() + longint'(entry[95:64]);
    triggers_running++;
    if (entry[49]) pulse_core_reset(start_ps, longint'(entry[127:96]));
    else pulse_fab_reset(start_ps, longint'(entry[127:96]));
    triggers_running--;
  endtask

  task automatic drop_packet();
    if (presenting) begin
      presenting = 1'b0;
      dropped_words++;
      if (stimulus[present_index][33]) begin
        in_packet = 1'b0;
        return;
      end
    end else if (!in_packet) begin
      return;
    end
    while (fab_queue.size() > 0) begin
      automatic int index = fab_queue.pop_front();
      dropped_words++;
      if (stimulus[index][33]) break;
    end
    in_packet = 1'b0;
  endtask

  always @(negedge fab_clk) begin
    ready_sampled = cfg_ready;
    if (ready_low_due && cfg_ready)
      fail("cfg_ready high right after the last word of a packet");
    ready_low_due = 1'b0;
    if (fab_in_reset && cfg_ready) fail("cfg_ready high while the fabric domain is in reset");
    if (core_blocks_ready >= 3 && cfg_ready) fail("cfg_ready high while the core domain is in reset");
    if (fab_queue.size() == 0 && !presenting && !in_packet && trigger_count < 0
        && triggers_running == 0 && fab_rst_n && core_rst_n && !fab_in_reset
        && !core_in_reset && !fab_reset_due && cfg_ready)
      settled_stamp = taken_words + dropped_words;
    else
      settled_stamp = -1;
  end

  initial begin : configuration
    logic [175:0] entry;
    wait (setup_done);
    forever begin
      @(posedge fab_clk);

      // Word taken at this edge
      if (presenting && cfg_valid && ready_sampled) begin
        entry = stimulus[present_index];
        presenting = 1'b0;
        taken_words++;
        in_packet = !entry[33];
        if (entry[34]) ready_low_due = 1'b1;
        if (entry[32] && entry[48]) begin
          trigger_count = int'(entry[63:56]);
          trigger_index = present_index;
        end
      end

      // Reset trigger of a cut-transfer trial
      if (trigger_count == 0) begin
        automatic int index = trigger_index;
        fork
          fire_trigger(index);
        join_none
        trigger_count = -1;
      end else if (trigger_count > 0) begin
        trigger_count--;
      end

      #0.1;

      // A fabric reset discards the packet being received
      if (!fab_rst_n && fab_low_edges < 3) drop_packet();

      // New words wait until the fabric logic is in reset or out of it
      if (!presenting && fab_queue.size() > 0 && !fab_reset_due
          && (fab_rst_n || fab_low_edges >= 3)) begin
        entry = stimulus[fab_queue[0]];
        if (gap_count < int'(entry[47:40])) begin
          gap_count++;
        end else begin
          gap_count = 0;
          present_index = fab_queue.pop_front();
          presenting = 1'b1;
        end
      end

      if (presenting) begin
        cfg_valid = 1'b1;
        cfg_data = stimulus[present_index][31:0];
      end else begin
        cfg_valid = 1'b0;
        cfg_data = $urandom;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Output checks
  // ---------------------------------------------------------------------------

  function automatic bit word_matches(input logic [111:0] want);
    return want[95:88] == KindWord && dec_first == want[80] && dec_last == want[81]
        && dec_source == want[79:72] && dec_data == want[63:0];
  endfunction

  function automatic string describe(input logic [111:0] want);
    return $sformatf("want first %0d last %0d source %0d data %h",
                     want[80], want[81], want[79:72], want[63:0]);
  endfunction

  task automatic check_latency(input logic [111:0] want);
    int window_end;
    window_end = int'(want[111:96]);
    if (want[84] && window_end > 0 && core_cycle - applied_cycle[window_end] > WordLatency)
      fail($sformatf("word emitted %0d cycles after its window's last sample",
                     core_cycle - applied_cycle[window_end]));
    if (want[82]) figure_start = core_cycle;
    if (want[83]) figure_end = core_cycle;
  endtask

  // Next segment after each core reset
  task automatic skip_segment();
    choice_length = 0;
    while (expected[expect_index][95:88] != KindSegment
           && expected[expect_index][95:88] != KindEnd) begin
      if (expected[expect_index][95:88] == KindMark) marks_passed = int'(expected[expect_index][31:0]);
      expect_index++;
    end
    if (expected[expect_index][95:88] == KindSegment) expect_index++;
    else fail("core reset beyond the expected segments");
    framing_open = 1'b0;
  endtask

  always @(negedge core_clk) begin
    if (core_started && scan_out != '0) fail("scan_out not 0 in functional mode");
    if (core_in_reset && dec_valid) fail("dec_valid high while the core domain is in reset");

    // Idle outputs hold the last word, or 0 from a core reset on
    if (core_in_reset) begin
      held_source = '0;
      held_data = '0;
    end
    if ((core_started || core_in_reset) && !dec_valid) begin
      if (dec_first || dec_last)
        fail($sformatf("dec_first %0d dec_last %0d while dec_valid is 0", dec_first, dec_last));
      if (dec_source != held_source || dec_data != held_data)
        fail($sformatf("idle outputs source %0d data %h, want the last word's %0d %h",
                       dec_source, dec_data, held_source, held_data));
    end
    if (dec_valid) begin
      held_source = dec_source;
      held_data = dec_data;
    end
    if (core_started && core_reset_count > seen_resets) begin
      seen_resets = core_reset_count;
      skip_segment();
    end

    // Marks of output waits reached once every word before them is out
    while (choice_length == 0 && expected[expect_index][95:88] == KindMark) begin
      marks_passed = int'(expected[expect_index][31:0]);
      expect_index++;
    end
    if (core_started && !core_in_reset && dec_valid) begin

      // Framing independent of the model
      if (dec_first && dec_last) fail("dec_first and dec_last on one word");
      if (dec_first && framing_open) fail("dec_first inside a burst");
      if (!dec_first && !framing_open) fail("word outside a burst");
      if (!dec_first && dec_source != framing_source) fail("dec_source changed inside a burst");
      framing_open = !dec_last;
      framing_source = dec_source;

      // Word against the model
      if (choice_length == 0 && expected[expect_index][95:88] == KindChoice) begin
        choice_length = int'(expected[expect_index][31:0]);
        choice_base = expect_index + 1;
        choice_position = 0;
        choice_first_ok = 1'b1;
        choice_second_ok = 1'b1;
        checked_choices++;
      end
      if (choice_length > 0) begin
        choice_first_ok &= word_matches(expected[choice_base + choice_position]);
        choice_second_ok &= word_matches(expected[choice_base + choice_length + choice_position]);
        if (!choice_first_ok && !choice_second_ok)
          fail($sformatf("word %0d of a cut-row burst matches neither row: got first %0d last %0d source %0d data %h; %s",
                         choice_position, dec_first, dec_last, dec_source, dec_data,
                         describe(expected[choice_base + choice_position])));
        check_latency(expected[choice_base + choice_position]);
        choice_position++;
        if (choice_position == choice_length) begin
          if (choice_first_ok) old_rows++;
          else new_rows++;
          expect_index = choice_base + 2 * choice_length;
          choice_length = 0;
        end
      end else begin
        if (!word_matches(expected[expect_index]))
          fail($sformatf("word %0d: got first %0d last %0d source %0d data %h; %s",
                         expect_index, dec_first, dec_last, dec_source, dec_data,
                         expected[expect_index][95:88] == KindWord
                           ? describe(expected[expect_index]) : "want no word"));
        check_latency(expected[expect_index]);
        expect_index++;
      end
      checked_words++;
    end
  end

endmodule

// =============================================================================
// mlse_tile_tb.sv: self-checking bench at the tile's ports
// =============================================================================

`timescale 1ns / 1ps

module mlse_tile_tb;

  // ---------------------------------------------------------------------------
  // Sizes and encodings
  // ---------------------------------------------------------------------------

  localparam int Depth = 16384;
  localparam int WatchdogMargin = 100;

  localparam logic [7:0] OpEnd   = 8'h00;
  localparam logic [7:0] OpCycle = 8'h01;
  localparam logic [7:0] OpIdle  = 8'h02;
  localparam logic [7:0] OpSetup = 8'h0F;

  // ---------------------------------------------------------------------------
  // Design under test
  // ---------------------------------------------------------------------------

  logic           core_clk = 1'b0;
  logic           rst_n = 1'b0;
  logic           bw_en = 1'b0;
  logic [6:0]     bw_addr = '0;
  logic [59:0]    bw_data = '0;
  logic           ws_valid = 1'b0;
  logic [2:0]     ws_engine = '0;
  logic           ws_half = 1'b0;
  logic           ws_bank = 1'b0;
  logic           lv_valid = 1'b0;
  logic           lv_bank = 1'b0;
  logic [127:0]   lv_data = '0;
  logic           rs_valid;
  logic [2:0]     rs_engine;
  logic [1:0]     rs_word;
  logic [63:0]    rs_data;
  logic           rs_grant = 1'b0;
  logic           scan_en = 1'b0;
  logic [2:0]     scan_in = '0;
  logic [2:0]     scan_out;

  mlse_tile dut (
    .core_clk  (core_clk),
    .rst_n     (rst_n),
    .bw_en     (bw_en),
    .bw_addr   (bw_addr),
    .bw_data   (bw_data),
    .ws_valid  (ws_valid),
    .ws_engine (ws_engine),
    .ws_half   (ws_half),
    .ws_bank   (ws_bank),
    .lv_valid  (lv_valid),
    .lv_bank   (lv_bank),
    .lv_data   (lv_data),
    .rs_valid  (rs_valid),
    .rs_engine (rs_engine),
    .rs_word   (rs_word),
    .rs_data   (rs_data),
    .rs_grant  (rs_grant),
    .scan_en   (scan_en),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  // ---------------------------------------------------------------------------
  // Run set-up
  // ---------------------------------------------------------------------------

  logic [215:0] stimulus [Depth];
  logic [71:0]  expected [Depth];

  string        test_name;
  string        case_folder;
  real          period_ns;
  int           cycles;
  bit           setup_done = 1'b0;

  int           cycle = 0;
  int           entry_index = 1;
  int           quiet_position = 0;
  bit           finished = 1'b0;
  int           words = 0;
  int           idle_checks = 0;
  int           reset_cycles = 0;
  logic [3:0]   rst_history = '1;
  logic [3:0]   grant_history = '0;
  logic [2:0]   last_engine = '0;
  logic [1:0]   last_word = '0;
  logic [63:0]  last_data = '0;

  task automatic fail(input string message);
    $display("BENCH FAIL %s: %s (cycle %0d, %0t)", test_name, message, cycle, $time);
    $finish;
  endtask

  initial begin : setup
    if (!$value$plusargs("test=%s", test_name)) test_name = "tile_reads";
    if (!$value$plusargs("cases=%s", case_folder)) case_folder = "tests/cases";
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 0.903;
    for (int i = 0; i < Depth; i++) begin
      stimulus[i] = '0;
      expected[i] = '0;
    end
    $readmemh({case_folder, "/", test_name, ".stim"}, stimulus);
    $readmemh({case_folder, "/", test_name, ".expect"}, expected);
    if (stimulus[0][215:208] != OpSetup) begin
      $display("BENCH FAIL %s: no stimulus read from %s", test_name, case_folder);
      $finish;
    end
    cycles = int'(stimulus[0][31:0]);
    $display("BENCH run %s, core_clk %0.3f ns, %0d cycles", test_name, period_ns, cycles);
    setup_done = 1'b1;
  end

  // ---------------------------------------------------------------------------
  // Clock and watchdog
  // ---------------------------------------------------------------------------

  initial begin : clock
    wait (setup_done);
    forever begin
      #(period_ns / 2.0);
      core_clk = 1'b1;
      #(period_ns / 2.0);
      core_clk = 1'b0;
    end
  end

  always @(posedge core_clk) begin
    if (cycle > cycles + WatchdogMargin) fail("watchdog expired");
  end

  // ---------------------------------------------------------------------------
  // Stimulus
  // ---------------------------------------------------------------------------

  task automatic apply(input logic [215:0] entry);
    lv_data = entry[127:0];
    bw_data = entry[187:128];
    bw_addr = entry[194:188];
    bw_en = entry[195];
    lv_valid = entry[196];
    lv_bank = entry[197];
    ws_valid = entry[198];
    ws_engine = entry[201:199];
    ws_half = entry[202];
    ws_bank = entry[203];
    rs_grant = entry[204];
    rst_n = entry[205];
  endtask

  // Quiet cycles carry random values on every input that a valid qualifies
  task automatic apply_quiet(input logic grant, input logic reset_pin);
    lv_data = {$urandom, $urandom, $urandom, $urandom};
    bw_data = {$urandom, $urandom};
    bw_addr = 7'($urandom);
    bw_en = 1'b0;
    lv_valid = 1'b0;
    lv_bank = 1'($urandom);
    ws_valid = 1'b0;
    ws_engine = 3'($urandom);
    ws_half = 1'($urandom);
    ws_bank = 1'($urandom);
    rs_grant = grant;
    rst_n = reset_pin;
  endtask

  // Next cycle's inputs from the stimulus entries
  task automatic next_inputs();
    logic [215:0] entry;
    entry = stimulus[entry_index];
    case (entry[215:208])
      OpCycle: begin
        apply(entry);
        entry_index++;
      end
      OpIdle: begin
        apply_quiet(entry[quiet_position], entry[72]);
        quiet_position++;
        if (quiet_position == int'(entry[71:64])) begin
          quiet_position = 0;
          entry_index++;
        end
      end
      OpEnd: finished = 1'b1;
      default: fail($sformatf("bad stimulus entry %0d", entry_index));
    endcase
  endtask

  // ---------------------------------------------------------------------------
  // Output checks (interface, section 7)
  // ---------------------------------------------------------------------------

  // Outputs against the expected trace: order, cycle and data of every word
  task automatic check_trace(input logic [71:0] want);
    string what;
    what = rs_valid ? "word" : "idle outputs";
    if (want[70]) begin
      if (rs_valid != want[69])
        fail($sformatf("rs_valid %0d, want %0d (want engine %0d word %0d)",
                       rs_valid, want[69], want[68:66], want[65:64]));
      if (rs_engine != want[68:66] || rs_word != want[65:64])
        fail($sformatf("%s engine %0d word %0d, want engine %0d word %0d",
                       what, rs_engine, rs_word, want[68:66], want[65:64]));
    end
    if (want[71] && rs_data != want[63:0])
      fail($sformatf("%s data %h, want %h (engine %0d word %0d)",
                     what, rs_data, want[63:0], rs_engine, rs_word));
  endtask

  // Idle values and grant timing, without the expected trace
  task automatic check_protocol();
    bit reset_output;
    bit first_reset_output;
    reset_output = !rst_history[0];
    first_reset_output = reset_output && rst_history[1];
    if (rs_valid && !grant_history[0]) fail("rs_valid without rs_grant two cycles before");
    if (!rs_valid) begin
      if (reset_output && (rs_engine != '0 || rs_word != '0))
        fail($sformatf("rs_engine %0d rs_word %0d in reset, want 0", rs_engine, rs_word));
      if (!reset_output && (rs_engine != last_engine || rs_word != last_word))
        fail($sformatf("idle rs_engine %0d rs_word %0d, want the last word's %0d %0d",
                       rs_engine, rs_word, last_engine, last_word));
      if (!first_reset_output && rs_data != last_data)
        fail($sformatf("idle rs_data %h, want the last word's %h", rs_data, last_data));
      idle_checks++;
    end
    if (reset_output) reset_cycles++;
    if (rs_valid) words++;
  endtask

  initial begin : player
    wait (setup_done);
    scan_in = 3'($urandom);
    cycle = 1;
    next_inputs();
    forever begin
      @(negedge core_clk);
      cycle++;
      if (cycle > 2) begin
        check_trace(expected[cycle - 1]);
        check_protocol();
      end
      rst_history = {rst_history[2:0], rst_n};
      grant_history = {grant_history[2:0], rs_grant};
      last_engine = rs_engine;
      last_word = rs_word;
      last_data = rs_data;
      next_inputs();
      if (finished) begin
        if (cycle != cycles + 1) fail($sformatf("stimulus ended after %0d of %0d cycles", cycle - 1, cycles));
        $display("BENCH %0d cycles, %0d words, %0d idle cycles checked, %0d reset cycles",
                 cycles, words, idle_checks, reset_cycles);
        $display("BENCH PASS");
        $finish;
      end
    end
  end

endmodule

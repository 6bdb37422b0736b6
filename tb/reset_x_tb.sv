// ============================================================================
// reset_x_tb.sv: four-state reset bench of the detector
// ============================================================================

`timescale 1ps / 1ps

module reset_x_tb;

  localparam int CoreHighPs  = 451;
  localparam int CoreLowPs   = 452;
  localparam int FabHalfPs   = 1250;
  localparam int FabPhasePs  = 377;
  localparam int CoreResetPs = 7500;
  localparam int FabResetPs  = 10836;
  localparam int IdleCycles  = 24;
  localparam int MinCycles   = 800;
  localparam int MaxCycles   = 3000;
  localparam int ReportLimit = 40;
  localparam int Tiles       = 8;
  localparam int Gates       = 101;

  localparam logic [7:0]  Source     = 8'h5A;
  localparam int          Windows    = 8;
  localparam int          Samples    = 129 + 128 * Windows + 16;
  // Preamble symbol n is bits 2n+1:2n
  localparam logic [31:0] DeBruijn   = 32'hFAD9_7210;

  // ---------------------------------------------------------------------------
  // Design under test
  // ---------------------------------------------------------------------------

  logic         core_clk = 1'b0;
  logic         fab_clk = 1'b0;
  logic         core_rst_n = 1'b1;
  logic         fab_rst_n = 1'b1;
  logic         smp_valid = 1'b0;
  logic [143:0] smp_data = '0;
  logic         sch_slot = 1'b0;
  logic [4:0]   sch_lane = '0;
  logic [7:0]   sch_source = '0;
  logic         dec_valid;
  logic         dec_first;
  logic         dec_last;
  logic [7:0]   dec_source;
  logic [63:0]  dec_data;
  logic         cfg_valid = 1'b0;
  logic [31:0]  cfg_data = '0;
  logic         cfg_ready;
  logic [27:0]  scan_out;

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
    .scan_en    (1'b0),
    .scan_mode  (1'b0),
    .scan_in    (28'd0),
    .scan_out   (scan_out)
  );

  // ---------------------------------------------------------------------------
  // Clocks
  // ---------------------------------------------------------------------------

  always begin
    #CoreLowPs core_clk = 1'b1;
    #CoreHighPs core_clk = 1'b0;
  end

  initial begin
    #FabPhasePs;
    forever begin
      #FabHalfPs fab_clk = 1'b1;
      #FabHalfPs fab_clk = 1'b0;
    end
  end

  // ---------------------------------------------------------------------------
  // Probes inside the design
  // ---------------------------------------------------------------------------

  // Gate 10t+2e is engine e's pipeline gate in tile t, 10t+2e+1 its level
  // gate, 10t+8+b level bank b. Gate 80 is the aligner's previous-word
  // gate and 81+5s+b block b of staging slot s.
  logic [Tiles-1:0] tile_rs_valid;
  logic [Gates-1:0] gate_enable;

`define TILE_PROBES(t) \
  assign tile_rs_valid[t] = dut.u_tile_``t.rs_valid; \
  assign gate_enable[10*t+0] = dut.u_tile_``t.u_engine_0.u_clock_gate.enable; \
  assign gate_enable[10*t+1] = dut.u_tile_``t.u_engine_0.u_level_clock_gate.enable; \
  assign gate_enable[10*t+2] = dut.u_tile_``t.u_engine_1.u_clock_gate.enable; \
  assign gate_enable[10*t+3] = dut.u_tile_``t.u_engine_1.u_level_clock_gate.enable; \
  assign gate_enable[10*t+4] = dut.u_tile_``t.u_engine_2.u_clock_gate.enable; \
  assign gate_enable[10*t+5] = dut.u_tile_``t.u_engine_2.u_level_clock_gate.enable; \
  assign gate_enable[10*t+6] = dut.u_tile_``t.u_engine_3.u_clock_gate.enable; \
  assign gate_enable[10*t+7] = dut.u_tile_``t.u_engine_3.u_level_clock_gate.enable; \
  assign gate_enable[10*t+8] = dut.u_tile_``t.u_level_bank_0.u_clock_gate.enable; \
  assign gate_enable[10*t+9] = dut.u_tile_``t.u_level_bank_1.u_clock_gate.enable;

`define SLOT_PROBES(s) \
  assign gate_enable[81+5*s+0] = dut.u_input_aligner.g_slot[s].u_staging_slot.g_block[0].u_block_gate.enable; \
  assign gate_enable[81+5*s+1] = dut.u_input_aligner.g_slot[s].u_staging_slot.g_block[1].u_block_gate.enable; \
  assign gate_enable[81+5*s+2] = dut.u_input_aligner.g_slot[s].u_staging_slot.g_block[2].u_block_gate.enable; \
  assign gate_enable[81+5*s+3] = dut.u_input_aligner.g_slot[s].u_staging_slot.g_block[3].u_block_gate.enable; \
  assign gate_enable[81+5*s+4] = dut.u_input_aligner.g_slot[s].u_staging_slot.g_block[4].u_block_gate.enable;

  `TILE_PROBES(0)
  `TILE_PROBES(1)
  `TILE_PROBES(2)
  `TILE_PROBES(3)
  `TILE_PROBES(4)
  `TILE_PROBES(5)
  `TILE_PROBES(6)
  `TILE_PROBES(7)

  assign gate_enable[80] = dut.u_input_aligner.u_previous_gate.enable;

  `SLOT_PROBES(0)
  `SLOT_PROBES(1)
  `SLOT_PROBES(2)
  `SLOT_PROBES(3)

  function automatic string gate_name(input int gate);
    if (gate < 10 * Tiles && gate % 10 >= 8) begin
      return $sformatf("tile %0d level bank %0d gate", gate / 10, gate % 10 - 8);
    end
    if (gate < 10 * Tiles) begin
      return $sformatf("tile %0d engine %0d %s gate", gate / 10, gate % 10 / 2, gate % 2 ? "level" : "pipeline");
    end
    if (gate == 80) begin
      return "aligner previous-word gate";
    end
    return $sformatf("staging slot %0d block %0d gate", (gate - 81) / 5, (gate - 81) % 5);
  endfunction

  // ---------------------------------------------------------------------------
  // Checks
  // ---------------------------------------------------------------------------

  int  failures = 0;
  int  core_cycle = 0;
  int  core_checked = 0;
  int  fab_checked = 0;
  int  words = 0;
  bit  core_released = 1'b0;
  bit  fab_released = 1'b0;
  bit  core_checking = 1'b0;
  bit  fab_checking = 1'b0;
  bit  last_seen = 1'b0;

  task automatic unknown(input string name, input string clock, input int cycle);
    failures++;
    if (failures <= ReportLimit) begin
      $display("FAIL  %s unknown, %s cycle %0d after its reset pin rose (%0t ps)", name, clock, cycle, $time);
    end
  endtask

  // Checks start in the first cycle after each pin rises
  always @(posedge core_clk) begin
    core_cycle <= core_cycle + 1;
    core_checking <= core_released;
  end

  always @(posedge fab_clk) begin
    fab_checking <= fab_released;
  end

  // Core outputs, sampled in the middle of each cycle
  always @(negedge core_clk) begin
    if (core_checking) begin
      core_checked++;
      if ($isunknown(dec_valid)) unknown("dec_valid", "core", core_checked);
      if ($isunknown(dec_first)) unknown("dec_first", "core", core_checked);
      if ($isunknown(dec_last)) unknown("dec_last", "core", core_checked);
      if ($isunknown(scan_out)) unknown("scan_out", "core", core_checked);
      for (int tile = 0; tile < Tiles; tile++) begin
        if ($isunknown(tile_rs_valid[tile])) unknown($sformatf("tile %0d rs_valid", tile), "core", core_checked);
      end
      for (int gate = 0; gate < Gates; gate++) begin
        if ($isunknown(gate_enable[gate])) unknown($sformatf("%s enable", gate_name(gate)), "core", core_checked);
      end
      if (dec_valid === 1'b1) begin
        words++;
        if ($isunknown(dec_data)) unknown("dec_data with dec_valid", "core", core_checked);
        if ($isunknown(dec_source)) unknown("dec_source with dec_valid", "core", core_checked);
        if (dec_last === 1'b1) last_seen = 1'b1;
      end
    end
  end

  always @(negedge fab_clk) begin
    if (fab_checking) begin
      fab_checked++;
      if ($isunknown(cfg_ready)) unknown("cfg_ready", "fab", fab_checked);
    end
  end

  // ---------------------------------------------------------------------------
  // Configuration packet
  // ---------------------------------------------------------------------------

  // A word is taken at the rising edge after a falling edge that saw ready
  task automatic send_word(input logic [31:0] word);
    bit taken;
    cfg_valid = 1'b1;
    cfg_data = word;
    taken = 1'b0;
    while (!taken) begin
      @(negedge fab_clk);
      taken = cfg_ready === 1'b1;
      @(posedge fab_clk);
    end
    #100;
    cfg_valid = 1'b0;
    cfg_data = '0;
  endtask

  function automatic logic signed [5:0] level_sample(input logic [1:0] symbol);
    case (symbol)
      2'd0:    return -6'sd24;
      2'd1:    return -6'sd8;
      2'd2:    return 6'sd8;
      default: return 6'sd24;
    endcase
  endfunction

  // ---------------------------------------------------------------------------
  // Run
  // ---------------------------------------------------------------------------

  logic [1:0]  symbols [Samples + 24];
  logic [31:0] random_state = 32'h1357_9BDF;
  logic [31:0] row_word;

  initial begin
    // Unknown state with clocks running and inputs defined
    repeat (IdleCycles) @(posedge core_clk);
    #137;

    // Both resets at their minimum lengths
    core_rst_n = 1'b0;
    fab_rst_n = 1'b0;
    $display("both reset pins low at %0t ps", $time);
    fork
      begin
        #CoreResetPs;

        // Icarus clocks a flop on a 0-to-X edge, so a gate whose enable is
        // unknown in reset would still pass the reset. Its enable is checked.
        for (int gate = 0; gate < Gates; gate++) begin
          if (gate_enable[gate] !== 1'b1) begin
            failures++;
            $display("FAIL  %s enable not forced on in reset (%0t ps)", gate_name(gate), $time);
          end
        end
        core_rst_n = 1'b1;
        core_released = 1'b1;
        $display("core_rst_n released at %0t ps", $time);
      end
      begin
        #FabResetPs;
        fab_rst_n = 1'b1;
        fab_released = 1'b1;
        $display("fab_rst_n released at %0t ps", $time);
      end
    join

    // Levels of one source, ideal PAM4 without intersymbol interference
    wait (cfg_ready === 1'b1);
    @(posedge fab_clk);
    #100;
    send_word({8'h02, Source, 16'h0000});
    for (int word = 0; word < 4; word++) begin
      row_word = {4{8'(4 * level_sample(2'(word)))}};
      send_word(row_word);
    end
    wait (cfg_ready === 1'b0);
    wait (cfg_ready === 1'b1);
    $display("level row of source %0d written at core cycle %0d", Source, core_cycle);

    // One burst on lane 0: preamble, payload and tail
    for (int position = 0; position < Samples + 24; position++) begin
      if (position < 129) begin
        symbols[position] = DeBruijn[2 * (position % 16) +: 2];
      end
      else begin
        random_state = random_state ^ (random_state << 13);
        random_state = random_state ^ (random_state >> 17);
        random_state = random_state ^ (random_state << 5);
        symbols[position] = random_state[1:0];
      end
    end

    @(negedge core_clk);
    for (int cycle = 0; cycle * 24 < Samples; cycle++) begin
      smp_valid = 1'b1;
      sch_slot = cycle == 0;
      sch_lane = 5'd0;
      sch_source = Source;
      for (int lane = 0; lane < 24; lane++) begin
        smp_data[6*lane +: 6] = level_sample(symbols[24 * cycle + lane]);
      end
      @(negedge core_clk);
    end
    smp_valid = 1'b0;
    sch_slot = 1'b0;
    smp_data = '0;
    $display("burst of %0d windows sent by core cycle %0d", Windows, core_cycle);

    // Drain
    while (core_checked < MinCycles || !last_seen && core_checked < MaxCycles) begin
      @(negedge core_clk);
    end

    $display("checked %0d core and %0d fab cycles, %0d output words", core_checked, fab_checked, words);
    if (words != 4 * Windows || !last_seen) begin
      failures++;
      $display("FAIL  %0d output words and %0s last word, expected %0d and a last word", words,
               last_seen ? "a" : "no", 4 * Windows);
    end
    $display("reset_x: %0d failures", failures);
    $finish;
  end

endmodule

// ============================================================================
// start_scheduler.sv: window starts in window order
// ============================================================================

module start_scheduler (
  input  logic            clk,
  input  logic            rst_n,
  input  logic [3:0]      slot_ready,
  input  logic [3:0][1:0] slot_engine,
  input  logic [3:0]      slot_half,
  input  logic [3:0]      slot_tile_high,
  input  logic [3:0][3:0] slot_burst,
  output logic [3:0]      slot_taken,
  input  logic            lv_valid,
  input  logic            lv_bank,
  output logic [7:0]      ws_valid,
  output logic [3:0][2:0] ws_engine,
  output logic [3:0]      ws_half,
  output logic [3:0]      ws_bank
);

  // ---------------------------------------------------------------------------
  // Broadcast count
  // ---------------------------------------------------------------------------

  // Burst b's levels have been sent once b+1 broadcasts are counted. A
  // window waits on at most the current and the previous burst, so two bits
  // of the count tell the cases apart.
  logic [3:0] broadcasts;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      broadcasts <= 4'd0;
    end
    else if (lv_valid) begin
      broadcasts <= broadcasts + 4'd1;
    end
  end

  // ---------------------------------------------------------------------------
  // Recent starts
  // ---------------------------------------------------------------------------

  // Starts leave in window order and window w uses engine w mod 32, so the
  // engine of the next window last started at least 168 cycles ago exactly
  // when the previous 167 cycles hold at most 31 starts.
  localparam int RecentCycles = 167;

  logic [RecentCycles-1:0] recent;
  logic [5:0]              recent_count;
  logic                    fire;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      recent <= '0;
      recent_count <= 6'd0;
    end
    else begin
      recent <= {recent[RecentCycles-2:0], fire};
      recent_count <= recent_count + 6'(fire) - 6'(recent[RecentCycles-1]);
    end
  end

  // ---------------------------------------------------------------------------
  // Start selection
  // ---------------------------------------------------------------------------

  logic [1:0] next_slot;
  logic [3:0] burst;
  logic [1:0] next_engine;
  logic       levels_sent;

  assign burst = slot_burst[next_slot];
  assign next_engine = slot_engine[next_slot];
  assign levels_sent = (broadcasts[1:0] != burst[1:0]) | lv_valid;
  assign fire = slot_ready[next_slot] & levels_sent & ~recent_count[5];

  assign slot_taken = {3'b000, fire} << next_slot;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      next_slot <= 2'd0;
    end
    else if (fire) begin
      next_slot <= next_slot + 2'd1;
    end
  end

  // ---------------------------------------------------------------------------
  // Window start registers
  // ---------------------------------------------------------------------------

  for (genvar slot = 0; slot < 4; slot++) begin : g_start
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        ws_valid[slot] <= 1'b0;
        ws_valid[slot + 4] <= 1'b0;
        ws_engine[slot] <= 3'd0;
        ws_half[slot] <= 1'b0;
        ws_bank[slot] <= 1'b0;
      end
      else begin
        ws_valid[slot] <= slot_taken[slot] & ~slot_tile_high[slot];
        ws_valid[slot + 4] <= slot_taken[slot] & slot_tile_high[slot];
        if (slot_taken[slot]) begin
          ws_engine[slot] <= {1'b0, slot_engine[slot]};
          ws_half[slot] <= slot_half[slot];
          ws_bank[slot] <= slot_burst[slot][0];
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Assertions
  // ---------------------------------------------------------------------------

  logic [7:0] engine_age [32];
  logic [31:0] engine_started;
  logic [3:0] bank_burst [2];
  logic [1:0] bank_loaded;
  logic [4:0] fire_engine;
  logic [3:0] fire_bank_burst;
  logic       fire_bank_loaded;

  assign fire_engine = {next_engine, slot_tile_high[next_slot], next_slot};
  assign fire_bank_burst = (lv_valid && lv_bank == burst[0]) ? broadcasts : bank_burst[burst[0]];
  assign fire_bank_loaded = (lv_valid && lv_bank == burst[0]) | bank_loaded[burst[0]];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      engine_started <= '0;
      bank_loaded <= 2'b00;
    end
    else begin
      for (int engine = 0; engine < 32; engine++) begin
        if (fire && fire_engine == 5'(engine)) begin
          engine_age[engine] <= 8'd1;
          engine_started[engine] <= 1'b1;
        end
        else if (engine_age[engine] != 8'hff) begin
          engine_age[engine] <= engine_age[engine] + 8'd1;
        end
      end
      if (lv_valid) begin
        bank_burst[lv_bank] <= broadcasts;
        bank_loaded[lv_bank] <= 1'b1;
      end
    end
  end

`ifndef SYNTHESIS
  // Arm the checks after four consecutive reset cycles, because a reset copy
  // can power up low for up to three and a real reset lasts at least eight.
  // An unknown reset does not count.
  // Only the assertion statements are fenced from synthesis, because even
  // dead logic that it removes later changes the mapped netlist.
  logic [2:0] reset_cycles = 3'd0;
  logic       checks_armed;

  assign checks_armed = reset_cycles == 3'd4;

  always_ff @(posedge clk) begin
    if (!checks_armed) begin
      reset_cycles <= (reset_cycles + 3'd1) & {3{rst_n === 1'b0}};
    end
  end

  // A run that never armed the checks must not pass unchecked
  final begin
    assert (checks_armed)
    else $error("checks never armed, the reset was never low for four cycles");
  end
`endif

  always_ff @(posedge clk) begin
    if (rst_n) begin
      if (fire) begin
`ifndef SYNTHESIS
        assert (!checks_armed || !engine_started[fire_engine] || engine_age[fire_engine] >= 8'd168)
        else $error("start reaches engine %0d within 168 cycles of its previous start", fire_engine);
        assert (!checks_armed || (fire_bank_loaded && fire_bank_burst == burst))
        else $error("start names bank %0d, which does not hold the levels of its burst", burst[0]);
`endif
      end
      if (lv_valid) begin
`ifndef SYNTHESIS
        assert (!checks_armed || lv_bank == broadcasts[0])
        else $error("level broadcast in bank %0d out of turn", lv_bank);
`endif
      end
    end
  end

endmodule

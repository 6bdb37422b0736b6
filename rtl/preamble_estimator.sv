// ============================================================================
// preamble_estimator.sv: preamble pattern sums, level refinement and broadcast
// ============================================================================

module preamble_estimator (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         sample_valid,
  input  logic [143:0] sample_data,
  input  logic         marker,
  input  logic [4:0]   marker_lane,
  input  logic         burst_accept,
  input  logic [7:0]   burst_source,
  input  logic         burst_bank,
  output logic         memory_read,
  output logic         memory_write,
  output logic         memory_owned,
  output logic [7:0]   memory_source,
  output logic [127:0] memory_levels,
  input  logic         memory_read_valid,
  input  logic [127:0] memory_read_levels,
  output logic         lv_valid,
  output logic         lv_bank,
  output logic [127:0] lv_data
);

  // ---------------------------------------------------------------------------
  // Preamble positions
  // ---------------------------------------------------------------------------

  // Every marker the estimator sees while idle starts a speculative count,
  // because acceptance is only known one cycle later. The count is kept only
  // if the burst tracker accepted the marker.
  logic       tracking;
  logic       confirmed;
  logic [7:0] next_base;
  logic       live;
  logic       speculate;
  logic       counting;
  logic       last;

  assign live = tracking & (confirmed | burst_accept);
  assign speculate = sample_valid & marker & (marker_lane < 5'd24) & ~live;
  assign counting = sample_valid & (speculate | live);
  assign last = sample_valid & live & (next_base >= 8'd105);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tracking <= 1'b0;
      confirmed <= 1'b0;
      next_base <= 8'd0;
    end
    else if (speculate) begin
      tracking <= 1'b1;
      confirmed <= 1'b0;
      next_base <= 8'd24 - 8'(marker_lane);
    end
    else if (live) begin
      confirmed <= 1'b1;
      if (sample_valid) begin
        next_base <= next_base + 8'd24;
        if (last) begin
          tracking <= 1'b0;
        end
      end
    end
    else begin
      tracking <= 1'b0;
    end
  end

  // ---------------------------------------------------------------------------
  // Lane masks
  // ---------------------------------------------------------------------------

  // Position 0 has no known predecessor, so the marker cycle counts only the
  // lanes above the marker lane.
  logic [23:0] lane_mask;
  logic [3:0]  phase_shift;

  always_comb begin
    for (int lane = 0; lane < 24; lane++) begin
      if (speculate) begin
        lane_mask[lane] = (5'(lane) > marker_lane);
      end
      else begin
        lane_mask[lane] = live & ({1'b0, next_base} + 9'(lane) <= 9'd128);
      end
    end
  end

  assign phase_shift = speculate ? marker_lane[3:0] : 4'd0 - next_base[3:0];

  // ---------------------------------------------------------------------------
  // Partial sums of the cycle
  // ---------------------------------------------------------------------------

  // Lanes j and j+16 share a sequence phase, so they are added first and the
  // 16 results are rotated into sequence order.
  logic signed [6:0] lane_pair [16];
  logic signed [6:0] rotate_stage [5][16];

  logic signed [5:0] masked [24];

  always_comb begin
    for (int lane = 0; lane < 24; lane++) begin
      masked[lane] = lane_mask[lane] ? signed'(sample_data[6*lane +: 6]) : 6'sd0;
    end
    for (int lane = 0; lane < 8; lane++) begin
      lane_pair[lane] = 7'(masked[lane]) + 7'(masked[lane + 16]);
    end
    for (int lane = 8; lane < 16; lane++) begin
      lane_pair[lane] = 7'(masked[lane]);
    end
  end

  always_comb begin
    for (int phase = 0; phase < 16; phase++) begin
      rotate_stage[0][phase] = lane_pair[phase];
    end
    for (int stage = 0; stage < 4; stage++) begin
      for (int phase = 0; phase < 16; phase++) begin
        if (phase_shift[stage]) begin
          rotate_stage[stage + 1][phase] = rotate_stage[stage][(phase + (1 << stage)) % 16];
        end
        else begin
          rotate_stage[stage + 1][phase] = rotate_stage[stage][phase];
        end
      end
    end
  end

  // Pattern of sequence phase r is 4*D[r] + D[r-1]
  function automatic int pattern_of_phase(input int phase);
    case (phase)
      0: pattern_of_phase = 3;
      1: pattern_of_phase = 0;
      2: pattern_of_phase = 4;
      3: pattern_of_phase = 1;
      4: pattern_of_phase = 8;
      5: pattern_of_phase = 2;
      6: pattern_of_phase = 12;
      7: pattern_of_phase = 7;
      8: pattern_of_phase = 5;
      9: pattern_of_phase = 9;
      10: pattern_of_phase = 6;
      11: pattern_of_phase = 13;
      12: pattern_of_phase = 11;
      13: pattern_of_phase = 10;
      14: pattern_of_phase = 14;
      default: pattern_of_phase = 15;
    endcase
  endfunction

  logic signed [6:0] partial [16];
  logic              partial_valid;
  logic              partial_first;
  logic              partial_last;

  always_ff @(posedge clk) begin
    for (int phase = 0; phase < 16; phase++) begin
      partial[pattern_of_phase(phase)] <= rotate_stage[4][phase];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      partial_valid <= 1'b0;
      partial_first <= 1'b0;
      partial_last <= 1'b0;
    end
    else begin
      partial_valid <= counting;
      partial_first <= speculate;
      partial_last <= last;
    end
  end

  // ---------------------------------------------------------------------------
  // Pattern sums
  // ---------------------------------------------------------------------------

  logic              sum_update;
  logic signed [8:0] pattern_sum [16];
  logic              sums_done;

  assign sum_update = partial_valid & (~partial_first | burst_accept);

  always_ff @(posedge clk) begin
    if (sum_update) begin
      for (int pattern = 0; pattern < 16; pattern++) begin
        if (partial_first) begin
          pattern_sum[pattern] <= 9'(partial[pattern]);
        end
        else begin
          pattern_sum[pattern] <= pattern_sum[pattern] + 9'(partial[pattern]);
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sums_done <= 1'b0;
    end
    else begin
      sums_done <= sum_update & partial_last;
    end
  end

  // ---------------------------------------------------------------------------
  // Burst and cached levels
  // ---------------------------------------------------------------------------

  logic [127:0] cached;
  logic         cached_fresh;

  always_ff @(posedge clk) begin
    if (burst_accept) begin
      memory_source <= burst_source;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lv_bank <= 1'b0;
    end
    else if (burst_accept) begin
      lv_bank <= burst_bank;
    end
  end

  always_ff @(posedge clk) begin
    if (memory_read_valid) begin
      cached <= memory_read_levels;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      memory_read <= 1'b0;
      memory_owned <= 1'b0;
      cached_fresh <= 1'b0;
    end
    else begin
      memory_read <= burst_accept;
      if (burst_accept) begin
        memory_owned <= 1'b1;
      end
      else if (sums_done) begin
        memory_owned <= 1'b0;
      end
      if (memory_read_valid) begin
        cached_fresh <= 1'b1;
      end
      else if (sums_done) begin
        cached_fresh <= 1'b0;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Refined levels
  // ---------------------------------------------------------------------------

  // L' = floor((6L + S + 4) / 8) lies in -128..126, so it needs no saturation
  logic signed [11:0] blend [16];

  always_comb begin
    for (int pattern = 0; pattern < 16; pattern++) begin
      blend[pattern] = 12'(signed'(cached[8*pattern +: 8])) * 12'sd6 + 12'(pattern_sum[pattern]) + 12'sd4;
    end
  end

  always_ff @(posedge clk) begin
    if (sums_done) begin
      for (int pattern = 0; pattern < 16; pattern++) begin
        memory_levels[8*pattern +: 8] <= blend[pattern][10:3];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      memory_write <= 1'b0;
    end
    else begin
      memory_write <= sums_done;
    end
  end

  // ---------------------------------------------------------------------------
  // Broadcast register
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lv_valid <= 1'b0;
    end
    else begin
      lv_valid <= memory_write;
    end
  end

  always_ff @(posedge clk) begin
    lv_data <= memory_levels;
  end

  // ---------------------------------------------------------------------------
  // Assertions
  // ---------------------------------------------------------------------------

  logic [3:0] last_delay;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_delay <= 4'd0;
    end
    else begin
      last_delay <= {last_delay[2:0], last};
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
`ifndef SYNTHESIS
      assert (!checks_armed || lv_valid == last_delay[3])
      else $error("level broadcast not four edges after the capture of position 128");
`endif
      if (burst_accept) begin
`ifndef SYNTHESIS
        assert (!checks_armed || (partial_first && !memory_owned))
        else $error("accepted marker found the estimator busy");
`endif
      end
      if (sums_done) begin
`ifndef SYNTHESIS
        assert (!checks_armed || cached_fresh)
        else $error("pattern sums complete before the cached levels arrived");
`endif
      end
    end
  end

endmodule

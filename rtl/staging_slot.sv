// ============================================================================
// staging_slot.sv: one staged window and its sample buffer writes
// ============================================================================

module staging_slot (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         open,
  input  logic [4:0]   open_split,
  input  logic         open_tile_high,
  input  logic [1:0]   open_engine,
  input  logic         open_half,
  input  logic [3:0]   open_burst,
  input  logic         sample_valid,
  input  logic [143:0] group_lanes,
  output logic         collecting,
  output logic [1:0]   write_enable,
  output logic [6:0]   write_address,
  output logic [59:0]  write_data,
  output logic         start_ready,
  output logic [1:0]   start_engine,
  output logic         start_half,
  output logic         start_tile_high,
  output logic [3:0]   start_burst,
  input  logic         start_taken
);

  // ---------------------------------------------------------------------------
  // Group collection
  // ---------------------------------------------------------------------------

  // Group n is window samples 24n to 24n+23 and completes in the valid cycle
  // holding its lanes at or above the split. A window that does not start
  // on lane 0 (split above 0) completes no group in its first cycle.
  logic       primed;
  logic [2:0] group;
  logic [4:0] split;
  logic [7:0] stored;
  logic       group_write;
  logic       last_group;

  // Group 6 needs only lanes 0 to 15. With the split above 15 they all came
  // in the previous valid cycle, so the group is written without waiting
  // for another valid cycle, which may not come before the next burst.
  assign last_group = (group == 3'd6);
  assign group_write = collecting & primed & (sample_valid | (last_group & (split > 5'd15)));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      collecting <= 1'b0;
    end
    else if (open) begin
      collecting <= 1'b1;
    end
    else if (group_write && last_group) begin
      collecting <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (open) begin
      primed <= (open_split == 5'd0);
      group <= 3'd0;
      split <= open_split;
      stored <= 8'd0;
    end
    else if (group_write) begin
      group <= group + 3'd1;
      stored <= last_group ? 8'd160 : stored + 8'd24;
    end
    else if (collecting && sample_valid) begin
      primed <= 1'b1;
    end
  end

  // ---------------------------------------------------------------------------
  // Sample storage
  // ---------------------------------------------------------------------------

  // Sample j is kept at location j mod 120, lane j mod 24 of block
  // (j div 24) mod 5. Groups 5 and 6 reuse blocks 0 and 1.
  logic [4:0]   block_write;
  logic [4:0]   block_clock;
  logic [719:0] storage;

  always_comb begin
    for (int block = 0; block < 5; block++) begin
      block_write[block] = group_write & ((int'(group) == block) | (int'(group) == block + 5));
    end
  end

  for (genvar block = 0; block < 5; block++) begin : g_block
    logic [143:0] block_data;

    clock_gate u_block_gate (
      .clk         (clk),
      .enable      (block_write[block] | ~rst_n),
      .test_enable (scan_en),
      .gated_clk   (block_clock[block])
    );

    always_ff @(posedge block_clock[block]) begin
      block_data <= group_lanes;
    end

    assign storage[144*block +: 144] = block_data;
  end

  // ---------------------------------------------------------------------------
  // Buffer writes
  // ---------------------------------------------------------------------------

  // Word k is samples 10k to 10k+9, at storage bits 60(k mod 12) onwards
  logic        writing;
  logic [3:0]  word;
  logic [11:0] word_place;
  logic        tile_high;
  logic [1:0]  engine;
  logic        half;
  logic [3:0]  burst;
  logic        word_ready;
  logic        last_word;
  logic [7:0]  word_end;
  logic [59:0] word_data;

  assign word_end = 8'({word, 3'd0}) + 8'({word, 1'b0}) + 8'd10;
  assign word_ready = writing & (word_end <= stored);
  assign last_word = word_ready & (word == 4'd15);

  always_comb begin
    word_data = '0;
    for (int place = 0; place < 12; place++) begin
      word_data = word_data | (storage[60*place +: 60] & {60{word_place[place]}});
    end
  end

  always_ff @(posedge clk) begin
    write_data <= word_data;
    write_address <= {engine, half, word};
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      writing <= 1'b0;
      write_enable <= 2'b00;
      start_ready <= 1'b0;
      word <= 4'd0;
      engine <= 2'd0;
      half <= 1'b0;
    end
    else begin
      write_enable[0] <= word_ready & ~tile_high;
      write_enable[1] <= word_ready & tile_high;
      if (open) begin
        writing <= 1'b1;
        word <= 4'd0;
        engine <= open_engine;
        half <= open_half;
      end
      else if (word_ready) begin
        word <= word + 4'd1;
        if (last_word) begin
          writing <= 1'b0;
        end
      end
      if (last_word) begin
        start_ready <= 1'b1;
      end
      else if (start_taken) begin
        start_ready <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (open) begin
      word_place <= 12'd1;
      tile_high <= open_tile_high;
      burst <= open_burst;
    end
    else if (word_ready) begin
      word_place <= {word_place[10:0], word_place[11]};
    end
  end

  assign start_engine = engine;
  assign start_half = half;
  assign start_tile_high = tile_high;
  assign start_burst = burst;

  // ---------------------------------------------------------------------------
  // Assertions
  // ---------------------------------------------------------------------------

  // Writing group n >= 5 replaces samples 24(n-5) to 24(n-5)+23, whose words
  // must have left by this edge
  logic [8:0] samples_written;
  logic [8:0] samples_replaced;

  assign samples_written = 9'({word, 3'd0}) + 9'({word, 1'b0}) + (word_ready ? 9'd10 : 9'd0);
  assign samples_replaced = 9'({group, 4'd0}) + 9'({group, 3'd0}) - 9'd96;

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
      if (open) begin
`ifndef SYNTHESIS
        assert (!checks_armed || (!collecting && !writing && !start_ready))
        else $error("staging slot reopened before its window was written and started");
`endif
      end
      if (group_write && group >= 3'd5) begin
`ifndef SYNTHESIS
        assert (!checks_armed || samples_replaced <= samples_written)
        else $error("staged sample overwritten before it reached its tile");
`endif
      end
    end
  end

endmodule

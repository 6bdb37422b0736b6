// ============================================================================
// input_aligner.sv: input registers, window staging and sample buffer writes
// ============================================================================

module input_aligner (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             smp_valid,
  input  logic [143:0]     smp_data,
  input  logic             sch_slot,
  input  logic [4:0]       sch_lane,
  input  logic [7:0]       sch_source,
  input  logic [9:0]       payload_windows,
  output logic             sample_valid,
  output logic [143:0]     sample_data,
  output logic             marker,
  output logic [4:0]       marker_lane,
  output logic             burst_accept,
  output logic [7:0]       burst_source,
  output logic             burst_bank,
  input  logic             lv_valid,
  input  logic             lv_bank,
  output logic             window_valid,
  output logic [7:0]       window_source,
  output logic             window_first,
  output logic             window_last,
  output logic [7:0]       bw_en,
  output logic [3:0][6:0]  bw_addr,
  output logic [3:0][59:0] bw_data,
  output logic [7:0]       ws_valid,
  output logic [3:0][2:0]  ws_engine,
  output logic [3:0]       ws_half,
  output logic [3:0]       ws_bank
);

  // ---------------------------------------------------------------------------
  // Input registers
  // ---------------------------------------------------------------------------

  logic [7:0] marker_source;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sample_valid <= 1'b0;
      marker <= 1'b0;
    end
    else begin
      sample_valid <= smp_valid;
      marker <= sch_slot;
    end
  end

  always_ff @(posedge clk) begin
    sample_data <= smp_data;
    marker_lane <= sch_lane;
    marker_source <= sch_source;
  end

  // ---------------------------------------------------------------------------
  // Burst tracking
  // ---------------------------------------------------------------------------

  logic       window_arm;
  logic [5:0] window_number;
  logic [4:0] window_shift;
  logic [3:0] window_burst;
  logic       arm_first;
  logic       arm_last;

  burst_tracker u_burst_tracker (
    .clk             (clk),
    .rst_n           (rst_n),
    .sample_valid    (sample_valid),
    .marker          (marker),
    .marker_lane     (marker_lane),
    .marker_source   (marker_source),
    .payload_windows (payload_windows),
    .burst_accept    (burst_accept),
    .burst_source    (burst_source),
    .burst_bank      (burst_bank),
    .window_arm      (window_arm),
    .window_number   (window_number),
    .window_shift    (window_shift),
    .window_burst    (window_burst),
    .window_first    (arm_first),
    .window_last     (arm_last)
  );

  // ---------------------------------------------------------------------------
  // Window descriptors
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      window_valid <= 1'b0;
    end
    else begin
      window_valid <= window_arm;
    end
  end

  always_ff @(posedge clk) begin
    if (window_arm) begin
      window_source <= burst_source;
      window_first <= arm_first;
      window_last <= arm_last;
    end
  end

  // ---------------------------------------------------------------------------
  // Previous valid input word
  // ---------------------------------------------------------------------------

  logic         previous_clock;
  logic [143:0] previous_data;

  clock_gate u_previous_gate (
    .clk         (clk),
    .enable      (sample_valid | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (previous_clock)
  );

  always_ff @(posedge previous_clock) begin
    previous_data <= sample_data;
  end

  // ---------------------------------------------------------------------------
  // Group shifters
  // ---------------------------------------------------------------------------

  // A window starting on lane s completes group n, its samples 24n to
  // 24n+23, in the valid cycle that holds its lanes at or above the split
  // 24 - s. The group is then lanes s to s+23 of {current, previous}, and a
  // window on lane 0 takes the whole current word (shift 24, split 0).
  // Windows of one burst start 128 samples apart, so their shifts differ by
  // multiples of 8 and share the fine shift. Windows of two bursts never
  // collect samples in the same cycle.
  logic [4:0]        window_split;
  logic [4:0]        group_shift;
  logic [2:0]        fine_shift;
  logic [1:0][1:0]   parity_shift;
  logic [287:0]      fine_shifted;
  logic [1:0][143:0] parity_group;

  assign window_split = (window_shift == 5'd0) ? 5'd0 : 5'd24 - window_shift;
  assign group_shift = (window_shift == 5'd0) ? 5'd24 : window_shift;

  always_ff @(posedge clk) begin
    if (window_arm) begin
      fine_shift <= group_shift[2:0];
    end
  end

  always_ff @(posedge clk) begin
    for (int parity = 0; parity < 2; parity++) begin
      if (window_arm && window_number[0] == 1'(parity)) begin
        parity_shift[parity] <= group_shift[4:3];
      end
    end
  end

  fine_shifter u_fine_shifter (
    .current  (sample_data),
    .previous (previous_data),
    .shift    (fine_shift),
    .shifted  (fine_shifted)
  );

  group_shifter u_group_shifter_0 (
    .shifted     (fine_shifted),
    .shift       (parity_shift[0]),
    .group_lanes (parity_group[0])
  );

  group_shifter u_group_shifter_1 (
    .shifted     (fine_shifted),
    .shift       (parity_shift[1]),
    .group_lanes (parity_group[1])
  );

  // ---------------------------------------------------------------------------
  // Staging slots
  // ---------------------------------------------------------------------------

  // Window w is staged in slot w mod 4 and written to tile w mod 8, so slot q
  // serves tiles q and q+4 and drives one address and data for both.
  logic [3:0]      slot_open;
  logic [3:0]      slot_collecting;
  logic [3:0][1:0] slot_write_enable;
  logic [3:0]      slot_ready;
  logic [3:0][1:0] slot_engine;
  logic [3:0]      slot_half;
  logic [3:0]      slot_tile_high;
  logic [3:0][3:0] slot_burst;
  logic [3:0]      slot_taken;

  for (genvar slot = 0; slot < 4; slot++) begin : g_slot
    assign slot_open[slot] = window_arm & (window_number[1:0] == 2'(slot));

    staging_slot u_staging_slot (
      .clk             (clk),
      .rst_n           (rst_n),
      .scan_en         (scan_en),
      .open            (slot_open[slot]),
      .open_split      (window_split),
      .open_tile_high  (window_number[2]),
      .open_engine     (window_number[4:3]),
      .open_half       (window_number[5]),
      .open_burst      (window_burst),
      .sample_valid    (sample_valid),
      .group_lanes     (parity_group[slot % 2]),
      .collecting      (slot_collecting[slot]),
      .write_enable    (slot_write_enable[slot]),
      .write_address   (bw_addr[slot]),
      .write_data      (bw_data[slot]),
      .start_ready     (slot_ready[slot]),
      .start_engine    (slot_engine[slot]),
      .start_half      (slot_half[slot]),
      .start_tile_high (slot_tile_high[slot]),
      .start_burst     (slot_burst[slot]),
      .start_taken     (slot_taken[slot])
    );

    assign bw_en[slot] = slot_write_enable[slot][0];
    assign bw_en[slot + 4] = slot_write_enable[slot][1];
  end

  // ---------------------------------------------------------------------------
  // Window starts
  // ---------------------------------------------------------------------------

  start_scheduler u_start_scheduler (
    .clk            (clk),
    .rst_n          (rst_n),
    .slot_ready     (slot_ready),
    .slot_engine    (slot_engine),
    .slot_half      (slot_half),
    .slot_tile_high (slot_tile_high),
    .slot_burst     (slot_burst),
    .slot_taken     (slot_taken),
    .lv_valid       (lv_valid),
    .lv_bank        (lv_bank),
    .ws_valid       (ws_valid),
    .ws_engine      (ws_engine),
    .ws_half        (ws_half),
    .ws_bank        (ws_bank)
  );

  // ---------------------------------------------------------------------------
  // Assertions
  // ---------------------------------------------------------------------------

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
    if (rst_n && window_arm) begin
      for (int slot = 0; slot < 4; slot++) begin
`ifndef SYNTHESIS
        assert (!checks_armed || !slot_collecting[slot] || slot_burst[slot] == window_burst)
        else $error("window armed while slot %0d collects a window of another burst", slot);
`endif
      end
    end
  end

endmodule

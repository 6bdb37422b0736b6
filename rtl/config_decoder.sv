// ============================================================================
// config_decoder.sv: configuration packet decoder on fab_clk
// ============================================================================

module config_decoder (
  input  logic         fab_clk,
  input  logic         fab_reset_n,
  input  logic         cfg_valid,
  input  logic [31:0]  cfg_data,
  output logic         cfg_ready,
  output logic         request,
  input  logic         acknowledge,
  input  logic         core_running,
  output logic         hold_row,
  output logic [7:0]   hold_source,
  output logic [127:0] hold_data
);

  localparam logic [7:0] COMMAND_WINDOWS = 8'h01;
  localparam logic [7:0] COMMAND_ROW     = 8'h02;

  // ---------------------------------------------------------------------------
  // Synchronizers from the core domain
  // ---------------------------------------------------------------------------

  logic acknowledge_sync;
  logic running_sync;

  sync_cell u_acknowledge_sync (
    .clk (fab_clk),
    .d   (acknowledge),
    .q   (acknowledge_sync)
  );

  sync_cell u_running_sync (
    .clk (fab_clk),
    .d   (core_running),
    .q   (running_sync)
  );

  // ---------------------------------------------------------------------------
  // Packet parsing
  // ---------------------------------------------------------------------------

  logic [2:0] word_count;
  logic [2:0] word_count_next;
  logic       accept;
  logic       header;
  logic       windows_write;
  logic       row_start;
  logic       row_end;
  logic       request_next;
  logic       idle_next;

  assign accept = cfg_valid & cfg_ready;
  assign header = accept & (word_count == 3'd0);
  assign windows_write = header & (cfg_data[31:24] == COMMAND_WINDOWS) & (cfg_data[9:0] != 10'd0);
  assign row_start = header & (cfg_data[31:24] == COMMAND_ROW);
  assign row_end = accept & (word_count == 3'd4);

  always_comb begin
    word_count_next = word_count;
    if (row_start) begin
      word_count_next = 3'd1;
    end
    else if (row_end) begin
      word_count_next = 3'd0;
    end
    else if (accept && word_count != 3'd0) begin
      word_count_next = word_count + 3'd1;
    end
  end

  // ---------------------------------------------------------------------------
  // Request and ready
  // ---------------------------------------------------------------------------

  always_comb begin
    request_next = request;
    if (windows_write || row_end) begin
      request_next = 1'b1;
    end
    else if (acknowledge_sync) begin
      request_next = 1'b0;
    end
  end

  assign idle_next = ~request_next & ~acknowledge_sync;

  always_ff @(posedge fab_clk) begin
    if (!fab_reset_n) begin
      word_count <= 3'd0;
      request <= 1'b0;
      cfg_ready <= 1'b0;
    end
    else begin
      word_count <= word_count_next;
      request <= request_next;
      cfg_ready <= running_sync & (idle_next | (word_count_next != 3'd0));
    end
  end

  // ---------------------------------------------------------------------------
  // Holding registers
  // ---------------------------------------------------------------------------

  // These have no reset, so that a fabric reset cannot change a transfer that
  // the core is still sampling. They are loaded only while the crossing is idle.
  always_ff @(posedge fab_clk) begin
    if (windows_write) begin
      hold_row <= 1'b0;
      hold_data[9:0] <= cfg_data[9:0];
    end
    if (row_start) begin
      hold_row <= 1'b1;
      hold_source <= cfg_data[23:16];
    end
    for (int word = 0; word < 4; word++) begin
      if (accept && word_count == 3'(word + 1)) begin
        hold_data[32*word +: 32] <= cfg_data;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Assertions
  // ---------------------------------------------------------------------------

`ifndef SYNTHESIS
  // Arm the checks after four consecutive reset cycles, because a delay stage
  // can power up low for up to two and a real reset lasts at least four.
  // An unknown reset does not count.
  // Only the assertion statements are fenced from synthesis, because even
  // dead logic that it removes later changes the mapped netlist.
  logic [2:0] reset_cycles = 3'd0;
  logic       checks_armed;

  assign checks_armed = reset_cycles == 3'd4;

  always_ff @(posedge fab_clk) begin
    if (!checks_armed) begin
      reset_cycles <= (reset_cycles + 3'd1) & {3{fab_reset_n === 1'b0}};
    end
  end

  // A run that never armed the checks must not pass unchecked
  final begin
    assert (checks_armed)
    else $error("checks never armed, the reset was never low for four cycles");
  end
`endif

  always_ff @(posedge fab_clk) begin
    if (fab_reset_n && accept) begin
`ifndef SYNTHESIS
      assert (!checks_armed || (!request && !acknowledge_sync))
      else $error("configuration word taken while the crossing is busy");
`endif
    end
  end

endmodule

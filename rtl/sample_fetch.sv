// ============================================================================
// sample_fetch.sv: engine sample words from the tile buffer
// ============================================================================

module sample_fetch (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,
  input  logic        start_half,
  output logic        read_request,
  output logic [4:0]  read_word,
  input  logic        read_grant,
  input  logic        read_land,
  input  logic [59:0] read_data,
  output logic        sample_valid,
  output logic [5:0]  sample,
  output logic        active
);

  localparam logic [4:0] WORDS   = 5'd16;
  localparam logic [3:0] SAMPLES = 4'd10;

  logic        half;
  logic        request;
  logic [4:0]  word_count;
  logic        outstanding;
  logic [59:0] next_word;
  logic        next_full;
  logic [59:0] current_word;
  logic [3:0]  current_left;
  logic        refill;
  logic        words_left;

  assign words_left = word_count != WORDS;
  assign refill     = next_full && (current_left <= 4'd1);

  // Read requests
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      half        <= 1'b0;
      request     <= 1'b0;
      word_count  <= WORDS;
      outstanding <= 1'b0;
    end
    else if (start) begin
      half        <= start_half;
      request     <= 1'b1;
      word_count  <= '0;
      outstanding <= 1'b0;
    end
    else begin
      if (request && read_grant) begin
        request     <= 1'b0;
        word_count  <= word_count + 5'd1;
        outstanding <= 1'b1;
      end
      else if (read_land) begin
        outstanding <= 1'b0;
      end
      else if (!request && !outstanding && !next_full && words_left) begin
        request <= 1'b1;
      end
    end
  end

  assign read_request = request;
  assign read_word    = {half, word_count[3:0]};

  // Two-word sample register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      next_full    <= 1'b0;
      current_left <= '0;
    end
    else begin
      if (read_land) begin
        next_full <= 1'b1;
      end
      else if (refill) begin
        next_full <= 1'b0;
      end

      if (refill) begin
        current_left <= SAMPLES;
      end
      else if (current_left != 4'd0) begin
        current_left <= current_left - 4'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (read_land) begin
      next_word <= read_data;
    end

    if (refill) begin
      current_word <= next_word;
    end
    else begin
      current_word <= {6'b000000, current_word[59:6]};
    end
  end

  assign sample_valid = current_left != 4'd0;
  assign sample       = current_word[5:0];
  assign active       = request || outstanding || next_full || sample_valid;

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

  // Occupancy checks
  always_ff @(posedge clk) begin
    if (rst_n && start) begin
`ifndef SYNTHESIS
      assert (!checks_armed || (!request && !outstanding && !next_full && current_left <= 4'd1))
        else $error("window start while the previous window is still fetching");
`endif
    end
    if (rst_n && current_left == 4'd1 && !next_full) begin
`ifndef SYNTHESIS
      assert (!checks_armed || (!words_left && !outstanding))
        else $error("sample word arrived late");
`endif
    end
  end

endmodule

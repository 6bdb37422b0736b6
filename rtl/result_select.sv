// ============================================================================
// result_select.sv: result word hand-off to the reorder buffers
// ============================================================================

module result_select #(
  parameter int ENGINES = 4
) (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     grant,
  input  logic [ENGINES-1:0]       load,
  input  logic [ENGINES-1:0][1:0]  word,
  input  logic [ENGINES-1:0][63:0] data,
  output logic                     rs_valid,
  output logic [2:0]               rs_engine,
  output logic [1:0]               rs_word,
  output logic [63:0]              rs_data
);

  logic [ENGINES-1:0] waiting;
  logic [2:0]         pointer;
  int                 candidate;
  logic [2:0]         chosen;
  logic               found;
  logic [ENGINES-1:0] send;
  logic [1:0]         send_word;
  logic [63:0]        send_data;

  // Round robin over waiting words in a granted cycle
  always_comb begin
    send      = '0;
    found     = 1'b0;
    chosen    = '0;
    candidate = int'(pointer);
    for (int offset = 0; offset < ENGINES; offset++) begin
      if (grant && !found && waiting[candidate]) begin
        found           = 1'b1;
        chosen          = 3'(candidate);
        send[candidate] = 1'b1;
      end
      candidate = (candidate == ENGINES - 1) ? 0 : candidate + 1;
    end
  end

  always_comb begin
    send_word = '0;
    send_data = '0;
    for (int e = 0; e < ENGINES; e++) begin
      send_word = send_word | (word[e] & {2{send[e]}});
      send_data = send_data | (data[e] & {64{send[e]}});
    end
  end

  // Waiting flags
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      waiting <= '0;
    end
    else begin
      waiting <= load | (waiting & ~send);
    end
  end

  // Output registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pointer   <= '0;
      rs_valid  <= 1'b0;
      rs_engine <= '0;
      rs_word   <= '0;
    end
    else begin
      rs_valid <= found;
      if (found) begin
        pointer   <= (chosen == 3'(ENGINES - 1)) ? 3'd0 : chosen + 3'd1;
        rs_engine <= chosen;
        rs_word   <= send_word;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (found) begin
      rs_data <= send_data;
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

  // A new word may only replace one that has been sent
  always_ff @(posedge clk) begin
    for (int e = 0; e < ENGINES; e++) begin
      if (rst_n && load[e]) begin
`ifndef SYNTHESIS
        assert (!checks_armed || !waiting[e])
          else $error("result word of engine %0d overwritten before it was sent", e);
`endif
      end
    end
  end

endmodule

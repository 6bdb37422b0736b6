// ============================================================================
// buffer_read_arbiter.sv: round-robin arbiter of the buffer read port
// ============================================================================

module buffer_read_arbiter #(
  parameter int ENGINES = 4
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic [ENGINES-1:0]      request,
  input  logic [ENGINES-1:0][4:0] request_word,
  output logic [ENGINES-1:0]      grant,
  output logic                    read_enable,
  output logic [6:0]              read_address,
  output logic [ENGINES-1:0]      land
);

  logic [2:0]         pointer;
  int                 candidate;
  logic [2:0]         chosen;
  logic               found;
  logic [6:0]         address;
  logic [ENGINES-1:0] granted;

  // Round robin from the engine after the last one served
  always_comb begin
    grant     = '0;
    found     = 1'b0;
    chosen    = '0;
    candidate = int'(pointer);
    for (int offset = 0; offset < ENGINES; offset++) begin
      if (!found && request[candidate]) begin
        found            = 1'b1;
        chosen           = 3'(candidate);
        grant[candidate] = 1'b1;
      end
      candidate = (candidate == ENGINES - 1) ? 0 : candidate + 1;
    end
  end

  // Each engine owns 32 words (two halves of 16), so the layout assumes four engines.
  always_comb begin
    address = '0;
    for (int e = 0; e < ENGINES; e++) begin
      if (grant[e]) begin
        address = 7'(32 * e) | {2'b00, request_word[e]};
      end
    end
  end

  // Address stage, then the macro's read edge
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pointer     <= '0;
      read_enable <= 1'b0;
      granted     <= '0;
      land        <= '0;
    end
    else begin
      if (found) begin
        pointer <= (chosen == 3'(ENGINES - 1)) ? 3'd0 : chosen + 3'd1;
      end
      read_enable <= found;
      granted     <= grant;
      land        <= granted;
    end
  end

  always_ff @(posedge clk) begin
    if (found) begin
      read_address <= address;
    end
  end

endmodule

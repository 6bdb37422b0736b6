// ============================================================================
// level_bank.sv: clock-gated 128-bit level set register
// ============================================================================

module level_bank (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         load,
  input  logic [127:0] data_in,
  output logic [127:0] levels
);

  logic gated_clk;

  clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (load || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // The gate is the load enable, and reset cycles load whatever is on data_in.
  // A core reset abandons every burst, and each new burst sends its levels
  // before its windows start, so no window reads a bank loaded in reset.
  always_ff @(posedge gated_clk) begin
    levels <= data_in;
  end

endmodule

// ============================================================================
// scan_shift_tb.sv: scan shift bench of a routed netlist
// ============================================================================

`timescale 1ns / 1ps

module scan_shift_tb;

`ifdef SCAN_TOP
  localparam int Chains = 28;
`else
  localparam int Chains = 3;
`endif

  logic              core_clk = 1'b0;
  logic              fab_clk = 1'b0;
  logic [Chains-1:0] scan_in = '0;
  logic [Chains-1:0] scan_out;

  // ---------------------------------------------------------------------------
  // Netlist in shift mode
  // ---------------------------------------------------------------------------

`ifdef SCAN_TOP
  logic [7:0]  dec_source;
  logic [63:0] dec_data;
  logic        dec_valid;
  logic        dec_first;
  logic        dec_last;
  logic        cfg_ready;

  portree_mlse dut (
    .core_clk   (core_clk),
    .fab_clk    (fab_clk),
    .core_rst_n (1'b1),
    .fab_rst_n  (1'b1),
    .smp_valid  (1'b0),
    .smp_data   (144'd0),
    .sch_slot   (1'b0),
    .sch_lane   (5'd0),
    .sch_source (8'd0),
    .dec_valid  (dec_valid),
    .dec_first  (dec_first),
    .dec_last   (dec_last),
    .dec_source (dec_source),
    .dec_data   (dec_data),
    .cfg_valid  (1'b0),
    .cfg_data   (32'd0),
    .cfg_ready  (cfg_ready),
    .scan_en    (1'b1),
    .scan_mode  (1'b1),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );
`else
  logic        rs_valid;
  logic [2:0]  rs_engine;
  logic [1:0]  rs_word;
  logic [63:0] rs_data;

  mlse_tile dut (
    .core_clk  (core_clk),
    .rst_n     (1'b1),
    .bw_en     (1'b0),
    .bw_addr   (7'd0),
    .bw_data   (60'd0),
    .ws_valid  (1'b0),
    .ws_engine (3'd0),
    .ws_half   (1'b0),
    .ws_bank   (1'b0),
    .lv_valid  (1'b0),
    .lv_bank   (1'b0),
    .lv_data   (128'd0),
    .rs_valid  (rs_valid),
    .rs_engine (rs_engine),
    .rs_word   (rs_word),
    .rs_data   (rs_data),
    .rs_grant  (1'b0),
    .scan_en   (1'b1),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );
`endif

  // ---------------------------------------------------------------------------
  // Shift clocks, 10 ns and in phase
  // ---------------------------------------------------------------------------

  always #5 core_clk = ~core_clk;
  always #5 fab_clk = ~fab_clk;

  // ---------------------------------------------------------------------------
  // Pattern and trace
  // ---------------------------------------------------------------------------

  // Each chain gets its own xorshift sequence, so that a chain fed from
  // another chain's input is told apart from a merely late one.
  logic [63:0] pattern [Chains];
  int          cycles;
  int          trace;
  string       trace_path;

  initial begin
    if (!$value$plusargs("cycles=%d", cycles)) cycles = 4096;
    if (!$value$plusargs("trace=%s", trace_path)) trace_path = "scan_trace.txt";
    trace = $fopen(trace_path, "w");
    for (int chain = 0; chain < Chains; chain++) begin
      pattern[chain] = 64'h9E37_79B9_7F4A_7C15 ^ (64'(chain + 1) * 64'hBF58_476D_1CE4_E5B9);
    end

    // Output sampled before the cycle's input is applied
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge core_clk);
      for (int chain = 0; chain < Chains; chain++) begin
        pattern[chain] = pattern[chain] ^ (pattern[chain] << 13);
        pattern[chain] = pattern[chain] ^ (pattern[chain] >> 7);
        pattern[chain] = pattern[chain] ^ (pattern[chain] << 17);
      end
      $fwrite(trace, "%b", scan_out);
      for (int chain = 0; chain < Chains; chain++) begin
        scan_in[chain] = pattern[chain][63];
      end
      $fwrite(trace, " %b\n", scan_in);
    end

    $fclose(trace);
    $finish;
  end

endmodule

// ============================================================================
// mlse_tile.sv: detector tile with four Viterbi engines
// ============================================================================

module mlse_tile #(
  parameter int ENGINES_PER_TILE = 4
) (
  input  logic         core_clk,
  input  logic         rst_n,

  input  logic         bw_en,
  input  logic [6:0]   bw_addr,
  input  logic [59:0]  bw_data,

  input  logic         ws_valid,
  input  logic [2:0]   ws_engine,
  input  logic         ws_half,
  input  logic         ws_bank,

  input  logic         lv_valid,
  input  logic         lv_bank,
  input  logic [127:0] lv_data,

  output logic         rs_valid,
  output logic [2:0]   rs_engine,
  output logic [1:0]   rs_word,
  output logic [63:0]  rs_data,
  input  logic         rs_grant,

  input  logic         scan_en,
  input  logic [2:0]   scan_in,
  output logic [2:0]   scan_out
);

  logic                              rst_n_q;
  logic                              bw_en_q;
  logic [6:0]                        bw_addr_q;
  logic [59:0]                       bw_data_q;
  logic                              ws_valid_q;
  logic [2:0]                        ws_engine_q;
  logic                              ws_half_q;
  logic                              ws_bank_q;
  logic                              lv_valid_q;
  logic                              lv_bank_q;
  logic [127:0]                      lv_data_q;
  logic                              rs_grant_q;

  logic [1:0][127:0]                 bank_levels;
  logic [127:0]                      start_levels;
  logic [ENGINES_PER_TILE-1:0]       start;

  logic [ENGINES_PER_TILE-1:0]       read_request;
  logic [ENGINES_PER_TILE-1:0][4:0]  read_word;
  logic [ENGINES_PER_TILE-1:0]       read_grant;
  logic [ENGINES_PER_TILE-1:0]       read_land;
  logic                              read_enable;
  logic [6:0]                        read_address;
  logic [59:0]                       read_data;

  logic [ENGINES_PER_TILE-1:0]       result_load;
  logic [ENGINES_PER_TILE-1:0][1:0]  result_word;
  logic [ENGINES_PER_TILE-1:0][63:0] result_data;

  //----------------------------------------------------------------------------
  // Input registers
  //----------------------------------------------------------------------------

  always_ff @(posedge core_clk) begin
    rst_n_q <= rst_n;
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n_q) begin
      bw_en_q     <= 1'b0;
      ws_valid_q  <= 1'b0;
      ws_engine_q <= '0;
      ws_half_q   <= 1'b0;
      ws_bank_q   <= 1'b0;
      lv_valid_q  <= 1'b0;
      lv_bank_q   <= 1'b0;
      rs_grant_q  <= 1'b0;
    end
    else begin
      bw_en_q     <= bw_en;
      ws_valid_q  <= ws_valid;
      ws_engine_q <= ws_engine;
      ws_half_q   <= ws_half;
      ws_bank_q   <= ws_bank;
      lv_valid_q  <= lv_valid;
      lv_bank_q   <= lv_bank;
      rs_grant_q  <= rs_grant;
    end
  end

  always_ff @(posedge core_clk) begin
    if (bw_en) begin
      bw_addr_q <= bw_addr;
      bw_data_q <= bw_data;
    end
    if (lv_valid) begin
      lv_data_q <= lv_data;
    end
  end

  //----------------------------------------------------------------------------
  // Sample buffer and read port
  //----------------------------------------------------------------------------

  sample_buffer u_sample_buffer (
    .clk           (core_clk),
    .write_enable  (bw_en_q),
    .write_address (bw_addr_q),
    .write_data    (bw_data_q),
    .read_enable   (read_enable),
    .read_address  (read_address),
    .read_data     (read_data)
  );

  buffer_read_arbiter #(
    .ENGINES (ENGINES_PER_TILE)
  ) u_buffer_read_arbiter (
    .clk          (core_clk),
    .rst_n        (rst_n_q),
    .request      (read_request),
    .request_word (read_word),
    .grant        (read_grant),
    .read_enable  (read_enable),
    .read_address (read_address),
    .land         (read_land)
  );

  //----------------------------------------------------------------------------
  // Level banks
  //----------------------------------------------------------------------------

  level_bank u_level_bank_0 (
    .clk     (core_clk),
    .rst_n   (rst_n_q),
    .scan_en (scan_en),
    .load    (lv_valid_q && !lv_bank_q),
    .data_in (lv_data_q),
    .levels  (bank_levels[0])
  );

  level_bank u_level_bank_1 (
    .clk     (core_clk),
    .rst_n   (rst_n_q),
    .scan_en (scan_en),
    .load    (lv_valid_q && lv_bank_q),
    .data_in (lv_data_q),
    .levels  (bank_levels[1])
  );

  assign start_levels = bank_levels[ws_bank_q];

`ifndef SYNTHESIS
  // Arm the checks after four consecutive reset cycles, because a reset copy
  // can power up low for up to three and a real reset lasts at least eight.
  // An unknown reset does not count.
  // Only the assertion statements are fenced from synthesis, because even
  // dead logic that it removes later changes the mapped netlist.
  logic [2:0] reset_cycles = 3'd0;
  logic       checks_armed;

  assign checks_armed = reset_cycles == 3'd4;

  always_ff @(posedge core_clk) begin
    if (!checks_armed) begin
      reset_cycles <= (reset_cycles + 3'd1) & {3{rst_n_q === 1'b0}};
    end
  end

  // A run that never armed the checks must not pass unchecked
  final begin
    assert (checks_armed)
    else $error("checks never armed, the reset was never low for four cycles");
  end
`endif

  always_ff @(posedge core_clk) begin
    if (rst_n_q && ws_valid_q) begin
`ifndef SYNTHESIS
      assert (!checks_armed || !(lv_valid_q && lv_bank_q == ws_bank_q))
        else $error("level bank %0d reloaded in the cycle an engine copies it", ws_bank_q);
`endif
    end
  end

  //----------------------------------------------------------------------------
  // Engines
  //----------------------------------------------------------------------------

  always_comb begin
    for (int e = 0; e < ENGINES_PER_TILE; e++) begin
      start[e] = ws_valid_q && ws_engine_q == 3'(e);
    end
  end

  // Instance names are fixed for the bit-slice placement script, so the
  // engines are listed one by one rather than generated.
  mlse_engine u_engine_0 (
    .core_clk     (core_clk),
    .rst_n        (rst_n_q),
    .scan_en      (scan_en),
    .start        (start[0]),
    .start_half   (ws_half_q),
    .start_levels (start_levels),
    .read_request (read_request[0]),
    .read_word    (read_word[0]),
    .read_grant   (read_grant[0]),
    .read_land    (read_land[0]),
    .read_data    (read_data),
    .result_load  (result_load[0]),
    .result_word  (result_word[0]),
    .result_data  (result_data[0])
  );

  mlse_engine u_engine_1 (
    .core_clk     (core_clk),
    .rst_n        (rst_n_q),
    .scan_en      (scan_en),
    .start        (start[1]),
    .start_half   (ws_half_q),
    .start_levels (start_levels),
    .read_request (read_request[1]),
    .read_word    (read_word[1]),
    .read_grant   (read_grant[1]),
    .read_land    (read_land[1]),
    .read_data    (read_data),
    .result_load  (result_load[1]),
    .result_word  (result_word[1]),
    .result_data  (result_data[1])
  );

  mlse_engine u_engine_2 (
    .core_clk     (core_clk),
    .rst_n        (rst_n_q),
    .scan_en      (scan_en),
    .start        (start[2]),
    .start_half   (ws_half_q),
    .start_levels (start_levels),
    .read_request (read_request[2]),
    .read_word    (read_word[2]),
    .read_grant   (read_grant[2]),
    .read_land    (read_land[2]),
    .read_data    (read_data),
    .result_load  (result_load[2]),
    .result_word  (result_word[2]),
    .result_data  (result_data[2])
  );

  mlse_engine u_engine_3 (
    .core_clk     (core_clk),
    .rst_n        (rst_n_q),
    .scan_en      (scan_en),
    .start        (start[3]),
    .start_half   (ws_half_q),
    .start_levels (start_levels),
    .read_request (read_request[3]),
    .read_word    (read_word[3]),
    .read_grant   (read_grant[3]),
    .read_land    (read_land[3]),
    .read_data    (read_data),
    .result_load  (result_load[3]),
    .result_word  (result_word[3]),
    .result_data  (result_data[3])
  );

  //----------------------------------------------------------------------------
  // Result selection
  //----------------------------------------------------------------------------

  result_select #(
    .ENGINES (ENGINES_PER_TILE)
  ) u_result_select (
    .clk       (core_clk),
    .rst_n     (rst_n_q),
    .grant     (rs_grant_q),
    .load      (result_load),
    .word      (result_word),
    .data      (result_data),
    .rs_valid  (rs_valid),
    .rs_engine (rs_engine),
    .rs_word   (rs_word),
    .rs_data   (rs_data)
  );

  // Chains are stitched by the flow
  assign scan_out = '0;

endmodule

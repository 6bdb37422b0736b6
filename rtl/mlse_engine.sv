// ============================================================================
// mlse_engine.sv: four-state Viterbi engine for one window
// ============================================================================

module mlse_engine (
  input  logic         core_clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         start,
  input  logic         start_half,
  input  logic [127:0] start_levels,
  output logic         read_request,
  output logic [4:0]   read_word,
  input  logic         read_grant,
  input  logic         read_land,
  input  logic [59:0]  read_data,
  output logic         result_load,
  output logic [1:0]   result_word,
  output logic [63:0]  result_data
);

  logic                  busy;
  logic                  engine_clk;
  logic                  level_clk;
  logic [15:0][7:0]      level;

  logic                  fetch_active;
  logic                  sample_valid;
  logic [5:0]            sample;

  logic                  difference_valid;
  logic                  metric_valid;
  logic [15:0][7:0]      metric;

  logic [3:0][9:0]       next_metric;
  logic [3:0][3:0]       select;
  logic [3:0][9:0]       path_metric;
  logic [3:0][3:0]       decision;
  logic                  step_valid;

  logic [3:0][15:0][1:0] next_survivor;
  logic [3:0][15:0][1:0] survivor;
  logic [3:0]            least_metric;
  logic [3:0]            best_state;
  logic                  survivor_valid;
  logic [7:0]            step;

  logic [1:0]            symbol;
  logic [61:0]           symbol_word;
  logic                  word_done;

  //----------------------------------------------------------------------------
  // Clock gates
  //----------------------------------------------------------------------------

  assign busy = fetch_active || difference_valid || metric_valid || step_valid || survivor_valid || result_load;

  clock_gate u_clock_gate (
    .clk         (core_clk),
    .enable      (busy || start || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (engine_clk)
  );

  clock_gate u_level_clock_gate (
    .clk         (core_clk),
    .enable      (start || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (level_clk)
  );

  // Level copy, clocked only in the cycle after a start
  always_ff @(posedge level_clk) begin
    level <= start_levels;
  end

  //----------------------------------------------------------------------------
  // Sample fetch and branch metrics
  //----------------------------------------------------------------------------

  sample_fetch u_sample_fetch (
    .clk          (engine_clk),
    .rst_n        (rst_n),
    .start        (start),
    .start_half   (start_half),
    .read_request (read_request),
    .read_word    (read_word),
    .read_grant   (read_grant),
    .read_land    (read_land),
    .read_data    (read_data),
    .sample_valid (sample_valid),
    .sample       (sample),
    .active       (fetch_active)
  );

  branch_metric u_branch_metric (
    .clk              (engine_clk),
    .rst_n            (rst_n),
    .sample_valid     (sample_valid),
    .sample           (sample),
    .level            (level),
    .difference_valid (difference_valid),
    .metric_valid     (metric_valid),
    .metric           (metric)
  );

  //----------------------------------------------------------------------------
  // Add-compare-select loop
  //----------------------------------------------------------------------------

  for (genvar c = 0; c < 4; c++) begin : g_state
    add_compare_select u_add_compare_select (
      .path_metric   (path_metric),
      .branch_metric (metric[4*c +: 4]),
      .enable        (metric_valid),
      .metric        (next_metric[c]),
      .select        (select[c])
    );
  end

  // Metrics return to zero between windows
  always_ff @(posedge engine_clk) begin
    path_metric <= next_metric;
    decision    <= select;
  end

  //----------------------------------------------------------------------------
  // Survivor exchange and best state
  //----------------------------------------------------------------------------

  // Runs one step behind the metrics. An all-zero decision clears it.
  for (genvar c = 0; c < 4; c++) begin : g_survivor
    logic [3:0] predecessor;

    assign predecessor = decision[c];

    assign next_survivor[c][15:1] = (survivor[0][14:0] & {30{predecessor[0]}})
                                  | (survivor[1][14:0] & {30{predecessor[1]}})
                                  | (survivor[2][14:0] & {30{predecessor[2]}})
                                  | (survivor[3][14:0] & {30{predecessor[3]}});

    assign next_survivor[c][0] = {predecessor[3] | predecessor[2], predecessor[3] | predecessor[1]};
  end

  modular_minimum u_best_state (
    .value (path_metric),
    .least (least_metric)
  );

  always_ff @(posedge engine_clk) begin
    survivor   <= next_survivor;
    best_state <= least_metric;
  end

  //----------------------------------------------------------------------------
  // Step tracking
  //----------------------------------------------------------------------------

  always_ff @(posedge engine_clk) begin
    if (!rst_n) begin
      step_valid     <= 1'b0;
      survivor_valid <= 1'b0;
      step           <= '0;
    end
    else begin
      step_valid     <= metric_valid;
      survivor_valid <= step_valid;
      if (survivor_valid) begin
        step <= step + 8'd1;
      end
      else begin
        step <= '0;
      end
    end
  end

  //----------------------------------------------------------------------------
  // Output symbols and result word
  //----------------------------------------------------------------------------

  assign symbol = (survivor[0][15] & {2{best_state[0]}})
                | (survivor[1][15] & {2{best_state[1]}})
                | (survivor[2][15] & {2{best_state[2]}})
                | (survivor[3][15] & {2{best_state[3]}});

  // Steps 63, 95, 127 and 159 close result words 0 to 3
  assign word_done = survivor_valid && step[4:0] == 5'd31 && step[7:5] != 3'd0;

  always_ff @(posedge engine_clk) begin
    symbol_word <= {symbol, symbol_word[61:2]};
    if (word_done) begin
      result_data <= {symbol, symbol_word};
    end
  end

  always_ff @(posedge engine_clk) begin
    if (!rst_n) begin
      result_load <= 1'b0;
      result_word <= '0;
    end
    else begin
      result_load <= word_done;
      if (word_done) begin
        result_word <= step[6:5] - 2'd1;
      end
    end
  end

endmodule

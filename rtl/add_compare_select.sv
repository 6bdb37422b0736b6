// ============================================================================
// add_compare_select.sv: add-compare-select for one trellis state
// ============================================================================

module add_compare_select (
  input  logic [3:0][9:0] path_metric,
  input  logic [3:0][7:0] branch_metric,
  input  logic            enable,
  output logic [9:0]      metric,
  output logic [3:0]      select
);

  logic [3:0][9:0] candidate;
  logic [3:0]      least;

  // Candidates
  always_comb begin
    for (int p = 0; p < 4; p++) begin
      candidate[p] = path_metric[p] + {2'b00, branch_metric[p]};
    end
  end

  // Compare
  modular_minimum u_modular_minimum (
    .value (candidate),
    .least (least)
  );

  // Select is all zero while idle, which clears the metric before step 0.
  assign select = least & {4{enable}};

  always_comb begin
    metric = '0;
    for (int p = 0; p < 4; p++) begin
      metric = metric | (candidate[p] & {10{select[p]}});
    end
  end

endmodule

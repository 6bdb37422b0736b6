// ============================================================================
// fine_shifter.sv: shift of two joined input words by 0 to 7 lanes
// ============================================================================

module fine_shifter (
  input  logic [143:0] current,
  input  logic [143:0] previous,
  input  logic [2:0]   shift,
  output logic [287:0] shifted
);

  // Lane i of the result is lane i + shift of {current, previous}. Lanes 40
  // to 47 are only used with a shift of 0.
  logic [287:0] joined;
  logic [275:0] after_1;
  logic [263:0] after_2;

  assign joined = {current, previous};

  for (genvar lane = 0; lane < 46; lane++) begin : g_shift_1
    assign after_1[6*lane +: 6] = shift[0] ? joined[6*(lane + 1) +: 6] : joined[6*lane +: 6];
  end

  for (genvar lane = 0; lane < 44; lane++) begin : g_shift_2
    assign after_2[6*lane +: 6] = shift[1] ? after_1[6*(lane + 2) +: 6] : after_1[6*lane +: 6];
  end

  for (genvar lane = 0; lane < 40; lane++) begin : g_shift_4
    assign shifted[6*lane +: 6] = shift[2] ? after_2[6*(lane + 4) +: 6] : after_2[6*lane +: 6];
  end

  assign shifted[287:240] = joined[287:240];

endmodule

// ============================================================================
// group_shifter.sv: 24-sample window group from two input words
// ============================================================================

module group_shifter (
  input  logic [143:0] current,
  input  logic [143:0] previous,
  input  logic [4:0]   shift,
  output logic [143:0] group_lanes
);

  // Lane m of the group is lane m + shift of {current, previous}, where
  // previous holds lanes 0 to 23 and shift is 1 to 24
  logic [287:0] joined;
  logic [233:0] after_16;
  logic [185:0] after_8;
  logic [161:0] after_4;
  logic [149:0] after_2;

  assign joined = {current, previous};

  // A shift of 16 or more leaves at most 8, so lanes 32 to 38 are only
  // needed unshifted
  for (genvar lane = 0; lane < 32; lane++) begin : g_shift_16
    assign after_16[6*lane +: 6] = shift[4] ? joined[6*(lane + 16) +: 6] : joined[6*lane +: 6];
  end

  assign after_16[233:192] = joined[233:192];

  for (genvar lane = 0; lane < 31; lane++) begin : g_shift_8
    assign after_8[6*lane +: 6] = shift[3] ? after_16[6*(lane + 8) +: 6] : after_16[6*lane +: 6];
  end

  for (genvar lane = 0; lane < 27; lane++) begin : g_shift_4
    assign after_4[6*lane +: 6] = shift[2] ? after_8[6*(lane + 4) +: 6] : after_8[6*lane +: 6];
  end

  for (genvar lane = 0; lane < 25; lane++) begin : g_shift_2
    assign after_2[6*lane +: 6] = shift[1] ? after_4[6*(lane + 2) +: 6] : after_4[6*lane +: 6];
  end

  for (genvar lane = 0; lane < 24; lane++) begin : g_shift_1
    assign group_lanes[6*lane +: 6] = shift[0] ? after_2[6*(lane + 1) +: 6] : after_2[6*lane +: 6];
  end

endmodule

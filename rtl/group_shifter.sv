// ============================================================================
// group_shifter.sv: 24-sample window group from the fine-shifted words
// ============================================================================

module group_shifter (
  input  logic [287:0] shifted,
  input  logic [1:0]   shift,
  output logic [143:0] group_lanes
);

  // Lane m of the group is lane m + 8 * shift of the fine-shifted words
  logic [191:0] after_16;

  for (genvar lane = 0; lane < 32; lane++) begin : g_shift_16
    assign after_16[6*lane +: 6] = shift[1] ? shifted[6*(lane + 16) +: 6] : shifted[6*lane +: 6];
  end

  for (genvar lane = 0; lane < 24; lane++) begin : g_shift_8
    assign group_lanes[6*lane +: 6] = shift[0] ? after_16[6*(lane + 8) +: 6] : after_16[6*lane +: 6];
  end

endmodule

// ============================================================================
// modular_minimum.sv: least of four 10-bit modular metrics
// ============================================================================

module modular_minimum (
  input  logic [3:0][9:0] value,
  output logic [3:0]      least
);

  logic below_10;
  logic below_20;
  logic below_30;
  logic below_21;
  logic below_31;
  logic below_32;

  // Modular compare as bit 9 of the difference
  function automatic logic below(input logic [9:0] left, input logic [9:0] right);
    logic [9:0] difference;
    difference = left - right;
    return difference[9];
  endfunction

  // Higher state against lower
  assign below_10 = below(value[1], value[0]);
  assign below_20 = below(value[2], value[0]);
  assign below_30 = below(value[3], value[0]);
  assign below_21 = below(value[2], value[1]);
  assign below_31 = below(value[3], value[1]);
  assign below_32 = below(value[3], value[2]);

  // One-hot winner, ties to the lower state
  assign least[0] = !below_10 && !below_20 && !below_30;
  assign least[1] = below_10 && !below_21 && !below_31;
  assign least[2] = below_20 && below_21 && !below_32;
  assign least[3] = below_30 && below_31 && below_32;

endmodule

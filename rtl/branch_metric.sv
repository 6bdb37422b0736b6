// ============================================================================
// branch_metric.sv: two-stage squared-error branch metrics
// ============================================================================

module branch_metric (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             sample_valid,
  input  logic [5:0]       sample,
  input  logic [15:0][7:0] level,
  output logic             difference_valid,
  output logic             metric_valid,
  output logic [15:0][7:0] metric
);

  for (genvar k = 0; k < 16; k++) begin : g_pattern
    logic [7:0]  level_value;
    logic [8:0]  difference;
    logic [8:0]  magnitude;
    logic        saturated;
    logic [5:0]  short_magnitude;
    logic [7:0]  scaled_square;
    logic [7:0]  value;

    // Stage 1: 4y - L and saturation
    assign level_value = level[k];
    assign difference  = {sample[5], sample, 2'b00} - {level_value[7], level_value};
    assign magnitude   = difference[8] ? -difference : difference;

    always_ff @(posedge clk) begin
      saturated       <= |magnitude[8:6];
      short_magnitude <= magnitude[5:0];
    end

    // Stage 2: square, scale and clip
    assign scaled_square = 8'(({6'b000000, short_magnitude} * {6'b000000, short_magnitude}) >> 4);

    always_ff @(posedge clk) begin
      value <= saturated ? 8'hff : scaled_square;
    end

    assign metric[k] = value;
  end

  // Stage valids
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      difference_valid <= 1'b0;
      metric_valid     <= 1'b0;
    end
    else begin
      difference_valid <= sample_valid;
      metric_valid     <= difference_valid;
    end
  end

endmodule

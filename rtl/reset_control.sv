// ============================================================================
// reset_control.sv: reset synchronizers of both clock domains
// ============================================================================

module reset_control #(
  parameter int CORE_COPIES = 5
) (
  input  logic core_clk,
  input  logic fab_clk,
  input  logic core_rst_n,
  input  logic fab_rst_n,
  input  logic scan_mode,
  output logic                   core_reset_n,
  output logic [CORE_COPIES-1:0] core_unit_reset_n,
  output logic                   fab_reset_n
);

  logic                   core_reset_stage_n;
  logic [CORE_COPIES-1:0] core_copy;

  reset_sync u_core_reset_sync (
    .clk         (core_clk),
    .rst_n_in    (core_rst_n),
    .scan_mode   (scan_mode),
    .rst_n_stage (core_reset_stage_n),
    .rst_n_out   (core_reset_n)
  );

  // One copy of the last stage per top unit. Each is placed beside its unit,
  // so that no single flop drives the core reset across the die in a cycle.
  // Synthesis would merge the equal copies, so the flow keeps g_copy flops.
  for (genvar copy = 0; copy < CORE_COPIES; copy++) begin : g_copy
    logic stage;

    always_ff @(posedge core_clk) begin
      stage <= core_reset_stage_n;
    end

    assign core_copy[copy] = stage;
  end

  assign core_unit_reset_n = core_copy | {CORE_COPIES{scan_mode}};

  reset_sync u_fab_reset_sync (
    .clk         (fab_clk),
    .rst_n_in    (fab_rst_n),
    .scan_mode   (scan_mode),
    .rst_n_stage (),
    .rst_n_out   (fab_reset_n)
  );

endmodule

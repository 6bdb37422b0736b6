// ============================================================================
// reset_sync.sv: reset synchronizer with scan bypass
// ============================================================================

module reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic scan_mode,
  output logic rst_n_stage,
  output logic rst_n_out
);

  logic [1:0] sync_stage;
  logic [1:0] delay_stage;

  // Asynchronous assertion
  always_ff @(posedge clk or negedge rst_n_in) begin
    if (!rst_n_in) begin
      sync_stage <= 2'b00;
    end
    else begin
      sync_stage <= {sync_stage[0], 1'b1};
    end
  end

  // Plain delay stages
  always_ff @(posedge clk) begin
    delay_stage <= {delay_stage[0], sync_stage[1]};
  end

  // Third stage, for copies of the last stage beside their loads
  assign rst_n_stage = delay_stage[0];

  // Scan bypass
  assign rst_n_out = delay_stage[1] | scan_mode;

endmodule

// ============================================================================
// config_crossing.sv: core side of the configuration crossing
// ============================================================================

module config_crossing (
  input  logic         core_clk,
  input  logic         core_reset_n,
  input  logic         request,
  input  logic         hold_row,
  input  logic [7:0]   hold_source,
  input  logic [127:0] hold_data,
  output logic         acknowledge,
  output logic         core_running,
  output logic [9:0]   payload_windows,
  output logic         row_valid,
  output logic [7:0]   row_source,
  output logic [127:0] row_data,
  input  logic         row_done
);

  // ---------------------------------------------------------------------------
  // Request synchronizer
  // ---------------------------------------------------------------------------

  logic request_sync;
  logic take;

  sync_cell u_request_sync (
    .clk (core_clk),
    .d   (request),
    .q   (request_sync)
  );

  // Taking waits for core_running, one cycle after the reset ends, which gives
  // a request withdrawn during a core reset one more cycle to leave the
  // synchronizer.
  assign take = core_running & request_sync & ~acknowledge;

  // ---------------------------------------------------------------------------
  // Transfer capture
  // ---------------------------------------------------------------------------

  // The holding registers are stable while the request is high, so they are
  // sampled only in the take cycle and used from the core's own copy.
  logic transfer_row;

  always_ff @(posedge core_clk) begin
    if (take) begin
      transfer_row <= hold_row;
      row_source <= hold_source;
      row_data <= hold_data;
    end
  end

  // ---------------------------------------------------------------------------
  // Handshake and live register
  // ---------------------------------------------------------------------------

  logic transfer_taken;

  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      core_running <= 1'b0;
      acknowledge <= 1'b0;
      transfer_taken <= 1'b0;
      row_valid <= 1'b0;
      payload_windows <= 10'd8;
    end
    else begin
      core_running <= 1'b1;
      transfer_taken <= take;

      if (take) begin
        acknowledge <= 1'b1;
      end
      else if (!request_sync && !transfer_taken && !row_valid) begin
        acknowledge <= 1'b0;
      end

      if (transfer_taken && transfer_row) begin
        row_valid <= 1'b1;
      end
      else if (row_done) begin
        row_valid <= 1'b0;
      end

      // A payload_windows transfer shares the row capture
      if (transfer_taken && !transfer_row) begin
        payload_windows <= row_data[9:0];
      end
    end
  end

endmodule

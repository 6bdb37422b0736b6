// ============================================================================
// config_unit.sv: configuration decoder and crossing to core_clk
// ============================================================================

module config_unit (
  input  logic         fab_clk,
  input  logic         fab_reset_n,
  input  logic         core_clk,
  input  logic         core_reset_n,
  input  logic         cfg_valid,
  input  logic [31:0]  cfg_data,
  output logic         cfg_ready,
  output logic [9:0]   payload_windows,
  output logic         row_valid,
  output logic [7:0]   row_source,
  output logic [127:0] row_data,
  input  logic         row_done
);

  logic         request;
  logic         acknowledge;
  logic         core_running;
  logic         hold_row;
  logic [7:0]   hold_source;
  logic [127:0] hold_data;

  config_decoder u_config_decoder (
    .fab_clk      (fab_clk),
    .fab_reset_n  (fab_reset_n),
    .cfg_valid    (cfg_valid),
    .cfg_data     (cfg_data),
    .cfg_ready    (cfg_ready),
    .request      (request),
    .acknowledge  (acknowledge),
    .core_running (core_running),
    .hold_row     (hold_row),
    .hold_source  (hold_source),
    .hold_data    (hold_data)
  );

  config_crossing u_config_crossing (
    .core_clk        (core_clk),
    .core_reset_n    (core_reset_n),
    .request         (request),
    .hold_row        (hold_row),
    .hold_source     (hold_source),
    .hold_data       (hold_data),
    .acknowledge     (acknowledge),
    .core_running    (core_running),
    .payload_windows (payload_windows),
    .row_valid       (row_valid),
    .row_source      (row_source),
    .row_data        (row_data),
    .row_done        (row_done)
  );

endmodule

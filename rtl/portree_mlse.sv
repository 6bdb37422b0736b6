// ============================================================================
// portree_mlse.sv: burst-mode PAM4 MLSE detector, top level
// ============================================================================

module portree_mlse (
  input  logic         core_clk,
  input  logic         fab_clk,
  input  logic         core_rst_n,
  input  logic         fab_rst_n,
  input  logic         smp_valid,
  input  logic [143:0] smp_data,
  input  logic         sch_slot,
  input  logic [4:0]   sch_lane,
  input  logic [7:0]   sch_source,
  output logic         dec_valid,
  output logic         dec_first,
  output logic         dec_last,
  output logic [7:0]   dec_source,
  output logic [63:0]  dec_data,
  input  logic         cfg_valid,
  input  logic [31:0]  cfg_data,
  output logic         cfg_ready,
  input  logic         scan_en,
  input  logic         scan_mode,
  input  logic [27:0]  scan_in,
  output logic [27:0]  scan_out
);

  // ---------------------------------------------------------------------------
  // Resets
  // ---------------------------------------------------------------------------

  logic       core_reset_n;
  logic [4:0] unit_reset_n;
  logic       fab_reset_n;
  logic [7:0] tile_reset_n;

  // Core reset copies: 0 configuration crossing, 1 aligner, 2 estimator,
  // 3 channel memory, 4 output reorder
  reset_control u_reset_control (
    .core_clk          (core_clk),
    .fab_clk           (fab_clk),
    .core_rst_n        (core_rst_n),
    .fab_rst_n         (fab_rst_n),
    .scan_mode         (scan_mode),
    .core_reset_n      (core_reset_n),
    .core_unit_reset_n (unit_reset_n),
    .fab_reset_n       (fab_reset_n)
  );

  // Each tile's rst_n leaves from a flop of its own, like every tile input.
  // Synthesis would merge the equal flops, so the flow keeps g_tile_reset.
  for (genvar tile = 0; tile < 8; tile++) begin : g_tile_reset
    logic stage;

    always_ff @(posedge core_clk) begin
      stage <= core_reset_n;
    end

    assign tile_reset_n[tile] = stage;
  end

  // ---------------------------------------------------------------------------
  // Configuration
  // ---------------------------------------------------------------------------

  logic [9:0]   payload_windows;
  logic         row_valid;
  logic [7:0]   row_source;
  logic [127:0] row_data;
  logic         row_done;

  config_unit u_config_unit (
    .fab_clk         (fab_clk),
    .fab_reset_n     (fab_reset_n),
    .core_clk        (core_clk),
    .core_reset_n    (unit_reset_n[0]),
    .cfg_valid       (cfg_valid),
    .cfg_data        (cfg_data),
    .cfg_ready       (cfg_ready),
    .payload_windows (payload_windows),
    .row_valid       (row_valid),
    .row_source      (row_source),
    .row_data        (row_data),
    .row_done        (row_done)
  );

  // ---------------------------------------------------------------------------
  // Input aligner
  // ---------------------------------------------------------------------------

  logic             sample_valid;
  logic [143:0]     sample_data;
  logic             marker;
  logic [4:0]       marker_lane;
  logic             burst_accept;
  logic [7:0]       burst_source;
  logic             burst_bank;
  logic             window_valid;
  logic [7:0]       window_source;
  logic             window_first;
  logic             window_last;
  logic [7:0]       bw_en;
  logic [3:0][6:0]  bw_addr;
  logic [3:0][59:0] bw_data;
  logic [7:0]       ws_valid;
  logic [3:0][2:0]  ws_engine;
  logic [3:0]       ws_half;
  logic [3:0]       ws_bank;
  logic             lv_valid;
  logic             lv_bank;
  logic [127:0]     lv_data;

  input_aligner u_input_aligner (
    .clk             (core_clk),
    .rst_n           (unit_reset_n[1]),
    .scan_en         (scan_en),
    .smp_valid       (smp_valid),
    .smp_data        (smp_data),
    .sch_slot        (sch_slot),
    .sch_lane        (sch_lane),
    .sch_source      (sch_source),
    .payload_windows (payload_windows),
    .sample_valid    (sample_valid),
    .sample_data     (sample_data),
    .marker          (marker),
    .marker_lane     (marker_lane),
    .burst_accept    (burst_accept),
    .burst_source    (burst_source),
    .burst_bank      (burst_bank),
    .lv_valid        (lv_valid),
    .lv_bank         (lv_bank),
    .window_valid    (window_valid),
    .window_source   (window_source),
    .window_first    (window_first),
    .window_last     (window_last),
    .bw_en           (bw_en),
    .bw_addr         (bw_addr),
    .bw_data         (bw_data),
    .ws_valid        (ws_valid),
    .ws_engine       (ws_engine),
    .ws_half         (ws_half),
    .ws_bank         (ws_bank)
  );

  // ---------------------------------------------------------------------------
  // Preamble estimator and channel memory
  // ---------------------------------------------------------------------------

  logic         memory_read;
  logic         memory_write;
  logic         memory_owned;
  logic [7:0]   memory_source;
  logic [127:0] memory_levels;
  logic         memory_read_valid;
  logic [127:0] memory_read_levels;

  preamble_estimator u_preamble_estimator (
    .clk                (core_clk),
    .rst_n              (unit_reset_n[2]),
    .sample_valid       (sample_valid),
    .sample_data        (sample_data),
    .marker             (marker),
    .marker_lane        (marker_lane),
    .burst_accept       (burst_accept),
    .burst_source       (burst_source),
    .burst_bank         (burst_bank),
    .memory_read        (memory_read),
    .memory_write       (memory_write),
    .memory_owned       (memory_owned),
    .memory_source      (memory_source),
    .memory_levels      (memory_levels),
    .memory_read_valid  (memory_read_valid),
    .memory_read_levels (memory_read_levels),
    .lv_valid           (lv_valid),
    .lv_bank            (lv_bank),
    .lv_data            (lv_data)
  );

  channel_memory u_channel_memory (
    .clk             (core_clk),
    .rst_n           (unit_reset_n[3]),
    .estimate_read   (memory_read),
    .estimate_write  (memory_write),
    .estimate_owned  (memory_owned),
    .estimate_source (memory_source),
    .estimate_levels (memory_levels),
    .read_valid      (memory_read_valid),
    .read_levels     (memory_read_levels),
    .row_valid       (row_valid),
    .row_source      (row_source),
    .row_data        (row_data),
    .row_done        (row_done)
  );

  // ---------------------------------------------------------------------------
  // Detector tiles
  // ---------------------------------------------------------------------------

  logic [7:0]       rs_valid;
  logic [7:0][2:0]  rs_engine;
  logic [7:0][1:0]  rs_word;
  logic [7:0][63:0] rs_data;
  logic [7:0]       rs_grant;
  logic [7:0][2:0]  tile_scan_out;

  // Tiles t and t+4 share the buffer address, data and start fields of
  // staging slot t mod 4, and only the enables are per tile
  mlse_tile u_tile_0 (
    .core_clk  (core_clk),
    .rst_n     (tile_reset_n[0]),
    .bw_en     (bw_en[0]),
    .bw_addr   (bw_addr[0]),
    .bw_data   (bw_data[0]),
    .ws_valid  (ws_valid[0]),
    .ws_engine (ws_engine[0]),
    .ws_half   (ws_half[0]),
    .ws_bank   (ws_bank[0]),
    .lv_valid  (lv_valid),
    .lv_bank   (lv_bank),
    .lv_data   (lv_data),
    .rs_valid  (rs_valid[0]),
    .rs_engine (rs_engine[0]),
    .rs_word   (rs_word[0]),
    .rs_data   (rs_data[0]),
    .rs_grant  (rs_grant[0]),
    .scan_en   (scan_en),
    .scan_in   (scan_in[2:0]),
    .scan_out  (tile_scan_out[0])
  );

  mlse_tile u_tile_1 (
    .core_clk  (core_clk),
    .rst_n     (tile_reset_n[1]),
    .bw_en     (bw_en[1]),
    .bw_addr   (bw_addr[1]),
    .bw_data   (bw_data[1]),
    .ws_valid  (ws_valid[1]),
    .ws_engine (ws_engine[1]),
    .ws_half   (ws_half[1]),
    .ws_bank   (ws_bank[1]),
    .lv_valid  (lv_valid),
    .lv_bank   (lv_bank),
    .lv_data   (lv_data),
    .rs_valid  (rs_valid[1]),
    .rs_engine (rs_engine[1]),
    .rs_word   (rs_word[1]),
    .rs_data   (rs_data[1]),
    .rs_grant  (rs_grant[1]),
    .scan_en   (scan_en),
    .scan_in   (scan_in[5:3]),
    .scan_out  (tile_scan_out[1])
  );

  mlse_tile u_tile_2 (
    .core_clk  (core_clk),
    .rst_n     (tile_reset_n[2]),
    .bw_en     (bw_en[2]),
    .bw_addr   (bw_addr[2]),
    .bw_data   (bw_data[2]),
    .ws_valid  (ws_valid[2]),
    .ws_engine (ws_engine[2]),
    .ws_half   (ws_half[2]),
    .ws_bank   (ws_bank[2]),
    .lv_valid  (lv_valid),
    .lv_bank   (lv_bank),
    .lv_data   (lv_data),
    .rs_valid  (rs_valid[2]),
    .rs_engine (rs_engine[2]),
    .rs_word   (rs_word[2]),
    .rs_data   (rs_data[2]),
    .rs_grant  (rs_grant[2]),
    .scan_en   (scan_en),
    .scan_in   (scan_in[8:6]),
    .scan_out  (tile_scan_out[2])
  );

  mlse_tile u_tile_3 (
    .core_clk  (core_clk),
    .rst_n     (tile_reset_n[3]),
    .bw_en     (bw_en[3]),
    .bw_addr   (bw_addr[3]),
    .bw_data   (bw_data[3]),
    .ws_valid  (ws_valid[3]),
    .ws_engine (ws_engine[3]),
    .ws_half   (ws_half[3]),
    .ws_bank   (ws_bank[3]),
    .lv_valid  (lv_valid),
    .lv_bank   (lv_bank),
    .lv_data   (lv_data),
    .rs_valid  (rs_valid[3]),
    .rs_engine (rs_engine[3]),
    .rs_word   (rs_word[3]),
    .rs_data   (rs_data[3]),
    .rs_grant  (rs_grant[3]),
    .scan_en   (scan_en),
    .scan_in   (scan_in[11:9]),
    .scan_out  (tile_scan_out[3])
  );

  mlse_tile u_tile_4 (
    .core_clk  (core_clk),
    .rst_n     (tile_reset_n[4]),
    .bw_en     (bw_en[4]),
    .bw_addr   (bw_addr[0]),
    .bw_data   (bw_data[0]),
    .ws_valid  (ws_valid[4]),
    .ws_engine (ws_engine[0]),
    .ws_half   (ws_half[0]),
    .ws_bank   (ws_bank[0]),
    .lv_valid  (lv_valid),
    .lv_bank   (lv_bank),
    .lv_data   (lv_data),
    .rs_valid  (rs_valid[4]),
    .rs_engine (rs_engine[4]),
    .rs_word   (rs_word[4]),
    .rs_data   (rs_data[4]),
    .rs_grant  (rs_grant[4]),
    .scan_en   (scan_en),
    .scan_in   (scan_in[14:12]),
    .scan_out  (tile_scan_out[4])
  );

  mlse_tile u_tile_5 (
    .core_clk  (core_clk),
    .rst_n     (tile_reset_n[5]),
    .bw_en     (bw_en[5]),
    .bw_addr   (bw_addr[1]),
    .bw_data   (bw_data[1]),
    .ws_valid  (ws_valid[5]),
    .ws_engine (ws_engine[1]),
    .ws_half   (ws_half[1]),
    .ws_bank   (ws_bank[1]),
    .lv_valid  (lv_valid),
    .lv_bank   (lv_bank),
    .lv_data   (lv_data),
    .rs_valid  (rs_valid[5]),
    .rs_engine (rs_engine[5]),
    .rs_word   (rs_word[5]),
    .rs_data   (rs_data[5]),
    .rs_grant  (rs_grant[5]),
    .scan_en   (scan_en),
    .scan_in   (scan_in[17:15]),
    .scan_out  (tile_scan_out[5])
  );

  mlse_tile u_tile_6 (
    .core_clk  (core_clk),
    .rst_n     (tile_reset_n[6]),
    .bw_en     (bw_en[6]),
    .bw_addr   (bw_addr[2]),
    .bw_data   (bw_data[2]),
    .ws_valid  (ws_valid[6]),
    .ws_engine (ws_engine[2]),
    .ws_half   (ws_half[2]),
    .ws_bank   (ws_bank[2]),
    .lv_valid  (lv_valid),
    .lv_bank   (lv_bank),
    .lv_data   (lv_data),
    .rs_valid  (rs_valid[6]),
    .rs_engine (rs_engine[6]),
    .rs_word   (rs_word[6]),
    .rs_data   (rs_data[6]),
    .rs_grant  (rs_grant[6]),
    .scan_en   (scan_en),
    .scan_in   (scan_in[20:18]),
    .scan_out  (tile_scan_out[6])
  );

  mlse_tile u_tile_7 (
    .core_clk  (core_clk),
    .rst_n     (tile_reset_n[7]),
    .bw_en     (bw_en[7]),
    .bw_addr   (bw_addr[3]),
    .bw_data   (bw_data[3]),
    .ws_valid  (ws_valid[7]),
    .ws_engine (ws_engine[3]),
    .ws_half   (ws_half[3]),
    .ws_bank   (ws_bank[3]),
    .lv_valid  (lv_valid),
    .lv_bank   (lv_bank),
    .lv_data   (lv_data),
    .rs_valid  (rs_valid[7]),
    .rs_engine (rs_engine[7]),
    .rs_word   (rs_word[7]),
    .rs_data   (rs_data[7]),
    .rs_grant  (rs_grant[7]),
    .scan_en   (scan_en),
    .scan_in   (scan_in[23:21]),
    .scan_out  (tile_scan_out[7])
  );

  // ---------------------------------------------------------------------------
  // Output reorder
  // ---------------------------------------------------------------------------

  output_reorder u_output_reorder (
    .core_clk      (core_clk),
    .core_reset_n  (unit_reset_n[4]),
    .window_valid  (window_valid),
    .window_source (window_source),
    .window_first  (window_first),
    .window_last   (window_last),
    .rs_valid      (rs_valid),
    .rs_engine     (rs_engine),
    .rs_word       (rs_word),
    .rs_data       (rs_data),
    .rs_grant      (rs_grant),
    .dec_valid     (dec_valid),
    .dec_first     (dec_first),
    .dec_last      (dec_last),
    .dec_source    (dec_source),
    .dec_data      (dec_data)
  );

  // ---------------------------------------------------------------------------
  // Scan outputs
  // ---------------------------------------------------------------------------

  // The top's own chains on bits 27:24 are stitched by the flow
  for (genvar tile = 0; tile < 8; tile++) begin : g_scan
    assign scan_out[3*tile +: 3] = {3{scan_mode}} & tile_scan_out[tile];
  end

  assign scan_out[27:24] = 4'b0000;

endmodule

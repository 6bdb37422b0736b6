// ============================================================================
// burst_tracker.sv: slot markers, burst positions and window numbering
// ============================================================================

module burst_tracker (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       sample_valid,
  input  logic       marker,
  input  logic [4:0] marker_lane,
  input  logic [7:0] marker_source,
  input  logic [9:0] payload_windows,
  output logic       burst_accept,
  output logic [7:0] burst_source,
  output logic       burst_bank,
  output logic       window_arm,
  output logic [5:0] window_number,
  output logic [4:0] window_shift,
  output logic [3:0] window_burst,
  output logic       window_first,
  output logic       window_last
);

  // ---------------------------------------------------------------------------
  // Burst state
  // ---------------------------------------------------------------------------

  // Distances count from lane 0 of the next valid cycle: end_distance to the
  // burst's last tail position, start_distance to the next window not yet
  // armed.
  logic        in_burst;
  logic [17:0] end_distance;
  logic        windows_left;
  logic [7:0]  start_distance;
  logic [9:0]  window_index;
  logic [9:0]  window_count;
  logic [3:0]  burst_number;

  // ---------------------------------------------------------------------------
  // Marker acceptance
  // ---------------------------------------------------------------------------

  logic marker_usable;
  logic after_end;
  logic accept;

  assign marker_usable = sample_valid & marker & (marker_lane < 5'd24);
  assign after_end = ~in_burst | ((end_distance < 18'd24) & (18'(marker_lane) > end_distance));
  assign accept = marker_usable & after_end;

  // ---------------------------------------------------------------------------
  // Window arming
  // ---------------------------------------------------------------------------

  // A window is armed in the valid cycle before the one holding its first
  // sample, so the shift and slot registers are loaded ahead of it.
  assign window_arm = sample_valid & windows_left & (start_distance >= 8'd24) & (start_distance < 8'd48);
  assign window_shift = start_distance[4:0] - 5'd24;
  assign window_burst = burst_number;
  assign window_first = (window_index == 10'd0);
  assign window_last = (window_index + 10'd1 == window_count);

  // ---------------------------------------------------------------------------
  // State update
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_burst <= 1'b0;
      windows_left <= 1'b0;
      window_number <= 6'd0;
      burst_number <= 4'hf;
    end
    else if (accept) begin
      in_burst <= 1'b1;
      windows_left <= (payload_windows != 10'd0);
      burst_number <= burst_number + 4'd1;
    end
    else if (sample_valid) begin
      if (end_distance < 18'd24) begin
        in_burst <= 1'b0;
      end
      if (window_arm) begin
        windows_left <= (window_index + 10'd1 != window_count);
        window_number <= window_number + 6'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      end_distance <= 18'd120 + {1'b0, payload_windows, 7'd0} + 18'(marker_lane);
      start_distance <= 8'd89 + 8'(marker_lane);
      window_index <= 10'd0;
      window_count <= payload_windows;
      burst_source <= marker_source;
    end
    else if (sample_valid) begin
      if (in_burst) begin
        end_distance <= end_distance - 18'd24;
      end
      if (window_arm) begin
        start_distance <= start_distance + 8'd104;
        window_index <= window_index + 10'd1;
      end
      else if (windows_left) begin
        start_distance <= start_distance - 8'd24;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Accepted marker to the estimator
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      burst_accept <= 1'b0;
    end
    else begin
      burst_accept <= accept;
    end
  end

  assign burst_bank = burst_number[0];

endmodule

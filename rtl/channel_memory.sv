// ============================================================================
// channel_memory.sv: channel level memory and its port arbitration
// ============================================================================

module channel_memory (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         estimate_read,
  input  logic         estimate_write,
  input  logic         estimate_owned,
  input  logic [7:0]   estimate_source,
  input  logic [127:0] estimate_levels,
  output logic         read_valid,
  output logic [127:0] read_levels,
  input  logic         row_valid,
  input  logic [7:0]   row_source,
  input  logic [127:0] row_data,
  output logic         row_done
);

  // ---------------------------------------------------------------------------
  // Port arbitration
  // ---------------------------------------------------------------------------

  // A configuration row waits while the estimator owns the port, which it
  // does from its read request until its write-back request.
  logic row_taken;
  logic row_go;

  assign row_go = row_valid & ~row_taken & ~estimate_owned & ~estimate_read & ~estimate_write;

  logic         memory_enable;
  logic         memory_write;
  logic [7:0]   memory_address;
  logic [127:0] memory_data;
  logic         row_written;
  logic         read_sent;
  logic         read_returned;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      memory_enable <= 1'b0;
      memory_write <= 1'b0;
      row_taken <= 1'b0;
      row_written <= 1'b0;
      row_done <= 1'b0;
      read_sent <= 1'b0;
      read_returned <= 1'b0;
    end
    else begin
      memory_enable <= estimate_read | estimate_write | row_go;
      memory_write <= ~estimate_read & (estimate_write | row_go);
      row_written <= row_go;
      row_done <= row_written;
      read_sent <= estimate_read;
      read_returned <= read_sent;
      if (row_go) begin
        row_taken <= 1'b1;
      end
      else if (!row_valid) begin
        row_taken <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (estimate_read || estimate_write) begin
      memory_address <= estimate_source;
    end
    else begin
      memory_address <= row_source;
    end
  end

  always_ff @(posedge clk) begin
    if (estimate_write) begin
      memory_data <= estimate_levels;
    end
    else begin
      memory_data <= row_data;
    end
  end

  // ---------------------------------------------------------------------------
  // Level memory
  // ---------------------------------------------------------------------------

  logic [127:0] memory_read_data;

  fakeram_256x128 u_sram (
    .clk     (clk),
    .ce_in   (memory_enable),
    .we_in   (memory_write),
    .addr_in (memory_address),
    .wd_in   (memory_data),
    .rd_out  (memory_read_data)
  );

  // ---------------------------------------------------------------------------
  // Read return register
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
    end
    else begin
      read_valid <= read_returned;
    end
  end

  always_ff @(posedge clk) begin
    read_levels <= memory_read_data;
  end

  // ---------------------------------------------------------------------------
  // Assertions
  // ---------------------------------------------------------------------------

`ifndef SYNTHESIS
  // Arm the checks after four consecutive reset cycles, because a reset copy
  // can power up low for up to three and a real reset lasts at least eight.
  // An unknown reset does not count.
  // Only the assertion statements are fenced from synthesis, because even
  // dead logic that it removes later changes the mapped netlist.
  logic [2:0] reset_cycles = 3'd0;
  logic       checks_armed;

  assign checks_armed = reset_cycles == 3'd4;

  always_ff @(posedge clk) begin
    if (!checks_armed) begin
      reset_cycles <= (reset_cycles + 3'd1) & {3{rst_n === 1'b0}};
    end
  end

  // A run that never armed the checks must not pass unchecked
  final begin
    assert (checks_armed)
    else $error("checks never armed, the reset was never low for four cycles");
  end
`endif

  always_ff @(posedge clk) begin
    if (rst_n) begin
`ifndef SYNTHESIS
      assert (!checks_armed || !(estimate_read && estimate_write))
      else $error("estimator read and write-back requested in one cycle");
`endif
    end
  end

endmodule

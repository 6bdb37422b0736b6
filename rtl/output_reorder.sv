// ============================================================================
// output_reorder.sv: tile result words back into stream order
// ============================================================================

module output_reorder (
  input  logic             core_clk,
  input  logic             core_reset_n,
  input  logic             window_valid,
  input  logic [7:0]       window_source,
  input  logic             window_first,
  input  logic             window_last,
  input  logic [7:0]       rs_valid,
  input  logic [7:0][2:0]  rs_engine,
  input  logic [7:0][1:0]  rs_word,
  input  logic [7:0][63:0] rs_data,
  output logic [7:0]       rs_grant,
  output logic             dec_valid,
  output logic             dec_first,
  output logic             dec_last,
  output logic [7:0]       dec_source,
  output logic [63:0]      dec_data
);

  // ---------------------------------------------------------------------------
  // Result slot grants
  // ---------------------------------------------------------------------------

  logic [1:0] grant_phase;

  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      grant_phase <= 2'd0;
      rs_grant <= 8'd0;
    end
    else begin
      grant_phase <= grant_phase + 2'd1;
      rs_grant <= {2{4'b0001 << grant_phase}};
    end
  end

  // ---------------------------------------------------------------------------
  // Result input registers, one per row
  // ---------------------------------------------------------------------------

  // A tile answers exactly two cycles after its grant, so the grant delayed
  // by two cycles selects the one tile of each row that may deliver.
  logic [3:0] delivery_1;
  logic [3:0] delivery_2;

  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      delivery_1 <= 4'd0;
      delivery_2 <= 4'd0;
    end
    else begin
      delivery_1 <= rs_grant[3:0];
      delivery_2 <= delivery_1;
    end
  end

  logic [1:0]       write_enable;
  logic [1:0][5:0]  write_address;
  logic [1:0][63:0] write_data;

  for (genvar row = 0; row < 2; row++) begin : g_row
    logic [3:0]       valid;
    logic [3:0][5:0]  label;
    logic [3:0][63:0] data;

    for (genvar column = 0; column < 4; column++) begin : g_column
      assign valid[column] = delivery_2[column] & rs_valid[4*row + column];
      assign label[column] = {6{delivery_2[column]}} & {rs_engine[4*row + column][1:0], 2'(column), rs_word[4*row + column]};
      assign data[column] = {64{delivery_2[column]}} & rs_data[4*row + column];
    end

    logic        enable;
    logic [5:0]  address;
    logic [63:0] word;

    always_ff @(posedge core_clk) begin
      if (!core_reset_n) begin
        enable <= 1'b0;
      end
      else begin
        enable <= |valid;
      end
    end

    always_ff @(posedge core_clk) begin
      address <= label[0] | label[1] | label[2] | label[3];
      word <= data[0] | data[1] | data[2] | data[3];
    end

    assign write_enable[row] = enable;
    assign write_address[row] = address;
    assign write_data[row] = word;
  end

  // ---------------------------------------------------------------------------
  // Window descriptors
  // ---------------------------------------------------------------------------

  // Last flags are kept by window number modulo 64 and sources by burst modulo
  // 32. A window is emitted within about 270 cycles of its descriptor, which
  // is at most 52 windows or 25 of the shortest bursts.
  logic [5:0] descriptor_window;
  logic [4:0] descriptor_burst;
  logic       last_window [64];
  logic [7:0] burst_source [32];

  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      descriptor_window <= 6'd0;
      descriptor_burst <= 5'd0;
    end
    else if (window_valid) begin
      descriptor_window <= descriptor_window + 6'd1;
      if (window_first) begin
        descriptor_burst <= descriptor_burst + 5'd1;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (window_valid) begin
      last_window[descriptor_window] <= window_last;
    end
    if (window_valid && window_first) begin
      burst_source[descriptor_burst] <= window_source;
    end
  end

  // ---------------------------------------------------------------------------
  // In-order reader
  // ---------------------------------------------------------------------------

  // A burst's first window is the one after the previous burst's last, so
  // first flags need no storage.
  logic [5:0]   read_window;
  logic [4:0]   read_burst;
  logic         read_first;
  logic [1:0]   read_word;
  logic         read_row;
  logic [5:0]   read_address;
  logic [127:0] written;
  logic         emit;
  logic [1:0]   read_enable;
  logic [63:0]  read_data_0;
  logic [63:0]  read_data_1;

  assign read_row = read_window[2];
  assign read_address = {read_window[4:3], read_window[1:0], read_word};
  assign emit = written[{read_row, read_address}];
  assign read_enable[0] = emit & ~read_row;
  assign read_enable[1] = emit & read_row;

  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      read_window <= 6'd0;
      read_burst <= 5'd0;
      read_first <= 1'b1;
      read_word <= 2'd0;
    end
    else if (emit) begin
      read_word <= read_word + 2'd1;
      if (read_word == 2'd3) begin
        read_window <= read_window + 6'd1;
        read_first <= last_window[read_window];
      end
      if (read_word == 2'd3 && last_window[read_window]) begin
        read_burst <= read_burst + 5'd1;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Written flags
  // ---------------------------------------------------------------------------

  logic [127:0] written_set;
  logic [127:0] written_clear;

  assign written_set = {64'(write_enable[1]) << write_address[1], 64'(write_enable[0]) << write_address[0]};
  assign written_clear = 128'(emit) << {read_row, read_address};

  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      written <= 128'd0;
    end
    else begin
      written <= (written & ~written_clear) | written_set;
    end
  end

  // ---------------------------------------------------------------------------
  // Reorder buffers
  // ---------------------------------------------------------------------------

  reorder_buffer u_reorder_0 (
    .clk           (core_clk),
    .write_enable  (write_enable[0]),
    .write_address (write_address[0]),
    .write_data    (write_data[0]),
    .read_enable   (read_enable[0]),
    .read_address  (read_address),
    .read_data     (read_data_0)
  );

  reorder_buffer u_reorder_1 (
    .clk           (core_clk),
    .write_enable  (write_enable[1]),
    .write_address (write_address[1]),
    .write_data    (write_data[1]),
    .read_enable   (read_enable[1]),
    .read_address  (read_address),
    .read_data     (read_data_1)
  );

  // ---------------------------------------------------------------------------
  // Read stage
  // ---------------------------------------------------------------------------

  logic       emitted;
  logic       emitted_row;
  logic       emitted_first;
  logic       emitted_last;
  logic [7:0] emitted_source;

  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      emitted <= 1'b0;
    end
    else begin
      emitted <= emit;
    end
  end

  always_ff @(posedge core_clk) begin
    emitted_row <= read_row;
    emitted_first <= read_first & (read_word == 2'd0);
    emitted_last <= last_window[read_window] & (read_word == 2'd3);
    emitted_source <= burst_source[read_burst];
  end

  // ---------------------------------------------------------------------------
  // Output registers
  // ---------------------------------------------------------------------------

  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      dec_valid <= 1'b0;
      dec_first <= 1'b0;
      dec_last <= 1'b0;
      dec_source <= 8'd0;
      dec_data <= 64'd0;
    end
    else begin
      dec_valid <= emitted;
      dec_first <= emitted & emitted_first;
      dec_last <= emitted & emitted_last;
      if (emitted) begin
        dec_source <= emitted_source;
        dec_data <= emitted_row ? read_data_1 : read_data_0;
      end
    end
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

  always_ff @(posedge core_clk) begin
    if (!checks_armed) begin
      reset_cycles <= (reset_cycles + 3'd1) & {3{core_reset_n === 1'b0}};
    end
  end

  // A run that never armed the checks must not pass unchecked
  final begin
    assert (checks_armed)
    else $error("checks never armed, the reset was never low for four cycles");
  end
`endif

  for (genvar row = 0; row < 2; row++) begin : g_check_row
    always_ff @(posedge core_clk) begin
      if (core_reset_n) begin
`ifndef SYNTHESIS
        assert (!checks_armed || $countones(rs_valid[4*row +: 4]) <= 1)
        else $error("two tiles of row %0d delivered a word in one cycle", row);
        assert (!checks_armed || (rs_valid[4*row +: 4] & ~delivery_2) == 4'd0)
        else $error("a tile of row %0d delivered a word without a grant two cycles before", row);
`endif
        if (write_enable[row]) begin
`ifndef SYNTHESIS
          assert (!checks_armed || !written[64*row + write_address[row]])
          else $error("result word written over an unread word, row %0d address %0d", row, write_address[row]);
`endif
        end
      end
    end
  end

  logic descriptor_after_last;

  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      descriptor_after_last <= 1'b1;
    end
    else if (window_valid) begin
      descriptor_after_last <= window_last;
`ifndef SYNTHESIS
      assert (!checks_armed || window_first == descriptor_after_last)
      else $error("window descriptor %0d breaks the burst sequence", descriptor_window);
`endif
    end
  end

  for (genvar tile = 0; tile < 8; tile++) begin : g_check_tile
    always_ff @(posedge core_clk) begin
      if (core_reset_n && rs_valid[tile]) begin
`ifndef SYNTHESIS
        assert (!checks_armed || rs_engine[tile][2] == 1'b0)
        else $error("tile %0d sent a word from engine %0d", tile, rs_engine[tile]);
`endif
      end
    end
  end

endmodule

// ============================================================================
// sample_buffer.sv: tile sample buffer, 128 words of 60 bits
// ============================================================================

module sample_buffer (
  input  logic        clk,
  input  logic        write_enable,
  input  logic [6:0]  write_address,
  input  logic [59:0] write_data,
  input  logic        read_enable,
  input  logic [6:0]  read_address,
  output logic [59:0] read_data
);

  logic [63:0] read_row;

  fakeregfile_128x64 u_macro (
    .rclk      (clk),
    .ren_in    (read_enable),
    .raddr_in  (read_address),
    .rdata_out (read_row),
    .wclk      (clk),
    .wen_in    (write_enable),
    .waddr_in  (write_address),
    .wdata_in  ({4'b0000, write_data}),
    .wmask_in  ({4'b0000, {60{1'b1}}})
  );

  assign read_data = read_row[59:0];

endmodule

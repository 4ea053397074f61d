module sram_2p_128x64 (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        bist_select,
  input  logic        read,
  input  logic [6:0]  read_address,
  output logic [63:0] read_data,
  input  logic        write,
  input  logic [6:0]  write_address,
  input  logic [63:0] write_data,
  input  logic        bist_read,
  input  logic        bist_write,
  input  logic [6:0]  bist_address,
  input  logic        bist_data
);

  logic        macro_read;
  logic [6:0]  macro_read_address;
  logic        macro_write;
  logic [6:0]  macro_write_address;
  logic [63:0] macro_write_data;
  logic        read_clk;
  logic        write_clk;

  // test muxes
  assign macro_read = bist_select ? bist_read : read;
  assign macro_read_address = bist_select ? bist_address : read_address;
  assign macro_write = bist_select ? bist_write : write;
  assign macro_write_address = bist_select ? bist_address : write_address;
  assign macro_write_data = bist_select ? {64{bist_data}} : write_data;

  // each port is clocked only at the edges where it acts
  macro_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (macro_read),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  macro_clock_gate u_write_gate (
    .clk         (clk),
    .enable      (macro_write),
    .test_enable (scan_en),
    .gated_clk   (write_clk)
  );

  fakeregfile_128x64 u_macro (
    .rclk      (read_clk),
    .wclk      (write_clk),
    .ren_in    (macro_read),
    .raddr_in  (macro_read_address),
    .rdata_out (read_data),
    .wen_in    (macro_write),
    .waddr_in  (macro_write_address),
    .wdata_in  (macro_write_data),
    .wmask_in  ({64{1'b1}})
  );

endmodule

module sram_1p_256x64 (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        bist_select,
  input  logic        enable,
  input  logic        write,
  input  logic [7:0]  address,
  input  logic [63:0] write_data,
  output logic [63:0] read_data,
  input  logic        bist_enable,
  input  logic        bist_write,
  input  logic [7:0]  bist_address,
  input  logic        bist_data
);

  logic        macro_enable;
  logic        macro_write;
  logic [7:0]  macro_address;
  logic [63:0] macro_write_data;
  logic        macro_clk;

  // test muxes
  assign macro_enable = bist_select ? bist_enable : enable;
  assign macro_write = bist_select ? bist_write : write;
  assign macro_address = bist_select ? bist_address : address;
  assign macro_write_data = bist_select ? {64{bist_data}} : write_data;

  // the macro is clocked only at the edges where it acts
  macro_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (macro_enable),
    .test_enable (scan_en),
    .gated_clk   (macro_clk)
  );

  fakeram_256x64 u_macro (
    .clk     (macro_clk),
    .ce_in   (macro_enable),
    .we_in   (macro_write),
    .addr_in (macro_address),
    .wd_in   (macro_write_data),
    .rd_out  (read_data)
  );

endmodule

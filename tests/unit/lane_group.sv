`timescale 1ns/1ps

module lane_group #(
  parameter int ADDRESS_BITS = 7
) (
  input  logic                    clk,
  input  logic                    read,
  input  logic [ADDRESS_BITS-1:0] read_address,
  input  logic                    write,
  input  logic [ADDRESS_BITS-1:0] write_address,
  input  logic [575:0]            write_data,
  output logic [575:0]            capture,
  input  logic                    bist_select,
  input  logic                    bist_read,
  input  logic                    bist_write,
  input  logic [ADDRESS_BITS-1:0] bist_address,
  input  logic                    bist_data
);

  logic [575:0] read_data;
  logic         read_issued;

  for (genvar index = 0; index < 9; index++) begin : lane
    if (ADDRESS_BITS == 7) begin : deep
      sram_2p_128x64 u_memory (
        .clk           (clk),
        .bist_select   (bist_select),
        .read          (read),
        .read_address  (read_address),
        .read_data     (read_data[64 * index +: 64]),
        .write         (write),
        .write_address (write_address),
        .write_data    (write_data[64 * index +: 64]),
        .bist_read     (bist_read),
        .bist_write    (bist_write),
        .bist_address  (bist_address),
        .bist_data     (bist_data)
      );
    end
    else begin : shallow
      sram_2p_64x64 u_memory (
        .clk           (clk),
        .bist_select   (bist_select),
        .read          (read),
        .read_address  (read_address),
        .read_data     (read_data[64 * index +: 64]),
        .write         (write),
        .write_address (write_address),
        .write_data    (write_data[64 * index +: 64]),
        .bist_read     (bist_read),
        .bist_write    (bist_write),
        .bist_address  (bist_address),
        .bist_data     (bist_data)
      );
    end
  end

  always_ff @(posedge clk) begin
    read_issued <= bist_select ? bist_read : read;
    if (read_issued)
      capture <= read_data;
  end

endmodule

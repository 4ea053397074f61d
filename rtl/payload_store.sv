module payload_store (
  input  logic         clk,
  input  logic         reset_n,
  input  logic         scan_en,
  input  logic         write,
  input  logic [5:0]   write_address,
  input  logic [575:0] write_data,
  input  logic         read,
  input  logic [5:0]   read_address,
  output logic [575:0] capture_data,
  input  logic         bist_select,
  input  logic         bist_read,
  input  logic         bist_write,
  input  logic [5:0]   bist_address,
  input  logic         bist_data
);

  logic         read_done;
  logic         bist_capture;
  logic         capture_enable;
  logic         capture_clk;
  logic [575:0] read_data;

  // payload macros, one per lane
  sram_2p_64x64 u_lane0 (
    .clk           (clk),
    .scan_en       (scan_en),
    .bist_select   (bist_select),
    .read          (read),
    .read_address  (read_address),
    .read_data     (read_data[63:0]),
    .write         (write),
    .write_address (write_address),
    .write_data    (write_data[63:0]),
    .bist_read     (bist_read),
    .bist_write    (bist_write),
    .bist_address  (bist_address),
    .bist_data     (bist_data)
  );

  sram_2p_64x64 u_lane1 (
    .clk           (clk),
    .scan_en       (scan_en),
    .bist_select   (bist_select),
    .read          (read),
    .read_address  (read_address),
    .read_data     (read_data[127:64]),
    .write         (write),
    .write_address (write_address),
    .write_data    (write_data[127:64]),
    .bist_read     (bist_read),
    .bist_write    (bist_write),
    .bist_address  (bist_address),
    .bist_data     (bist_data)
  );

  sram_2p_64x64 u_lane2 (
    .clk           (clk),
    .scan_en       (scan_en),
    .bist_select   (bist_select),
    .read          (read),
    .read_address  (read_address),
    .read_data     (read_data[191:128]),
    .write         (write),
    .write_address (write_address),
    .write_data    (write_data[191:128]),
    .bist_read     (bist_read),
    .bist_write    (bist_write),
    .bist_address  (bist_address),
    .bist_data     (bist_data)
  );

  sram_2p_64x64 u_lane3 (
    .clk           (clk),
    .scan_en       (scan_en),
    .bist_select   (bist_select),
    .read          (read),
    .read_address  (read_address),
    .read_data     (read_data[255:192]),
    .write         (write),
    .write_address (write_address),
    .write_data    (write_data[255:192]),
    .bist_read     (bist_read),
    .bist_write    (bist_write),
    .bist_address  (bist_address),
    .bist_data     (bist_data)
  );

  sram_2p_64x64 u_lane4 (
    .clk           (clk),
    .scan_en       (scan_en),
    .bist_select   (bist_select),
    .read          (read),
    .read_address  (read_address),
    .read_data     (read_data[319:256]),
    .write         (write),
    .write_address (write_address),
    .write_data    (write_data[319:256]),
    .bist_read     (bist_read),
    .bist_write    (bist_write),
    .bist_address  (bist_address),
    .bist_data     (bist_data)
  );

  sram_2p_64x64 u_lane5 (
    .clk           (clk),
    .scan_en       (scan_en),
    .bist_select   (bist_select),
    .read          (read),
    .read_address  (read_address),
    .read_data     (read_data[383:320]),
    .write         (write),
    .write_address (write_address),
    .write_data    (write_data[383:320]),
    .bist_read     (bist_read),
    .bist_write    (bist_write),
    .bist_address  (bist_address),
    .bist_data     (bist_data)
  );

  sram_2p_64x64 u_lane6 (
    .clk           (clk),
    .scan_en       (scan_en),
    .bist_select   (bist_select),
    .read          (read),
    .read_address  (read_address),
    .read_data     (read_data[447:384]),
    .write         (write),
    .write_address (write_address),
    .write_data    (write_data[447:384]),
    .bist_read     (bist_read),
    .bist_write    (bist_write),
    .bist_address  (bist_address),
    .bist_data     (bist_data)
  );

  sram_2p_64x64 u_lane7 (
    .clk           (clk),
    .scan_en       (scan_en),
    .bist_select   (bist_select),
    .read          (read),
    .read_address  (read_address),
    .read_data     (read_data[511:448]),
    .write         (write),
    .write_address (write_address),
    .write_data    (write_data[511:448]),
    .bist_read     (bist_read),
    .bist_write    (bist_write),
    .bist_address  (bist_address),
    .bist_data     (bist_data)
  );

  sram_2p_64x64 u_lane8 (
    .clk           (clk),
    .scan_en       (scan_en),
    .bist_select   (bist_select),
    .read          (read),
    .read_address  (read_address),
    .read_data     (read_data[575:512]),
    .write         (write),
    .write_address (write_address),
    .write_data    (write_data[575:512]),
    .bist_read     (bist_read),
    .bist_write    (bist_write),
    .bist_address  (bist_address),
    .bist_data     (bist_data)
  );

  // read capture, also after BIST reads, whose data is checked here
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      read_done <= 1'b0;
      bist_capture <= 1'b0;
    end else begin
      read_done <= read;
      bist_capture <= bist_select & bist_read;
    end
  end

  assign capture_enable = read_done | bist_capture;

  clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (capture_enable),
    .test_enable (scan_en),
    .gated_clk   (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    capture_data <= read_data;
  end

endmodule

module pending_queue (
  input  logic         clk,
  input  logic         reset_n,
  input  logic         scan_en,
  input  logic         enable,
  input  logic         push,
  input  logic [575:0] push_data,
  input  logic [8:0]   push_time,
  output logic         space,
  output logic [7:0]   count,
  output logic         head_valid,
  output logic [575:0] head_data,
  output logic [8:0]   head_time,
  input  logic         pop,
  input  logic         bist_select,
  input  logic         bist_read,
  input  logic         bist_write,
  input  logic [6:0]   bist_address,
  input  logic         bist_data
);

  logic         write;
  logic [6:0]   write_pointer;
  logic [6:0]   next_pointer;
  logic [6:0]   read_pointer;
  logic         ahead_valid;
  logic         ahead_next;
  logic         load;
  logic         read;
  logic         one_stored;
  logic         two_stored;
  logic         bist_capture;
  logic         capture_enable;
  logic         capture_clk;
  logic [575:0] read_data;
  logic [8:0]   time_array [128];

  assign write = push & enable;

  // room for two more transfers after this edge
  assign space = ({1'b0, count} + push) <= (9'd126 + pop);

  // read ahead
  // the macros are read one record ahead of the head, so that a pop loads
  // the next head at once. a record counts as readable only from the edge
  // after its write, because a read of the word written at the same edge
  // is undefined.
  assign one_stored = count > {7'd0, head_valid};
  assign two_stored = count > ({7'd0, head_valid} + 8'd1);
  assign load = ahead_valid & (pop | ~head_valid);
  assign read_pointer = load ? next_pointer + 7'd1 : next_pointer;
  assign ahead_next = load ? two_stored : one_stored;
  assign read = ahead_next & (load | ~ahead_valid);

  always_ff @(posedge clk) begin
    if (!reset_n || !enable) begin
      write_pointer <= '0;
      next_pointer <= '0;
      count <= '0;
      head_valid <= 1'b0;
      ahead_valid <= 1'b0;
    end else begin
      write_pointer <= write_pointer + {6'd0, write};
      next_pointer <= read_pointer;
      count <= count + {7'd0, write} - {7'd0, pop};
      head_valid <= load | (head_valid & ~pop);
      ahead_valid <= ahead_next;
    end
  end

  // issue times
  always_ff @(posedge clk) begin
    if (write) begin
      time_array[write_pointer] <= push_time;
    end
  end

  // record macros, one per lane
  sram_2p_128x64 u_lane0 (
    .clk           (clk),
    .scan_en       (scan_en),
    .bist_select   (bist_select),
    .read          (read),
    .read_address  (read_pointer),
    .read_data     (read_data[63:0]),
    .write         (write),
    .write_address (write_pointer),
    .write_data    (push_data[63:0]),
    .bist_read     (bist_read),
    .bist_write    (bist_write),
    .bist_address  (bist_address),
    .bist_data     (bist_data)
  );

  sram_2p_128x64 u_lane1 (
    .clk           (clk),
    .scan_en       (scan_en),
    .bist_select   (bist_select),
    .read          (read),
    .read_address  (read_pointer),
    .read_data     (read_data[127:64]),
    .write         (write),
    .write_address (write_pointer),
    .write_data    (push_data[127:64]),
    .bist_read     (bist_read),
    .bist_write    (bist_write),
    .bist_address  (bist_address),
    .bist_data     (bist_data)
  );

  sram_2p_128x64 u_lane2 (
    .clk           (clk),
    .scan_en       (scan_en),
    .bist_select   (bist_select),
    .read          (read),
    .read_address  (read_pointer),
    .read_data     (read_data[191:128]),
    .write         (write),
    .write_address (write_pointer),
    .write_data    (push_data[191:128]),
    .bist_read     (bist_read),
    .bist_write    (bist_write),
    .bist_address  (bist_address),
    .bist_data     (bist_data)
  );

  sram_2p_128x64 u_lane3 (
    .clk           (clk),
    .scan_en       (scan_en),
    .bist_select   (bist_select),
    .read          (read),
    .read_address  (read_pointer),
    .read_data     (read_data[255:192]),
    .write         (write),
    .write_address (write_pointer),
    .write_data    (push_data[255:192]),
    .bist_read     (bist_read),
    .bist_write    (bist_write),
    .bist_address  (bist_address),
    .bist_data     (bist_data)
  );

  sram_2p_128x64 u_lane4 (
    .clk           (clk),
    .scan_en       (scan_en),
    .bist_select   (bist_select),
    .read          (read),
    .read_address  (read_pointer),
    .read_data     (read_data[319:256]),
    .write         (write),
    .write_address (write_pointer),
    .write_data    (push_data[319:256]),
    .bist_read     (bist_read),
    .bist_write    (bist_write),
    .bist_address  (bist_address),
    .bist_data     (bist_data)
  );

  sram_2p_128x64 u_lane5 (
    .clk           (clk),
    .scan_en       (scan_en),
    .bist_select   (bist_select),
    .read          (read),
    .read_address  (read_pointer),
    .read_data     (read_data[383:320]),
    .write         (write),
    .write_address (write_pointer),
    .write_data    (push_data[383:320]),
    .bist_read     (bist_read),
    .bist_write    (bist_write),
    .bist_address  (bist_address),
    .bist_data     (bist_data)
  );

  sram_2p_128x64 u_lane6 (
    .clk           (clk),
    .scan_en       (scan_en),
    .bist_select   (bist_select),
    .read          (read),
    .read_address  (read_pointer),
    .read_data     (read_data[447:384]),
    .write         (write),
    .write_address (write_pointer),
    .write_data    (push_data[447:384]),
    .bist_read     (bist_read),
    .bist_write    (bist_write),
    .bist_address  (bist_address),
    .bist_data     (bist_data)
  );

  sram_2p_128x64 u_lane7 (
    .clk           (clk),
    .scan_en       (scan_en),
    .bist_select   (bist_select),
    .read          (read),
    .read_address  (read_pointer),
    .read_data     (read_data[511:448]),
    .write         (write),
    .write_address (write_pointer),
    .write_data    (push_data[511:448]),
    .bist_read     (bist_read),
    .bist_write    (bist_write),
    .bist_address  (bist_address),
    .bist_data     (bist_data)
  );

  sram_2p_128x64 u_lane8 (
    .clk           (clk),
    .scan_en       (scan_en),
    .bist_select   (bist_select),
    .read          (read),
    .read_address  (read_pointer),
    .read_data     (read_data[575:512]),
    .write         (write),
    .write_address (write_pointer),
    .write_data    (push_data[575:512]),
    .bist_read     (bist_read),
    .bist_write    (bist_write),
    .bist_address  (bist_address),
    .bist_data     (bist_data)
  );

  // head capture
  // it also loads after each BIST read, since the BIST controller checks
  // the macros' data in this register
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      bist_capture <= 1'b0;
    end else begin
      bist_capture <= bist_select & bist_read;
    end
  end

  assign capture_enable = load | bist_capture;

  clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (capture_enable),
    .test_enable (scan_en),
    .gated_clk   (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    head_data <= read_data;
    head_time <= time_array[next_pointer];
  end

endmodule

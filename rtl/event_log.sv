module event_log (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        log_enable,
  input  logic        bist_active,
  input  logic        write,
  input  logic [63:0] write_data,
  output logic [7:0]  pointer,
  output logic        wrapped,
  input  logic        read,
  input  logic [7:0]  read_index,
  output logic        read_done,
  output logic [63:0] read_data,
  input  logic        bist_select,
  input  logic        bist_enable,
  input  logic        bist_write,
  input  logic [7:0]  bist_address,
  input  logic        bist_data,
  input  logic        scan_en
);

  logic        store;
  logic        fetch;
  logic        read_waiting;
  logic        fetch_issued;
  logic        bist_fetch_issued;
  logic [7:0]  macro_address;
  logic [63:0] macro_read_data;
  logic        capture_clk;

  // a write wins over a read at the same edge, and the read waits
  assign store = write & log_enable & ~bist_active;
  assign fetch = (read | read_waiting) & ~store;
  assign macro_address = store ? pointer : read_index;

  sram_1p_256x64 u_log (
    .clk          (clk),
    .scan_en      (scan_en),
    .bist_select  (bist_select),
    .enable       (store | fetch),
    .write        (store),
    .address      (macro_address),
    .write_data   (write_data),
    .read_data    (macro_read_data),
    .bist_enable  (bist_enable),
    .bist_write   (bist_write),
    .bist_address (bist_address),
    .bist_data    (bist_data)
  );

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      read_waiting <= 1'b0;
      fetch_issued <= 1'b0;
      bist_fetch_issued <= 1'b0;
      read_done <= 1'b0;
    end
    else begin
      read_waiting <= (read | read_waiting) & store;
      fetch_issued <= fetch;
      bist_fetch_issued <= bist_enable & ~bist_write;
      read_done <= fetch_issued;
    end
  end

  // write pointer, held clear while BIST overwrites the log
  always_ff @(posedge clk) begin
    if (!reset_n || bist_active) begin
      pointer <= '0;
      wrapped <= 1'b0;
    end
    else if (store) begin
      pointer <= pointer + 8'd1;
      if (pointer == 8'hff)
        wrapped <= 1'b1;
    end
  end

  // read capture, also loaded after a BIST read
  // The load enable gates the clock, so that nothing but wire lies between the
  // macro's read data and the capture flops.
  clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (fetch_issued | bist_fetch_issued),
    .test_enable (scan_en),
    .gated_clk   (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    read_data <= macro_read_data;
  end

endmodule

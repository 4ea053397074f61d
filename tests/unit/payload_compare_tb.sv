module payload_compare_tb;

  logic         clk = 1'b0;
  logic         reset_n = 1'b0;
  logic         write = 1'b0;
  logic [5:0]   write_address = '0;
  logic [575:0] write_data = '0;
  logic         read = 1'b0;
  logic [5:0]   read_address = '0;
  logic [575:0] stored_data;
  logic         bist_select = 1'b0;
  logic         bist_read = 1'b0;
  logic         bist_write = 1'b0;
  logic [5:0]   bist_address = '0;
  logic         bist_data = 1'b0;
  logic         delayed_valid = 1'b0;
  logic [575:0] delayed_data = '0;
  logic [8:0]   lane_mismatch;

  payload_store u_payload_store (
    .clk           (clk),
    .reset_n       (reset_n),
    .scan_en       (1'b0),
    .write         (write),
    .write_address (write_address),
    .write_data    (write_data),
    .read          (read),
    .read_address  (read_address),
    .capture_data  (stored_data),
    .bist_select   (bist_select),
    .bist_read     (bist_read),
    .bist_write    (bist_write),
    .bist_address  (bist_address),
    .bist_data     (bist_data)
  );

  record_compare u_record_compare (
    .clk           (clk),
    .valid         (delayed_valid),
    .stored        (stored_data),
    .response      (delayed_data),
    .lane_mismatch (lane_mismatch)
  );

  always #5 clk = ~clk;

  logic [575:0] slots [64];
  logic         slot_written [64];
  int           errors = 0;
  int           cycle = 0;
  int           reads = 0;
  int           mismatched = 0;
  int           read_percent = 0;
  int           write_percent = 0;

  task automatic fail(input string message);
    errors++;
    if (errors < 20) begin
      $display("error at cycle %0d: %s", cycle, message);
    end
  endtask

  function automatic logic [575:0] random_record();
    logic [575:0] value;
    for (int word = 0; word < 18; word++) begin
      value[32*word +: 32] = $urandom;
    end
    return value;
  endfunction

  // read pipeline as the matcher drives it: read in cycle k, capture at
  // edge k+2, response at the compare in cycle k+2, flags at edge k+3
  logic         pending_valid [3];
  logic [575:0] pending_record [3];
  logic [575:0] pending_response [3];
  logic [8:0]   pending_flags [3];
  logic         flags_due;
  logic [8:0]   flags_expected;

  initial begin
    for (int slot = 0; slot < 64; slot++) begin
      slot_written[slot] = 1'b0;
    end
    for (int stage = 0; stage < 3; stage++) begin
      pending_valid[stage] = 1'b0;
    end
    flags_due = 1'b0;
  end

  always @(negedge clk) begin
    logic [575:0] response;
    logic [8:0]   flags;
    int           bit_index;
    cycle++;

    // checks on registers loaded at the last rising edge
    if (flags_due && lane_mismatch !== flags_expected) begin
      fail($sformatf("lane flags %b, expected %b", lane_mismatch, flags_expected));
    end
    for (int stage = 2; stage > 0; stage--) begin
      pending_valid[stage] = pending_valid[stage - 1];
      pending_record[stage] = pending_record[stage - 1];
      pending_response[stage] = pending_response[stage - 1];
      pending_flags[stage] = pending_flags[stage - 1];
    end
    flags_due = pending_valid[2];
    flags_expected = pending_flags[2];
    if (pending_valid[2] && stored_data !== pending_record[2]) begin
      fail("capture register differs from the record read");
    end
    delayed_valid = pending_valid[2];
    delayed_data = pending_response[2];

    // new read of a slot written at an earlier edge, never the one being
    // written now
    write = $urandom_range(99) < write_percent;
    write_address = 6'($urandom);
    write_data = random_record();
    read_address = 6'($urandom);
    read = ($urandom_range(99) < read_percent) && slot_written[read_address] && !(write && write_address == read_address);
    pending_valid[0] = read;
    pending_record[0] = slots[read_address];
    response = slots[read_address];
    flags = 9'd0;
    if ($urandom_range(99) < 30) begin
      for (int lane = 0; lane < 9; lane++) begin
        if ($urandom_range(3) == 0) begin
          bit_index = 64 * lane + int'($urandom_range(63));
          response[bit_index] = ~response[bit_index];
          flags[lane] = 1'b1;
        end
      end
    end
    pending_response[0] = response;
    pending_flags[0] = flags;
    if (read) begin
      reads++;
      if (flags != 0) begin
        mismatched++;
      end
    end
    if (write) begin
      slots[write_address] = write_data;
      slot_written[write_address] = 1'b1;
    end
  end

  task automatic run(input int cycles);
    repeat (cycles) begin
      @(posedge clk);
      #1;
    end
  endtask

  initial begin
    run(3);
    reset_n = 1'b1;
    run(2);
    write_percent = 100;
    run(100);
    read_percent = 100;
    run(2000);
    for (int phase = 0; phase < 20; phase++) begin
      write_percent = $urandom_range(100);
      read_percent = $urandom_range(100);
      run(300);
    end
    read_percent = 0;
    write_percent = 0;
    run(6);

    // capture after a BIST read
    bist_select = 1'b1;
    bist_write = 1'b1;
    bist_address = 6'd9;
    bist_data = 1'b1;
    run(1);
    bist_write = 1'b0;
    bist_read = 1'b1;
    run(1);
    bist_read = 1'b0;
    run(1);
    if (stored_data !== {576{1'b1}}) begin
      fail("capture register did not load after a BIST read");
    end
    bist_select = 1'b0;

    $display("%0d reads, %0d with corrupted lanes", reads, mismatched);
    if (errors != 0) begin
      $fatal(1, "payload_compare_tb: %0d errors", errors);
    end
    $display("payload_compare_tb: PASS");
    $finish;
  end

  initial begin
    #2000000;
    $fatal(1, "payload_compare_tb: timeout");
  end

endmodule

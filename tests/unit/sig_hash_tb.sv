module sig_hash_tb;

  parameter int SAMPLES = 2000;

  logic [575:0] data;
  logic [143:0] partials;
  logic [15:0]  signature;
  logic [15:0]  partials_folded;

  sig_hash u_sig_hash (
    .data      (data),
    .partials  (partials),
    .signature (signature)
  );

  always_comb begin
    partials_folded = '0;
    for (int lane = 0; lane < 9; lane++) begin
      partials_folded = partials_folded ^ partials[16 * lane +: 16];
    end
  end

  // bit-serial CRC-16, polynomial 0x1021, zero start, bit 575 first
  function automatic logic [15:0] serial_crc(input logic [575:0] value);
    logic [15:0] crc;
    logic        feedback;
    crc = '0;
    for (int position = 575; position >= 0; position--) begin
      feedback = value[position] ^ crc[15];
      crc      = {crc[14:0], 1'b0} ^ (feedback ? 16'h1021 : 16'h0000);
    end
    return crc;
  endfunction

  int unsigned random_state;

  function automatic logic [31:0] random_next();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  int checks;
  int errors;

  task automatic check(input logic [15:0] expected, input string what);
    #1;
    checks++;
    if (signature !== expected || partials_folded !== expected) begin
      errors++;
      if (errors <= 10) begin
        $display("sig_hash_tb: %s gives %h, expected %h", what, signature, expected);
      end
    end
  endtask

  initial begin
    int seed;

    seed = 1;
    if ($value$plusargs("seed=%d", seed)) begin
    end
    random_state = 32'h2545_f491 ^ seed;
    checks       = 0;
    errors       = 0;

    // leading zeros leave a zero-start CRC unchanged, so the catalogue
    // check value of "123456789" (CRC-16/XMODEM) holds for the padded record
    data = {{(576 - 72){1'b0}}, "123456789"};
    check(16'h31c3, "\"123456789\"");
    if (serial_crc(data) !== 16'h31c3) begin
      errors++;
      $display("sig_hash_tb: the serial reference disagrees with the check value");
    end

    // every single bit, then random records
    for (int position = 0; position < 576; position++) begin
      data           = '0;
      data[position] = 1'b1;
      check(serial_crc(data), $sformatf("bit %0d alone", position));
    end
    for (int sample = 0; sample < SAMPLES; sample++) begin
      for (int word = 0; word < 18; word++) begin
        data[32 * word +: 32] = random_next();
      end
      check(serial_crc(data), $sformatf("random record %0d", sample));
    end

    $display("sig_hash_tb: %0d passed, %0d failed", checks - errors, errors);
    if (errors != 0) begin
      $fatal(1, "sig_hash_tb: FAILED");
    end
    $finish;
  end

endmodule

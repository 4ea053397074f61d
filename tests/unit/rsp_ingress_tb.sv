module rsp_ingress_tb;

  localparam int CYCLES = 4000;
  localparam int DELAY  = 4;

  logic clk = 1'b0;

  always #5 clk = ~clk;

  logic         reset_n   = 1'b0;
  logic         enable    = 1'b0;
  logic         rsp_valid = 1'b0;
  logic [575:0] rsp_data  = '0;
  logic         ignored;
  logic         signature_valid;
  logic [15:0]  signature;
  logic         delayed_valid;
  logic [575:0] delayed_data;

  rsp_ingress u_rsp_ingress (
    .clk             (clk),
    .reset_n         (reset_n),
    .scan_en         (1'b0),
    .enable          (enable),
    .rsp_valid       (rsp_valid),
    .rsp_data        (rsp_data),
    .ignored         (ignored),
    .signature_valid (signature_valid),
    .signature       (signature),
    .delayed_valid   (delayed_valid),
    .delayed_data    (delayed_data)
  );

  function automatic logic [15:0] reference_crc(logic [575:0] data);
    logic [15:0] crc;
    logic        feedback;
    crc = '0;
    for (int position = 575; position >= 0; position--) begin
      feedback = data[position] ^ crc[15];
      crc = {crc[14:0], 1'b0} ^ (feedback ? 16'h1021 : 16'h0000);
    end
    return crc;
  endfunction

  // responses taken at each edge, newest first
  bit           taken [DELAY+1];
  logic [575:0] data  [DELAY+1];
  bit           refused;
  int           errors;
  int           responses;
  int           ignored_count;

  task automatic fail(int cycle, string message);
    errors++;
    if (errors <= 20) begin
      $display("cycle %0d: %s", cycle, message);
    end
  endtask

  initial begin
    repeat (3) @(negedge clk);
    reset_n = 1'b1;

    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(negedge clk);
      if (cycle % 500 == 0) begin
        enable = cycle % 1000 != 500;
      end else if ($urandom_range(99) < 2) begin
        enable = !enable;
      end
      rsp_valid = $urandom_range(99) < 70;
      for (int word = 0; word < 18; word++) begin
        rsp_data[32 * word +: 32] = $urandom();
      end

      @(posedge clk);
      for (int stage = DELAY; stage > 0; stage--) begin
        taken[stage] = taken[stage-1];
        data[stage]  = data[stage-1];
      end
      taken[0] = rsp_valid && enable;
      data[0]  = rsp_data;
      refused  = rsp_valid && !enable;
      responses     += int'(taken[0]);
      ignored_count += int'(refused);

      #1;
      if (ignored !== refused) begin
        fail(cycle, $sformatf("ignored %b, expected %b", ignored, refused));
      end
      if (signature_valid !== taken[1]) begin
        fail(cycle, $sformatf("signature_valid %b, expected %b", signature_valid, taken[1]));
      end else if (taken[1] && signature !== reference_crc(data[1])) begin
        fail(cycle, $sformatf("signature %h, expected %h", signature, reference_crc(data[1])));
      end
      if (delayed_valid !== taken[DELAY]) begin
        fail(cycle, $sformatf("delayed_valid %b, expected %b", delayed_valid, taken[DELAY]));
      end else if (taken[DELAY] && delayed_data !== data[DELAY]) begin
        fail(cycle, "delayed_data differs from the response taken four edges earlier");
      end
    end

    $display("responses %0d, ignored %0d", responses, ignored_count);
    if (errors != 0) begin
      $fatal(1, "rsp_ingress_tb: FAIL, %0d errors", errors);
    end
    $display("rsp_ingress_tb: PASS, %0d cycles", CYCLES);
    $finish;
  end

endmodule

module pending_queue_tb;

  logic         clk = 1'b0;
  logic         reset_n = 1'b0;
  logic         enable = 1'b0;
  logic [8:0]   tick = '0;
  logic         exp_valid = 1'b0;
  logic [575:0] exp_data = '0;
  logic         exp_ready;
  logic         queue_space;
  logic         refill_hold = 1'b0;
  logic         push;
  logic [575:0] push_data;
  logic [8:0]   push_time;
  logic [7:0]   count;
  logic         head_valid;
  logic [575:0] head_data;
  logic [8:0]   head_time;
  logic         pop = 1'b0;
  logic         bist_select = 1'b0;
  logic         bist_read = 1'b0;
  logic         bist_write = 1'b0;
  logic [6:0]   bist_address = '0;
  logic         bist_data = 1'b0;

  exp_ingress u_exp_ingress (
    .clk         (clk),
    .reset_n     (reset_n),
    .scan_en     (1'b0),
    .enable      (enable),
    .tick        (tick),
    .exp_valid   (exp_valid),
    .exp_data    (exp_data),
    .exp_ready   (exp_ready),
    .queue_space (queue_space),
    .refill_hold (refill_hold),
    .push        (push),
    .push_data   (push_data),
    .push_time   (push_time)
  );

  pending_queue u_pending_queue (
    .clk          (clk),
    .reset_n      (reset_n),
    .scan_en      (1'b0),
    .enable       (enable),
    .push         (push),
    .push_data    (push_data),
    .push_time    (push_time),
    .space        (queue_space),
    .count        (count),
    .head_valid   (head_valid),
    .head_data    (head_data),
    .head_time    (head_time),
    .pop          (pop),
    .bist_select  (bist_select),
    .bist_read    (bist_read),
    .bist_write   (bist_write),
    .bist_address (bist_address),
    .bist_data    (bist_data)
  );

  always #5 clk = ~clk;

  // expected records in issue order, time in the top bits
  logic [584:0] expected [$];
  int           errors = 0;
  int           cycle = 0;
  int           transfers = 0;
  int           pops = 0;
  int           max_count = 0;
  int           offer_percent = 100;
  int           hold_percent = 0;
  int           take_percent = 100;
  logic         was_enabled = 1'b0;
  logic         was_out_of_reset = 1'b0;

  function automatic logic [575:0] random_record();
    logic [575:0] value;
    for (int word = 0; word < 18; word++) begin
      value[32*word +: 32] = $urandom;
    end
    return value;
  endfunction

  task automatic fail(input string message);
    errors++;
    $display("error at cycle %0d: %s", cycle, message);
  endtask

  // inputs change at the falling edge, where the queue's registered outputs
  // have settled. pop follows head_valid in the same cycle, as the window
  // loader's grant does.
  always @(negedge clk) begin
    logic take;
    cycle++;

    // ready follows the queue count of the same cycle and the enable and refill hold of the cycle before
    if (reset_n && was_out_of_reset && exp_ready !== (was_enabled && !refill_hold && count <= 126)) begin
      fail($sformatf("exp_ready %b with count %0d, hold %b", exp_ready, count, refill_hold));
    end
    was_enabled = enable;
    was_out_of_reset = reset_n;
    refill_hold = ($urandom_range(99) < hold_percent);

    if (reset_n && enable) begin
      if (count > 128) begin
        fail($sformatf("count %0d above 128", count));
      end
      if (int'(count) + int'(push) > 128) begin
        fail("record in the input register without room");
      end
      if (int'(count) > max_count) begin
        max_count = int'(count);
      end
    end

    tick = tick + 9'd1;
    take = ($urandom_range(99) < take_percent);
    pop = head_valid & take & enable;
    if (pop) begin
      pops++;
      if (expected.size() == 0) begin
        fail("pop with no record expected");
      end else begin
        if (head_data !== expected[0][575:0] || head_time !== expected[0][584:576]) begin
          fail($sformatf("head time %0d, expected %0d, or data differs", head_time, expected[0][584:576]));
        end
        void'(expected.pop_front());
      end
    end

    exp_valid = enable && ($urandom_range(99) < offer_percent);
    exp_data = random_record();
    if (exp_valid && exp_ready) begin
      transfers++;
      expected.push_back({tick, exp_data});
    end
  end

  // control changes just after a rising edge, ahead of the falling edge
  task automatic run(input int cycles);
    repeat (cycles) begin
      @(posedge clk);
      #1;
    end
  endtask

  task automatic settle();
    offer_percent = 0;
    take_percent = 100;
    run(8);
  endtask

  int start_transfers;
  int start_pops;
  int latency;

  initial begin
    offer_percent = 0;
    run(4);
    reset_n = 1'b1;
    run(2);
    if (exp_ready !== 1'b0 || head_valid !== 1'b0) begin
      fail("ready or head valid while disabled");
    end
    enable = 1'b1;
    run(2);
    if (exp_ready !== 1'b1) begin
      fail("ready low after enable");
    end

    // first record into an empty queue
    take_percent = 0;
    offer_percent = 100;
    run(1);
    offer_percent = 0;
    latency = 0;
    while (!head_valid && latency < 20) begin
      run(1);
      latency++;
    end
    $display("first record: head valid %0d cycles after its transfer edge", latency);
    if (latency != 3) begin
      fail("head latency from an empty queue is not 3 cycles");
    end
    settle();

    // fill without pops
    offer_percent = 100;
    take_percent = 0;
    run(200);
    if (count !== 8'd128 || exp_ready !== 1'b0 || !head_valid) begin
      fail($sformatf("full queue: count %0d ready %b", count, exp_ready));
    end

    // one record in and one out every cycle at full occupancy
    take_percent = 100;
    run(20);
    start_transfers = transfers;
    start_pops = pops;
    run(300);
    $display("full queue, 300 cycles: %0d transfers, %0d pops, count %0d", transfers - start_transfers, pops - start_pops, count);
    if (transfers - start_transfers != 300 || pops - start_pops != 300) begin
      fail("full queue does not sustain one record a cycle");
    end

    // drain back to back
    offer_percent = 0;
    start_pops = pops;
    run(130);
    $display("drain: %0d pops", pops - start_pops);
    if (count !== 8'd0 || head_valid || expected.size() != 0) begin
      fail("queue not empty after drain");
    end

    // one in and one out every cycle through an empty queue
    offer_percent = 100;
    take_percent = 100;
    run(20);
    start_transfers = transfers;
    start_pops = pops;
    run(200);
    $display("empty queue, 200 cycles: %0d transfers, %0d pops, count %0d", transfers - start_transfers, pops - start_pops, count);
    if (transfers - start_transfers != 200 || pops - start_pops != 200) begin
      fail("empty queue does not sustain one record a cycle");
    end

    // random traffic
    for (int phase = 0; phase < 40; phase++) begin
      offer_percent = $urandom_range(100);
      take_percent = $urandom_range(100);
      hold_percent = (phase % 4 == 3) ? $urandom_range(30) : 0;
      run(500);
    end
    hold_percent = 0;
    settle();
    run(140);
    if (expected.size() != 0) begin
      fail($sformatf("%0d records never reached the head", expected.size()));
    end
    if (max_count != 128) begin
      fail($sformatf("count peaked at %0d", max_count));
    end

    // disable with records inside
    offer_percent = 100;
    take_percent = 0;
    run(50);
    offer_percent = 0;
    run(1);
    enable = 1'b0;
    run(3);
    if (count !== 8'd0 || head_valid || exp_ready) begin
      fail("queue not cleared while disabled");
    end
    expected.delete();

    // capture after a BIST read
    bist_select = 1'b1;
    bist_write = 1'b1;
    bist_data = 1'b1;
    bist_address = 7'd5;
    run(1);
    bist_write = 1'b0;
    bist_read = 1'b1;
    run(1);
    bist_read = 1'b0;
    run(1);
    if (head_data !== {576{1'b1}}) begin
      fail("head capture did not load after a BIST read");
    end
    bist_select = 1'b0;
    run(2);
    enable = 1'b1;
    take_percent = 100;
    offer_percent = 100;
    run(300);
    settle();
    run(140);
    if (expected.size() != 0) begin
      fail("records lost after re-enable");
    end

    $display("%0d transfers, %0d pops, peak count %0d", transfers, pops, max_count);
    if (errors != 0) begin
      $fatal(1, "pending_queue_tb: %0d errors", errors);
    end
    $display("pending_queue_tb: PASS");
    $finish;
  end

  initial begin
    #2000000;
    $fatal(1, "pending_queue_tb: timeout");
  end

endmodule

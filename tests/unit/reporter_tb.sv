module reporter_tb;

  logic         clk = 1'b0;
  logic         reset_n = 1'b0;
  logic [8:0]   tick = '0;
  logic         result_valid = 1'b0;
  logic         result_hit = 1'b0;
  logic [5:0]   result_slot = '0;
  logic [15:0]  result_signature = '0;
  logic [8:0]   result_time = '0;
  logic         stale_valid = 1'b0;
  logic [5:0]   stale_slot = '0;
  logic [15:0]  stale_signature = '0;
  logic [8:0]   stale_time = '0;
  logic [8:0]   lane_mismatch = '0;
  logic         ignored = 1'b0;
  logic         res_valid;
  logic [63:0]  res_data;
  logic         res_ready = 1'b1;
  logic         log_write;
  logic [63:0]  log_data;
  logic [6:0]   counter_clear = '0;
  logic [223:0] counters;

  reporter u_reporter (
    .clk              (clk),
    .reset_n          (reset_n),
    .tick             (tick),
    .result_valid     (result_valid),
    .result_hit       (result_hit),
    .result_slot      (result_slot),
    .result_signature (result_signature),
    .result_time      (result_time),
    .stale_valid      (stale_valid),
    .stale_slot       (stale_slot),
    .stale_signature  (stale_signature),
    .stale_time       (stale_time),
    .lane_mismatch    (lane_mismatch),
    .ignored          (ignored),
    .res_valid        (res_valid),
    .res_data         (res_data),
    .res_ready        (res_ready),
    .log_write        (log_write),
    .log_data         (log_data),
    .counter_clear    (counter_clear),
    .counters         (counters)
  );

  always #5 clk = ~clk;

  // stimulus mix, in percent
  int response_percent = 0;
  int hit_percent = 70;
  int miscompare_percent = 20;
  int stale_percent = 0;
  int ready_percent = 100;
  int ignored_percent = 0;
  int clear_percent = 0;

  int errors = 0;
  int cycle = 0;

  task automatic fail(input string message);
    errors++;
    if (errors < 20) begin
      $display("error at cycle %0d: %s", cycle, message);
    end
  endtask

  // lane flags reach the reporter three cycles after their result
  logic [8:0] flags_delay [3];
  logic       model_valid [3];

  // inputs change at the falling edge. each result's lane flags follow
  // three cycles later, and lane_mismatch carries noise in other cycles.
  always @(negedge clk) begin
    logic [8:0] flags;
    cycle++;
    tick = tick + 9'd1;
    result_valid = $urandom_range(99) < response_percent;
    result_hit = $urandom_range(99) < hit_percent;
    result_slot = 6'($urandom);
    result_signature = 16'($urandom);
    result_time = 9'($urandom);
    flags = 9'd0;
    if (result_valid && result_hit && $urandom_range(99) < miscompare_percent) begin
      flags = 9'($urandom_range(511, 1));
    end
    lane_mismatch = flags_delay[2];
    if (!model_valid[2]) begin
      lane_mismatch = 9'($urandom);
    end
    flags_delay[2] = flags_delay[1];
    flags_delay[1] = flags_delay[0];
    flags_delay[0] = flags;
    stale_valid = $urandom_range(99) < stale_percent;
    stale_slot = 6'($urandom);
    stale_signature = 16'($urandom);
    stale_time = 9'($urandom);
    ignored = $urandom_range(99) < ignored_percent;
    res_ready = $urandom_range(99) < ready_percent;
    for (int index = 0; index < 7; index++) begin
      counter_clear[index] = $urandom_range(99) < clear_percent;
    end
  end

  // cycle model of the reporter, updated at each rising edge
  logic [31:0]  model_response [3];
  logic [30:0]  model_stale [$];
  logic         model_event_valid;
  logic [63:0]  model_event;
  logic [63:0]  model_fifo [$];
  logic         model_out_valid;
  logic [63:0]  model_out;
  logic [12:0]  model_sequence;
  logic         model_drop_late;
  logic [31:0]  model_count [7];
  int           stale_drops = 0;
  int           result_drops = 0;
  int           events_out = 0;
  int           stale_out = 0;
  int           miscompares_out = 0;

  initial begin
    for (int stage = 0; stage < 3; stage++) begin
      model_valid[stage] = 1'b0;
      flags_delay[stage] = 9'd0;
    end
  end

  always @(posedge clk) begin
    logic       take;
    logic       built;
    logic [1:0] kind;
    logic [63:0] word;
    logic [6:0] increment;
    logic       out_free;
    logic [31:0] response;
    logic       drop_now;

    if (!reset_n) begin
      for (int stage = 0; stage < 3; stage++) begin
        model_valid[stage] = 1'b0;
      end
      model_stale.delete();
      model_fifo.delete();
      model_event_valid = 1'b0;
      model_out_valid = 1'b0;
      model_sequence = '0;
      model_drop_late = 1'b0;
      for (int index = 0; index < 7; index++) begin
        model_count[index] = '0;
      end
    end else begin
      increment = '0;
      drop_now = 1'b0;
      response = model_response[2];
      take = 1'b0;
      built = 1'b0;
      word = '0;
      if (model_valid[2]) begin
        built = 1'b1;
        if (!response[31]) begin
          kind = 2'd2;
          increment[2] = 1'b1;
          word = {kind, tick, 9'd0, 6'd0, response[15:0], 9'd0, model_sequence};
        end else begin
          kind = (lane_mismatch != 0) ? 2'd1 : 2'd0;
          increment[{1'b0, kind}] = 1'b1;
          word = {kind, tick, response[24:16], response[30:25], response[15:0], lane_mismatch, model_sequence};
        end
      end else if (model_stale.size() != 0) begin
        built = 1'b1;
        take = 1'b1;
        increment[3] = 1'b1;
        word = {2'd3, tick, model_stale[0][24:16], model_stale[0][30:25], model_stale[0][15:0], 9'd0, model_sequence};
        void'(model_stale.pop_front());
      end
      // the stale queue is full at four, whatever leaves it in the same cycle
      if (stale_valid) begin
        if (model_stale.size() + int'(take) < 4) begin
          model_stale.push_back({stale_slot, stale_time, stale_signature});
        end else begin
          increment[4] = 1'b1;
          stale_drops++;
        end
      end

      out_free = !model_out_valid || res_ready;
      if (out_free) begin
        if (model_fifo.size() != 0) begin
          model_out = model_fifo.pop_front();
          model_out_valid = 1'b1;
          if (model_event_valid) begin
            model_fifo.push_back(model_event);
          end
        end else begin
          model_out_valid = model_event_valid;
          if (model_event_valid) begin
            model_out = model_event;
          end
        end
      end else if (model_event_valid) begin
        if (model_fifo.size() < 8) begin
          model_fifo.push_back(model_event);
        end else begin
          drop_now = 1'b1;
          result_drops++;
        end
      end

      // result drops reach their counter a cycle late
      increment[5] = model_drop_late;
      model_drop_late = drop_now;
      increment[6] = ignored;
      for (int index = 0; index < 7; index++) begin
        if (counter_clear[index]) begin
          model_count[index] = {31'd0, increment[index]};
        end else begin
          model_count[index] = model_count[index] + {31'd0, increment[index]};
        end
      end

      model_event_valid = built;
      model_event = word;
      if (built) begin
        model_sequence = model_sequence + 13'd1;
      end

      model_valid[2] = model_valid[1];
      model_valid[1] = model_valid[0];
      model_valid[0] = result_valid;
      model_response[2] = model_response[1];
      model_response[1] = model_response[0];
      model_response[0] = {result_hit, result_slot, result_time, result_signature};
    end
  end

  // compare just after each rising edge
  always @(posedge clk) begin
    #1;
    if (reset_n) begin
      if (res_valid !== model_out_valid) begin
        fail($sformatf("res_valid %b, model %b", res_valid, model_out_valid));
      end else if (res_valid && res_data !== model_out) begin
        fail($sformatf("res_data %h, model %h", res_data, model_out));
      end
      if (log_write !== model_event_valid) begin
        fail($sformatf("log_write %b, model %b", log_write, model_event_valid));
      end else if (log_write && log_data !== model_event) begin
        fail($sformatf("log_data %h, model %h", log_data, model_event));
      end
      for (int index = 0; index < 7; index++) begin
        if (counters[32*index +: 32] !== model_count[index]) begin
          fail($sformatf("counter %0d is %0d, model %0d", index, counters[32*index +: 32], model_count[index]));
        end
      end
      if (res_valid && res_ready) begin
        events_out++;
        if (res_data[63:62] == 2'd3) begin
          stale_out++;
        end
        if (res_data[63:62] == 2'd1) begin
          miscompares_out++;
        end
      end
    end
  end

  task automatic run(input int cycles);
    repeat (cycles) begin
      @(posedge clk);
      #2;
    end
  endtask

  task automatic quiet();
    response_percent = 0;
    stale_percent = 0;
    ignored_percent = 0;
    clear_percent = 0;
    ready_percent = 100;
    run(20);
  endtask

  int latency;
  int start_drops;

  initial begin
    run(3);
    reset_n = 1'b1;
    run(3);

    // one response through the bypass
    response_percent = 100;
    run(1);
    response_percent = 0;
    latency = 1;
    while (!res_valid && latency < 20) begin
      run(1);
      latency++;
    end
    $display("bypass: result register to output register %0d cycles", latency);
    if (latency != 5) begin
      fail("response event does not reach the output 5 cycles after the result");
    end
    quiet();

    // stale events fill the empty slots
    response_percent = 50;
    stale_percent = 30;
    run(400);
    quiet();
    if (stale_out == 0) begin
      fail("no stale event reached the output");
    end

    // stale queue overflow under a response every cycle
    start_drops = stale_drops;
    response_percent = 100;
    stale_percent = 60;
    run(100);
    quiet();
    $display("stale overflow: %0d stale drops", stale_drops - start_drops);
    if (stale_drops == start_drops) begin
      fail("stale queue never overflowed");
    end

    // back-pressure until the fifo fills
    start_drops = result_drops;
    response_percent = 100;
    ready_percent = 0;
    run(40);
    if (model_fifo.size() != 8 || !res_valid) begin
      fail("fifo not full under back-pressure");
    end
    ready_percent = 100;
    run(60);
    quiet();
    $display("back-pressure: %0d result drops", result_drops - start_drops);
    if (result_drops == start_drops) begin
      fail("no result drop while the fifo was full");
    end

    // counter clears meeting increments
    response_percent = 100;
    ignored_percent = 100;
    clear_percent = 30;
    run(200);
    quiet();

    // carry into the upper half of the counters
    response_percent = 100;
    hit_percent = 100;
    miscompare_percent = 0;
    ignored_percent = 100;
    run(66000);
    quiet();
    if (counters[223:192] < 32'd65536 || counters[31:0] < 32'd65536) begin
      fail("counters did not pass 65535");
    end
    hit_percent = 70;

    // random mix
    for (int phase = 0; phase < 40; phase++) begin
      response_percent = $urandom_range(100);
      stale_percent = $urandom_range(40);
      ready_percent = $urandom_range(100);
      ignored_percent = $urandom_range(30);
      clear_percent = $urandom_range(3);
      miscompare_percent = $urandom_range(50);
      run(500);
    end
    quiet();

    $display("%0d events out, %0d stale, %0d miscompare, %0d stale drops, %0d result drops", events_out, stale_out, miscompares_out, stale_drops, result_drops);
    if (errors != 0) begin
      $fatal(1, "reporter_tb: %0d errors", errors);
    end
    $display("reporter_tb: PASS");
    $finish;
  end

  initial begin
    #2000000;
    $fatal(1, "reporter_tb: timeout");
  end

endmodule

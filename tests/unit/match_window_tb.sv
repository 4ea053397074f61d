module match_window_tb;

  parameter int ENTRIES = 64;
  parameter int CYCLES  = 60000;

  localparam int PHASE_CYCLES = 1500;
  localparam int REPORT_LIMIT = 20;

  logic clk = 1'b0;

  always #5 clk = ~clk;

  // stimulus
  logic        reset_n          = 1'b0;
  logic        enable           = 1'b0;
  logic [8:0]  tick             = '0;
  logic [6:0]  timeout          = '0;
  logic        search_valid     = 1'b0;
  logic [15:0] search_signature = '0;
  logic        append_valid     = 1'b0;
  logic [15:0] append_signature = '0;
  logic [5:0]  append_slot      = '0;
  logic [8:0]  append_time      = '0;

  // unit under test
  logic        result_valid;
  logic        result_hit;
  logic [5:0]  result_slot;
  logic [15:0] result_signature;
  logic [8:0]  result_time;
  logic        stale_valid;
  logic [5:0]  stale_slot;
  logic [15:0] stale_signature;
  logic [8:0]  stale_time;
  logic [6:0]  count;

  match_window #(
    .ENTRIES (ENTRIES)
  ) u_match_window (
    .clk              (clk),
    .reset_n          (reset_n),
    .enable           (enable),
    .tick             (tick),
    .timeout          (timeout),
    .search_valid     (search_valid),
    .search_signature (search_signature),
    .append_valid     (append_valid),
    .append_signature (append_signature),
    .append_slot      (append_slot),
    .append_time      (append_time),
    .result_valid     (result_valid),
    .result_hit       (result_hit),
    .result_slot      (result_slot),
    .result_signature (result_signature),
    .result_time      (result_time),
    .stale_valid      (stale_valid),
    .stale_slot       (stale_slot),
    .stale_signature  (stale_signature),
    .stale_time       (stale_time),
    .count            (count)
  );

  // random numbers, repeatable in every simulator
  int unsigned random_state;

  function automatic int unsigned random_next();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic int random_below(input int limit);
    return int'(random_next() % limit);
  endfunction

  // reference model
  // the window is a plain list and the expired prefix a count of any size,
  // so the model does not share the design's one-flag shortcut.
  int          model_count;
  int          model_prefix;
  logic [15:0] model_signature [ENTRIES];
  logic [5:0]  model_slot      [ENTRIES];
  logic [8:0]  model_time      [ENTRIES];
  int          model_over_cycle    [ENTRIES];
  int          model_over_position [ENTRIES];

  logic        expect_result_valid;
  logic        expect_result_hit;
  logic [5:0]  expect_result_slot;
  logic [15:0] expect_result_signature;
  logic [8:0]  expect_result_time;
  logic        expect_stale_valid;
  logic [5:0]  expect_stale_slot;
  logic [15:0] expect_stale_signature;
  logic [8:0]  expect_stale_time;
  logic [6:0]  expect_count;

  // statistics
  int checks;
  int failed_checks;
  int errors;
  int seen_match;
  int seen_miss;
  int seen_stale;
  int seen_expired_head_hit;
  int seen_double_retire;
  int seen_shadowed_hit;
  int seen_full;
  int seen_prefix_over_one;
  int stale_delay_margin;
  int stale_delay_checked;

  task automatic report_error(input string what);
    errors++;
    if (errors <= REPORT_LIMIT) begin
      $display("match_window_tb: error at %0t: %s", $time, what);
    end
  endtask

  function automatic logic [8:0] age_of(input logic [8:0] issue_time);
    return tick - issue_time;
  endfunction

  task automatic model_clear();
    model_count  = 0;
    model_prefix = 0;
  endtask

  task automatic model_step(input int cycle);
    int   first_hit;
    logic stale;
    logic joined;
    logic removed [ENTRIES];
    int   next_prefix;
    int   kept;
    int   delay;

    first_hit = -1;
    for (int i = 0; i < model_count; i++) begin
      if (search_valid && first_hit < 0 && model_signature[i] == search_signature) begin
        first_hit = i;
      end
    end

    // registered results
    expect_result_valid     = search_valid;
    expect_result_hit       = first_hit >= 0;
    expect_result_signature = search_signature;
    expect_result_slot      = first_hit >= 0 ? model_slot[first_hit] : '0;
    expect_result_time      = first_hit >= 0 ? model_time[first_hit] : '0;

    // a disabled window is discarded without stale events
    stale                  = model_prefix > 0 && first_hit != 0 && enable;
    expect_stale_valid     = stale;
    expect_stale_slot      = model_slot[0];
    expect_stale_signature = model_signature[0];
    expect_stale_time      = model_time[0];

    // first cycle in which each age passes the timeout
    for (int i = 0; i < model_count; i++) begin
      if (timeout != 0 && model_over_cycle[i] < 0 && age_of(model_time[i]) > {2'b00, timeout}) begin
        model_over_cycle[i]    = cycle;
        model_over_position[i] = i;
      end
    end

    // stale_valid is seen in the cycle after this one
    if (stale && model_over_cycle[0] >= 0) begin
      delay = cycle + 1 - model_over_cycle[0];
      stale_delay_checked++;
      if (delay - model_over_position[0] > stale_delay_margin) begin
        stale_delay_margin = delay - model_over_position[0];
      end
      if (delay > model_over_position[0] + 2) begin
        report_error($sformatf("stale retirement %0d cycles after expiry at position %0d", delay, model_over_position[0]));
      end
    end

    if (first_hit >= 0) seen_match++;
    if (search_valid && first_hit < 0) seen_miss++;
    if (stale) seen_stale++;
    if (model_prefix > 0 && first_hit == 0) seen_expired_head_hit++;
    if (stale && first_hit > 0) seen_double_retire++;
    if (first_hit >= 0 && first_hit + 1 < model_count) begin
      for (int i = first_hit + 1; i < model_count; i++) begin
        if (model_signature[i] == search_signature) begin
          seen_shadowed_hit++;
          break;
        end
      end
    end
    if (model_count == ENTRIES) seen_full++;

    // expiry check just past the prefix
    joined = model_prefix < model_count && timeout != 0
             && age_of(model_time[model_prefix]) > {2'b00, timeout};

    for (int i = 0; i < ENTRIES; i++) begin
      removed[i] = 1'b0;
    end
    if (model_prefix > 0 || first_hit == 0) begin
      removed[0] = 1'b1;
    end
    if (first_hit > 0) begin
      removed[first_hit] = 1'b1;
    end

    next_prefix = model_prefix;
    if (joined && !removed[model_prefix]) begin
      next_prefix++;
    end
    for (int i = 0; i < model_prefix; i++) begin
      if (removed[i]) next_prefix--;
    end

    // compaction and append
    kept = 0;
    for (int i = 0; i < model_count; i++) begin
      if (!removed[i]) begin
        model_signature[kept]     = model_signature[i];
        model_slot[kept]          = model_slot[i];
        model_time[kept]          = model_time[i];
        model_over_cycle[kept]    = model_over_cycle[i];
        model_over_position[kept] = model_over_position[i];
        kept++;
      end
    end
    if (append_valid) begin
      model_signature[kept]  = append_signature;
      model_slot[kept]       = append_slot;
      model_time[kept]       = append_time;
      model_over_cycle[kept] = -1;
      kept++;
    end
    model_count  = kept;
    model_prefix = next_prefix;

    if (model_prefix > 1) seen_prefix_over_one++;

    if (!enable) begin
      model_clear();
    end
    expect_count = 7'(model_count);
  endtask

  task automatic check_outputs();
    int errors_before;
    errors_before = errors;
    checks++;
    if (result_valid !== expect_result_valid || result_hit !== expect_result_hit) begin
      report_error($sformatf("result valid/hit %b%b, expected %b%b", result_valid, result_hit,
                             expect_result_valid, expect_result_hit));
    end else if (expect_result_valid && result_signature !== expect_result_signature) begin
      report_error($sformatf("result signature %h, expected %h", result_signature, expect_result_signature));
    end else if (expect_result_hit && (result_slot !== expect_result_slot || result_time !== expect_result_time)) begin
      report_error($sformatf("hit slot %0d time %0d, expected slot %0d time %0d", result_slot, result_time,
                             expect_result_slot, expect_result_time));
    end
    if (stale_valid !== expect_stale_valid) begin
      report_error($sformatf("stale_valid %b, expected %b", stale_valid, expect_stale_valid));
    end else if (expect_stale_valid && (stale_slot !== expect_stale_slot || stale_signature !== expect_stale_signature
                                        || stale_time !== expect_stale_time)) begin
      report_error($sformatf("stale slot %0d signature %h time %0d, expected %0d %h %0d", stale_slot, stale_signature,
                             stale_time, expect_stale_slot, expect_stale_signature, expect_stale_time));
    end
    if (count !== expect_count) begin
      report_error($sformatf("count %0d, expected %0d", count, expect_count));
    end
    if (errors != errors_before) failed_checks++;
  endtask

  // phase settings
  int append_percent;
  int search_percent;
  int hit_percent;
  int front_percent;
  int signature_range;
  int tick_period;
  int tick_phase;
  int issue_lag;
  int issue_clock;
  int last_issue;

  task automatic new_phase();
    append_percent  = 20 + random_below(81);
    search_percent  = 20 + random_below(81);
    hit_percent     = random_below(101);
    front_percent   = random_below(60);
    signature_range = random_below(3) == 0 ? 4 + random_below(12) : 65536;
    tick_period     = 1 + random_below(4);
    issue_lag       = random_below(8);
    case (random_below(4))
      0: timeout = '0;
      1: timeout = 7'(1 + random_below(127));
      default: timeout = 7'(1 + random_below(24));
    endcase
    for (int i = 0; i < ENTRIES; i++) begin
      model_over_cycle[i] = -1;
    end
  endtask

  task automatic drive_inputs();
    int pick;

    // tick
    tick_phase++;
    if (tick_phase >= tick_period) begin
      tick_phase  = 0;
      tick        = tick + 9'd1;
      issue_clock = issue_clock + 1;
    end

    // append in issue order, only while the window has room
    append_valid = model_count < ENTRIES && random_below(100) < append_percent;
    if (append_valid) begin
      pick = issue_clock - random_below(issue_lag + 1);
      if (pick > last_issue) last_issue = pick;
      append_time      = 9'(last_issue);
      append_slot      = 6'(random_next());
      append_signature = 16'(random_below(signature_range));
    end else begin
      append_signature = 16'(random_next());
      append_slot      = 6'(random_next());
      append_time      = 9'(random_next());
    end

    // response signature, often one held in the window
    search_valid = random_below(100) < search_percent;
    if (model_count > 0 && random_below(100) < hit_percent) begin
      if (random_below(100) < front_percent) begin
        pick = random_below(model_count < 3 ? model_count : 3);
      end else begin
        pick = random_below(model_count);
      end
      search_signature = model_signature[pick];
    end else begin
      search_signature = 16'(random_below(signature_range));
    end
  endtask

  initial begin
    int seed;
    int clear_cycles;

    seed = 1;
    if ($value$plusargs("seed=%d", seed)) begin
    end
    random_state = 32'h9e37_79b9 ^ seed;
    if (random_state == 0) random_state = 1;

    checks                = 0;
    failed_checks         = 0;
    errors                = 0;
    seen_match            = 0;
    seen_miss             = 0;
    seen_stale            = 0;
    seen_expired_head_hit = 0;
    seen_double_retire    = 0;
    seen_shadowed_hit     = 0;
    seen_full             = 0;
    seen_prefix_over_one  = 0;
    stale_delay_margin    = -1000;
    stale_delay_checked   = 0;
    tick_phase            = 0;
    issue_clock           = 0;
    last_issue            = 0;
    clear_cycles          = 0;

    model_clear();
    new_phase();
    expect_result_valid = 1'b0;
    expect_result_hit   = 1'b0;
    expect_stale_valid  = 1'b0;
    expect_count        = '0;

    repeat (4) @(negedge clk);
    reset_n = 1'b1;
    enable  = 1'b1;

    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(negedge clk);
      check_outputs();

      // a reset in mid-traffic
      if (cycle == CYCLES / 2) begin
        reset_n = 1'b0;
        enable  = 1'b0;
        search_valid = 1'b0;
        append_valid = 1'b0;
        @(negedge clk);
        @(negedge clk);
        reset_n             = 1'b1;
        expect_result_valid = 1'b0;
        expect_result_hit   = 1'b0;
        expect_stale_valid  = 1'b0;
        expect_count        = '0;
        model_clear();
        check_outputs();
      end

      // phases, with the window cleared by the enable at some boundaries;
      // always after stale detection was off, since ages may have wrapped
      if (cycle % PHASE_CYCLES == 0) begin
        if (timeout == 0 || random_below(3) == 0) begin
          clear_cycles = 1 + random_below(3);
        end
        new_phase();
      end else if (random_below(4000) == 0) begin
        clear_cycles = 1;
      end
      enable = clear_cycles == 0;
      if (clear_cycles > 0) clear_cycles--;

      drive_inputs();
      model_step(cycle);
    end

    @(negedge clk);
    check_outputs();

    $display("match_window_tb: ENTRIES %0d, %0d cycles: %0d matches, %0d misses, %0d stale, %0d expired-head hits, %0d stale beside a hit, %0d shadowed hits, %0d full cycles",
             ENTRIES, CYCLES, seen_match, seen_miss, seen_stale, seen_expired_head_hit, seen_double_retire,
             seen_shadowed_hit, seen_full);
    $display("match_window_tb: stale bound checked %0d times, worst delay is position + %0d cycles",
             stale_delay_checked, stale_delay_margin);

    // every kind of case must have occurred
    if (seen_match == 0 || seen_miss == 0 || seen_stale == 0 || seen_expired_head_hit == 0 || seen_double_retire == 0
        || seen_shadowed_hit == 0 || seen_full == 0 || stale_delay_checked == 0) begin
      report_error("a case was never exercised");
      failed_checks++;
    end
    if (seen_prefix_over_one != 0) begin
      report_error($sformatf("the model's expired prefix exceeded one entry %0d times", seen_prefix_over_one));
      failed_checks++;
    end

    $display("match_window_tb: %0d passed, %0d failed", checks - failed_checks, failed_checks);
    if (errors != 0) begin
      $fatal(1, "match_window_tb: FAILED");
    end
    $finish;
  end

endmodule

module matcher_tb;

  parameter int ENTRIES = 64;

  localparam int QUEUE_DEPTH = 128;
  localparam int HISTORY     = 256;
  localparam int ERROR_LIMIT = 20;

  logic clk = 1'b0;

  always #5 clk = ~clk;

  // stimulus
  logic         reset_n          = 1'b0;
  logic         enable           = 1'b0;
  logic [8:0]   tick             = '0;
  logic [6:0]   timeout          = '0;
  logic         head_valid       = 1'b0;
  logic [575:0] head_data        = '0;
  logic [8:0]   head_time        = '0;
  logic         search_valid     = 1'b0;
  logic [15:0]  search_signature = '0;

  // units under test
  logic         pop;
  logic [63:0]  free_map;
  logic         grant;
  logic [5:0]   grant_slot;
  logic         append_valid;
  logic [15:0]  append_signature;
  logic [5:0]   append_slot;
  logic [8:0]   append_time;
  logic         result_valid;
  logic         result_hit;
  logic [5:0]   result_slot;
  logic [15:0]  result_signature;
  logic [8:0]   result_time;
  logic         stale_valid;
  logic [5:0]   stale_slot;
  logic [15:0]  stale_signature;
  logic [8:0]   stale_time;
  logic [6:0]   count;

  window_loader u_window_loader (
    .clk              (clk),
    .reset_n          (reset_n),
    .enable           (enable),
    .head_valid       (head_valid),
    .head_data        (head_data),
    .head_time        (head_time),
    .pop              (pop),
    .free_map         (free_map),
    .grant            (grant),
    .grant_slot       (grant_slot),
    .append_valid     (append_valid),
    .append_signature (append_signature),
    .append_slot      (append_slot),
    .append_time      (append_time)
  );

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

  slot_pool #(
    .SLOTS (ENTRIES)
  ) u_slot_pool (
    .clk           (clk),
    .reset_n       (reset_n),
    .enable        (enable),
    .grant         (grant),
    .grant_slot    (grant_slot),
    .read_release  (result_valid & result_hit),
    .read_slot     (result_slot),
    .stale_release (stale_valid),
    .stale_slot    (stale_slot),
    .free_map      (free_map)
  );

  // reference signature, one bit at a time from bit 575 down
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

  // behavioural model
  typedef struct {
    logic [15:0] signature;
    logic [5:0]  slot;
    logic [8:0]  issue_time;
    bit          expired;
    bit          tracked;
    int          overdue_cycle;
    int          overdue_position;
  } model_entry_t;

  typedef struct {
    logic [575:0] data;
    logic [8:0]   issue_time;
  } record_t;

  model_entry_t window [$];
  record_t      pending [$];
  logic [575:0] history [$];

  logic [63:0] model_free;
  logic        model_append_valid;
  logic [15:0] model_append_signature;
  logic [5:0]  model_append_slot;
  logic [8:0]  model_append_time;
  logic        model_result_valid;
  logic        model_result_hit;
  logic [5:0]  model_result_slot;
  logic [15:0] model_result_signature;
  logic [8:0]  model_result_time;
  logic        model_stale_valid;
  logic [5:0]  model_stale_slot;
  logic [15:0] model_stale_signature;
  logic [8:0]  model_stale_time;

  int  cycle;
  int  errors;
  bit  track_bound;

  // coverage
  int  hits;
  int  misses;
  int  stales;
  int  double_retires;
  int  expired_head_hits;
  int  expired_head_twins;
  int  full_cycles;
  int  collisions;
  int  bound_checked;
  int  bound_reached;
  int  bound_least_spare;

  function automatic logic [63:0] all_slots();
    logic [63:0] slots;
    slots = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      slots[i] = 1'b1;
    end
    return slots;
  endfunction

  task automatic fail(string message);
    errors++;
    if (errors <= ERROR_LIMIT) begin
      $display("cycle %0d: %s", cycle, message);
    end
  endtask

  task automatic model_reset();
    window.delete();
    pending.delete();
    model_free             = all_slots();
    model_append_valid     = 1'b0;
    model_result_valid     = 1'b0;
    model_stale_valid      = 1'b0;
  endtask

  function automatic int age_of(logic [8:0] issue_time);
    logic [8:0] age;
    age = tick - issue_time;
    return int'(age);
  endfunction

  // one clock edge of the model, from the inputs of this cycle
  task automatic model_edge();
    int          hit_position;
    int          prefix;
    bit          stale;
    bit          next_grant;
    logic [5:0]  next_slot;
    logic [63:0] next_free;
    model_entry_t appended;

    // stale bound bookkeeping
    for (int i = 0; i < window.size(); i++) begin
      if (window[i].tracked && window[i].overdue_cycle < 0 && timeout != 0 && age_of(window[i].issue_time) > int'(timeout)) begin
        window[i].overdue_cycle    = cycle;
        window[i].overdue_position = i;
      end
    end

    // loader
    next_grant = enable && head_valid && (model_free != '0);
    next_slot  = '0;
    for (int i = ENTRIES - 1; i >= 0; i--) begin
      if (model_free[i]) begin
        next_slot = 6'(i);
      end
    end

    // search
    hit_position = -1;
    if (search_valid) begin
      for (int i = 0; i < window.size(); i++) begin
        if (hit_position < 0 && window[i].signature == search_signature) begin
          hit_position = i;
        end
      end
    end

    prefix = 0;
    while (prefix < window.size() && window[prefix].expired) begin
      prefix++;
    end

    stale = prefix > 0 && hit_position != 0;

    if (prefix < window.size() && timeout != 0 && age_of(window[prefix].issue_time) > int'(timeout)) begin
      window[prefix].expired = 1'b1;
    end

    // coverage
    if (hit_position >= 0) begin
      hits++;
      if (hit_position == 0 && prefix > 0) begin
        expired_head_hits++;
        if (window.size() > 1 && window[1].signature == search_signature) begin
          expired_head_twins++;
        end
      end
      for (int i = hit_position + 1; i < window.size(); i++) begin
        if (window[i].signature == search_signature) begin
          collisions++;
          break;
        end
      end
    end else if (search_valid) begin
      misses++;
    end
    if (stale && hit_position > 0) begin
      double_retires++;
    end
    if (window.size() == ENTRIES) begin
      full_cycles++;
    end

    // stale retirement and its bound
    if (stale && enable) begin
      stales++;
      if (window[0].tracked) begin
        bound_checked++;
        if (window[0].overdue_cycle < 0) begin
          fail($sformatf("slot %0d retired stale before its age passed the timeout", window[0].slot));
        end else begin
          int delay;
          int spare;
          delay = cycle + 1 - window[0].overdue_cycle;
          spare = window[0].overdue_position + 2 - delay;
          if (spare < 0) begin
            fail($sformatf("slot %0d stale after %0d cycles from position %0d", window[0].slot, delay, window[0].overdue_position));
          end
          if (spare == 0) begin
            bound_reached++;
          end
          if (spare < bound_least_spare) begin
            bound_least_spare = spare;
          end
        end
      end
    end

    // registers loaded at this edge
    next_free = model_free;
    if (next_grant) begin
      next_free[next_slot] = 1'b0;
    end
    if (model_result_valid && model_result_hit) begin
      next_free[model_result_slot] = 1'b1;
    end
    if (model_stale_valid) begin
      next_free[model_stale_slot] = 1'b1;
    end

    model_result_valid     = search_valid;
    model_result_hit       = hit_position >= 0;
    model_result_signature = search_signature;
    if (hit_position >= 0) begin
      model_result_slot = window[hit_position].slot;
      model_result_time = window[hit_position].issue_time;
    end
    model_stale_valid = stale && enable;
    if (stale) begin
      model_stale_slot      = window[0].slot;
      model_stale_signature = window[0].signature;
      model_stale_time      = window[0].issue_time;
    end

    if (hit_position >= 0) begin
      window.delete(hit_position);
    end
    if (stale) begin
      window.delete(0);
    end

    if (model_append_valid) begin
      if (window.size() >= ENTRIES) begin
        fail("append into a full window");
      end
      foreach (window[i]) begin
        if (window[i].slot == model_append_slot) begin
          fail($sformatf("slot %0d appended twice", model_append_slot));
        end
      end
      appended.signature        = model_append_signature;
      appended.slot             = model_append_slot;
      appended.issue_time       = model_append_time;
      appended.expired          = 1'b0;
      appended.tracked          = track_bound;
      appended.overdue_cycle    = -1;
      appended.overdue_position = -1;
      window.push_back(appended);
    end

    if (!enable) begin
      window.delete();
      next_free = all_slots();
    end

    model_free             = next_free;
    model_append_valid     = next_grant;
    model_append_signature = reference_crc(head_data);
    model_append_slot      = next_slot;
    model_append_time      = head_time;
  endtask

  // comparison after the edge
  task automatic check_registers();
    if (free_map !== model_free) begin
      fail($sformatf("free_map %h, expected %h", free_map, model_free));
    end
    if (append_valid !== model_append_valid) begin
      fail($sformatf("append_valid %b, expected %b", append_valid, model_append_valid));
    end else if (model_append_valid) begin
      if (append_signature !== model_append_signature || append_slot !== model_append_slot || append_time !== model_append_time) begin
        fail($sformatf("append %h/%0d/%0d, expected %h/%0d/%0d", append_signature, append_slot, append_time,
                       model_append_signature, model_append_slot, model_append_time));
      end
    end
    if (result_valid !== model_result_valid) begin
      fail($sformatf("result_valid %b, expected %b", result_valid, model_result_valid));
    end else if (model_result_valid) begin
      if (result_hit !== model_result_hit || result_signature !== model_result_signature) begin
        fail($sformatf("result hit %b signature %h, expected %b %h", result_hit, result_signature,
                       model_result_hit, model_result_signature));
      end else if (model_result_hit && (result_slot !== model_result_slot || result_time !== model_result_time)) begin
        fail($sformatf("result slot %0d time %0d, expected %0d %0d", result_slot, result_time,
                       model_result_slot, model_result_time));
      end
    end
    if (stale_valid !== model_stale_valid) begin
      fail($sformatf("stale_valid %b, expected %b", stale_valid, model_stale_valid));
    end else if (model_stale_valid) begin
      if (stale_slot !== model_stale_slot || stale_signature !== model_stale_signature || stale_time !== model_stale_time) begin
        fail($sformatf("stale %0d/%h/%0d, expected %0d/%h/%0d", stale_slot, stale_signature, stale_time,
                       model_stale_slot, model_stale_signature, model_stale_time));
      end
    end
    if (count !== 7'(window.size())) begin
      fail($sformatf("count %0d, expected %0d", count, window.size()));
    end
  endtask

  // stimulus helpers
  function automatic bit chance(int percent);
    return int'($urandom_range(99)) < percent;
  endfunction

  function automatic logic [575:0] random_record();
    logic [575:0] data;
    if (history.size() > 0 && chance(3)) begin
      return history[history.size() - 1];
    end
    if (history.size() > 0 && chance(3)) begin
      return history[$urandom_range(history.size() - 1)];
    end
    for (int word = 0; word < 18; word++) begin
      data[32 * word +: 32] = $urandom();
    end
    history.push_back(data);
    if (history.size() > HISTORY) begin
      void'(history.pop_front());
    end
    return data;
  endfunction

  // older entries are picked more often, so hits near the head are common
  function automatic logic [15:0] response_signature(int right_percent);
    int first;
    int second;
    if (window.size() > 0 && chance(right_percent)) begin
      if (chance(10)) begin
        return window[0].signature;
      end
      first  = $urandom_range(window.size() - 1);
      second = $urandom_range(window.size() - 1);
      return window[first < second ? first : second].signature;
    end
    if (pending.size() > 0 && chance(20)) begin
      return reference_crc(pending[0].data);
    end
    return 16'($urandom());
  endfunction

  int prescale;
  int prescale_count;

  // one cycle: drive at the falling edge, check after the rising edge
  task automatic run_cycle(int issue_percent, int response_percent, int right_percent);
    @(negedge clk);

    if (prescale_count == prescale) begin
      prescale_count = 0;
      tick = tick + 9'd1;
    end else begin
      prescale_count++;
    end

    head_valid = enable && pending.size() > 0;
    if (pending.size() > 0) begin
      head_data = pending[0].data;
      head_time = pending[0].issue_time;
    end
    search_valid     = chance(response_percent);
    search_signature = search_valid ? response_signature(right_percent) : 16'($urandom());

    #1;
    if (grant !== (enable && head_valid && model_free != '0) || pop !== grant) begin
      fail($sformatf("grant %b pop %b", grant, pop));
    end else if (grant) begin
      for (int i = 0; i < ENTRIES; i++) begin
        if (model_free[i]) begin
          if (grant_slot !== 6'(i)) begin
            fail($sformatf("grant_slot %0d, expected %0d", grant_slot, i));
          end
          break;
        end
      end
    end

    if (reset_n) begin
      model_edge();
    end else begin
      model_reset();
    end

    @(posedge clk);
    #1;
    if (grant) begin
      void'(pending.pop_front());
    end
    if (!enable) begin
      pending.delete();
    end else if (pending.size() < QUEUE_DEPTH && chance(issue_percent)) begin
      record_t record;
      record.data       = random_record();
      record.issue_time = tick;
      pending.push_back(record);
    end

    if (reset_n) begin
      check_registers();
    end
    cycle++;
  endtask

  // a phase starts from an empty window with its own timeout and prescaler
  task automatic run_phase(string name, int cycles, int issue_percent, int response_percent, int right_percent,
                           int phase_timeout, int phase_prescale, bit wander);
    int start_errors;
    start_errors = errors;

    enable = 1'b0;
    repeat (3) run_cycle(0, response_percent, right_percent);
    timeout        = 7'(phase_timeout);
    prescale       = phase_prescale;
    prescale_count = 0;
    track_bound    = !wander && phase_timeout != 0;
    enable         = 1'b1;

    for (int i = 0; i < cycles; i++) begin
      if (wander) begin
        if (chance(1)) begin
          timeout = 7'($urandom_range(127));
        end
        if (chance(1)) begin
          enable = !enable;
        end
        if (i == cycles / 2) begin
          reset_n = 1'b0;
        end
        if (i == cycles / 2 + 3) begin
          reset_n = 1'b1;
        end
      end
      run_cycle(issue_percent, response_percent, right_percent);
    end

    $display("phase %s: %0d cycles, %0d errors, window %0d", name, cycles, errors - start_errors, window.size());
  endtask

  initial begin
    logic [575:0] check_data;

    // known answer: "123456789" is 0x31c3 for this polynomial with initial value 0
    check_data = '0;
    check_data[71:0] = 72'h313233343536373839;
    if (reference_crc(check_data) !== 16'h31c3) begin
      fail("reference signature fails its known answer");
    end

    bound_least_spare = 1 << 30;
    model_reset();
    repeat (4) run_cycle(0, 50, 0);
    reset_n = 1'b1;

    //        name        cycles issue rsp right timeout prescale wander
    run_phase("steady",     3000,  95,  95,  95,     0,      0,   0);
    run_phase("mixed",      3000,  70,  50,  70,    20,      0,   0);
    run_phase("busy",       3000,  95,  95,  60,     5,      3,   0);
    run_phase("burst",      3000, 100,  10,  50,     3,     40,   0);
    run_phase("full",       2000, 100, 100,  97,   127,      0,   0);
    run_phase("wander",     3000,  60,  60,  80,    10,      1,   1);

    $display("hits %0d, misses %0d, stale %0d, stale beside hit %0d, hits on expired head %0d",
             hits, misses, stales, double_retires, expired_head_hits);
    $display("full-window cycles %0d, oldest-of-several hits %0d, of them on an expired head %0d",
             full_cycles, collisions, expired_head_twins);
    $display("stale bound checked %0d times, reached %0d times, least spare %0d cycles",
             bound_checked, bound_reached, bound_least_spare);

    if (hits == 0 || misses == 0 || stales == 0 || double_retires == 0 || expired_head_hits == 0
        || full_cycles == 0 || collisions == 0 || expired_head_twins == 0 || bound_reached == 0) begin
      fail("a case was never exercised");
    end

    if (errors != 0) begin
      $fatal(1, "matcher_tb: FAIL, %0d errors in %0d cycles", errors, cycle);
    end
    $display("matcher_tb: PASS, %0d cycles", cycle);
    $finish;
  end

endmodule

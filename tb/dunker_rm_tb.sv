`timescale 1ns / 1ps

module dunker_rm_tb;

  // figures of the specification that the checks rest on
  localparam int WINDOW_DEPTH = 61;
  localparam int SLOTS = WINDOW_DEPTH + 3;
  localparam int QUEUE_DEPTH = 128;
  localparam int RESULT_DEPTH = 9;
  localparam int STALE_DEPTH = 4;
  localparam int LATENCY = 7;
  localparam int STALE_BOUND = 200;
  localparam int MATCH_SPACING = 6;
  localparam int MARCH_CYCLES = 4480;
  localparam int BIST_LIMIT = 8000;
  localparam real REG_PERIOD = 5.0;
  localparam real RESET_MINIMUM = 20.0;

  // bench sizes
  localparam int RECORDS = 32768;
  localparam int EDGE_MAP = 8192;
  localparam int CASE_STIMULI = 16384;
  localparam int CASE_EVENTS = 8192;
  localparam int CASE_INDEX = 64;

  // register map
  localparam logic [11:0] ADDR_CTRL = 12'h000;
  localparam logic [11:0] ADDR_STATUS = 12'h004;
  localparam logic [11:0] ADDR_TIMEOUT = 12'h008;
  localparam logic [11:0] ADDR_PRESCALE = 12'h00C;
  localparam logic [11:0] ADDR_TICK = 12'h010;
  localparam logic [11:0] ADDR_LOG_POINTER = 12'h014;
  localparam logic [11:0] ADDR_LOG_INDEX = 12'h018;
  localparam logic [11:0] ADDR_LOG_DATA_LO = 12'h01C;
  localparam logic [11:0] ADDR_LOG_DATA_HI = 12'h020;
  localparam logic [11:0] ADDR_MATCH_COUNT = 12'h040;
  localparam logic [11:0] ADDR_MISCOMPARE_COUNT = 12'h044;
  localparam logic [11:0] ADDR_UNMATCHED_COUNT = 12'h048;
  localparam logic [11:0] ADDR_STALE_COUNT = 12'h04C;
  localparam logic [11:0] ADDR_STALE_DROP_COUNT = 12'h050;
  localparam logic [11:0] ADDR_RESULT_DROP_COUNT = 12'h054;
  localparam logic [11:0] ADDR_IGNORED_COUNT = 12'h058;
  localparam logic [11:0] ADDR_WINDOW_PEAK = 12'h05C;
  localparam logic [11:0] ADDR_BIST_CTRL = 12'h080;
  localparam logic [11:0] ADDR_BIST_STATUS = 12'h084;
  localparam logic [11:0] ADDR_BIST_CYCLES = 12'h088;

  localparam int KIND_MATCH = 0;
  localparam int KIND_MISCOMPARE = 1;
  localparam int KIND_UNMATCHED = 2;
  localparam int KIND_STALE = 3;

  // what the device does with a record
  localparam int ANSWERED = 0;
  localparam int ALTERED = 1;
  localparam int DROPPED = 2;
  localparam int CORRUPTED = 3;

  // matcher state as the bench knows it
  localparam int MATCHER_OFF = 0;
  localparam int MATCHER_CHANGING = 1;
  localparam int MATCHER_ON = 2;

  // access outcomes
  localparam int ACCESS_DONE = 0;
  localparam int ACCESS_ABANDONED = 1;
  localparam int ACCESS_TIMED_OUT = 2;

  logic         clk_core;
  logic         rst_core_n;
  logic         clk_reg;
  logic         rst_reg_n;
  logic         rsp_valid;
  logic [575:0] rsp_data;
  logic         exp_valid;
  logic [575:0] exp_data;
  logic         exp_ready;
  logic         res_valid;
  logic [63:0]  res_data;
  logic         res_ready;
  logic         reg_req;
  logic         reg_write;
  logic [11:0]  reg_addr;
  logic [31:0]  reg_wdata;
  logic         reg_ack;
  logic [31:0]  reg_rdata;
  logic         scan_en;
  logic         test_mode;
  logic [15:0]  scan_in;
  logic [15:0]  scan_out;

  dunker_rm dut (
    .clk_core  (clk_core),
    .rst_core_n(rst_core_n),
    .clk_reg   (clk_reg),
    .rst_reg_n (rst_reg_n),
    .rsp_valid (rsp_valid),
    .rsp_data  (rsp_data),
    .exp_valid (exp_valid),
    .exp_data  (exp_data),
    .exp_ready (exp_ready),
    .res_valid (res_valid),
    .res_data  (res_data),
    .res_ready (res_ready),
    .reg_req   (reg_req),
    .reg_write (reg_write),
    .reg_addr  (reg_addr),
    .reg_wdata (reg_wdata),
    .reg_ack   (reg_ack),
    .reg_rdata (reg_rdata),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  // run control

  string  test_name;
  string  phase;
  int     failures;
  int     seed;
  real    period_ns;
  longint edge_count;

  function automatic void fail(input string message);
    failures++;
    if (failures <= 40)
      $display("BENCH FAIL at %0.3f ns, cycle %0d, %s: %s", $realtime, edge_count, phase, message);
    if (failures == 200) begin
      $display("BENCH FAIL stopping after %0d failed checks", failures);
      $finish;
    end
  endfunction

  function automatic void check(input bit condition, input string message);
    if (!condition)
      fail(message);
  endfunction

  function automatic void check_value(input string what, input logic [63:0] seen, input logic [63:0] expected);
    if (seen !== expected)
      fail($sformatf("%s is 0x%0h, expected 0x%0h", what, seen, expected));
  endfunction

  // clocks

  // a test may slow clk_core for a while through core_period
  real core_period;

  initial begin
    realtime high;
    realtime low;
    clk_core = 1'b0;
    period_ns = 1.111;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.111;
    core_period = period_ns;
    forever begin
      high = $rtoi(core_period * 500.0 + 0.5) / 1000.0;
      low = core_period - high;
      #(low);
      clk_core = 1'b1;
      #(high);
      clk_core = 1'b0;
    end
  end

  // clk_reg starts at a seed-dependent phase, unrelated to clk_core
  initial begin
    int phase_seed;
    clk_reg = 1'b0;
    if (!$value$plusargs("seed=%d", phase_seed))
      phase_seed = 1;
    #(0.7 + (phase_seed % 13) * 0.29);
    forever begin
      clk_reg = 1'b1;
      #(REG_PERIOD / 2.0);
      clk_reg = 1'b0;
      #(REG_PERIOD / 2.0);
    end
  end

  int core_edges_in_reset;
  int reg_edges_in_reset;

  always @(posedge clk_core) begin
    edge_count = edge_count + 1;
    if (!rst_core_n)
      core_edges_in_reset = core_edges_in_reset + 1;
    else
      core_edges_in_reset = 0;
  end

  always @(posedge clk_reg) begin
    if (!rst_reg_n)
      reg_edges_in_reset = reg_edges_in_reset + 1;
    else
      reg_edges_in_reset = 0;
  end

  // random numbers and signatures

  bit [63:0] random_state;
  bit [15:0] crc_table [256];

  function automatic bit [63:0] random64();
    bit [63:0] mixed;
    random_state = random_state + 64'h9E37_79B9_7F4A_7C15;
    mixed = random_state;
    mixed = (mixed ^ (mixed >> 30)) * 64'hBF58_476D_1CE4_E5B9;
    mixed = (mixed ^ (mixed >> 27)) * 64'h94D0_49BB_1331_11EB;
    return mixed ^ (mixed >> 31);
  endfunction

  function automatic int random_below(input int limit);
    return int'(random64() % 64'(limit));
  endfunction

  function automatic bit [575:0] random_word();
    bit [575:0] word;
    for (int lane = 0; lane < 9; lane++)
      word[64 * lane +: 64] = random64();
    return word;
  endfunction

  function automatic void build_crc_table();
    bit [15:0] value;
    for (int index = 0; index < 256; index++) begin
      value = 16'(index) << 8;
      for (int step = 0; step < 8; step++)
        value = value[15] ? ((value << 1) ^ 16'h1021) : (value << 1);
      crc_table[index] = value;
    end
  endfunction

  // crc-16, polynomial 0x1021, initial value 0, bit 575 first
  function automatic bit [15:0] signature_of(input bit [575:0] word);
    bit [15:0] value;
    value = 16'h0000;
    for (int octet = 71; octet >= 0; octet--)
      value = (value << 8) ^ crc_table[value[15:8] ^ word[8 * octet +: 8]];
    return value;
  endfunction

  function automatic bit [15:0] signature_bitwise(input bit [575:0] word);
    bit [15:0] value;
    bit feedback;
    value = 16'h0000;
    for (int position = 575; position >= 0; position--) begin
      feedback = value[15] ^ word[position];
      value = value << 1;
      if (feedback)
        value = value ^ 16'h1021;
    end
    return value;
  endfunction

  // tick tracking
  // the tick is not visible at the ports, so every prescaler phase that fits the issue times seen so
  // far is kept, and each later issue or event time is checked against those phases

  int        tick_divider;
  bit        tick_anchored;
  longint    tick_anchor;
  bit [31:0] tick_phases;

  function automatic void tick_restart(input int prescale);
    tick_divider = prescale + 1;
    tick_anchored = 1'b0;
    tick_phases = 32'h0;
  endfunction

  function automatic int tick_model(input longint at_edge, input int phase_offset);
    longint span;
    longint position;
    span = longint'(tick_divider) * 512;
    position = (at_edge - tick_anchor + phase_offset) % span;
    if (position < 0)
      position = position + span;
    return int'(position / tick_divider);
  endfunction

  function automatic void tick_anchor_at(input longint at_edge, input int value);
    tick_anchor = at_edge - longint'(value) * tick_divider;
    tick_phases = (tick_divider >= 32) ? 32'hFFFF_FFFF : ((32'd1 << tick_divider) - 32'd1);
    tick_anchored = 1'b1;
  endfunction

  function automatic void tick_observe(input longint at_edge, input int value, input string what);
    bit [31:0] kept;
    int        predicted;
    if (tick_divider > 32)
      return;
    if (!tick_anchored) begin
      tick_anchor_at(at_edge, value);
      return;
    end
    kept = 32'h0;
    predicted = -1;
    for (int offset = 0; offset < tick_divider; offset++) begin
      if (tick_phases[offset]) begin
        if (predicted < 0)
          predicted = tick_model(at_edge, offset);
        if (tick_model(at_edge, offset) == value)
          kept[offset] = 1'b1;
      end
    end
    if (kept == 32'h0) begin
      fail($sformatf("%s %0d for a transfer at edge %0d does not follow the tick of earlier events (expected %0d)",
                     what, value, at_edge, predicted));
      tick_anchor_at(at_edge, value);
    end
    else begin
      tick_phases = kept;
    end
  endfunction

  // whether value lies between the ticks at two edges, for some phase still possible
  function automatic bit tick_between(input int value, input longint first_edge, input longint last_edge);
    int low;
    int high;
    if (tick_divider > 32 || !tick_anchored)
      return 1'b1;
    for (int offset = 0; offset < tick_divider; offset++) begin
      if (tick_phases[offset]) begin
        low = tick_model(first_edge, offset);
        high = tick_model(last_edge, offset);
        if (((value - low) & 511) <= ((high - low) & 511))
          return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // records and the device model

  bit [575:0] record_data [RECORDS];
  bit [15:0]  record_sig [RECORDS];
  longint     record_issue_edge [RECORDS];
  longint     record_deadline [RECORDS];
  int         record_fate [RECORDS];
  bit         record_closed [RECORDS];
  bit         record_lost [RECORDS];
  int         sig_users [65536];
  int         sig_owner [65536];
  int         fate_plan [int];

  int     record_count;
  int     issued_count;
  bit     offer_pending;
  longint first_issue_edge;
  longint last_issue_edge;

  bit gen_enable;
  int gen_limit;

  // offered load in bursts averaging LOAD_BURST records
  localparam int LOAD_BURST = 4;
  bit load_enable;
  int load_gap_mean;
  int load_burst_left;
  int load_gap_left;

  bit dev_enable;
  int dev_round_trip;
  int dev_block;
  int dev_reverse_permille;
  int dev_altered_permille;
  int dev_foreign_permille;
  int dev_loss_period;
  bit dev_idle_after_corrupt;
  int dev_idle_pending;
  int slot_next;
  int perm [RECORDS];
  int perm_filled;
  int next_loss;
  int loss_count;

  int cfg_timeout;
  int cfg_prescale;
  int matcher_state;
  bit junk_in_reset;

  typedef struct packed {
    logic        optional;
    logic [1:0]  kind;
    logic [15:0] signature;
    logic [8:0]  flags;
    logic [31:0] record;
    logic [63:0] r0_edge;
  } expectation_t;

  typedef struct packed {
    logic [575:0] data;
    logic [1:0]   kind;
    logic [15:0]  signature;
    logic [8:0]   flags;
    logic [31:0]  record;
  } manual_t;

  expectation_t expected_queue [$];
  manual_t      manual_queue [$];
  int           foreign_pending;
  bit           response_edges [EDGE_MAP];
  int           lost_open;
  int           ignored_expected;
  int           responses_sent;
  int           reorder_max;
  bit           responses_while_changing;

  function automatic void clear_signatures();
    for (int index = 0; index < 65536; index++) begin
      sig_users[index] = 0;
      sig_owner[index] = -1;
    end
  endfunction

  function automatic void clear_traffic();
    expected_queue.delete();
    manual_queue.delete();
    foreign_pending = 0;
    fate_plan.delete();
    clear_signatures();
    record_count = 0;
    issued_count = 0;
    offer_pending = 1'b0;
    first_issue_edge = -1;
    last_issue_edge = -1;
    slot_next = 0;
    perm_filled = 0;
    lost_open = 0;
    gen_enable = 1'b0;
    gen_limit = 0;
    dev_enable = 1'b0;
    dev_idle_pending = 0;
    dev_round_trip = 40;
    dev_block = 8;
    dev_reverse_permille = 0;
    dev_altered_permille = 0;
    dev_foreign_permille = 0;
    dev_loss_period = 0;
    dev_idle_after_corrupt = 1'b0;
    next_loss = 0;
    loss_count = 0;
  endfunction

  function automatic int plan_fate(input int index);
    if (fate_plan.exists(index))
      return fate_plan[index];
    if (dev_loss_period > 0 && index == next_loss) begin
      loss_count++;
      // every seventh loss comes as a pair of neighbouring records
      if (loss_count % 7 == 0)
        fate_plan[index + 1] = (loss_count % 2 == 0) ? CORRUPTED : DROPPED;
      next_loss = index + dev_loss_period - 8 + random_below(17);
      return (loss_count % 2 == 0) ? DROPPED : CORRUPTED;
    end
    if (dev_altered_permille > 0 && random_below(1000) < dev_altered_permille)
      return ALTERED;
    return ANSWERED;
  endfunction

  function automatic void create_record(input int index);
    bit [575:0] data;
    bit [15:0]  signature;
    if (index >= RECORDS) begin
      fail("the bench ran out of record storage");
      return;
    end
    do begin
      data = random_word();
      data[63:32] = index;
      signature = signature_of(data);
    end while (sig_users[signature] != 0);
    record_data[index] = data;
    record_sig[index] = signature;
    record_issue_edge[index] = -1;
    record_deadline[index] = -1;
    record_closed[index] = 1'b0;
    record_lost[index] = 1'b0;
    record_fate[index] = plan_fate(index);
    sig_users[signature] = sig_users[signature] + 1;
    sig_owner[signature] = index;
  endfunction

  function automatic void close_record(input int index);
    if (index < 0 || index >= RECORDS || record_closed[index])
      return;
    record_closed[index] = 1'b1;
    sig_users[record_sig[index]] = sig_users[record_sig[index]] - 1;
  endfunction

  function automatic longint default_deadline(input int index);
    return record_issue_edge[index] + longint'(cfg_timeout + 1) * (cfg_prescale + 1) + STALE_BOUND;
  endfunction

  function automatic void mark_lost(input int index, input longint deadline);
    if (record_lost[index] || record_closed[index])
      return;
    record_lost[index] = 1'b1;
    record_deadline[index] = deadline;
    lost_open++;
  endfunction

  // every issued record without a response yet is expected to go stale
  function automatic void mark_unanswered_lost(input longint deadline);
    for (int index = slot_next; index < issued_count; index++)
      mark_lost(index, deadline < 0 ? default_deadline(index) : deadline);
    slot_next = issued_count;
    perm_filled = issued_count;
  endfunction

  // the generator polynomial added at any offset keeps the signature
  function automatic bit [575:0] altered(input bit [575:0] data, output bit [8:0] flags);
    bit [575:0] pattern;
    int         lane;
    int         start;
    lane = random_below(9);
    if (lane < 8 && random_below(4) == 0)
      start = 64 * lane + 54;
    else
      start = 64 * lane + random_below(48);
    pattern = 576'h1_1021 << start;
    flags = 9'h0;
    for (int index = 0; index < 9; index++)
      flags[index] = (pattern[64 * index +: 64] != 64'h0);
    return data ^ pattern;
  endfunction

  function automatic bit signature_free(input bit [15:0] signature);
    return sig_users[signature] == 0;
  endfunction

  function automatic bit [575:0] corrupted(input bit [575:0] data);
    bit [575:0] word;
    int         position;
    word = data;
    do begin
      position = random_below(576);
      word[position] = !word[position];
    end while (!signature_free(signature_of(word)) || word == data);
    return word;
  endfunction

  function automatic bit [575:0] foreign_word();
    bit [575:0] word;
    do
      word = random_word();
    while (!signature_free(signature_of(word)));
    return word;
  endfunction

  function automatic void fill_permutation();
    int base;
    int size;
    int swap;
    int other;
    base = perm_filled;
    size = dev_block;
    if (base + size > RECORDS)
      size = RECORDS - base;
    if (base < gen_limit && base + size > gen_limit)
      size = gen_limit - base;
    for (int index = 0; index < size; index++)
      perm[base + index] = base + index;
    if (random_below(1000) < dev_reverse_permille) begin
      for (int index = 0; index < size; index++)
        perm[base + index] = base + size - 1 - index;
    end
    else begin
      for (int index = size - 1; index > 0; index--) begin
        other = random_below(index + 1);
        swap = perm[base + index];
        perm[base + index] = perm[base + other];
        perm[base + other] = swap;
      end
    end
    perm_filled = base + size;
  endfunction

  // whether the generator may offer a record this cycle
  function automatic bit load_open();
    if (load_gap_left > 0) begin
      load_gap_left--;
      return 1'b0;
    end
    load_burst_left--;
    if (load_burst_left <= 0) begin
      load_burst_left = 1 + random_below(2 * LOAD_BURST - 1);
      load_gap_left = 1 + random_below(2 * load_gap_mean - 1);
    end
    return 1'b1;
  endfunction

  // stretch over which throughput is measured
  bit     stretch_armed;
  longint stretch_start;
  longint stretch_length;
  int     accepted_in_stretch;
  int     matched_in_stretch;
  realtime stretch_start_time;
  realtime stretch_end_time;

  // woken by the count itself, so the time is that of the edge and no race with the counter
  always @(edge_count) begin
    if (stretch_start >= 0 && edge_count == stretch_start)
      stretch_start_time = $realtime;
    if (stretch_start >= 0 && edge_count == stretch_start + stretch_length)
      stretch_end_time = $realtime;
  end

  bit response_this_cycle;

  function automatic void send_response(input bit [575:0] data, input int kind, input bit [15:0] signature,
                                        input bit [8:0] flags, input int index, input longint r0_edge);
    expectation_t item;
    rsp_valid = 1'b1;
    rsp_data = data;
    responses_sent++;
    if (stretch_armed && stretch_start < 0)
      stretch_start = r0_edge;
    if (matcher_state == MATCHER_ON || (matcher_state == MATCHER_CHANGING && responses_while_changing)) begin
      item.optional = (matcher_state != MATCHER_ON);
      item.kind = 2'(kind);
      item.signature = signature;
      item.flags = flags;
      item.record = 32'(index);
      item.r0_edge = 64'(r0_edge);
      expected_queue.push_back(item);
      response_this_cycle = 1'b1;
    end
    else if (matcher_state == MATCHER_OFF) begin
      ignored_expected++;
    end
    else begin
      fail("the bench sent a response while the matcher was changing state");
    end
  endfunction

  function automatic void send_foreign(input longint r0_edge);
    bit [575:0] word;
    word = foreign_word();
    send_response(word, KIND_UNMATCHED, signature_of(word), 9'h0, -1, r0_edge);
  endfunction

  function automatic void device_step(input longint r0_edge);
    int         index;
    bit [575:0] word;
    bit [8:0]   flags;
    if (dev_idle_pending > 0) begin
      dev_idle_pending--;
      return;
    end
    if (dev_foreign_permille > 0 && random_below(1000) < dev_foreign_permille) begin
      send_foreign(r0_edge);
      return;
    end
    if (slot_next >= issued_count)
      return;
    if (r0_edge < record_issue_edge[slot_next] + dev_round_trip)
      return;
    if (slot_next >= perm_filled)
      fill_permutation();
    index = perm[slot_next];

    // a slot whose record the generator will never make is skipped
    if (index >= record_count && (!gen_enable || record_count >= gen_limit)) begin
      slot_next++;
      return;
    end
    if (index >= issued_count)
      return;
    if (r0_edge < record_issue_edge[index] + MATCH_SPACING)
      return;
    if (index - slot_next > reorder_max)
      reorder_max = index - slot_next;
    if (slot_next - index > reorder_max)
      reorder_max = slot_next - index;
    slot_next++;
    case (record_fate[index])
      ANSWERED: begin
        send_response(record_data[index], KIND_MATCH, record_sig[index], 9'h0, index, r0_edge);
      end
      ALTERED: begin
        word = altered(record_data[index], flags);
        if (signature_of(word) != record_sig[index])
          fail("bench fault: an altered response changed its signature");
        send_response(word, KIND_MISCOMPARE, record_sig[index], flags, index, r0_edge);
      end
      CORRUPTED: begin
        word = corrupted(record_data[index]);
        send_response(word, KIND_UNMATCHED, signature_of(word), 9'h0, -1, r0_edge);
        mark_lost(index, default_deadline(index));
        if (dev_idle_after_corrupt)
          dev_idle_pending = 1;
      end
      default: begin
        mark_lost(index, default_deadline(index));
      end
    endcase
  endfunction

  // output monitor and scoreboard

  bit          engine_on;
  int          ready_mode;
  int          ready_percent;
  bit          holding;
  logic [63:0] held_word;
  int          expected_sequence;
  bit          sequence_gaps_allowed;
  bit          latency_exact;
  int          latency_max;
  int          built_kind [4];
  int          result_drops;
  bit          stale_drops_allowed;
  int          stale_records [$];
  logic [63:0] shadow_word [8192];
  bit          shadow_seen [8192];
  bit          shadow_known [8192];
  longint      shadow_edge [8192];
  bit          in_stall;
  int          stall_first_sequence;
  int          stall_run;
  bit          stall_measuring;
  int          stall_runs [$];

  localparam int READY_HIGH = 0;
  localparam int READY_LOW = 1;
  localparam int READY_RANDOM = 2;

  function automatic void reset_tallies();
    for (int kind = 0; kind < 4; kind++)
      built_kind[kind] = 0;
    result_drops = 0;
    ignored_expected = 0;
    stale_records.delete();
  endfunction

  function automatic void remember(input int number, input logic [63:0] word, input bit seen, input longint at_edge);
    shadow_word[number] = word;
    shadow_seen[number] = seen;
    shadow_known[number] = 1'b1;
    shadow_edge[number] = at_edge;
  endfunction

  function automatic void check_response_event(input logic [63:0] word, input longint at_edge);
    expectation_t item;
    int           kind;
    int           latency;
    kind = int'(word[63:62]);
    if (expected_queue.size() == 0) begin
      fail($sformatf("event %016h arrived with no response outstanding", word));
      return;
    end
    item = expected_queue.pop_front();
    if (item.optional && kind == KIND_UNMATCHED && word[37:22] === item.signature) begin
      if (word[52:38] !== 15'h0 || word[21:13] !== 9'h0)
        fail($sformatf("unmatched event %016h has a nonzero issue time, slot or lane flags", word));
      return;
    end
    if (kind != int'(item.kind)) begin
      fail($sformatf("event %016h for the response taken at edge %0d has kind %0d, expected %0d",
                     word, item.r0_edge, kind, item.kind));
      return;
    end
    if (word[37:22] !== item.signature)
      fail($sformatf("event %016h carries signature %04h, expected %04h", word, word[37:22], item.signature));
    if (word[21:13] !== item.flags)
      fail($sformatf("event %016h carries lane flags %03h, expected %03h", word, word[21:13], item.flags));
    if (kind == KIND_UNMATCHED) begin
      if (word[52:38] !== 15'h0)
        fail($sformatf("unmatched event %016h has a nonzero issue time or slot", word));
    end
    else begin
      tick_observe(record_issue_edge[int'(item.record)], int'(word[52:44]), "issue time");
      close_record(int'(item.record));
    end
    if (!tick_between(int'(word[61:53]), longint'(item.r0_edge) - 1, at_edge + 1))
      fail($sformatf("event %016h has event time %0d outside the ticks from its response to its output", word, word[61:53]));
    latency = int'(at_edge - longint'(item.r0_edge));
    if (latency > latency_max)
      latency_max = latency;
    if (latency_exact && latency != LATENCY)
      fail($sformatf("event %016h reached the output register %0d cycles after its response, expected %0d",
                     word, latency, LATENCY));
    if (stretch_start >= 0 && kind == KIND_MATCH && longint'(item.r0_edge) >= stretch_start &&
        longint'(item.r0_edge) < stretch_start + stretch_length)
      matched_in_stretch++;
  endfunction

  function automatic void check_stale_event(input logic [63:0] word, input longint at_edge);
    int     index;
    int     age;
    int     free_cycles;
    longint deadline;
    index = (sig_users[word[37:22]] > 0) ? sig_owner[word[37:22]] : -1;
    if (index < 0 || record_closed[index]) begin
      fail($sformatf("stale event %016h names no open record", word));
      return;
    end
    if (!record_lost[index]) begin
      fail($sformatf("stale event %016h for record %0d, whose response is sent or still due", word, index));
      close_record(index);
      return;
    end
    if (cfg_timeout == 0)
      fail($sformatf("stale event %016h while TIMEOUT is 0", word));
    if (word[21:13] !== 9'h0)
      fail($sformatf("stale event %016h has lane flags", word));
    tick_observe(record_issue_edge[index], int'(word[52:44]), "stale issue time");
    age = int'((word[61:53] - word[52:44]) & 9'h1FF);
    if (age <= cfg_timeout)
      fail($sformatf("stale event %016h has age %0d ticks, not above TIMEOUT %0d", word, age, cfg_timeout));
    if (at_edge - record_issue_edge[index] <= longint'(cfg_timeout) * (cfg_prescale + 1))
      fail($sformatf("stale event %016h came %0d cycles after issue, before its timeout",
                     word, at_edge - record_issue_edge[index]));
    if (!tick_between(int'(word[61:53]), record_issue_edge[index], at_edge + 1))
      fail($sformatf("stale event %016h has event time %0d after its output", word, word[61:53]));

    // once retired, a stale event waits behind at most the others in its queue
    deadline = record_deadline[index];
    if (at_edge > deadline + 1) begin
      if (at_edge - deadline > EDGE_MAP - 64) begin
        fail($sformatf("stale event %016h came %0d cycles after its deadline", word, at_edge - deadline));
      end
      else begin
        free_cycles = 0;
        for (longint output_edge = deadline + 2; output_edge < at_edge; output_edge++)
          if (!response_edges[(output_edge - LATENCY) % EDGE_MAP])
            free_cycles++;
        if (free_cycles >= STALE_DEPTH)
          fail($sformatf("stale event %016h came %0d cycles after its deadline, with %0d free output cycles between",
                         word, at_edge - deadline, free_cycles));
      end
    end
    close_record(index);
    record_lost[index] = 1'b0;
    lost_open--;
    stale_records.push_back(index);
  endfunction

  bit case_active;

  function automatic void take_event(input logic [63:0] word, input longint at_edge);
    int           kind;
    int           number;
    int           gap;
    expectation_t item;
    kind = int'(word[63:62]);
    number = int'(word[12:0]);
    if (case_active) begin
      case_event(word, at_edge);
      return;
    end
    if (number != expected_sequence) begin
      gap = (number - expected_sequence) & 8191;
      if (sequence_gaps_allowed && gap < 1024) begin
        for (int missing = 0; missing < gap; missing++) begin
          if (expected_queue.size() == 0) begin
            fail($sformatf("sequence jumped to %0d with no dropped response event to account for it", number));
            break;
          end
          item = expected_queue.pop_front();
          built_kind[item.kind]++;
          result_drops++;
          remember((expected_sequence + missing) & 8191,
                   {item.kind, 9'h0, 9'h0, 6'h0, item.signature, item.flags, 13'((expected_sequence + missing) & 8191)},
                   1'b0, -1);
          if (item.kind != KIND_UNMATCHED)
            close_record(int'(item.record));
        end
      end
      else begin
        fail($sformatf("event %016h has sequence %0d, expected %0d", word, number, expected_sequence));
      end
    end
    expected_sequence = (number + 1) & 8191;
    if (kind == KIND_STALE)
      check_stale_event(word, at_edge);
    else
      check_response_event(word, at_edge);
    built_kind[kind]++;
    remember(number, word, 1'b1, at_edge);
  endfunction

  // directed cases

  bit [255:0] case_index [CASE_INDEX];
  bit [639:0] case_stimulus [CASE_STIMULI];
  bit [127:0] case_events [CASE_EVENTS];
  bit [31:0]  case_config [8];
  int         case_stimulus_count;
  int         case_event_count;
  int         case_next_stimulus;
  int         case_next_event;
  longint     case_base;
  int         case_offset;
  bit         case_offset_known;
  int         case_pending [$];
  string      case_name;

  function automatic void case_drive(input longint cycle);
    bit [639:0] word;
    longint     when;
    while (case_next_stimulus < case_stimulus_count) begin
      word = case_stimulus[case_next_stimulus];
      when = longint'(word[639:608]);
      if (when > cycle)
        break;
      if (word[607:600] == 8'h01) begin
        case_pending.push_back(case_next_stimulus);
      end
      else if (word[607:600] == 8'h02) begin
        if (when < cycle)
          fail($sformatf("%s: response word %0d for cycle %0d could not be driven in its cycle", case_name,
                         case_next_stimulus, when));
        rsp_valid = 1'b1;
        rsp_data = word[575:0];
      end
      else begin
        fail($sformatf("%s: stimulus word %0d has type %02h", case_name, case_next_stimulus, word[607:600]));
      end
      case_next_stimulus++;
    end
    if (case_pending.size() > 0) begin
      exp_valid = 1'b1;
      exp_data = case_stimulus[case_pending[0]][575:0];
      if (exp_ready === 1'b1)
        void'(case_pending.pop_front());
    end
  endfunction

  function automatic void case_event(input logic [63:0] word, input longint at_edge);
    bit [127:0] expected;
    longint     cycle;
    longint     earliest;
    longint     latest;
    logic [63:0] want;
    int         spread;
    int         difference;
    cycle = at_edge - case_base;
    if (case_next_event >= case_event_count) begin
      fail($sformatf("%s: extra event %016h in cycle %0d", case_name, word, cycle));
      return;
    end
    expected = case_events[case_next_event];
    earliest = longint'(expected[127:96]);
    latest = longint'(expected[95:64]);
    want = expected[63:0];
    if (cycle < earliest || cycle > latest)
      fail($sformatf("%s: event %0d (%016h) offered in cycle %0d, expected in %0d to %0d", case_name,
                     case_next_event, word, cycle, earliest, latest));
    if (word[63:62] !== want[63:62] || word[43:13] !== want[43:13] || word[12:0] !== want[12:0])
      fail($sformatf("%s: event %0d is %016h, expected %016h apart from its times", case_name, case_next_event,
                     word, want));
    if (want[63:62] != 2'(KIND_UNMATCHED)) begin
      difference = int'((word[52:44] - want[52:44]) & 9'h1FF);
      if (!case_offset_known) begin
        case_offset = difference;
        case_offset_known = 1'b1;
      end
      else if (difference != case_offset) begin
        fail($sformatf("%s: event %0d has issue time %0d, expected %0d", case_name, case_next_event, word[52:44],
                       (want[52:44] + case_offset) & 9'h1FF));
      end
    end
    else if (word[52:44] !== 9'h0) begin
      fail($sformatf("%s: unmatched event %0d has issue time %0d", case_name, case_next_event, word[52:44]));
    end
    if (case_offset_known) begin
      spread = int'((cycle - earliest) / (cfg_prescale + 1)) + 1;
      difference = int'((word[61:53] - want[61:53] - case_offset) & 9'h1FF);
      if (difference > spread)
        fail($sformatf("%s: event %0d has event time %0d, expected %0d to %0d ticks after %0d", case_name,
                       case_next_event, word[61:53], 0, spread, (want[61:53] + case_offset) & 9'h1FF));
    end
    built_kind[word[63:62]]++;
    case_next_event++;
  endfunction

  // inputs change and outputs are sampled at the falling edge of clk_core

  function automatic void drive_ready();
    case (ready_mode)
      READY_LOW: res_ready = 1'b0;
      READY_RANDOM: res_ready = (random_below(100) < ready_percent);
      default: res_ready = 1'b1;
    endcase
  endfunction

  function automatic void watch_outputs();
    if (!rst_core_n) begin
      if (core_edges_in_reset >= 3) begin
        if (exp_ready !== 1'b0)
          fail("exp_ready is not low three cycles into a core reset");
        if (res_valid !== 1'b0)
          fail("res_valid is not low three cycles into a core reset");
      end
      holding = 1'b0;
      return;
    end
    if (!engine_on)
      return;
    if ($isunknown(exp_ready) || $isunknown(res_valid))
      fail($sformatf("control outputs unknown: exp_ready %b res_valid %b", exp_ready, res_valid));
    if (matcher_state == MATCHER_OFF && exp_ready === 1'b1)
      fail("exp_ready is high while the matcher is disabled");
    if (res_valid === 1'b1) begin
      if ($isunknown(res_data)) begin
        fail($sformatf("res_data is unknown with res_valid high: %h", res_data));
      end
      else if (holding) begin
        if (res_data !== held_word)
          fail($sformatf("res_data changed from %016h to %016h before it was taken", held_word, res_data));
      end
      else begin
        take_event(res_data, edge_count);
        if (stall_measuring) begin
          if (int'(res_data[12:0]) == ((stall_first_sequence + stall_run) & 8191)) begin
            stall_run++;
          end
          else begin
            stall_runs.push_back(stall_run);
            stall_measuring = 1'b0;
          end
        end
      end
      held_word = res_data;
      holding = (res_ready !== 1'b1);
      if (in_stall && !stall_measuring && holding && stall_run == 0) begin
        stall_first_sequence = int'(res_data[12:0]);
        stall_run = 1;
      end
    end
    else begin
      if (holding)
        fail($sformatf("res_valid fell before event %016h was taken", held_word));
      holding = 1'b0;
    end
  endfunction

  function automatic void drive_expected();
    exp_valid = 1'b0;
    if (!rst_core_n) begin
      if (junk_in_reset) begin
        exp_valid = 1'b1;
        exp_data = random_word();
      end
      return;
    end
    if (!gen_enable)
      return;
    if (!offer_pending) begin
      if (record_count >= gen_limit)
        return;
      if (load_enable && !load_open())
        return;
      create_record(record_count);
      record_count++;
      offer_pending = 1'b1;
    end
    exp_valid = 1'b1;
    exp_data = record_data[record_count - 1];
    if (exp_ready === 1'b1) begin
      if (matcher_state == MATCHER_OFF)
        fail("a record was taken while the matcher was disabled");
      record_issue_edge[record_count - 1] = edge_count + 1;
      issued_count = record_count;
      offer_pending = 1'b0;
      if (first_issue_edge < 0)
        first_issue_edge = edge_count + 1;
      last_issue_edge = edge_count + 1;
    end
  endfunction

  function automatic void drive_response();
    manual_t item;
    longint  r0_edge;
    rsp_valid = 1'b0;
    response_this_cycle = 1'b0;
    r0_edge = edge_count + 1;
    if (!rst_core_n) begin
      if (junk_in_reset) begin
        rsp_valid = 1'b1;
        rsp_data = random_word();
      end
    end
    else if (manual_queue.size() > 0) begin
      item = manual_queue.pop_front();
      send_response(item.data, int'(item.kind), item.signature, item.flags, int'($signed(item.record)), r0_edge);
    end
    else if (foreign_pending > 0) begin
      foreign_pending--;
      send_foreign(r0_edge);
    end
    else if (dev_enable) begin
      device_step(r0_edge);
    end
    response_edges[r0_edge % EDGE_MAP] = response_this_cycle;
  endfunction

  always @(negedge clk_core) begin
    drive_ready();
    watch_outputs();
    if (case_active && rst_core_n) begin
      exp_valid = 1'b0;
      rsp_valid = 1'b0;
      case_drive(edge_count - case_base);
    end
    else if (engine_on) begin
      drive_expected();
      drive_response();
    end
  end

  // register port

  bit          reg_waiting;
  realtime     ack_consumed_at;
  longint      access_raise_edge;
  longint      access_ack_edge;
  longint      access_raise_reg_edge;
  longint      access_ack_reg_edge;
  realtime     access_ack_time;
  realtime     access_raise_time;
  int          reg_timeout_cycles;

  always @(negedge clk_reg) begin
    if (!rst_reg_n && reg_edges_in_reset >= 3 && reg_ack !== 1'b0)
      fail("reg_ack is not low three cycles into a register-port reset");
    if (rst_reg_n && engine_on && $isunknown(reg_ack))
      fail("reg_ack is unknown");
    if (reg_ack === 1'b1 && !reg_waiting && ack_consumed_at != $realtime && rst_reg_n)
      fail("reg_ack pulsed with no request outstanding");
  end

  string register_names [1024];

  function automatic void name_registers();
    for (int index = 0; index < 1024; index++)
      register_names[index] = $sformatf("address 0x%03h", index * 4);
    register_names[ADDR_CTRL[11:2]] = "CTRL";
    register_names[ADDR_STATUS[11:2]] = "STATUS";
    register_names[ADDR_TIMEOUT[11:2]] = "TIMEOUT";
    register_names[ADDR_PRESCALE[11:2]] = "PRESCALE";
    register_names[ADDR_TICK[11:2]] = "TICK";
    register_names[ADDR_LOG_POINTER[11:2]] = "LOG_POINTER";
    register_names[ADDR_LOG_INDEX[11:2]] = "LOG_INDEX";
    register_names[ADDR_LOG_DATA_LO[11:2]] = "LOG_DATA_LO";
    register_names[ADDR_LOG_DATA_HI[11:2]] = "LOG_DATA_HI";
    register_names[ADDR_MATCH_COUNT[11:2]] = "MATCH_COUNT";
    register_names[ADDR_MISCOMPARE_COUNT[11:2]] = "MISCOMPARE_COUNT";
    register_names[ADDR_UNMATCHED_COUNT[11:2]] = "UNMATCHED_COUNT";
    register_names[ADDR_STALE_COUNT[11:2]] = "STALE_COUNT";
    register_names[ADDR_STALE_DROP_COUNT[11:2]] = "STALE_DROP_COUNT";
    register_names[ADDR_RESULT_DROP_COUNT[11:2]] = "RESULT_DROP_COUNT";
    register_names[ADDR_IGNORED_COUNT[11:2]] = "IGNORED_COUNT";
    register_names[ADDR_WINDOW_PEAK[11:2]] = "WINDOW_PEAK";
    register_names[ADDR_BIST_CTRL[11:2]] = "BIST_CTRL";
    register_names[ADDR_BIST_STATUS[11:2]] = "BIST_STATUS";
    register_names[ADDR_BIST_CYCLES[11:2]] = "BIST_CYCLES";
  endfunction

  // one agent process drives the register port, so that each access in a test stays a few statements
  // long. a request is raised at a falling clk_reg edge and held until reg_ack, and one posted at the edge
  // that saw the previous acknowledge is raised in the next cycle.
  // fields queued in command_changes replace the request's own, one set at each falling edge after the
  // raise. with command_stamp the write data is the number of the next clk_reg edge, and command_in_reset
  // raises the request without waiting for the register-port reset to end.
  typedef struct packed {
    logic        write;
    logic [11:0] address;
    logic [31:0] data;
  } request_fields_t;

  bit              command_pending;
  bit              command_write;
  logic [11:0]     command_address;
  logic [31:0]     command_data;
  logic [31:0]     command_value;
  int              command_outcome;
  request_fields_t command_changes [$];
  bit              command_stamp;
  bit              command_in_reset;
  longint          reg_edge_count;

  always @(posedge clk_reg)
    reg_edge_count = reg_edge_count + 1;

  initial begin : register_agent
    int waited;
    bit released;
    command_pending = 1'b0;
    forever begin
      wait (command_pending === 1'b1);
      command_value = 32'h0;
      if (ack_consumed_at != $realtime || clk_reg !== 1'b0)
        @(negedge clk_reg);
      while (!rst_reg_n && !command_in_reset)
        @(negedge clk_reg);
      reg_write = command_write;
      reg_addr = command_address;
      reg_wdata = command_stamp ? 32'(reg_edge_count + 1) : command_data;
      reg_req = 1'b1;
      reg_waiting = 1'b1;
      access_raise_edge = edge_count;
      access_raise_reg_edge = reg_edge_count;
      access_raise_time = $realtime;
      waited = 0;
      released = rst_reg_n;
      command_outcome = -1;
      while (command_outcome < 0) begin
        @(negedge clk_reg);
        if (reg_ack === 1'b1) begin
          command_value = reg_rdata;
          if (!command_write && $isunknown(reg_rdata))
            fail($sformatf("reg_rdata of %s is unknown: %h", register_names[command_address[11:2]], reg_rdata));
          ack_consumed_at = $realtime;
          access_ack_edge = edge_count;
          access_ack_reg_edge = reg_edge_count;
          access_ack_time = $realtime;
          command_outcome = ACCESS_DONE;
        end
        else if (!rst_reg_n && released) begin
          command_outcome = ACCESS_ABANDONED;
        end
        else begin
          waited++;
          if (waited > reg_timeout_cycles) begin
            fail($sformatf("no acknowledge for a %s of %s after %0d clk_reg cycles", command_write ? "write" : "read",
                           register_names[command_address[11:2]], waited));
            command_outcome = ACCESS_TIMED_OUT;
          end
        end
        released = released || rst_reg_n;
        if (command_outcome < 0 && command_changes.size() > 0)
          {reg_write, reg_addr, reg_wdata} = command_changes.pop_front();
        if (command_outcome < 0 && command_stamp)
          reg_wdata = 32'(reg_edge_count + 1);
      end
      command_changes.delete();
      command_stamp = 1'b0;
      command_in_reset = 1'b0;
      reg_req = 1'b0;
      reg_waiting = 1'b0;
      command_pending = 1'b0;
    end
  end

  task automatic reg_access(input bit write, input logic [11:0] address, input logic [31:0] data,
                            output logic [31:0] value, output int outcome);
    command_write = write;
    command_address = address;
    command_data = data;
    command_pending = 1'b1;
    wait (command_pending === 1'b0);
    value = command_value;
    outcome = command_outcome;
  endtask

  task automatic reg_read(input logic [11:0] address, output logic [31:0] value);
    int outcome;
    reg_access(1'b0, address, 32'h0, value, outcome);
    if (outcome == ACCESS_ABANDONED)
      fail($sformatf("read of %s abandoned", register_names[address[11:2]]));
  endtask

  task automatic reg_write_word(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] value;
    int          outcome;
    reg_access(1'b1, address, data, value, outcome);
    if (outcome == ACCESS_ABANDONED)
      fail($sformatf("write of %s abandoned", register_names[address[11:2]]));
  endtask

  task automatic expect_register(input logic [11:0] address, input logic [31:0] expected);
    logic [31:0] value;
    int          outcome;
    reg_access(1'b0, address, 32'h0, value, outcome);
    if (value !== expected)
      fail($sformatf("%s reads 0x%08h, expected 0x%08h", register_names[address[11:2]], value, expected));
  endtask

  // common sequences

  task automatic wait_cycles(input int count);
    repeat (count) @(posedge clk_core);
  endtask

  task automatic wait_exp_ready(input int limit);
    int waited;
    waited = 0;
    while (exp_ready !== 1'b1 && waited < limit) begin
      @(posedge clk_core);
      waited++;
    end
    if (exp_ready !== 1'b1)
      fail($sformatf("exp_ready did not rise within %0d cycles of enabling the matcher", limit));
  endtask

  task automatic set_control(input bit enable, input bit log_enable);
    matcher_state = MATCHER_CHANGING;
    reg_write_word(ADDR_CTRL, {30'h0, log_enable, enable});
    if (enable) begin
      matcher_state = MATCHER_ON;
      wait_exp_ready(40);
    end
    else begin
      // exp_ready is a register behind the write, so allow it a few cycles to fall
      wait_cycles(4);
      matcher_state = MATCHER_OFF;
    end
  endtask

  task automatic configure(input int timeout, input int prescale, input bit log_enable);
    reg_write_word(ADDR_TIMEOUT, timeout);
    reg_write_word(ADDR_PRESCALE, prescale);
    cfg_timeout = timeout;
    cfg_prescale = prescale;
    tick_restart(prescale);
    set_control(1'b1, log_enable);
  endtask

  task automatic drain(input int limit);
    int waited;
    dev_foreign_permille = 0;
    waited = 0;
    while (waited < limit && (expected_queue.size() > 0 || manual_queue.size() > 0 || foreign_pending > 0 || lost_open > 0 ||
                              (dev_enable && slot_next < issued_count) || offer_pending ||
                              (gen_enable && record_count < gen_limit))) begin
      @(posedge clk_core);
      waited++;
      if (stale_drops_allowed && expected_queue.size() == 0 && manual_queue.size() == 0 && foreign_pending == 0 &&
          waited > 400)
        break;
    end
    wait_cycles(12);
    if (expected_queue.size() > 0)
      fail($sformatf("%0d responses still have no event after %0d cycles", expected_queue.size(), waited));
    if (lost_open > 0 && !stale_drops_allowed)
      fail($sformatf("%0d lost records still have no stale event after %0d cycles", lost_open, waited));
    if (holding)
      fail("an event is still waiting on the result port after the drain");
  endtask

  // counters against the bench's own tally of built events
  task automatic check_counters(input int stale_drops = 0);
    expect_register(ADDR_MATCH_COUNT, built_kind[KIND_MATCH]);
    expect_register(ADDR_MISCOMPARE_COUNT, built_kind[KIND_MISCOMPARE]);
    expect_register(ADDR_UNMATCHED_COUNT, built_kind[KIND_UNMATCHED]);
    expect_register(ADDR_STALE_COUNT, built_kind[KIND_STALE]);
    expect_register(ADDR_STALE_DROP_COUNT, stale_drops);
    expect_register(ADDR_RESULT_DROP_COUNT, result_drops);
    expect_register(ADDR_IGNORED_COUNT, ignored_expected);
  endtask

  task automatic clear_counters();
    reg_write_word(ADDR_MATCH_COUNT, 32'h1);
    reg_write_word(ADDR_MISCOMPARE_COUNT, 32'hFFFF_FFFF);
    reg_write_word(ADDR_UNMATCHED_COUNT, 32'h0);
    reg_write_word(ADDR_STALE_COUNT, 32'h8000_0000);
    reg_write_word(ADDR_STALE_DROP_COUNT, 32'h1234_5678);
    reg_write_word(ADDR_RESULT_DROP_COUNT, 32'h2);
    reg_write_word(ADDR_IGNORED_COUNT, 32'h3);
    reset_tallies();
  endtask

  task automatic read_status(output logic [31:0] status);
    reg_read(ADDR_STATUS, status);
  endtask

  task automatic expect_occupancy(input int queue, input int window);
    logic [31:0] status;
    read_status(status);
    if (int'(status[15:8]) != queue || int'(status[22:16]) != window)
      fail($sformatf("STATUS shows %0d records queued and %0d in the window, expected %0d and %0d",
                     status[15:8], status[22:16], queue, window));
  endtask

  task automatic read_log_entry(input int index, output logic [63:0] entry);
    logic [31:0] low;
    logic [31:0] high;
    reg_write_word(ADDR_LOG_INDEX, index);
    reg_read(ADDR_LOG_DATA_LO, low);
    reg_read(ADDR_LOG_DATA_HI, high);
    entry = {high, low};
  endtask

  // a logged event against what the result port showed, or against what the bench expected of a dropped one
  function automatic void check_log_entry(input int index, input logic [63:0] entry, input int number);
    number = number & 8191;
    if (!shadow_known[number]) begin
      fail($sformatf("bench fault: log entry %0d maps to sequence %0d, which the bench never saw", index, number));
      return;
    end
    if (shadow_seen[number]) begin
      if (entry !== shadow_word[number])
        fail($sformatf("log entry %0d is %016h, the result port showed %016h", index, entry, shadow_word[number]));
    end
    else if (entry[63:62] !== shadow_word[number][63:62] || entry[37:0] !== shadow_word[number][37:0]) begin
      fail($sformatf("log entry %0d is %016h, expected the dropped event %016h apart from its times and slot",
                     index, entry, shadow_word[number]));
    end
  endfunction

  task automatic run_bist(output int cycles, output logic [31:0] status);
    int polls;
    reg_write_word(ADDR_BIST_CTRL, 32'h1);
    polls = 0;
    do begin
      reg_read(ADDR_BIST_STATUS, status);
      polls++;
    end while (status[0] && polls < 400);
    if (status[0])
      fail("BIST still busy after 400 status reads");
    reg_read(ADDR_BIST_CYCLES, status);
    cycles = int'(status[15:0]);
    reg_read(ADDR_BIST_STATUS, status);
  endtask

  task automatic core_reset_pulse(input real width);
    rst_core_n = 1'b0;
    #(width);
    rst_core_n = 1'b1;
  endtask

  // everything the bench knows of the core is void after a core reset
  function automatic void forget_core();
    clear_traffic();
    reset_tallies();
    expected_sequence = 0;
    holding = 1'b0;
    matcher_state = MATCHER_OFF;
    cfg_timeout = 0;
    cfg_prescale = 0;
    tick_restart(0);
    for (int index = 0; index < 8192; index++)
      shadow_known[index] = 1'b0;
  endfunction

  task automatic traffic(input int records, input int round_trip, input int block);
    dev_round_trip = round_trip;
    dev_block = block;
    gen_limit = record_count + records;
    gen_enable = 1'b1;
    dev_enable = 1'b1;
  endtask

  task automatic wait_issued(input int count, input int limit);
    int waited;
    waited = 0;
    while (issued_count < count && waited < limit) begin
      @(posedge clk_core);
      waited++;
    end
    if (issued_count < count)
      fail($sformatf("only %0d of %0d records were taken in %0d cycles", issued_count, count, limit));
  endtask

  // sustained rate with responses reordered across the whole window

  task automatic test_workload();
    int          length;
    logic [31:0] status;
    logic [31:0] peak;
    phase = "workload";
    if (!$value$plusargs("cycles=%d", length))
      length = 20000;
    configure(100, 3, 1'b0);
    latency_exact = 1'b1;
    stretch_armed = 1'b1;
    stretch_length = length;
    dev_reverse_permille = 250;
    traffic(RECORDS - 1, 150, WINDOW_DEPTH);

    // halfway, the queue holds records and the window its full searchable depth
    while (stretch_start < 0 || edge_count < stretch_start + stretch_length / 2)
      @(posedge clk_core);
    read_status(status);
    if (status[15:8] == 0 || int'(status[22:16]) < WINDOW_DEPTH || int'(status[22:16]) > SLOTS)
      fail($sformatf("STATUS shows %0d records queued and %0d in the window at the sustained rate",
                     status[15:8], status[22:16]));

    // with a round trip of 150 cycles every slot fills before the first response
    reg_read(ADDR_WINDOW_PEAK, peak);
    check_value("WINDOW_PEAK halfway", peak, SLOTS);
    while (edge_count < stretch_start + stretch_length + 2)
      @(posedge clk_core);
    gen_limit = record_count;
    drain(2000);
    for (int index = 0; index < issued_count; index++)
      if (record_issue_edge[index] >= stretch_start && record_issue_edge[index] < stretch_start + stretch_length)
        accepted_in_stretch++;
    if (accepted_in_stretch != length)
      fail($sformatf("%0d records taken in a stretch of %0d cycles", accepted_in_stretch, length));
    if (matched_in_stretch != length)
      fail($sformatf("%0d responses matched in a stretch of %0d cycles", matched_in_stretch, length));
    if (built_kind[KIND_MATCH] != responses_sent || built_kind[KIND_MATCH] == 0)
      fail($sformatf("%0d matches for %0d responses", built_kind[KIND_MATCH], responses_sent));
    check_counters();
    $display("FIGURE steady_start_ns %0.3f", stretch_start_time);
    $display("FIGURE steady_end_ns %0.3f", stretch_end_time);
    $display("FIGURE accepted_per_cycle %0.4f", real'(accepted_in_stretch) / real'(length));
    $display("FIGURE matched_per_cycle %0.4f", real'(matched_in_stretch) / real'(length));
    $display("FIGURE latency_max_cycles %0d", latency_max);
    if (reorder_max != WINDOW_DEPTH - 1)
      fail($sformatf("responses were reordered by up to %0d places, not %0d", reorder_max, WINDOW_DEPTH - 1));
    $display("workload: %0d records, %0d responses, %0d matched, largest reorder %0d places", issued_count,
             responses_sent, built_kind[KIND_MATCH], reorder_max);
    $display("workload: %0d records queued and %0d in the window halfway", status[15:8], status[22:16]);
  endtask

  // records and responses in random bursts at a share of the sustained rate

  task automatic test_load(input int gap_mean, input real target, input real tolerance);
    int          length;
    int          round_trip;
    int          outstanding;
    int          outstanding_least;
    int          outstanding_most;
    real         accepted_rate;
    real         matched_rate;
    logic [31:0] peak;
    phase = test_name;
    length = 8000;
    configure(100, 15, 1'b0);
    latency_exact = 1'b1;
    stretch_armed = 1'b1;
    stretch_length = length;
    dev_reverse_permille = 250;
    load_gap_mean = gap_mean;
    load_burst_left = 1 + random_below(2 * LOAD_BURST - 1);
    load_gap_left = 0;
    load_enable = 1'b1;

    // a round trip of about 100 records keeps the window full and records waiting in the queue
    round_trip = 100 * (LOAD_BURST + gap_mean) / LOAD_BURST;
    traffic(RECORDS - 1, round_trip, WINDOW_DEPTH);

    // steady window from the first response
    while (stretch_start < 0 || edge_count <= stretch_start)
      @(posedge clk_core);
    $display("FIGURE steady_start_ns %0.3f", stretch_start_time);
    outstanding_least = RECORDS;
    outstanding_most = 0;
    while (edge_count <= stretch_start + stretch_length) begin
      outstanding = issued_count - slot_next;
      if (outstanding < outstanding_least)
        outstanding_least = outstanding;
      if (outstanding > outstanding_most)
        outstanding_most = outstanding;
      @(posedge clk_core);
    end
    $display("FIGURE steady_end_ns %0.3f", stretch_end_time);
    reg_read(ADDR_WINDOW_PEAK, peak);
    check_value("WINDOW_PEAK", peak, SLOTS);
    gen_limit = record_count;
    drain(3000);

    // rates over the window
    for (int index = 0; index < issued_count; index++)
      if (record_issue_edge[index] >= stretch_start && record_issue_edge[index] < stretch_start + stretch_length)
        accepted_in_stretch++;
    accepted_rate = real'(accepted_in_stretch) / real'(length);
    matched_rate = real'(matched_in_stretch) / real'(length);
    $display("FIGURE load_accepted_per_cycle %0.4f", accepted_rate);
    $display("FIGURE load_matched_per_cycle %0.4f", matched_rate);
    if (accepted_rate < target - tolerance || accepted_rate > target + tolerance)
      fail($sformatf("%0.4f records taken a cycle, expected %0.2f within %0.2f", accepted_rate, target, tolerance));
    if (matched_rate < target - tolerance || matched_rate > target + tolerance)
      fail($sformatf("%0.4f responses matched a cycle, expected %0.2f within %0.2f", matched_rate, target, tolerance));

    if (built_kind[KIND_MATCH] != responses_sent || built_kind[KIND_MATCH] == 0)
      fail($sformatf("%0d matches for %0d responses", built_kind[KIND_MATCH], responses_sent));
    check_counters();
    if (reorder_max != WINDOW_DEPTH - 1)
      fail($sformatf("responses were reordered by up to %0d places, not %0d", reorder_max, WINDOW_DEPTH - 1));
    if (outstanding_most < SLOTS)
      fail($sformatf("at most %0d records were outstanding, fewer than the %0d slots", outstanding_most, SLOTS));
    $display("%s: %0d records, %0d responses, %0d matched, largest reorder %0d places, latency up to %0d cycles",
             test_name, issued_count, responses_sent, built_kind[KIND_MATCH], reorder_max, latency_max);
    $display("%s: round trip %0d cycles, %0d to %0d records outstanding in the window of %0d cycles", test_name,
             round_trip, outstanding_least, outstanding_most, length);
  endtask

  // clocks running with no traffic and no register access

  task automatic test_idle();
    int length;
    int ready_cycles;
    int valid_cycles;
    int ack_cycles;
    phase = "idle";
    length = 5000;
    ready_cycles = 0;
    valid_cycles = 0;
    ack_cycles = 0;
    @(posedge clk_core);
    $display("FIGURE steady_start_ns %0.3f", $realtime);
    repeat (length) begin
      @(negedge clk_core);
      if (exp_ready !== 1'b0)
        ready_cycles++;
      if (res_valid !== 1'b0)
        valid_cycles++;
      if (reg_ack !== 1'b0)
        ack_cycles++;
    end
    @(posedge clk_core);
    $display("FIGURE steady_end_ns %0.3f", $realtime);
    if (ready_cycles > 0)
      fail($sformatf("exp_ready was not low in %0d cycles with the matcher disabled", ready_cycles));
    if (valid_cycles > 0)
      fail($sformatf("res_valid was not low in %0d cycles without responses", valid_cycles));
    if (ack_cycles > 0)
      fail($sformatf("reg_ack was not low in %0d core cycles without a request", ack_cycles));
    $display("idle: %0d core cycles without traffic or register access", length);
  endtask

  // one response a cycle with lost, corrupted and altered responses

  task automatic test_lossy();
    int records;
    phase = "lossy";
    records = 6000;
    configure(100, 1, 1'b0);
    latency_exact = 1'b1;
    dev_loss_period = 80;
    next_loss = 40;
    dev_altered_permille = 10;
    dev_idle_after_corrupt = 1'b1;
    dev_reverse_permille = 200;
    traffic(records, 100, 16);
    wait_issued(records, records + 400);
    if (last_issue_edge - first_issue_edge + 1 != records)
      fail($sformatf("%0d records took %0d cycles to be taken", records, last_issue_edge - first_issue_edge + 1));
    drain(1200);
    check_counters();
    $display("lossy: %0d records, %0d stale events, %0d unmatched, %0d miscompares, %0d responses",
             records, built_kind[KIND_STALE], built_kind[KIND_UNMATCHED], built_kind[KIND_MISCOMPARE], responses_sent);
    if (built_kind[KIND_STALE] == 0 || built_kind[KIND_MISCOMPARE] == 0)
      fail("the run lost or altered no response");
  endtask

  // a record lost while the pending queue is full

  task automatic test_queue_full();
    int low_run;
    int waited;
    phase = "queue_full";
    configure(100, 7, 1'b0);
    latency_exact = 1'b1;
    fate_plan[SLOTS + QUEUE_DEPTH - 1] = DROPPED;
    fate_plan[430] = DROPPED;
    gen_limit = 560;
    gen_enable = 1'b1;
    low_run = 0;
    waited = 0;
    while (low_run < 60 && waited < 1000) begin
      @(posedge clk_core);
      waited++;
      low_run = (exp_ready === 1'b0) ? low_run + 1 : 0;
    end
    if (issued_count != SLOTS + QUEUE_DEPTH)
      fail($sformatf("%0d records taken before exp_ready stayed low, expected %0d", issued_count, SLOTS + QUEUE_DEPTH));
    expect_occupancy(QUEUE_DEPTH, SLOTS);
    dev_round_trip = 150;
    dev_block = 8;
    dev_enable = 1'b1;
    wait_issued(560, 2000);
    drain(2500);
    expect_occupancy(0, 0);
    check_counters();
    if (stale_records.size() != 2)
      fail($sformatf("%0d stale events, expected 2", stale_records.size()));
    if (stale_records.size() == 2)
      $display("queue_full: %0d records, stale events for records %0d and %0d", issued_count, stale_records[0],
               stale_records[1]);
  endtask

  // result FIFO overflow with drops, sequence gaps and the log of dropped events

  // responses pause until the FIFO has drained, then resume one a cycle, and the result port stalls
  task automatic quiet_then_stall(input int lead, input int cycles);
    dev_enable = 1'b0;
    ready_mode = READY_HIGH;
    wait_cycles(30);
    dev_enable = 1'b1;
    wait_cycles(lead);
    in_stall = 1'b1;
    stall_run = 0;
    ready_mode = READY_LOW;
    wait_cycles(cycles);
    ready_mode = READY_HIGH;
    stall_measuring = (stall_run > 0);
    in_stall = 1'b0;
    wait_cycles(40);
    if (stall_measuring) begin
      stall_measuring = 1'b0;
      stall_runs.push_back(stall_run);
    end
  endtask

  task automatic test_backpressure();
    int          records;
    logic [31:0] pointer;
    logic [31:0] status;
    logic [63:0] entry;
    int          total;
    int          checked_dropped;
    int          number;
    phase = "backpressure";
    records = 2400;
    configure(0, 0, 1'b1);
    sequence_gaps_allowed = 1'b1;
    latency_exact = 1'b0;
    dev_altered_permille = 30;
    dev_foreign_permille = 20;
    traffic(records, 80, 16);
    wait_cycles(200);

    // sustained overload
    ready_mode = READY_RANDOM;
    ready_percent = 60;
    wait_cycles(600);
    ready_mode = READY_HIGH;
    wait_cycles(100);

    // after a long stall the output register and the FIFO hold nine events
    quiet_then_stall(0, 120);

    // light overload, a short stall that the FIFO absorbs, and another long one
    ready_mode = READY_RANDOM;
    ready_percent = 92;
    wait_cycles(500);
    ready_mode = READY_HIGH;
    quiet_then_stall(16, 6);

    // the last long stall falls in the tail, so the log still holds its dropped events
    wait_issued(records, 4000);
    quiet_then_stall(0, 120);
    drain(2000);
    gen_enable = 1'b0;
    dev_enable = 1'b0;
    check_counters();
    if (stall_runs.size() != 3)
      fail($sformatf("bench fault: %0d stall runs measured", stall_runs.size()));
    else begin
      if (stall_runs[0] != RESULT_DEPTH || stall_runs[2] != RESULT_DEPTH)
        fail($sformatf("after a long stall %0d and %0d events followed in sequence, expected %0d",
                       stall_runs[0], stall_runs[2], RESULT_DEPTH));
      if (stall_runs[1] < 30)
        fail($sformatf("a stall of 6 cycles into an empty FIFO lost an event %0d events after it", stall_runs[1]));
    end
    if (result_drops == 0)
      fail("no event was dropped");

    // the log keeps dropped events too
    set_control(1'b1, 1'b0);
    total = built_kind[0] + built_kind[1] + built_kind[2] + built_kind[3];
    reg_read(ADDR_LOG_POINTER, pointer);
    check_value("LOG_POINTER", pointer, total % 256);
    read_status(status);
    check_value("STATUS.LOG_WRAPPED", status[3], total >= 256);
    checked_dropped = 0;
    for (int back = 1; back <= 256 && checked_dropped < 12; back++) begin
      number = (total - back) & 8191;
      if (!shadow_seen[number] || back <= 6) begin
        read_log_entry((total - back) % 256, entry);
        check_log_entry((total - back) % 256, entry, number);
        if (!shadow_seen[number])
          checked_dropped++;
      end
    end
    if (checked_dropped == 0)
      fail("no dropped event was found in the log");
    $display("backpressure: %0d events built, %0d dropped, %0d dropped events read back from the log",
             total, result_drops, checked_dropped);
  endtask

  // registers

  task automatic check_reset_values(input longint release_edge);
    logic [31:0] value;
    longint      raise;
    reg_read(ADDR_TICK, value);
    raise = access_raise_edge;
    if (longint'(value) > access_ack_edge - release_edge || longint'(value) + 8 < raise - release_edge)
      fail($sformatf("TICK reads %0d between %0d and %0d cycles after reset", value, raise - release_edge,
                     access_ack_edge - release_edge));
    expect_register(ADDR_CTRL, 0);
    expect_register(ADDR_STATUS, 0);
    expect_register(ADDR_TIMEOUT, 0);
    expect_register(ADDR_PRESCALE, 0);
    expect_register(ADDR_LOG_POINTER, 0);
    expect_register(ADDR_LOG_INDEX, 0);
    expect_register(ADDR_MATCH_COUNT, 0);
    expect_register(ADDR_MISCOMPARE_COUNT, 0);
    expect_register(ADDR_UNMATCHED_COUNT, 0);
    expect_register(ADDR_STALE_COUNT, 0);
    expect_register(ADDR_STALE_DROP_COUNT, 0);
    expect_register(ADDR_RESULT_DROP_COUNT, 0);
    expect_register(ADDR_IGNORED_COUNT, 0);
    expect_register(ADDR_WINDOW_PEAK, 0);
    expect_register(ADDR_BIST_CTRL, 0);
    expect_register(ADDR_BIST_STATUS, 0);
    expect_register(ADDR_BIST_CYCLES, 0);
    expect_register(12'h024, 0);
    expect_register(12'h03C, 0);
    expect_register(12'h060, 0);
    expect_register(12'h07C, 0);
    expect_register(12'h08C, 0);
    expect_register(12'h100, 0);
    expect_register(12'hFFC, 0);
  endtask

  task automatic check_access();
    logic [31:0] first;
    logic [31:0] second;

    // field widths
    reg_write_word(ADDR_CTRL, 32'hFFFF_FFFC);
    expect_register(ADDR_CTRL, 0);
    reg_write_word(ADDR_CTRL, 32'h2);
    expect_register(ADDR_CTRL, 32'h2);
    reg_write_word(ADDR_CTRL, 32'h0);
    reg_write_word(ADDR_TIMEOUT, 32'hFFFF_FFFF);
    expect_register(ADDR_TIMEOUT, 32'h7F);
    reg_write_word(ADDR_TIMEOUT, 32'h2A);
    expect_register(ADDR_TIMEOUT, 32'h2A);
    reg_write_word(ADDR_PRESCALE, 32'hFFFF_FFFF);
    expect_register(ADDR_PRESCALE, 32'hFFFF);
    reg_write_word(ADDR_PRESCALE, 32'h1234);
    expect_register(ADDR_PRESCALE, 32'h1234);
    reg_write_word(ADDR_LOG_INDEX, 32'hFFFF_FFFF);
    expect_register(ADDR_LOG_INDEX, 32'hFF);
    reg_write_word(ADDR_LOG_INDEX, 32'h5A);
    expect_register(ADDR_LOG_INDEX, 32'h5A);

    // address bits 1:0 are ignored
    reg_write_word(ADDR_TIMEOUT | 12'h3, 32'h33);
    expect_register(ADDR_TIMEOUT, 32'h33);
    expect_register(ADDR_TIMEOUT | 12'h1, 32'h33);

    // read-only registers and unlisted addresses ignore writes
    reg_write_word(ADDR_PRESCALE, 32'hFFFF);
    reg_read(ADDR_TICK, first);
    reg_write_word(ADDR_TICK, ~first);
    reg_read(ADDR_TICK, second);
    if (((second - first) & 32'h1FF) > 1)
      fail($sformatf("TICK moved from %0d to %0d at a prescaler of 65536 after a write", first, second));
    reg_write_word(ADDR_LOG_POINTER, 32'hFF);
    reg_write_word(ADDR_BIST_STATUS, 32'hFFFF_FFFF);
    reg_write_word(ADDR_BIST_CYCLES, 32'hFFFF);
    reg_write_word(ADDR_BIST_CTRL, 32'h0);
    reg_write_word(ADDR_STATUS, 32'hFFFF_FFFF);
    reg_write_word(12'h024, 32'hFFFF_FFFF);
    reg_write_word(12'h060, 32'hFFFF_FFFF);
    reg_write_word(12'h08C, 32'hFFFF_FFFF);
    reg_write_word(12'hFFC, 32'hFFFF_FFFF);
    expect_register(ADDR_LOG_POINTER, 0);
    expect_register(ADDR_BIST_STATUS, 0);
    expect_register(ADDR_BIST_CYCLES, 0);
    expect_register(ADDR_BIST_CTRL, 0);
    expect_register(ADDR_STATUS, 0);
    expect_register(12'h024, 0);
    expect_register(12'h060, 0);
    expect_register(12'h08C, 0);
    expect_register(12'hFFC, 0);
    expect_register(ADDR_CTRL, 0);
    expect_register(ADDR_TIMEOUT, 32'h33);
    expect_register(ADDR_PRESCALE, 32'hFFFF);
    expect_register(ADDR_LOG_INDEX, 32'h5A);
    reg_write_word(ADDR_TIMEOUT, 0);
    reg_write_word(ADDR_LOG_INDEX, 0);
  endtask

  // the fields are sampled at the edge that takes the request, so later changes must have no effect. the
  // port stays idle for a while first, so that the take is the first edge after the raise.
  task automatic changed_fields(input bit write, input logic [11:0] address, input logic [31:0] data);
    repeat (8) @(posedge clk_reg);
    for (int cycle = 0; cycle < 40; cycle++)
      command_changes.push_back('{write, address, data ^ 32'(cycle)});
  endtask

  task automatic check_field_sampling(input real period);
    logic [31:0] value;
    phase = $sformatf("registers: field sampling, clk_core at %0.3f ns", period);
    core_period = period;
    wait_cycles(2);
    reg_write_word(ADDR_TIMEOUT, 32'h21);
    reg_write_word(ADDR_PRESCALE, 32'h0);

    // new write data in every cycle after the take
    changed_fields(1'b1, ADDR_PRESCALE, ~32'h2D4B);
    reg_write_word(ADDR_PRESCALE, 32'h2D4B);
    expect_register(ADDR_PRESCALE, 32'h2D4B);

    // a write that turns into a read of another register
    changed_fields(1'b0, ADDR_TIMEOUT, 32'h0);
    reg_write_word(ADDR_PRESCALE, 32'h0C1E);
    expect_register(ADDR_PRESCALE, 32'h0C1E);
    expect_register(ADDR_TIMEOUT, 32'h21);

    // a read that turns into a write of another register
    changed_fields(1'b1, ADDR_PRESCALE, 32'h7777);
    reg_read(ADDR_TIMEOUT, value);
    check_value("TIMEOUT read whose fields changed after it was taken", value, 32'h21);
    expect_register(ADDR_PRESCALE, 32'h0C1E);

    // a write whose address moves to another writable register
    changed_fields(1'b1, ADDR_TIMEOUT, 32'h7F);
    reg_write_word(ADDR_LOG_INDEX, 32'hA6);
    expect_register(ADDR_LOG_INDEX, 32'hA6);
    expect_register(ADDR_TIMEOUT, 32'h21);
    reg_write_word(ADDR_TIMEOUT, 0);
    reg_write_word(ADDR_LOG_INDEX, 0);
    core_period = period_ns;
    wait_cycles(2);
  endtask

  // two TICK reads against the cycles between them
  task automatic check_tick_rate(input int prescale);
    logic [31:0] first;
    logic [31:0] second;
    longint      first_raise;
    longint      first_ack;
    longint      low;
    longint      high;
    int          moved;
    reg_write_word(ADDR_PRESCALE, prescale);
    wait_cycles(24);
    reg_read(ADDR_TICK, first);
    first_raise = access_raise_edge;
    first_ack = access_ack_edge;
    wait_cycles(200);
    reg_read(ADDR_TICK, second);
    low = (access_raise_edge - first_ack) / (prescale + 1) - 1;
    high = (access_ack_edge - first_raise) / (prescale + 1) + 1;
    moved = int'((second - first) & 32'h1FF);
    if (moved < low || moved > high)
      fail($sformatf("TICK moved by %0d at PRESCALE %0d, expected %0d to %0d", moved, prescale, low, high));
    if (first[31:9] != 0 || second[31:9] != 0)
      fail("TICK has bits set above bit 8");
  endtask

  // a counter cleared amid one event a cycle keeps every event from the clear on. the cycle of the write
  // is not visible at the ports, so it is bounded by the edges of the access itself.
  task automatic clear_during_stream(input logic [11:0] address);
    longint      raise;
    longint      acknowledge;
    int          most;
    int          least;
    logic [31:0] value;
    foreign_pending = foreign_pending + 300;
    wait_cycles(120);
    reg_write_word(address, 32'h0);
    raise = access_raise_edge;
    acknowledge = access_ack_edge;
    drain(600);
    reg_read(address, value);
    // each response event is built six edges after its response is taken
    most = 0;
    least = 0;
    for (longint edge_index = acknowledge - 400; edge_index < acknowledge + 400; edge_index++) begin
      if (response_edges[edge_index % EDGE_MAP]) begin
        if (edge_index + LATENCY - 1 >= raise + 2)
          most++;
        if (edge_index + LATENCY - 1 >= acknowledge)
          least++;
      end
    end
    if (int'(value) < least || int'(value) > most)
      fail($sformatf("%s reads %0d after a clear amid one event a cycle, expected %0d to %0d",
                     register_names[address[11:2]], value, least, most));
    $display("registers: %s reads %0d after a clear amid one event a cycle, bounds %0d to %0d",
             register_names[address[11:2]], value, least, most);
  endtask

  task automatic check_counters_and_clears();
    phase = "registers: counters";
    configure(0, 0, 1'b0);
    latency_exact = 1'b1;
    dev_altered_permille = 60;
    dev_foreign_permille = 50;
    traffic(300, 40, 12);
    wait_issued(300, 1000);
    drain(1000);
    check_counters();
    if (built_kind[KIND_MISCOMPARE] == 0 || built_kind[KIND_UNMATCHED] == 0)
      fail("bench fault: no miscompare or unmatched event in the counter traffic");
    clear_counters();
    check_counters();

    // beside a full response stream four stale retirements are kept, and the rest are dropped and counted
    phase = "registers: stale drops";
    dev_altered_permille = 0;
    dev_foreign_permille = 0;
    dev_enable = 1'b0;
    reg_write_word(ADDR_TIMEOUT, 3);
    cfg_timeout = 3;
    stale_drops_allowed = 1'b1;
    foreign_pending = foreign_pending + 220;
    wait_cycles(20);
    gen_limit = record_count + 12;
    gen_enable = 1'b1;
    wait_issued(gen_limit, 200);
    mark_unanswered_lost(-1);
    drain(800);
    check_counters(lost_open);
    if (stale_records.size() != STALE_DEPTH || lost_open != 12 - STALE_DEPTH)
      fail($sformatf("%0d stale events and %0d dropped of 12 stale retirements beside a full stream, expected %0d and %0d",
                     stale_records.size(), lost_open, STALE_DEPTH, 12 - STALE_DEPTH));
    foreach (stale_records[position])
      if (stale_records[position] != issued_count - 12 + position)
        fail($sformatf("stale event %0d is for record %0d, expected the oldest records first", position,
                       stale_records[position]));
    stale_drops_allowed = 1'b0;
    clear_traffic();
    reg_write_word(ADDR_TIMEOUT, 0);
    cfg_timeout = 0;
    clear_counters();

    // result drops at a stalled result port
    phase = "registers: result drops";
    sequence_gaps_allowed = 1'b1;
    latency_exact = 1'b0;
    ready_mode = READY_LOW;
    foreign_pending = foreign_pending + 30;
    wait_cycles(60);
    ready_mode = READY_HIGH;

    // later events show the gap in the sequence
    wait_cycles(20);
    foreign_pending = foreign_pending + 3;
    drain(200);
    check_counters();
    check_value("RESULT_DROP_COUNT tally", result_drops, 30 - RESULT_DEPTH);
    sequence_gaps_allowed = 1'b0;
    latency_exact = 1'b1;

    // ignored responses
    phase = "registers: ignored";
    set_control(1'b0, 1'b0);
    foreign_pending = foreign_pending + 25;
    wait_cycles(60);
    check_value("ignored responses sent", ignored_expected, 25);
    check_counters();
    clear_counters();

    // clears that meet events
    phase = "registers: clear amid events";
    set_control(1'b1, 1'b0);
    clear_during_stream(ADDR_UNMATCHED_COUNT);
    reg_write_word(ADDR_MATCH_COUNT, 0);
    clear_counters();
  endtask

  task automatic check_timeout_zero();
    phase = "registers: TIMEOUT 0";
    configure(0, 0, 1'b0);
    gen_limit = 5;
    gen_enable = 1'b1;
    wait_issued(5, 100);
    gen_enable = 1'b0;
    wait_cycles(1200);
    expect_occupancy(0, 5);
    expect_register(ADDR_STALE_COUNT, 0);

    // with a timeout again, each record goes stale within one wrap of the tick of the write
    cfg_timeout = 10;
    mark_unanswered_lost(edge_count + 100 + 512 + 11 + STALE_BOUND);
    reg_write_word(ADDR_TIMEOUT, 10);
    drain(1000);
    expect_occupancy(0, 0);
    check_counters();
    clear_traffic();
    reg_write_word(ADDR_TIMEOUT, 0);
    cfg_timeout = 0;
    clear_counters();
  endtask

  // records that get no response stay in the window, so the number issued sets its occupancy
  task automatic fill_window(input int records);
    gen_limit = record_count + records;
    gen_enable = 1'b1;
    wait_issued(gen_limit, records + 100);
    wait_cycles(20);
  endtask

  task automatic answer_records(input int first, input int count);
    manual_t response;
    for (int index = first; index < first + count; index++) begin
      response.data = record_data[index];
      response.kind = 2'(KIND_MATCH);
      response.signature = record_sig[index];
      response.flags = 9'h0;
      response.record = index;
      manual_queue.push_back(response);
    end
    drain(300);
  endtask

  // peaks of 21, 42 and 64 (in check_enable_clear) set every bit, and 0 clears them all
  task automatic check_window_peak();
    logic [31:0] value;
    int          base;
    phase = "registers: window peak";
    reg_read(ADDR_WINDOW_PEAK, value);
    if (value == 0 || value > SLOTS)
      fail($sformatf("WINDOW_PEAK reads %0d after the traffic of the counter tests", value));
    configure(0, 0, 1'b0);
    reg_write_word(ADDR_WINDOW_PEAK, 32'hFFFF_FFFF);
    expect_register(ADDR_WINDOW_PEAK, 0);

    // follows a rise and holds over a fall
    base = record_count;
    fill_window(21);
    expect_occupancy(0, 21);
    expect_register(ADDR_WINDOW_PEAK, 21);
    answer_records(base, 16);
    expect_occupancy(0, 5);
    expect_register(ADDR_WINDOW_PEAK, 21);
    expect_register(ADDR_WINDOW_PEAK, 21);

    // writes elsewhere leave it
    reg_write_word(ADDR_IGNORED_COUNT, 32'h0);
    reg_write_word(12'h060, 32'hFFFF_FFFF);
    reg_write_word(ADDR_TIMEOUT, 32'h0);
    expect_register(ADDR_WINDOW_PEAK, 21);

    // a write restarts it from the occupancy
    reg_write_word(ADDR_WINDOW_PEAK, 32'h0);
    expect_register(ADDR_WINDOW_PEAK, 5);

    // a write while the window fills loses none of the rise
    gen_limit = record_count + 37;
    gen_enable = 1'b1;
    wait_cycles(10);
    reg_write_word(ADDR_WINDOW_PEAK, 32'h0);
    wait_issued(gen_limit, 200);
    wait_cycles(20);
    expect_occupancy(0, 42);
    expect_register(ADDR_WINDOW_PEAK, 42);

    answer_records(base + 16, 42);
    expect_occupancy(0, 0);
    expect_register(ADDR_WINDOW_PEAK, 42);
    reg_write_word(ADDR_WINDOW_PEAK, 32'h0);
    expect_register(ADDR_WINDOW_PEAK, 0);
    check_counters();
    clear_traffic();
    clear_counters();
  endtask

  task automatic check_enable_clear();
    logic [31:0] status;
    manual_t     response;
    manual_t     late [$];
    phase = "registers: enable clear";
    configure(0, 0, 1'b0);
    gen_limit = 100;
    gen_enable = 1'b1;
    wait_issued(100, 300);
    wait_cycles(20);
    read_status(status);
    check_value("STATUS.ENABLED", status[0], 1);
    check_value("STATUS.BIST_ACTIVE", status[1], 0);
    check_value("STATUS queue count", status[15:8], 100 - SLOTS);
    check_value("STATUS window count", status[22:16], SLOTS);
    check_value("STATUS unlisted bits", {status[31:23], status[7:4]}, 0);
    expect_register(ADDR_WINDOW_PEAK, SLOTS);

    // the discarded records, answered after the matcher restarts, are unmatched
    for (int index = 0; index < 4; index++) begin
      response.data = record_data[index * 20];
      response.kind = 2'(KIND_UNMATCHED);
      response.signature = record_sig[index * 20];
      response.flags = 9'h0;
      response.record = -1;
      late.push_back(response);
    end
    gen_enable = 1'b0;
    set_control(1'b0, 1'b0);
    read_status(status);
    check_value("STATUS after disable", status, 0);
    expect_register(ADDR_WINDOW_PEAK, SLOTS);
    wait_cycles(300);
    clear_traffic();
    set_control(1'b1, 1'b0);
    manual_queue = late;
    drain(200);
    check_counters();
    clear_counters();
    expect_register(ADDR_WINDOW_PEAK, SLOTS);
    reg_write_word(ADDR_WINDOW_PEAK, 32'h0);
    expect_register(ADDR_WINDOW_PEAK, 0);
  endtask

  // responses taken before the disable is performed are reported and later ones are counted as ignored.
  // the cycle of the disable is not visible, so a response sent while the write is in flight may go either
  // way, but the reported ones must come first and none may be lost or reported twice.
  task automatic disable_amid_traffic();
    int in_doubt;
    phase = "registers: disable amid traffic";
    configure(0, 0, 1'b0);
    latency_exact = 1'b1;
    traffic(600, 30, 8);
    wait_issued(issued_count + 200, 600);
    responses_while_changing = 1'b1;
    matcher_state = MATCHER_CHANGING;
    reg_write_word(ADDR_CTRL, 32'h0);
    wait_cycles(4);
    matcher_state = MATCHER_OFF;
    responses_while_changing = 1'b0;
    gen_enable = 1'b0;
    wait_cycles(40);
    dev_enable = 1'b0;
    wait_cycles(40);
    in_doubt = 0;
    while (expected_queue.size() > 0 && expected_queue[0].optional) begin
      void'(expected_queue.pop_front());
      in_doubt++;
    end
    if (expected_queue.size() > 0)
      fail($sformatf("%0d responses taken before the disable have no event", expected_queue.size()));
    ignored_expected = ignored_expected + in_doubt;
    check_counters();
    $display("registers: disable amid traffic, %0d matches and %0d responses ignored, %0d of them during the write",
             built_kind[KIND_MATCH], ignored_expected, in_doubt);
    expect_occupancy(0, 0);
    clear_traffic();
    clear_counters();
  endtask

  task automatic check_log();
    logic [31:0] value;
    logic [31:0] pointer;
    logic [31:0] status;
    logic [63:0] entry;
    longint      raise;
    longint      acknowledge;
    int          logged;
    int          stream_start;
    int          last_logged;
    int          restart;
    int          total;
    int          order_sequence [$];
    int          cycles;

    phase = "registers: log";
    configure(0, 0, 1'b1);
    stream_start = expected_sequence;
    traffic(40, 30, 8);
    wait_issued(40, 200);
    drain(300);

    // refused while logging runs
    reg_read(ADDR_LOG_DATA_LO, value);
    check_value("LOG_DATA_LO read while logging", value, 0);
    read_status(status);
    check_value("STATUS.LOG_ERROR after a refused read", status[2], 1);
    reg_write_word(ADDR_STATUS, 32'h4);
    read_status(status);
    check_value("STATUS.LOG_ERROR after its clear", status[2], 0);

    // read back while stopped
    set_control(1'b1, 1'b0);
    expect_register(ADDR_LOG_POINTER, 40);
    read_status(status);
    check_value("STATUS.LOG_WRAPPED", status[3], 0);
    for (int index = 0; index < 40; index++) begin
      read_log_entry(index, entry);
      check_log_entry(index, entry, stream_start + index);
      order_sequence.push_back(stream_start + index);
    end

    // LOG_DATA_HI follows the last performed LOG_DATA_LO read, not a refused one
    read_log_entry(7, entry);
    set_control(1'b1, 1'b1);
    reg_read(ADDR_LOG_DATA_LO, value);
    check_value("LOG_DATA_LO read while logging", value, 0);
    set_control(1'b1, 1'b0);
    expect_register(ADDR_LOG_DATA_HI, shadow_word[(stream_start + 7) & 8191][63:32]);
    reg_write_word(ADDR_STATUS, 32'h4);

    // logging stopped while events flow
    set_control(1'b1, 1'b1);
    stream_start = expected_sequence;
    traffic(300, 30, 8);
    wait_issued(issued_count + 150, 600);
    reg_write_word(ADDR_CTRL, 32'h1);
    raise = access_raise_edge;
    acknowledge = access_ack_edge;
    drain(600);
    reg_read(ADDR_LOG_POINTER, pointer);
    logged = int'(pointer) - 40;
    if (logged <= 0 || logged >= 300) begin
      fail($sformatf("LOG_POINTER is %0d after logging was stopped amid 300 events", pointer));
    end
    else begin
      last_logged = (stream_start + logged - 1) & 8191;
      if (shadow_edge[last_logged] - 1 > acknowledge)
        fail($sformatf("event %0d was logged though built at edge %0d, after the write of CTRL at %0d",
                       last_logged, shadow_edge[last_logged] - 1, acknowledge));
      if (shadow_edge[(last_logged + 1) & 8191] - 1 < raise)
        fail($sformatf("event %0d was not logged though built at edge %0d, before the write of CTRL began",
                       last_logged + 1, shadow_edge[(last_logged + 1) & 8191] - 1));
      for (int index = 0; index < 3; index++) begin
        read_log_entry(40 + index, entry);
        check_log_entry(40 + index, entry, stream_start + index);
        read_log_entry(40 + logged - 1 - index, entry);
        check_log_entry(40 + logged - 1 - index, entry, last_logged - index);
      end
      for (int index = 0; index < logged; index++)
        order_sequence.push_back(stream_start + index);
    end

    // the log wraps
    set_control(1'b1, 1'b1);
    restart = expected_sequence;
    traffic(240, 30, 8);
    wait_issued(gen_limit, 600);
    drain(600);
    set_control(1'b1, 1'b0);
    for (int index = 0; index < 240; index++)
      order_sequence.push_back(restart + index);
    total = order_sequence.size();
    expect_register(ADDR_LOG_POINTER, total % 256);
    read_status(status);
    check_value("STATUS.LOG_WRAPPED", status[3], total >= 256);
    for (int back = 1; back <= 3; back++) begin
      read_log_entry((total - back) % 256, entry);
      check_log_entry((total - back) % 256, entry, order_sequence[total - back]);
    end
    read_log_entry(total % 256, entry);
    check_log_entry(total % 256, entry, order_sequence[total - 256]);

    // refused during BIST, from its first cycles on, and emptied by it
    phase = "registers: log during BIST";
    set_control(1'b0, 1'b0);
    clear_traffic();
    reg_write_word(ADDR_BIST_CTRL, 32'h1);
    cycles = 0;
    do begin
      reg_read(ADDR_LOG_DATA_LO, value);
      reg_read(ADDR_BIST_STATUS, status);
      if (status[0]) begin
        check_value("LOG_DATA_LO read during BIST", value, 0);
        cycles++;
      end
    end while (status[0] && cycles < 400);
    if (cycles == 0)
      fail("BIST ended before a log read could be made during it");
    read_status(status);
    check_value("STATUS.LOG_ERROR after reads during BIST", status[2], 1);
    check_value("STATUS.LOG_WRAPPED after BIST", status[3], 0);
    expect_register(ADDR_LOG_POINTER, 0);
    reg_write_word(ADDR_STATUS, 32'h4);
    expect_register(ADDR_STATUS, 0);
  endtask

  task automatic test_registers(input longint release_edge);
    phase = "registers: reset values";
    check_reset_values(release_edge);
    phase = "registers: access";
    check_access();
    check_field_sampling(period_ns);

    // with clk_core slower than clk_reg the core loads the fields several clk_reg cycles after the take
    check_field_sampling(10.0);
    phase = "registers: tick";
    check_tick_rate(0);
    check_tick_rate(3);
    check_tick_rate(16'hFFFF);
    reg_write_word(ADDR_PRESCALE, 0);
    check_counters_and_clears();
    check_timeout_zero();
    check_window_peak();
    check_enable_clear();
    disable_amid_traffic();
    check_log();
  endtask

  // BIST

  task automatic test_mbist();
    logic [31:0] status;
    logic [31:0] value;
    int          first_cycles;
    int          second_cycles;
    int          polls;
    phase = "mbist: setup";
    configure(0, 0, 1'b1);
    traffic(300, 40, 16);
    wait_issued(300, 1000);
    drain(1000);
    gen_limit = record_count + 20;
    dev_enable = 1'b0;
    wait_issued(gen_limit, 200);
    wait_cycles(20);
    read_status(status);
    check_value("STATUS.LOG_WRAPPED before BIST", status[3], 1);
    check_value("STATUS window count before BIST", status[22:16], 20);
    reg_write_word(ADDR_WINDOW_PEAK, 32'h0);
    expect_register(ADDR_WINDOW_PEAK, 20);

    // refused while the matcher is enabled
    phase = "mbist: start refused";
    reg_write_word(ADDR_BIST_CTRL, 32'h1);
    expect_register(ADDR_BIST_STATUS, 0);
    read_status(status);
    check_value("STATUS.ENABLED", status[0], 1);
    check_value("STATUS.BIST_ACTIVE", status[1], 0);
    check(exp_ready === 1'b1, "exp_ready fell after a refused BIST start");

    // a full pass with traffic offered and a second start ignored
    phase = "mbist: full pass";
    gen_enable = 1'b0;
    set_control(1'b0, 1'b0);
    expect_occupancy(0, 0);
    expect_register(ADDR_WINDOW_PEAK, 20);
    clear_traffic();
    reg_write_word(ADDR_BIST_CTRL, 32'h1);
    gen_limit = 4;
    gen_enable = 1'b1;
    read_status(status);
    check_value("STATUS.BIST_ACTIVE during BIST", status[1], 1);
    check_value("STATUS.ENABLED during BIST", status[0], 0);
    expect_register(ADDR_WINDOW_PEAK, 20);
    reg_read(ADDR_BIST_STATUS, status);
    check_value("BIST_STATUS.BUSY during BIST", status[0], 1);
    check_value("BIST_STATUS.DONE during BIST", status[1], 0);
    foreign_pending = foreign_pending + 10;
    wait_cycles(1000);
    reg_write_word(ADDR_BIST_CTRL, 32'h1);
    polls = 0;
    do begin
      reg_read(ADDR_BIST_STATUS, status);
      polls++;
    end while (status[0] && polls < 400);
    check_value("BIST_STATUS after a pass", status & 32'h7, 32'h2);
    reg_read(ADDR_BIST_CYCLES, value);
    first_cycles = int'(value[15:0]);
    if (first_cycles < MARCH_CYCLES || first_cycles >= BIST_LIMIT)
      fail($sformatf("BIST_CYCLES is %0d, expected at least %0d and below %0d", first_cycles, MARCH_CYCLES, BIST_LIMIT));
    $display("FIGURE mbist_cycles %0d", first_cycles);
    gen_enable = 1'b0;
    clear_traffic();
    read_status(status);
    check_value("STATUS after BIST", status, 0);
    expect_register(ADDR_WINDOW_PEAK, 20);
    expect_register(ADDR_LOG_POINTER, 0);
    expect_register(ADDR_IGNORED_COUNT, 10);
    check_value("bench tally of ignored responses", ignored_expected, 10);

    // ENABLE written during BIST takes effect at its end
    phase = "mbist: enable during BIST";
    reg_write_word(ADDR_BIST_CTRL, 32'h1);
    matcher_state = MATCHER_CHANGING;
    reg_write_word(ADDR_CTRL, 32'h3);
    read_status(status);
    check_value("STATUS.ENABLED during BIST with ENABLE set", status[0], 0);
    check_value("STATUS.BIST_ACTIVE", status[1], 1);
    check(exp_ready === 1'b0, "exp_ready is high during BIST");
    reg_write_word(ADDR_WINDOW_PEAK, 32'h0);
    expect_register(ADDR_WINDOW_PEAK, 0);
    polls = 0;
    do begin
      reg_read(ADDR_BIST_STATUS, status);
      polls++;
    end while (status[0] && polls < 400);
    check_value("BIST_STATUS after a second pass", status & 32'h7, 32'h2);
    reg_read(ADDR_BIST_CYCLES, value);
    second_cycles = int'(value[15:0]);
    if (second_cycles != first_cycles)
      fail($sformatf("BIST took %0d cycles the second time and %0d the first", second_cycles, first_cycles));
    matcher_state = MATCHER_ON;
    wait_exp_ready(40);
    read_status(status);
    check_value("STATUS after BIST with ENABLE stored", status & 32'h7, 32'h1);

    // the macros work again
    phase = "mbist: traffic after BIST";
    clear_counters();
    traffic(200, 70, WINDOW_DEPTH);
    wait_issued(200, 600);
    drain(600);
    check_counters();
    expect_register(ADDR_LOG_POINTER, 200);

    // with a round trip of 70 cycles every slot fills before the first response
    expect_register(ADDR_WINDOW_PEAK, SLOTS);
  endtask

  function automatic bit text_has(input string text, input string part);
    for (int start = 0; start + part.len() <= text.len(); start++)
      if (text.substr(start, start + part.len() - 1) == part)
        return 1'b1;
    return 1'b0;
  endfunction

  task automatic test_mbist_fault();
    string       fault;
    string       where;
    int          comma;
    int          address;
    int          macro;
    int          lane;
    int          cycles;
    logic [31:0] status;
    phase = "mbist_fault";
    if (!$value$plusargs("sram_fault=%s", fault)) begin
      fail("no +sram_fault given");
      return;
    end
    comma = -1;
    for (int position = 0; position < fault.len(); position++)
      if (fault.getc(position) == 8'h2C && comma < 0)
        comma = position;
    where = fault.substr(0, comma - 1);
    address = fault.substr(comma + 1, fault.len() - 1).atoi();
    lane = 0;
    for (int position = 0; position + 5 <= where.len(); position++)
      if (where.substr(position, position + 3) == "lane")
        lane = where.getc(position + 4) - 8'h30;
    if (text_has(where, "payload"))
      macro = 9 + lane;
    else if (text_has(where, "pending"))
      macro = lane;
    else
      macro = 18;
    run_bist(cycles, status);
    check_value("BIST_STATUS.DONE", status[1], 1);
    check_value("BIST_STATUS.FAIL", status[2], 1);
    check_value("BIST_STATUS.FAIL_MACRO", status[12:8], macro);
    check_value("BIST_STATUS.FAIL_ADDRESS", status[23:16], address);
    $display("mbist_fault: %s address %0d reported as macro %0d address %0d after %0d cycles", where, address,
             status[12:8], status[23:16], cycles);
  endtask

  // resets

  task automatic reset_in_traffic(input bit core, input bit register_port);
    logic [31:0] value;
    realtime     rise;
    int          outcome;
    bit          asked;
    realtime     asked_ack;
    logic [31:0] asked_value;
    logic [31:0] peak;
    phase = {"resets: ", domain_name(core, register_port), " in traffic"};
    configure(42, 3, 1'b1);
    latency_exact = 1'b1;
    traffic(RECORDS - 1, 40, 8);
    wait_cycles(300);
    reg_read(ADDR_WINDOW_PEAK, peak);
    if (peak == 0 || peak > SLOTS)
      fail($sformatf("WINDOW_PEAK reads %0d amid traffic", peak));
    junk_in_reset = 1'b1;
    asked = 1'b0;
    @(posedge clk_core);
    #(0.37);
    fork
      begin
        if (core)
          rst_core_n = 1'b0;
        if (register_port)
          rst_reg_n = 1'b0;
        #(RESET_MINIMUM);
        rst_core_n = 1'b1;
        rst_reg_n = 1'b1;
        rise = $realtime;
        junk_in_reset = 1'b0;
        if (core)
          forget_core();
      end
      begin
        // a request made during the core reset is served only after it
        if (core && !register_port) begin
          repeat (5) @(posedge clk_core);
          reg_access(1'b0, ADDR_PRESCALE, 32'h0, asked_value, outcome);
          asked = 1'b1;
          asked_ack = access_ack_time;
        end
      end
    join

    // an access in the first clk_reg cycle after the reset, if the port is idle
    if (!asked) begin
      reg_read(ADDR_TIMEOUT, value);
      check_value("TIMEOUT read in the first cycle after the reset", value, core ? 0 : 42);
    end
    else begin
      if (asked_ack <= rise)
        fail("a request made during the core reset was acknowledged before the reset ended");
      check_value("PRESCALE read during the core reset", asked_value, 0);
    end
    if (core) begin
      expect_register(ADDR_CTRL, 0);
      expect_register(ADDR_STATUS, 0);
      expect_register(ADDR_TIMEOUT, 0);
      expect_register(ADDR_PRESCALE, 0);
      expect_register(ADDR_LOG_POINTER, 0);
      expect_register(ADDR_WINDOW_PEAK, 0);
      check_counters();
      configure(42, 3, 1'b1);
      latency_exact = 1'b1;
      traffic(400, 40, 8);
      wait_issued(400, 1000);
      drain(1000);
      check_counters();
    end
    else begin
      expect_register(ADDR_CTRL, 3);
      expect_register(ADDR_PRESCALE, 3);

      // the peak is core state and is kept, and the traffic that goes on can only raise it
      reg_read(ADDR_WINDOW_PEAK, value);
      if (value < peak || value > SLOTS)
        fail($sformatf("WINDOW_PEAK reads %0d after a register-port reset, %0d before it", value, peak));
      wait_cycles(200);
      gen_limit = record_count;
      drain(1000);
      check_counters();
    end
    gen_enable = 1'b0;
    dev_enable = 1'b0;
    set_control(1'b0, 1'b0);
    clear_traffic();
    clear_counters();
  endtask

  function automatic string domain_name(input bit core, input bit register_port);
    if (core && register_port)
      return "both resets";
    if (core)
      return "core reset";
    return "register-port reset";
  endfunction

  // a reset of one or both domains in each cycle of one register access
  task automatic reset_across_access(input bit core, input bit register_port, input bit write, input int span);
    logic [31:0] value;
    logic [31:0] prescale;
    int          outcome;
    int          outcomes [$];
    int          switches;
    realtime     rise;
    realtime     acknowledged;
    bit          idle_at_rise;
    logic [31:0] first_value;
    string       label;
    string       pattern;
    label = domain_name(core, register_port);
    label = {label, write ? ", write" : ", read"};
    phase = {"resets: ", label};
    for (int offset = 0; offset <= span; offset++) begin
      reg_write_word(ADDR_TIMEOUT, 32'h55);
      reg_write_word(ADDR_PRESCALE, 32'hA5C3);
      idle_at_rise = 1'b0;
      fork
        begin
          reg_access(write, ADDR_PRESCALE, 32'h5A3C, value, outcome);
        end
        begin
          wait (reg_waiting === 1'b1);
          #(offset * period_ns + 0.29 - ($realtime - access_raise_time));
          if (core)
            rst_core_n = 1'b0;
          if (register_port)
            rst_reg_n = 1'b0;
          #(RESET_MINIMUM);
          rst_core_n = 1'b1;
          rst_reg_n = 1'b1;
          rise = $realtime;
          if (core)
            forget_core();
          idle_at_rise = !reg_waiting;
        end
      join
      acknowledged = access_ack_time;

      // an access in the first clk_reg cycle after the reset, when the port was idle then
      reg_read(ADDR_TIMEOUT, first_value);
      if (idle_at_rise && access_raise_time - rise > REG_PERIOD)
        fail("bench fault: the first access after the reset was raised late");
      check_value($sformatf("TIMEOUT after the reset at offset %0d", offset), first_value, core ? 0 : 32'h55);
      reg_read(ADDR_PRESCALE, prescale);

      if (core && !register_port) begin
        if (outcome != ACCESS_DONE)
          fail($sformatf("access at offset %0d was not completed across a core reset", offset));
        if (write) begin
          if (prescale == 32'h5A3C)
            outcomes.push_back(0);
          else if (prescale == 32'h0)
            outcomes.push_back(1);
          else
            fail($sformatf("PRESCALE is 0x%0h after a write across a core reset at offset %0d", prescale, offset));
        end
        else begin
          if (value == 32'h0)
            outcomes.push_back(0);
          else if (value == 32'hA5C3)
            outcomes.push_back(1);
          else
            fail($sformatf("read across a core reset at offset %0d returned 0x%0h", offset, value));
          if (value == 32'h0 && acknowledged <= rise)
            fail("a read performed after the core reset was acknowledged before the reset ended");
        end
      end
      else if (register_port && !core) begin
        if (write) begin
          if (prescale == 32'hA5C3)
            outcomes.push_back(0);
          else if (prescale == 32'h5A3C)
            outcomes.push_back(1);
          else
            fail($sformatf("PRESCALE is 0x%0h after a write across a register-port reset at offset %0d", prescale, offset));
        end
        else begin
          if (outcome == ACCESS_DONE && value != 32'hA5C3)
            fail($sformatf("read across a register-port reset at offset %0d returned 0x%0h", offset, value));
          outcomes.push_back(outcome == ACCESS_DONE);
        end
      end
      else begin
        check_value($sformatf("PRESCALE after both resets at offset %0d", offset), prescale, 0);
        if (outcome == ACCESS_DONE && !write && value != 32'hA5C3)
          fail($sformatf("read across both resets at offset %0d returned 0x%0h", offset, value));
        outcomes.push_back(outcome == ACCESS_DONE);
      end
    end

    // early resets catch the request before the core performs it and late ones after. where the outcome is
    // only whether an acknowledge got through a register-port reset, its last cycles may go either way.
    switches = 0;
    for (int index = 1; index < outcomes.size(); index++)
      if (outcomes[index] != outcomes[index - 1])
        switches++;
    if (outcomes.size() > 0) begin
      if (outcomes[0] != 0)
        fail($sformatf("%s: a reset at the request's first cycle found it already done", label));
      if (outcomes[outcomes.size() - 1] != 1)
        fail($sformatf("%s: a reset after the acknowledge did not find the request done", label));
      if (switches > 1 && (!register_port || (write && !core)))
        fail($sformatf("%s: the request is performed before the reset at some offsets and not at later ones", label));
    end
    pattern = "";
    foreach (outcomes[index])
      pattern = {pattern, outcomes[index] ? "1" : "0"};
    $display("resets: %s, performed before the reset by offset: %s", label, pattern);
  endtask

  // test mode bypasses the reset synchronizers, so that each domain enters and leaves reset at the first
  // clock edge after its pin changes instead of the third

  task automatic core_reset_edges(input bit bypass);
    logic [31:0] value;
    int          lag;
    int          fall_edge;
    lag = bypass ? 1 : 3;
    phase = $sformatf("resets: core reset edges, test_mode %0d", bypass);
    configure(0, 0, 1'b0);

    // exp_ready is a register that the reset clears
    engine_on = 1'b0;
    @(posedge clk_core);
    #(0.2);
    rst_core_n = 1'b0;
    fall_edge = 0;
    for (int edge_index = 1; edge_index <= 4; edge_index++) begin
      @(posedge clk_core);
      @(negedge clk_core);
      check_value($sformatf("exp_ready after core edge %0d of the reset", edge_index), exp_ready, edge_index < lag);
      if (exp_ready === 1'b0 && fall_edge == 0)
        fall_edge = edge_index;
    end

    // a response at each edge from the last one in reset on, counted as ignored once the core is out
    #(RESET_MINIMUM);
    @(negedge clk_core);
    rsp_valid = 1'b1;
    rsp_data = random_word();
    @(posedge clk_core);
    #(0.2);
    rst_core_n = 1'b1;
    repeat (3) @(posedge clk_core);
    @(negedge clk_core);
    rsp_valid = 1'b0;
    forget_core();
    engine_on = 1'b1;
    wait_cycles(20);
    reg_read(ADDR_IGNORED_COUNT, value);
    check_value("IGNORED_COUNT for responses at the last edge in reset and the three after it", value, 4 - lag);
    $display("resets: test_mode %0d, exp_ready fell at core edge %0d of the reset, %0d of 4 responses counted as ignored",
             bypass, fall_edge, value);
    ignored_expected = 4 - lag;
    check_counters();
    clear_counters();
  endtask

  // the port is left idle and the next request is taken at an even clk_reg edge. two clk_reg cycles are
  // almost exactly nine core cycles, so every trial sees nearly the same phase of clk_core and the same
  // handshake latency.
  task automatic align_register_port();
    repeat (12) @(posedge clk_reg);
    wait_cycles(4);
    do
      @(negedge clk_reg);
    while (reg_edge_count % 2 != 0);
  endtask

  // clk_reg edges from the take of a read to its acknowledge
  task automatic ack_latency(output int latency);
    logic [31:0] value;
    align_register_port();
    reg_read(ADDR_TIMEOUT, value);
    latency = int'(access_ack_reg_edge - access_raise_reg_edge - 1);
  endtask

  // a register-port reset whose pin falls between edges take + offset and take + offset + 1 of a read
  task automatic reset_in_read(input int offset, output bit acknowledged);
    logic [31:0] value;
    int          outcome;
    align_register_port();
    fork
      reg_access(1'b0, ADDR_TIMEOUT, 32'h0, value, outcome);
      begin
        wait (reg_waiting === 1'b1);
        repeat (offset + 1)
          @(posedge clk_reg);
        #(REG_PERIOD / 2.0 + 0.3);
        rst_reg_n = 1'b0;
        #(RESET_MINIMUM);
        rst_reg_n = 1'b1;
      end
    join
    acknowledged = (outcome == ACCESS_DONE);
    if (acknowledged && value !== 32'h21)
      fail($sformatf("TIMEOUT read across a register-port reset returned 0x%0h", value));
  endtask

  // whether the acknowledge of a read at edge A gets out when the reset pin falls just after edge A - back.
  // the latency is measured on both sides of the trial and the trial repeated if the clocks' drift moved it.
  task automatic ack_before_reset(input int back, input bit expected);
    int    earlier;
    int    later;
    bit    acknowledged;
    string seen;
    string wanted;
    for (int attempt = 0; attempt < 4; attempt++) begin
      ack_latency(earlier);
      reset_in_read(earlier - back, acknowledged);
      ack_latency(later);
      if (earlier == later)
        break;
    end
    seen = "suppressed";
    if (acknowledged)
      seen = "let through";
    wanted = "suppressed";
    if (expected)
      wanted = "let through";
    if (earlier != later)
      fail($sformatf("the acknowledge latency moved between %0d and %0d clk_reg cycles in every attempt", earlier, later));
    else if (acknowledged != expected)
      fail($sformatf("the acknowledge at edge A was %s by a reset falling just after edge A-%0d, expected %s", seen,
                     back, wanted));
    $display("resets: test_mode %0d, acknowledge at edge A = take + %0d %s by a reset falling just after edge A-%0d",
             test_mode, earlier, seen, back);
  endtask

  task automatic register_reset_edges(input bit bypass);
    logic [31:0] value;
    longint      rise;
    int          lag;
    int          outcome;
    lag = bypass ? 1 : 3;
    phase = $sformatf("resets: register-port reset edges, test_mode %0d", bypass);
    reg_write_word(ADDR_TIMEOUT, 32'h21);

    // entering: the acknowledge is suppressed from the edge at which the reset acts
    if (bypass) begin
      ack_before_reset(1, 1'b0);
      ack_before_reset(0, 1'b1);
    end
    else begin
      ack_before_reset(3, 1'b0);
      ack_before_reset(1, 1'b1);
    end

    // leaving: a write held through the reset carries the number of each edge, so PRESCALE shows the
    // edge that took it
    align_register_port();
    @(posedge clk_reg);
    #(0.3);
    rst_reg_n = 1'b0;
    command_in_reset = 1'b1;
    command_stamp = 1'b1;
    fork
      reg_access(1'b1, ADDR_PRESCALE, 32'h0, value, outcome);
      begin
        #(RESET_MINIMUM);
        @(posedge clk_reg);
        #(0.3);
        rise = reg_edge_count;
        rst_reg_n = 1'b1;
      end
    join
    if (outcome != ACCESS_DONE)
      fail("a write held through a register-port reset was not acknowledged");
    reg_read(ADDR_PRESCALE, value);
    check_value("PRESCALE written by the edge that took the request", value, (rise + lag) & 16'hFFFF);
    $display("resets: test_mode %0d, a request held through a register-port reset taken %0d edges after the pin rose",
             bypass, (value - rise) & 16'hFFFF);
    reg_write_word(ADDR_PRESCALE, 0);
    reg_write_word(ADDR_TIMEOUT, 0);
  endtask

  task automatic test_resets(input longint release_edge);
    logic [31:0] value;
    int          span;
    phase = "resets: after power-up";
    check_reset_values(release_edge);
    reset_in_traffic(1'b1, 1'b0);
    reset_in_traffic(1'b0, 1'b1);
    reset_in_traffic(1'b1, 1'b1);

    // length of one access, in core cycles
    phase = "resets: access length";
    reg_read(ADDR_PRESCALE, value);
    span = int'(access_ack_edge - access_raise_edge) + 4;
    reset_across_access(1'b1, 1'b0, 1'b0, span);
    reset_across_access(1'b1, 1'b0, 1'b1, span);
    reset_across_access(1'b0, 1'b1, 1'b0, span);
    reset_across_access(1'b0, 1'b1, 1'b1, span);
    reset_across_access(1'b1, 1'b1, 1'b0, span);
    reset_across_access(1'b1, 1'b1, 1'b1, span);

    // the synchronizer bypass, then functional use again
    core_reset_edges(1'b0);
    register_reset_edges(1'b0);
    test_mode = 1'b1;
    core_reset_edges(1'b1);
    register_reset_edges(1'b1);
    test_mode = 1'b0;

    // normal operation afterwards
    phase = "resets: traffic after";
    configure(0, 0, 1'b0);
    latency_exact = 1'b1;
    traffic(300, 70, WINDOW_DEPTH);
    wait_issued(300, 800);
    drain(800);
    check_counters();
  endtask

  // directed cases

  task automatic run_case(input string directory, input string name);
    string prefix;
    prefix = {directory, "/", name};
    case_name = name;
    phase = {"directed: ", name};
    for (int index = 0; index < 8; index++)
      case_config[index] = 32'h0;
    case_config[2] = 32'hFFFF_FFFF;
    $readmemh({prefix, ".cfg.hex"}, case_config);
    if (case_config[2] == 32'hFFFF_FFFF) begin
      fail($sformatf("case %s has no configuration", name));
      return;
    end
    case_stimulus_count = int'(case_config[2]);
    case_event_count = int'(case_config[3]);
    if (case_stimulus_count > CASE_STIMULI || case_event_count > CASE_EVENTS) begin
      fail($sformatf("case %s is larger than the bench holds", name));
      return;
    end
    for (int index = 0; index < case_stimulus_count; index++)
      case_stimulus[index] = {32'hFFFF_FFFF, 608'h0};
    $readmemh({prefix, ".stim.hex"}, case_stimulus);
    if (case_stimulus_count > 0 && case_stimulus[case_stimulus_count - 1][639:608] == 32'hFFFF_FFFF)
      fail($sformatf("case %s has fewer stimulus words than its configuration says", name));
    if (case_event_count > 0)
      $readmemh({prefix, ".events.hex"}, case_events);

    // each case starts from a core reset, with the matcher enabled before cycle 0
    core_reset_pulse(30.0);
    forget_core();
    configure(int'(case_config[0]), int'(case_config[1]), 1'b0);
    case_next_stimulus = 0;
    case_next_event = 0;
    case_offset_known = 1'b0;
    case_pending.delete();

    // read the edge count clear of the rising edge that updates it
    @(posedge clk_core);
    #(0.1);
    case_base = edge_count;
    case_active = 1'b1;
    while (edge_count - case_base <= longint'(case_config[4]) + 40)
      @(posedge clk_core);
    case_active = 1'b0;
    if (case_next_stimulus != case_stimulus_count || case_pending.size() != 0)
      fail($sformatf("%s: %0d of %0d stimulus words driven", name, case_next_stimulus, case_stimulus_count));
    if (case_next_event != case_event_count)
      fail($sformatf("%s: %0d of %0d events seen", name, case_next_event, case_event_count));
    check_counters();
    $display("directed: %s, %0d stimulus words, %0d events", name, case_stimulus_count, case_next_event);
  endtask

  // each index word holds one case name in ASCII, right-aligned
  function automatic string index_name(input bit [255:0] word);
    string name;
    name = "";
    for (int position = 31; position >= 0; position--)
      if (word[8 * position +: 8] != 8'h0)
        name = $sformatf("%s%c", name, word[8 * position +: 8]);
    return name;
  endfunction

  task automatic test_directed();
    string directory;
    string only;
    string names [$];
    phase = "directed";
    if (!$value$plusargs("case_dir=%s", directory))
      directory = "tests/cases";
    if ($value$plusargs("case=%s", only)) begin
      names.push_back(only);
    end
    else begin
      for (int index = 0; index < CASE_INDEX; index++)
        case_index[index] = '0;
      $readmemh({directory, "/cases.hex"}, case_index);
      for (int index = 0; index < CASE_INDEX && case_index[index] != '0; index++)
        names.push_back(index_name(case_index[index]));
      if (names.size() == 0)
        fail($sformatf("%s/cases.hex lists no case", directory));
    end
    foreach (names[index])
      run_case(directory, names[index]);
  endtask

  // main

  initial begin
    longint      release_edge;
    int          watchdog_us;
    bit [575:0]  sample;

    edge_count = 0;
    core_edges_in_reset = 0;
    reg_edges_in_reset = 0;
    failures = 0;
    phase = "power-up";
    rst_core_n = 1'b0;
    rst_reg_n = 1'b0;
    rsp_valid = 1'b0;
    rsp_data = '0;
    exp_valid = 1'b0;
    exp_data = '0;
    res_ready = 1'b1;
    reg_req = 1'b0;
    reg_write = 1'b0;
    reg_addr = '0;
    reg_wdata = '0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
    engine_on = 1'b0;
    case_active = 1'b0;
    junk_in_reset = 1'b0;
    ready_mode = READY_HIGH;
    ready_percent = 100;
    holding = 1'b0;
    expected_sequence = 0;
    sequence_gaps_allowed = 1'b0;
    latency_exact = 1'b0;
    latency_max = 0;
    stale_drops_allowed = 1'b0;
    in_stall = 1'b0;
    stall_measuring = 1'b0;
    stall_run = 0;
    stretch_armed = 1'b0;
    stretch_start = -1;
    stretch_length = 0;
    load_enable = 1'b0;
    accepted_in_stretch = 0;
    matched_in_stretch = 0;
    responses_sent = 0;
    reorder_max = 0;
    responses_while_changing = 1'b0;
    reg_waiting = 1'b0;
    reg_edge_count = 0;
    command_stamp = 1'b0;
    command_in_reset = 1'b0;
    access_raise_reg_edge = 0;
    access_ack_reg_edge = 0;
    ack_consumed_at = -1.0;
    access_raise_edge = 0;
    access_ack_edge = 0;
    access_ack_time = 0.0;
    reg_timeout_cycles = 200;
    matcher_state = MATCHER_OFF;
    cfg_timeout = 0;
    cfg_prescale = 0;
    for (int index = 0; index < EDGE_MAP; index++)
      response_edges[index] = 1'b0;
    for (int index = 0; index < 8192; index++) begin
      shadow_known[index] = 1'b0;
      shadow_seen[index] = 1'b0;
      shadow_edge[index] = -1;
    end
    tick_restart(0);
    reset_tallies();
    clear_traffic();

    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    random_state = 64'(seed) * 64'h2545_F491_4F6C_DD1D;
    for (int position = 0; position < test_name.len(); position++)
      random_state = random_state ^ (64'(test_name.getc(position)) << (8 * (position % 8)));
    build_crc_table();
    name_registers();
    sample = random_word();
    if (signature_of(sample) != signature_bitwise(sample))
      fail("bench fault: table and bitwise signatures differ");

    case (test_name)
      "workload": watchdog_us = 60;
      "resets": watchdog_us = 200;
      "registers": watchdog_us = 200;
      default: watchdog_us = 80;
    endcase
    fork
      begin
        #(watchdog_us * 1000.0);
        $display("BENCH FAIL watchdog: test %s still running after %0d us, in %s", test_name, watchdog_us, phase);
        $finish;
      end
    join_none

    // the whole run, for a power window that covers all of it
    $display("FIGURE run_start_ns %0.3f", $realtime);

    // both resets at the minimum length, from whatever state the simulator starts in
    #(RESET_MINIMUM + 0.13);
    rst_core_n = 1'b1;
    rst_reg_n = 1'b1;
    release_edge = edge_count;
    repeat (4) @(posedge clk_reg);
    engine_on = 1'b1;
    wait_cycles(2);
    check(exp_ready === 1'b0 && res_valid === 1'b0, "exp_ready or res_valid is not low after reset");
    check(reg_ack === 1'b0, "reg_ack is not low after reset");

    case (test_name)
      "workload": test_workload();
      "load_half": test_load(4, 0.5, 0.03);
      "load_quarter": test_load(12, 0.25, 0.02);
      "idle": test_idle();
      "lossy": test_lossy();
      "queue_full": test_queue_full();
      "directed": test_directed();
      "backpressure": test_backpressure();
      "resets": test_resets(release_edge);
      "registers": test_registers(release_edge);
      "mbist": test_mbist();
      "mbist_fault": test_mbist_fault();
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    wait_cycles(20);
    $display("FIGURE cycles %0d", edge_count);
    $display("FIGURE run_end_ns %0.3f", $realtime);
    if (failures == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d checks failed in test %s", failures, test_name);
    $finish;
  end

endmodule

module refill_tb;

  localparam logic [11:0] CTRL              = 12'h000;
  localparam logic [11:0] STATUS            = 12'h004;
  localparam logic [11:0] TIMEOUT           = 12'h008;
  localparam logic [11:0] PRESCALE          = 12'h00c;
  localparam logic [11:0] MATCH_COUNT       = 12'h040;
  localparam logic [11:0] MISCOMPARE_COUNT  = 12'h044;
  localparam logic [11:0] UNMATCHED_COUNT   = 12'h048;
  localparam logic [11:0] STALE_COUNT       = 12'h04c;
  localparam logic [11:0] STALE_DROP_COUNT  = 12'h050;
  localparam logic [11:0] RESULT_DROP_COUNT = 12'h054;
  localparam logic [11:0] IGNORED_COUNT     = 12'h058;

  localparam int KIND_MATCH      = 0;
  localparam int KIND_MISCOMPARE = 1;
  localparam int KIND_UNMATCHED  = 2;
  localparam int KIND_STALE      = 3;

  localparam int WINDOW_DEPTH = 61;
  localparam int SLOTS        = WINDOW_DEPTH + 3;
  localparam int BLOCK        = 36;
  localparam int BLOCK_DELAY  = 60;
  localparam int BURST        = 30;
  localparam int REORDER      = 55;
  localparam int LEAD         = 8;
  localparam int LOSS_PERIOD  = 1500;
  localparam int LOSS_LIMIT   = 10;
  localparam int ACK_LIMIT    = 200;
  localparam int MAX_EDGES    = 100000;
  localparam int SETTLE       = 1200;

  localparam byte unsigned TAKE      = 8'h01;
  localparam byte unsigned RESPONSE  = 8'h02;
  localparam byte unsigned READY_LOW = 8'h04;

  logic         clk_core   = 1'b0;
  logic         clk_reg    = 1'b0;
  logic         rst_core_n = 1'b0;
  logic         rst_reg_n  = 1'b0;
  logic         rsp_valid  = 1'b0;
  logic [575:0] rsp_data   = '0;
  logic         exp_valid  = 1'b0;
  logic [575:0] exp_data   = '0;
  logic         exp_ready;
  logic         res_valid;
  logic [63:0]  res_data;
  logic         reg_req    = 1'b0;
  logic         reg_write  = 1'b0;
  logic [11:0]  reg_addr   = '0;
  logic [31:0]  reg_wdata  = '0;
  logic         reg_ack;
  logic [31:0]  reg_rdata;
  logic [15:0]  scan_out;

  always begin
    #0.556 clk_core = 1'b1;
    #0.555 clk_core = 1'b0;
  end

  always #2.5 clk_reg = ~clk_reg;

  dunker_rm u_dut (
    .clk_core   (clk_core),
    .rst_core_n (rst_core_n),
    .clk_reg    (clk_reg),
    .rst_reg_n  (rst_reg_n),
    .rsp_valid  (rsp_valid),
    .rsp_data   (rsp_data),
    .exp_valid  (exp_valid),
    .exp_data   (exp_data),
    .exp_ready  (exp_ready),
    .res_valid  (res_valid),
    .res_data   (res_data),
    .res_ready  (1'b1),
    .reg_req    (reg_req),
    .reg_write  (reg_write),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_ack    (reg_ack),
    .reg_rdata  (reg_rdata),
    .scan_en    (1'b0),
    .test_mode  (1'b0),
    .scan_in    (16'h0000),
    .scan_out   (scan_out)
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

  // records and their outcome
  typedef struct {
    logic [575:0] data;
    logic [15:0]  signature;
    int           taken;
    int           answered;
    bit           lost;
    int           events;
    int           stale_events;
    int           kind;
    int           event_edge;
  } record_t;

  typedef struct {
    int edge_number;
    int record;
  } scheduled_t;

  record_t    records [$];
  int         outstanding [logic [15:0]];
  scheduled_t schedule [$];
  int         unanswered [$];
  int         lost_records [$];

  byte unsigned edge_flags [MAX_EDGES];
  byte          edge_event [MAX_EDGES];
  int           edge_response [MAX_EDGES];

  int  case_number;
  int  timeout_ticks;
  int  prescale;
  int  cycle;
  int  case_base;
  int  edge_now;
  bit  running;
  bit  generating;
  bit  stopping;
  int  stop_edge;
  int  origin;
  int  last_take;
  int  answered_count;
  int  matched_count;
  int  event_counts [4];
  int  expected_sequence;
  int  sequence_errors;
  int  unattributed;
  int  unknown_outputs;

  bit           offer_valid;
  logic [575:0] offer_data;
  logic [15:0]  offer_signature;

  int  schedule_end;
  bit  loss_armed;
  int  loss_left;
  int  loss_first;
  int  tenth_start;
  bit  tenth_seen;

  int  errors;

  always @(posedge clk_core) cycle++;

  function automatic void fail(string message);
    errors++;
    $display("case %0d: %s", case_number, message);
  endfunction

  // register port
  task automatic register_access(input bit write, input logic [11:0] address, input logic [31:0] data,
                                 output logic [31:0] value);
    int waited;
    @(negedge clk_reg);
    reg_write = write;
    reg_addr  = address;
    reg_wdata = data;
    reg_req   = 1'b1;
    waited    = 0;
    do begin
      @(negedge clk_reg);
      waited++;
      if (waited > ACK_LIMIT) begin
        $fatal(1, "refill_tb: FAIL, no acknowledge for address %03h after %0d clk_reg cycles", address, ACK_LIMIT);
      end
    end while (reg_ack !== 1'b1);
    value   = reg_rdata;
    reg_req = 1'b0;
    if (!write && $isunknown(value)) begin
      fail($sformatf("read of address %03h returned %h", address, value));
    end
  endtask

  task automatic register_write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] unused;
    register_access(1'b1, address, data, unused);
  endtask

  task automatic register_read(input logic [11:0] address, output logic [31:0] value);
    register_access(1'b0, address, '0, value);
  endtask

  // an unanswered record's age passes the timeout within (TIMEOUT + 1) * (PRESCALE + 1) cycles of its
  // transfer, and its entry is retired at most SLOTS + 1 cycles later
  function automatic int retire_bound();
    return (timeout_ticks + 1) * (prescale + 1) + SLOTS + 1;
  endfunction

  // traffic, stepped at the falling edge for the rising edge that follows
  always @(negedge clk_core) begin
    if (running) begin
      step();
    end
  end

  task automatic step();
    int now;
    now = cycle - case_base + 1;
    if (now >= MAX_EDGES) begin
      $fatal(1, "refill_tb: FAIL, case %0d ran past %0d cycles", case_number, MAX_EDGES);
    end
    edge_now = now;

    if ($isunknown(exp_ready) || $isunknown(res_valid) || (res_valid === 1'b1 && $isunknown(res_data))) begin
      unknown_outputs++;
    end
    if (res_valid === 1'b1) begin
      take_event(now);
    end

    // generator
    if (generating && stopping && (case_number == 2 || records.size() % BLOCK == 0)) begin
      generating = 1'b0;
      stop_edge  = now;
    end
    exp_valid = generating;
    if (generating) begin
      if (!offer_valid) begin
        new_offer();
      end
      exp_data = offer_data;
      if (exp_ready === 1'b1) begin
        take_record(now);
      end else begin
        edge_flags[now] |= READY_LOW;
      end
    end

    // device
    rsp_valid = 1'b0;
    if (case_number == 1) begin
      block_device(now);
    end else begin
      random_device(now);
    end
  endtask

  task automatic new_offer();
    do begin
      for (int word = 0; word < 18; word++) begin
        offer_data[32 * word +: 32] = $urandom();
      end
      offer_signature = reference_crc(offer_data);
    end while (outstanding.exists(offer_signature));
    offer_valid = 1'b1;
  endtask

  task automatic take_record(int now);
    record_t record;
    int      index;
    record.data       = offer_data;
    record.signature  = offer_signature;
    record.taken      = now;
    record.answered   = -1;
    record.lost       = 1'b0;
    record.events     = 0;
    record.stale_events = 0;
    record.kind       = -1;
    record.event_edge = -1;
    records.push_back(record);
    index = records.size() - 1;
    outstanding[offer_signature] = index;
    offer_valid = 1'b0;
    edge_flags[now] |= TAKE;
    if (origin < 0) begin
      origin = now;
    end
    last_take = now;

    if (case_number == 2) begin
      unanswered.push_back(index);
    end else if (records.size() % BLOCK == 0) begin
      scheduled_t entry;
      int         start;
      start = now + BLOCK_DELAY;
      if (start <= schedule_end) begin
        start = schedule_end + 1;
      end
      for (int i = 0; i < BLOCK; i++) begin
        entry.edge_number = start + i;
        entry.record      = index - i;
        schedule.push_back(entry);
      end
      schedule_end = start + BLOCK - 1;
    end
  endtask

  task automatic take_event(int now);
    logic [15:0] signature;
    int          kind;
    int          index;
    kind      = int'(res_data[63:62]);
    signature = res_data[37:22];
    if (res_data[12:0] !== 13'(expected_sequence)) begin
      sequence_errors++;
    end
    expected_sequence = int'(res_data[12:0]) + 1;
    edge_event[now] = byte'(kind);
    event_counts[kind]++;

    if (!outstanding.exists(signature)) begin
      unattributed++;
      return;
    end
    index = outstanding[signature];
    records[index].events++;
    if (kind == KIND_STALE) begin
      records[index].stale_events++;
    end
    if (records[index].events == 1) begin
      records[index].kind       = kind;
      records[index].event_edge = now;
      if (kind == KIND_MATCH && records[index].answered >= 0) begin
        matched_count++;
      end
    end
    if (kind != KIND_UNMATCHED) begin
      outstanding.delete(signature);
    end
  endtask

  task automatic send(int index, int now);
    rsp_valid = 1'b1;
    rsp_data  = records[index].data;
    records[index].answered = now;
    answered_count++;
    edge_flags[now] |= RESPONSE;
    edge_response[now] = index;
  endtask

  task automatic lose(int index, int now);
    records[index].lost = 1'b1;
    lost_records.push_back(index);
  endtask

  // blocks of 36 returned newest first, 60 cycles after the block's last transfer
  task automatic block_device(int now);
    scheduled_t entry;
    if (loss_left < 0 && loss_armed) begin
      loss_left = BURST;
    end
    if (schedule.size() == 0 || schedule[0].edge_number != now) begin
      return;
    end
    entry = schedule.pop_front();
    if (loss_left > 0) begin
      if (loss_first < 0) begin
        loss_first = now;
      end
      loss_left--;
      lose(entry.record, now);
    end else begin
      send(entry.record, now);
    end
  endtask

  // a random pick among the oldest unanswered records, and every 1,500 cycles a lost pick replaced by another
  task automatic random_device(int now);
    int qualified;
    int pick;
    if (origin >= 0 && now >= origin + 80) begin
      qualified = 0;
      while (qualified < unanswered.size() && qualified < REORDER && records[unanswered[qualified]].taken <= now - LEAD) begin
        qualified++;
      end
      if (qualified > 0) begin
        pick = $urandom_range(qualified - 1);
        if (lost_records.size() < LOSS_LIMIT && now >= origin + 79 + (lost_records.size() + 1) * LOSS_PERIOD) begin
          lose(unanswered[pick], now);
          unanswered.delete(pick);
          qualified--;
          pick = qualified > 0 ? $urandom_range(qualified - 1) : -1;
        end
        if (pick >= 0) begin
          send(unanswered[pick], now);
          unanswered.delete(pick);
        end
      end
    end

    // the stretch starts at the tenth lost record's stale event, or where its retirement is certain
    if (tenth_start < 0 && lost_records.size() == LOSS_LIMIT) begin
      int tenth;
      tenth = lost_records[LOSS_LIMIT - 1];
      if (records[tenth].events > 0) begin
        tenth_start = records[tenth].event_edge;
        tenth_seen  = 1'b1;
      end else if (now >= records[tenth].taken + retire_bound()) begin
        tenth_start = now;
      end
    end
  endtask

  // case set-up from both resets
  task automatic start_case(int number, int timeout_value, int prescale_value);
    running    = 1'b0;
    generating = 1'b0;
    stopping   = 1'b0;
    exp_valid  = 1'b0;
    rsp_valid  = 1'b0;
    case_number   = number;
    timeout_ticks = timeout_value;
    prescale      = prescale_value;
    records.delete();
    outstanding.delete();
    schedule.delete();
    unanswered.delete();
    lost_records.delete();
    for (int i = 0; i < MAX_EDGES; i++) begin
      edge_flags[i]    = '0;
      edge_event[i]    = -1;
      edge_response[i] = -1;
    end
    event_counts      = '{default: 0};
    stop_edge         = -1;
    origin            = -1;
    last_take         = -1;
    answered_count    = 0;
    matched_count     = 0;
    expected_sequence = 0;
    sequence_errors   = 0;
    unattributed      = 0;
    unknown_outputs   = 0;
    offer_valid       = 1'b0;
    schedule_end      = -1;
    loss_armed        = 1'b0;
    loss_left         = -1;
    loss_first        = -1;
    tenth_start       = -1;
    tenth_seen        = 1'b0;

    rst_core_n = 1'b0;
    rst_reg_n  = 1'b0;
    repeat (8) @(negedge clk_reg);
    rst_core_n = 1'b1;
    rst_reg_n  = 1'b1;
    repeat (4) @(negedge clk_reg);
    @(negedge clk_core);
    case_base = cycle;
    edge_now  = 0;
    running   = 1'b1;

    register_write(TIMEOUT, 32'(timeout_value));
    register_write(PRESCALE, 32'(prescale_value));
    register_write(CTRL, 32'h1);
    generating = 1'b1;
  endtask

  task automatic wait_edge(int target);
    wait (edge_now >= target);
  endtask

  task automatic wait_origin();
    repeat (200) begin
      if (origin >= 0) begin
        return;
      end
      @(negedge clk_core);
    end
    $fatal(1, "refill_tb: FAIL, case %0d took no record in 200 cycles after the enable", case_number);
  endtask

  function automatic bit settled();
    bit idle;
    idle = case_number == 1 ? schedule.size() == 0 : unanswered.size() == 0;
    if (generating || !idle || matched_count != answered_count) begin
      return 1'b0;
    end
    foreach (lost_records[i]) begin
      if (records[lost_records[i]].events == 0 && edge_now < records[lost_records[i]].taken + retire_bound() + 20) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  // stop the generator and wait until every record is answered or stale
  task automatic drain();
    int limit;
    stopping = 1'b1;
    wait (!generating);
    limit = last_take + retire_bound() + 2 * SLOTS + 300;
    while (!settled() && edge_now < limit) begin
      @(negedge clk_core);
    end
    repeat (20) @(negedge clk_core);
  endtask

  // figures of a stretch of cycles
  typedef struct {
    int takes;
    int responses;
    int ready_low;
    int kinds [4];
    int unmatched_responses;
  } figures_t;

  function automatic figures_t measure(int first, int last);
    figures_t figures;
    figures = '{default: 0, kinds: '{default: 0}};
    for (int e = first; e < last; e++) begin
      if (edge_flags[e] & TAKE) begin
        figures.takes++;
      end
      if (edge_flags[e] & READY_LOW) begin
        figures.ready_low++;
      end
      if (edge_event[e] >= 0) begin
        figures.kinds[edge_event[e]]++;
      end
      if (edge_flags[e] & RESPONSE) begin
        figures.responses++;
        if (records[edge_response[e]].events != 1 || records[edge_response[e]].kind != KIND_MATCH) begin
          figures.unmatched_responses++;
        end
      end
    end
    return figures;
  endfunction

  function automatic string describe(figures_t figures);
    return $sformatf("%0d match, %0d unmatched, %0d stale events, %0d records taken, %0d responses sent",
                     figures.kinds[KIND_MATCH], figures.kinds[KIND_UNMATCHED], figures.kinds[KIND_STALE],
                     figures.takes, figures.responses);
  endfunction

  // every record has exactly one event, and the counters agree with the port
  task automatic finish_case();
    logic [31:0] value;
    logic [31:0] counters [7];
    int          lost;
    int          lost_stale;
    int          missed;
    int          silent;
    int          doubled;
    int          wrong;

    register_read(MATCH_COUNT, counters[0]);
    register_read(MISCOMPARE_COUNT, counters[1]);
    register_read(UNMATCHED_COUNT, counters[2]);
    register_read(STALE_COUNT, counters[3]);
    register_read(STALE_DROP_COUNT, counters[4]);
    register_read(RESULT_DROP_COUNT, counters[5]);
    register_read(IGNORED_COUNT, counters[6]);
    register_read(STATUS, value);

    lost       = 0;
    lost_stale = 0;
    missed     = 0;
    silent     = 0;
    doubled    = 0;
    wrong      = 0;
    foreach (records[i]) begin
      if (records[i].lost) begin
        lost++;
        if (records[i].events == 1 && records[i].kind == KIND_STALE) begin
          lost_stale++;
        end else if (records[i].events != 0) begin
          wrong++;
        end
      end else if (records[i].events == 0) begin
        silent++;
      end else if (records[i].kind == KIND_UNMATCHED) begin
        // a response that found its record still queued leaves the record to go stale
        missed++;
        if (records[i].events == 2 && records[i].stale_events == 1) begin
          lost_stale++;
        end else if (records[i].events != 1) begin
          wrong++;
        end
      end else if (records[i].events > 1) begin
        doubled++;
      end else if (records[i].kind != KIND_MATCH) begin
        wrong++;
      end
    end

    $display("case %0d: %0d records, %0d lost, %0d answered but unmatched; events %0d match, %0d miscompare, %0d unmatched, %0d stale; STALE_COUNT %0d, STALE_DROP_COUNT %0d",
             case_number, records.size(), lost, missed, event_counts[KIND_MATCH], event_counts[KIND_MISCOMPARE],
             event_counts[KIND_UNMATCHED], event_counts[KIND_STALE], counters[3], counters[4]);

    if (silent != 0 || doubled != 0 || wrong != 0) begin
      fail($sformatf("%0d records without an event, %0d with more than one, %0d with the wrong kind", silent, doubled, wrong));
    end
    if (counters[3] + counters[4] != 32'(lost + missed)) begin
      fail($sformatf("STALE_COUNT + STALE_DROP_COUNT is %0d for %0d lost and %0d unmatched records", counters[3] + counters[4],
                     lost, missed));
    end
    if (lost_stale + int'(counters[4]) != lost + missed) begin
      fail($sformatf("%0d records reported stale and %0d stale drops for %0d lost and %0d unmatched records", lost_stale,
                     counters[4], lost, missed));
    end
    if (counters[0] != 32'(event_counts[KIND_MATCH]) || counters[1] != 32'(event_counts[KIND_MISCOMPARE])
        || counters[2] != 32'(event_counts[KIND_UNMATCHED]) || counters[3] != 32'(event_counts[KIND_STALE])) begin
      fail($sformatf("counters %0d/%0d/%0d/%0d disagree with the events on the port", counters[0], counters[1],
                     counters[2], counters[3]));
    end
    if (counters[5] != 0 || counters[6] != 0) begin
      fail($sformatf("RESULT_DROP_COUNT %0d, IGNORED_COUNT %0d", counters[5], counters[6]));
    end
    if (value[22:16] != 0 || value[15:8] != 0) begin
      fail($sformatf("STATUS shows %0d entries in the window and %0d records queued after the drain", value[22:16], value[15:8]));
    end
    if (unattributed != 0 || sequence_errors != 0 || unknown_outputs != 0) begin
      fail($sformatf("%0d events for no outstanding record, %0d sequence gaps, %0d cycles with unknown outputs",
                     unattributed, sequence_errors, unknown_outputs));
    end
    running = 1'b0;
  endtask

  // case 1: blocks reversed, then 30 lost responses in a row
  task automatic run_block_case();
    logic [31:0] status;
    figures_t    early;
    figures_t    stretch;
    int          first_response;
    int          stretch_start;
    int          missing;
    int          loss_delay;
    int          last_miss;

    start_case(1, 100, 1);
    wait_origin();

    wait_edge(origin + 2980);
    register_read(STATUS, status);
    $display("case 1: cycle 3000, STATUS shows %0d entries in the window and %0d records queued", status[22:16], status[15:8]);
    if (status[22:16] != WINDOW_DEPTH) begin
      fail($sformatf("STATUS shows %0d entries in the window at cycle 3000, expected %0d", status[22:16], WINDOW_DEPTH));
    end

    if (!$value$plusargs("loss_delay=%d", loss_delay)) begin
      loss_delay = 0;
    end
    wait_edge(origin + 3000 + loss_delay);
    loss_armed = 1'b1;
    wait (loss_first >= 0);
    stretch_start = loss_first + 1200;
    wait_edge(stretch_start + 2000);
    register_read(STATUS, status);
    wait_edge(stretch_start + 4000);
    drain();

    // before the loss
    first_response = origin + BLOCK + BLOCK_DELAY - 1;
    missing = 0;
    for (int e = origin; e < origin + 3000; e++) begin
      if (!(edge_flags[e] & TAKE) || (e >= first_response && !(edge_flags[e] & RESPONSE))) begin
        missing++;
      end
    end
    early = measure(origin, origin + 3000);
    $display("case 1: cycles 0 to 2999: %s", describe(early));
    if (missing != 0 || early.unmatched_responses != 0) begin
      fail($sformatf("before the loss, %0d cycles without a transfer or a response, %0d responses not matched",
                     missing, early.unmatched_responses));
    end

    last_miss = -1;
    for (int e = loss_first; e < stretch_start + 4000; e++) begin
      if ((edge_flags[e] & RESPONSE) && (records[edge_response[e]].events == 0 || records[edge_response[e]].kind != KIND_MATCH)) begin
        last_miss = e - loss_first;
      end
    end
    $display("case 1: last unmatched response %0d cycles after the first lost one", last_miss);

    // pass stretch
    stretch = measure(stretch_start, stretch_start + 4000);
    $display("case 1: loss at cycle %0d, cycles %0d to %0d: %s; STATUS shows %0d entries in the window and %0d records queued",
             loss_first - origin, stretch_start - origin, stretch_start - origin + 3999, describe(stretch),
             status[22:16], status[15:8]);
    if (stretch.unmatched_responses != 0 || stretch.kinds[KIND_UNMATCHED] != 0 || stretch.responses < 3900) begin
      fail($sformatf("after the loss, %0d responses not matched, %0d unmatched events, %0d responses sent",
                     stretch.unmatched_responses, stretch.kinds[KIND_UNMATCHED], stretch.responses));
    end

    finish_case();
  endtask

  // case 2: random reordering with one response in 1,500 lost
  task automatic run_random_case();
    logic [31:0] status;
    figures_t    stretch;
    figures_t    whole;

    start_case(2, 127, 40);
    wait_origin();

    wait (tenth_start >= 0 || edge_now >= origin + MAX_EDGES / 2);
    if (tenth_start < 0) begin
      fail($sformatf("%0d responses lost and none retired by cycle %0d", lost_records.size(), edge_now - origin));
      drain();
      finish_case();
      return;
    end
    wait_edge(tenth_start + SETTLE + 7500);
    register_read(STATUS, status);
    wait_edge(tenth_start + SETTLE + 15000);
    drain();

    stretch = measure(tenth_start + SETTLE, tenth_start + SETTLE + 15000);
    whole   = measure(origin + 200, stop_edge);
    $display("case 2: tenth lost record retired by cycle %0d (%s), cycles %0d to %0d: %s, %0d cycles with exp_ready low; STATUS shows %0d entries in the window and %0d records queued",
             tenth_start - origin, tenth_seen ? "its stale event" : "no stale event yet", tenth_start + SETTLE - origin, tenth_start + SETTLE - origin + 14999, describe(stretch), stretch.ready_low,
             status[22:16], status[15:8]);
    $display("case 2: whole case, %0d unmatched events, %0d cycles with exp_ready low after cycle 200",
             event_counts[KIND_UNMATCHED], whole.ready_low);
    if (stretch.unmatched_responses != 0 || stretch.kinds[KIND_UNMATCHED] != 0 || stretch.takes != 15000
        || stretch.responses != 15000) begin
      fail($sformatf("after the tenth retirement, %0d responses not matched, %0d unmatched events, %0d records taken, %0d responses sent in 15000 cycles",
                     stretch.unmatched_responses, stretch.kinds[KIND_UNMATCHED], stretch.takes, stretch.responses));
    end

    finish_case();
  endtask

  initial begin
    logic [575:0] check_data;

    // known answer: "123456789" is 0x31c3 for this polynomial with initial value 0
    check_data = '0;
    check_data[71:0] = 72'h313233343536373839;
    if (reference_crc(check_data) !== 16'h31c3) begin
      $fatal(1, "refill_tb: FAIL, reference signature fails its known answer");
    end

    run_block_case();
    run_random_case();

    if (errors != 0) begin
      $fatal(1, "refill_tb: FAIL, %0d errors", errors);
    end
    $display("refill_tb: PASS, %0d cycles", cycle);
    $finish;
  end

endmodule

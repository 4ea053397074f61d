module window_loader_tb;

  parameter int SLOTS  = 64;
  parameter int CYCLES = 20000;

  localparam int REPORT_LIMIT = 20;

  logic clk = 1'b0;

  always #5 clk = ~clk;

  // stimulus
  logic         reset_n       = 1'b0;
  logic         enable        = 1'b0;
  logic         head_valid    = 1'b0;
  logic [575:0] head_data     = '0;
  logic [8:0]   head_time     = '0;
  logic         read_release  = 1'b0;
  logic [5:0]   read_slot     = '0;
  logic         stale_release = 1'b0;
  logic [5:0]   stale_slot    = '0;

  // units under test
  logic         pop;
  logic [63:0]  free_map;
  logic         grant;
  logic [5:0]   grant_slot;
  logic         append_valid;
  logic [15:0]  append_signature;
  logic [5:0]   append_slot;
  logic [8:0]   append_time;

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

  slot_pool #(
    .SLOTS (SLOTS)
  ) u_slot_pool (
    .clk           (clk),
    .reset_n       (reset_n),
    .enable        (enable),
    .grant         (grant),
    .grant_slot    (grant_slot),
    .read_release  (read_release),
    .read_slot     (read_slot),
    .stale_release (stale_release),
    .stale_slot    (stale_slot),
    .free_map      (free_map)
  );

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

  function automatic int random_below(input int limit);
    return int'(random_next() % limit);
  endfunction

  // reference model: slots are free, in use (a window entry) or in the append register
  logic [63:0]  model_free;
  logic [63:0]  model_used;
  logic         expect_append_valid;
  logic [15:0]  expect_append_signature;
  logic [5:0]   expect_append_slot;
  logic [8:0]   expect_append_time;
  logic         expect_grant;
  int           expect_slot;

  int read_percent;
  int stale_percent;

  int checks;
  int failed_checks;
  int errors;
  int grants;
  int double_releases;
  int empty_cycles;

  task automatic report_error(input string what);
    errors++;
    if (errors <= REPORT_LIMIT) begin
      $display("window_loader_tb: error at %0t: %s", $time, what);
    end
  endtask

  // combinational outputs, in the cycle
  task automatic check_grant();
    int errors_before;
    errors_before = errors;
    checks++;
    expect_grant = enable && head_valid && model_free != '0;
    expect_slot  = 0;
    for (int i = 63; i >= 0; i--) begin
      if (model_free[i]) expect_slot = i;
    end
    if (free_map !== model_free) begin
      report_error($sformatf("free map %h, expected %h", free_map, model_free));
    end
    if (grant !== expect_grant || pop !== expect_grant) begin
      report_error($sformatf("grant %b pop %b, expected %b", grant, pop, expect_grant));
    end
    if (expect_grant && grant_slot !== 6'(expect_slot)) begin
      report_error($sformatf("grant slot %0d, expected %0d", grant_slot, expect_slot));
    end
    if (append_valid !== expect_append_valid) begin
      report_error($sformatf("append_valid %b, expected %b", append_valid, expect_append_valid));
    end else if (expect_append_valid && (append_signature !== expect_append_signature
                                         || append_slot !== expect_append_slot
                                         || append_time !== expect_append_time)) begin
      report_error($sformatf("append %h/%0d/%0d, expected %h/%0d/%0d", append_signature, append_slot, append_time,
                             expect_append_signature, expect_append_slot, expect_append_time));
    end
    if (errors != errors_before) failed_checks++;
  endtask

  // edge
  task automatic model_step();
    logic [63:0] next_free;

    next_free = model_free;
    if (expect_grant) begin
      next_free[expect_slot] = 1'b0;
    end
    if (read_release) next_free[read_slot] = 1'b1;
    if (stale_release) next_free[stale_slot] = 1'b1;

    // the slot in the append register becomes a window entry
    if (expect_append_valid) model_used[expect_append_slot] = 1'b1;
    if (read_release) model_used[read_slot] = 1'b0;
    if (stale_release) model_used[stale_slot] = 1'b0;

    expect_append_valid     = expect_grant;
    expect_append_signature = serial_crc(head_data);
    expect_append_slot      = 6'(expect_slot);
    expect_append_time      = head_time;

    if (!enable) begin
      next_free = '0;
      for (int i = 0; i < SLOTS; i++) next_free[i] = 1'b1;
      model_used = '0;
    end
    model_free = next_free;
    if (next_free == '0) empty_cycles++;
  endtask

  // releases return slots held by window entries, each once
  task automatic drive();
    int picks [$];
    int first;

    head_valid = random_below(100) < 80;
    for (int word = 0; word < 18; word++) begin
      head_data[32 * word +: 32] = random_next();
    end
    head_time = 9'(random_next());

    for (int i = 0; i < 64; i++) begin
      if (model_used[i]) picks.push_back(i);
    end
    read_release  = 1'b0;
    stale_release = 1'b0;
    read_slot     = 6'(random_next());
    stale_slot    = 6'(random_next());
    if (picks.size() > 0 && random_below(100) < read_percent) begin
      first         = random_below(picks.size());
      read_release  = 1'b1;
      read_slot     = 6'(picks[first]);
      picks.delete(first);
    end
    if (picks.size() > 0 && random_below(100) < stale_percent) begin
      stale_release = 1'b1;
      stale_slot    = 6'(picks[random_below(picks.size())]);
    end
    if (read_release && stale_release) double_releases++;
  endtask

  initial begin
    int seed;

    seed = 1;
    if ($value$plusargs("seed=%d", seed)) begin
    end
    random_state        = 32'h6a09_e667 ^ seed;
    checks              = 0;
    failed_checks       = 0;
    errors              = 0;
    grants              = 0;
    double_releases     = 0;
    empty_cycles        = 0;
    model_used          = '0;
    expect_append_valid = 1'b0;
    model_free          = '0;
    for (int i = 0; i < SLOTS; i++) model_free[i] = 1'b1;

    repeat (3) @(negedge clk);
    reset_n = 1'b1;

    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      if (cycle % 1000 == 0) begin
        read_percent  = random_below(91);
        stale_percent = random_below(41);
      end
      enable = (cycle % 5000) >= 4 && random_below(3000) != 0;
      drive();
      #1;
      check_grant();
      if (expect_grant) grants++;
      @(negedge clk);
      model_step();
    end

    $display("window_loader_tb: SLOTS %0d, %0d cycles: %0d grants, %0d double releases, %0d cycles with no free slot",
             SLOTS, CYCLES, grants, double_releases, empty_cycles);
    if (grants == 0 || double_releases == 0 || empty_cycles == 0) begin
      report_error("a case was never exercised");
      failed_checks++;
    end
    $display("window_loader_tb: %0d passed, %0d failed", checks - failed_checks, failed_checks);
    if (errors != 0) begin
      $fatal(1, "window_loader_tb: FAILED");
    end
    $finish;
  end

endmodule

module match_window #(
  parameter int ENTRIES = 64
) (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        enable,
  input  logic [8:0]  tick,
  input  logic [6:0]  timeout,

  input  logic        search_valid,
  input  logic [15:0] search_signature,

  input  logic        append_valid,
  input  logic [15:0] append_signature,
  input  logic [5:0]  append_slot,
  input  logic [8:0]  append_time,

  output logic        result_valid,
  output logic        result_hit,
  output logic [5:0]  result_slot,
  output logic [15:0] result_signature,
  output logic [8:0]  result_time,

  output logic        stale_valid,
  output logic [5:0]  stale_slot,
  output logic [15:0] stale_signature,
  output logic [8:0]  stale_time,

  output logic [6:0]  count
);

  typedef struct packed {
    logic [15:0] signature;
    logic [5:0]  slot;
    logic [8:0]  issue_time;
  } entry_t;

  // window state, oldest first with no holes
  entry_t entry [ENTRIES];
  logic   head_expired;

  entry_t append_entry;

  assign append_entry.signature  = append_signature;
  assign append_entry.slot       = append_slot;
  assign append_entry.issue_time = append_time;

  // occupancy from the count register
  logic [ENTRIES-1:0] valid;

  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      valid[i] = count > 7'(i);
    end
  end

  // search
  logic [ENTRIES-1:0] hit;

  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      hit[i] = search_valid & valid[i] & (entry[i].signature == search_signature);
    end
  end

  // oldest hit by a log-depth prefix OR (covered[i]: a hit at i or below)
  logic [ENTRIES-1:0] covered;
  logic [ENTRIES-1:0] first;
  logic               any_hit;

  always_comb begin
    covered = hit;
    for (int span = 1; span < ENTRIES; span = span * 2) begin
      covered = covered | (covered << span);
    end
  end

  assign first   = hit & ~(covered << 1);
  assign any_hit = covered[ENTRIES-1];

  // stale head
  // the expired prefix never holds more than the head: an entry joins it
  // only at the position just past it, and an expired head leaves in its
  // next cycle. one flag stands for the count, so the check reads entry 0 or 1.
  logic stale_take;
  logic hit_taken;

  assign stale_take = head_expired & ~hit[0];
  assign hit_taken  = any_hit & ~(head_expired & hit[0]);

  // compaction
  // new position i takes source i + head_expired + shift[i], and a source
  // past the last valid entry is the append entry. only shift[i] comes from
  // the search, so the late select meets one 2:1 mux in front of each flop.
  logic [ENTRIES:0]   covered_above;
  logic [ENTRIES-1:0] shift;

  assign covered_above = {covered[ENTRIES-1], covered};

  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      shift[i] = (~head_expired & covered[i]) | (stale_take & covered_above[i+1]);
    end
  end

  // lower[i]: source i, or i + 1 behind an expired head
  entry_t lower      [ENTRIES+1];
  entry_t entry_next [ENTRIES];

  for (genvar i = 0; i <= ENTRIES; i++) begin : g_lower
    if (i < ENTRIES - 1) begin : g_inner
      logic take_own;
      logic take_next;
      logic take_append;

      assign take_own    = ~head_expired & valid[i];
      assign take_next   = head_expired & valid[i+1];
      assign take_append = ~(take_own | take_next);
      assign lower[i]    = ({$bits(entry_t){take_own}} & entry[i])
                         | ({$bits(entry_t){take_next}} & entry[i+1])
                         | ({$bits(entry_t){take_append}} & append_entry);
    end else if (i == ENTRIES - 1) begin : g_last
      logic take_own;

      assign take_own = ~head_expired & valid[i];
      assign lower[i] = take_own ? entry[i] : append_entry;
    end else begin : g_beyond
      assign lower[i] = append_entry;
    end
  end

  for (genvar i = 0; i < ENTRIES; i++) begin : g_next
    assign entry_next[i] = ({$bits(entry_t){~shift[i]}} & lower[i])
                         | ({$bits(entry_t){shift[i]}} & lower[i+1]);
  end

  always_ff @(posedge clk) begin
    entry <= entry_next;
  end

  // occupancy update
  logic [6:0] count_base;
  logic [6:0] count_next;

  assign count_base = count + 7'(append_valid) - 7'(head_expired);
  assign count_next = count_base - 7'(hit_taken);

  // expiry check of the first entry past the prefix
  logic [8:0] check_time;
  logic       check_valid;
  logic       check_removed;
  logic [8:0] check_age;
  logic       check_over;

  assign check_time    = head_expired ? entry[1].issue_time : entry[0].issue_time;
  assign check_valid   = head_expired ? valid[1] : valid[0];
  assign check_removed = head_expired ? first[1] : hit[0];
  assign check_age     = tick - check_time;
  assign check_over    = check_valid & (timeout != 7'd0) & (check_age > {2'b00, timeout});

  always_ff @(posedge clk) begin
    if (!reset_n || !enable) begin
      count        <= '0;
      head_expired <= 1'b0;
    end else begin
      count        <= count_next;
      head_expired <= check_over & ~check_removed;
    end
  end

  // retire results
  logic [5:0] hit_slot;
  logic [8:0] hit_time;

  always_comb begin
    hit_slot = '0;
    hit_time = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      hit_slot = hit_slot | ({6{first[i]}} & entry[i].slot);
      hit_time = hit_time | ({9{first[i]}} & entry[i].issue_time);
    end
  end

  // a window cleared by the enable is discarded without stale events
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      result_valid <= 1'b0;
      result_hit   <= 1'b0;
      stale_valid  <= 1'b0;
    end else begin
      result_valid <= search_valid;
      result_hit   <= any_hit;
      stale_valid  <= stale_take & enable;
    end
  end

  always_ff @(posedge clk) begin
    result_slot      <= hit_slot;
    result_time      <= hit_time;
    result_signature <= search_signature;
    stale_slot       <= entry[0].slot;
    stale_signature  <= entry[0].signature;
    stale_time       <= entry[0].issue_time;
  end

endmodule

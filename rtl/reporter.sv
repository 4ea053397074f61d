module reporter (
  input  logic         clk,
  input  logic         reset_n,
  input  logic [8:0]   tick,
  input  logic         result_valid,
  input  logic         result_hit,
  input  logic [5:0]   result_slot,
  input  logic [15:0]  result_signature,
  input  logic [8:0]   result_time,
  input  logic         stale_valid,
  input  logic [5:0]   stale_slot,
  input  logic [15:0]  stale_signature,
  input  logic [8:0]   stale_time,
  input  logic [8:0]   lane_mismatch,
  input  logic         ignored,
  output logic         res_valid,
  output logic [63:0]  res_data,
  input  logic         res_ready,
  output logic         log_write,
  output logic [63:0]  log_data,
  input  logic [6:0]   counter_clear,
  output logic [223:0] counters
);

  localparam logic [1:0] KIND_MATCH = 2'd0;
  localparam logic [1:0] KIND_MISCOMPARE = 2'd1;
  localparam logic [1:0] KIND_UNMATCHED = 2'd2;
  localparam logic [1:0] KIND_STALE = 2'd3;

  typedef struct packed {
    logic        hit;
    logic [5:0]  slot;
    logic [8:0]  issue_time;
    logic [15:0] signature;
  } response_t;

  typedef struct packed {
    logic [5:0]  slot;
    logic [8:0]  issue_time;
    logic [15:0] signature;
  } stale_t;

  // response results wait three cycles for the lane flags
  logic [2:0] response_valid;
  response_t  response [3];

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      response_valid <= '0;
    end else begin
      response_valid <= {response_valid[1:0], result_valid};
    end
  end

  // unmatched responses carry slot and issue time 0
  always_ff @(posedge clk) begin
    response[0].hit <= result_hit;
    response[0].slot <= result_hit ? result_slot : 6'd0;
    response[0].issue_time <= result_hit ? result_time : 9'd0;
    response[0].signature <= result_signature;
    response[1] <= response[0];
    response[2] <= response[1];
  end

  // stale queue
  logic       response_event;
  logic [2:0] stale_count;
  logic [1:0] stale_read_pointer;
  logic [1:0] stale_write_pointer;
  stale_t     stale_entries [4];
  stale_t     stale_head;
  logic       stale_pending;
  logic       stale_take;
  logic       stale_accept;
  logic       stale_drop;

  assign response_event = response_valid[2];
  assign stale_pending = stale_count != 3'd0;
  assign stale_take = stale_pending & ~response_event;
  assign stale_head = stale_entries[stale_read_pointer];

  // an entry built in the same cycle does not make room for a new one
  assign stale_accept = stale_valid & ~stale_count[2];
  assign stale_drop = stale_valid & ~stale_accept;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      stale_count <= '0;
      stale_read_pointer <= '0;
      stale_write_pointer <= '0;
    end else begin
      stale_count <= stale_count + {2'd0, stale_accept} - {2'd0, stale_take};
      stale_read_pointer <= stale_read_pointer + {1'b0, stale_take};
      stale_write_pointer <= stale_write_pointer + {1'b0, stale_accept};
    end
  end

  always_ff @(posedge clk) begin
    if (stale_accept) begin
      stale_entries[stale_write_pointer] <= {stale_slot, stale_time, stale_signature};
    end
  end

  // event build
  logic        any_lane;
  logic        build;
  logic [1:0]  build_kind;
  logic [5:0]  build_slot;
  logic [8:0]  build_issue_time;
  logic [15:0] build_signature;
  logic [8:0]  build_lanes;
  logic [12:0] sequence_number;
  logic        event_valid;
  logic [63:0] event_word;

  assign any_lane = |lane_mismatch;
  assign build = response_event | stale_pending;

  always_comb begin
    if (response_event) begin
      if (!response[2].hit) begin
        build_kind = KIND_UNMATCHED;
      end else if (any_lane) begin
        build_kind = KIND_MISCOMPARE;
      end else begin
        build_kind = KIND_MATCH;
      end
      build_slot = response[2].slot;
      build_issue_time = response[2].issue_time;
      build_signature = response[2].signature;
      build_lanes = response[2].hit ? lane_mismatch : 9'd0;
    end else begin
      build_kind = KIND_STALE;
      build_slot = stale_head.slot;
      build_issue_time = stale_head.issue_time;
      build_signature = stale_head.signature;
      build_lanes = 9'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      event_valid <= 1'b0;
      sequence_number <= '0;
    end else begin
      event_valid <= build;
      sequence_number <= sequence_number + {12'd0, build};
    end
  end

  always_ff @(posedge clk) begin
    event_word <= {build_kind, tick, build_issue_time, build_slot, build_signature, build_lanes, sequence_number};
  end

  assign log_write = event_valid;
  assign log_data = event_word;

  // result fifo, bypassed when empty
  // res_ready arrives late in the cycle, so each next value is prepared for
  // a free and for a held output register from registered state alone, and
  // output_free selects between the two in front of the flops
  logic        output_free;
  logic [3:0]  fifo_count;
  logic [2:0]  fifo_read_pointer;
  logic [2:0]  fifo_write_pointer;
  logic [63:0] fifo_entries [8];
  logic        fifo_empty;
  logic        fifo_full;
  logic        fifo_push;
  logic        result_drop;

  assign output_free = ~res_valid | res_ready;
  assign fifo_empty = fifo_count == 4'd0;
  assign fifo_full = fifo_count[3];

  // free: the head moves out, and an event is stored unless it goes straight out
  logic        push_when_free;
  logic [3:0]  count_when_free;
  logic [2:0]  read_pointer_when_free;
  logic [2:0]  write_pointer_when_free;
  logic        load_when_free;
  logic [63:0] data_when_free;

  assign push_when_free = event_valid & ~fifo_empty;
  assign count_when_free = fifo_empty ? 4'd0 : fifo_count - {3'd0, ~event_valid};
  assign read_pointer_when_free = fifo_read_pointer + {2'd0, ~fifo_empty};
  assign write_pointer_when_free = fifo_write_pointer + {2'd0, push_when_free};
  assign load_when_free = ~fifo_empty | event_valid;
  assign data_when_free = fifo_empty ? event_word : fifo_entries[fifo_read_pointer];

  // held: an event is stored if there is room, and dropped otherwise
  logic        push_when_held;
  logic [3:0]  count_when_held;
  logic [2:0]  write_pointer_when_held;

  assign push_when_held = event_valid & ~fifo_full;
  assign count_when_held = fifo_count + {3'd0, push_when_held};
  assign write_pointer_when_held = fifo_write_pointer + {2'd0, push_when_held};

  assign fifo_push = output_free ? push_when_free : push_when_held;
  assign result_drop = event_valid & fifo_full & ~output_free;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      fifo_count <= '0;
      fifo_read_pointer <= '0;
      fifo_write_pointer <= '0;
    end else if (output_free) begin
      fifo_count <= count_when_free;
      fifo_read_pointer <= read_pointer_when_free;
      fifo_write_pointer <= write_pointer_when_free;
    end else begin
      fifo_count <= count_when_held;
      fifo_write_pointer <= write_pointer_when_held;
    end
  end

  always_ff @(posedge clk) begin
    if (fifo_push) begin
      fifo_entries[fifo_write_pointer] <= event_word;
    end
  end

  // output register
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      res_valid <= 1'b0;
    end else if (output_free) begin
      res_valid <= load_when_free;
    end
  end

  always_ff @(posedge clk) begin
    if (output_free && load_when_free) begin
      res_data <= data_when_free;
    end
  end

  // event counters
  // each counter is split into 16-bit halves, with a flag that marks the
  // low half as all ones. the high half steps on that flag, which keeps a
  // 32-bit carry chain off the increment paths.
  logic [6:0]  increment;
  logic        result_drop_late;
  logic [15:0] count_low [7];
  logic [15:0] count_high [7];
  logic [6:0]  low_full;

  assign increment[0] = response_event & response[2].hit & ~any_lane;
  assign increment[1] = response_event & response[2].hit & any_lane;
  assign increment[2] = response_event & ~response[2].hit;
  assign increment[3] = stale_take;
  assign increment[4] = stale_drop;
  assign increment[5] = result_drop_late;
  assign increment[6] = ignored;

  // result drops are counted a cycle late, because res_ready arrives late
  // in the cycle
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      result_drop_late <= 1'b0;
    end else begin
      result_drop_late <= result_drop;
    end
  end

  // a clear keeps the increment of its own cycle
  always_ff @(posedge clk) begin
    for (int index = 0; index < 7; index++) begin
      if (!reset_n) begin
        count_low[index] <= '0;
        count_high[index] <= '0;
        low_full[index] <= 1'b0;
      end else if (counter_clear[index]) begin
        count_low[index] <= {15'd0, increment[index]};
        count_high[index] <= '0;
        low_full[index] <= 1'b0;
      end else if (increment[index]) begin
        count_low[index] <= count_low[index] + 16'd1;
        low_full[index] <= count_low[index] == 16'hfffe;
        if (low_full[index]) begin
          count_high[index] <= count_high[index] + 16'd1;
        end
      end
    end
  end

  always_comb begin
    for (int index = 0; index < 7; index++) begin
      counters[32*index +: 32] = {count_high[index], count_low[index]};
    end
  end

endmodule

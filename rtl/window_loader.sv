module window_loader (
  input  logic         clk,
  input  logic         reset_n,
  input  logic         enable,
  input  logic         head_valid,
  input  logic [575:0] head_data,
  input  logic [8:0]   head_time,
  output logic         pop,
  input  logic [63:0]  free_map,
  output logic         grant,
  output logic [5:0]   grant_slot,
  output logic         append_valid,
  output logic [15:0]  append_signature,
  output logic [5:0]   append_slot,
  output logic [8:0]   append_time
);

  // lowest free slot by a log-depth prefix OR
  logic [63:0] free_below;
  logic [63:0] lowest_free;

  always_comb begin
    free_below = free_map << 1;
    for (int span = 1; span < 64; span = span * 2) begin
      free_below = free_below | (free_below << span);
    end
  end

  assign lowest_free = free_map & ~free_below;

  always_comb begin
    grant_slot = '0;
    for (int i = 0; i < 64; i++) begin
      grant_slot = grant_slot | ({6{lowest_free[i]}} & 6'(i));
    end
  end

  assign grant = enable & head_valid & (|free_map);
  assign pop   = grant;

  // append register
  // The lane partials are registered and only XORed after the register, on
  // the way into the window. The full hash spans all nine lane columns and
  // missed the period at placement when taken to the window in one cycle.
  logic [143:0] head_partials;
  logic [143:0] append_partials;

  sig_hash u_hash (
    .data      (head_data),
    .partials  (head_partials),
    .signature ()
  );

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      append_valid <= 1'b0;
    end else begin
      append_valid <= grant;
    end
  end

  always_ff @(posedge clk) begin
    append_partials <= head_partials;
    append_slot     <= grant_slot;
    append_time     <= head_time;
  end

  always_comb begin
    append_signature = '0;
    for (int lane = 0; lane < 9; lane++) begin
      append_signature = append_signature ^ append_partials[16 * lane +: 16];
    end
  end

endmodule

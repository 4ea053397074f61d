module exp_ingress (
  input  logic         clk,
  input  logic         reset_n,
  input  logic         scan_en,
  input  logic         enable,
  input  logic [8:0]   tick,
  input  logic         exp_valid,
  input  logic [575:0] exp_data,
  output logic         exp_ready,
  input  logic         queue_space,
  input  logic         refill_hold,
  output logic         push,
  output logic [575:0] push_data,
  output logic [8:0]   push_time
);

  logic transfer;

  assign transfer = exp_valid & exp_ready;

  // ready asks for room for two more records, the one that may be taken at
  // this edge and the next, which keeps the late exp_valid off its path.
  // it also falls while the window refills after stale retirements.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      exp_ready <= 1'b0;
      push <= 1'b0;
    end else begin
      exp_ready <= enable & queue_space & ~refill_hold;
      push <= transfer;
    end
  end

  // input register
  // one clock gate per 64-bit lane and one for the issue time, each placed
  // with the flops it drives. a single gate for all 585 flops took its clock
  // from high in the tree, over 160 ps ahead of the registers, and the late
  // exp_valid had to reach its enable that much sooner.
  localparam int LANES = 9;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic gated_clk;

    clock_gate u_input_gate (
      .clk         (clk),
      .enable      (transfer),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      push_data[64 * lane +: 64] <= exp_data[64 * lane +: 64];
    end
  end

  logic time_clk;

  clock_gate u_time_gate (
    .clk         (clk),
    .enable      (transfer),
    .test_enable (scan_en),
    .gated_clk   (time_clk)
  );

  always_ff @(posedge time_clk) begin
    push_time <= tick;
  end

endmodule

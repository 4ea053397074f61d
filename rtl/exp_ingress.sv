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
  output logic         push,
  output logic [575:0] push_data,
  output logic [8:0]   push_time
);

  logic transfer;
  logic gated_clk;

  assign transfer = exp_valid & exp_ready;

  // ready asks for room for two more records, the one that may be taken at
  // this edge and the next, which keeps the late exp_valid off its path
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      exp_ready <= 1'b0;
      push <= 1'b0;
    end else begin
      exp_ready <= enable & queue_space;
      push <= transfer;
    end
  end

  // input register
  clock_gate u_input_gate (
    .clk         (clk),
    .enable      (transfer),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  always_ff @(posedge gated_clk) begin
    push_data <= exp_data;
    push_time <= tick;
  end

endmodule

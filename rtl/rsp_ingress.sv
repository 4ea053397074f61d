module rsp_ingress (
  input  logic         clk,
  input  logic         reset_n,
  input  logic         scan_en,
  input  logic         enable,
  input  logic         rsp_valid,
  input  logic [575:0] rsp_data,
  output logic         ignored,
  output logic         signature_valid,
  output logic [15:0]  signature,
  output logic         delayed_valid,
  output logic [575:0] delayed_data
);

  localparam int STAGES = 5;
  localparam int LANES  = 9;

  // stage valids, R0 to R4
  logic [STAGES-1:0] stage_valid;
  logic [STAGES-1:0] stage_load;

  assign stage_load = {stage_valid[STAGES-2:0], rsp_valid & enable};

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      stage_valid <= '0;
      ignored     <= 1'b0;
    end else begin
      stage_valid <= stage_load;
      ignored     <= rsp_valid & ~enable;
    end
  end

  // delay line
  // one clock gate per lane and stage, so that each gate sits with the
  // column of flops it drives as the lanes fan out towards the macros
  wire [575:0] stage_data [STAGES];

  for (genvar stage = 0; stage < STAGES; stage++) begin : g_stage
    for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
      logic        gated_clk;
      logic [63:0] lane_in;
      logic [63:0] lane_q;

      if (stage == 0) begin : g_port
        assign lane_in = rsp_data[64 * lane +: 64];
      end else begin : g_delay
        assign lane_in = stage_data[stage - 1][64 * lane +: 64];
      end

      clock_gate u_clock_gate (
        .clk         (clk),
        .enable      (stage_load[stage]),
        .test_enable (scan_en),
        .gated_clk   (gated_clk)
      );

      always_ff @(posedge gated_clk) begin
        lane_q <= lane_in;
      end

      assign stage_data[stage][64 * lane +: 64] = lane_q;
    end
  end

  assign delayed_valid = stage_valid[STAGES-1];
  assign delayed_data  = stage_data[STAGES-1];

  // signature, R1
  logic [15:0] hash;

  sig_hash u_hash (
    .data      (stage_data[0]),
    .partials  (),
    .signature (hash)
  );

  always_ff @(posedge clk) begin
    signature <= hash;
  end

  assign signature_valid = stage_valid[1];

endmodule

module record_compare (
  input  logic         clk,
  input  logic         valid,
  input  logic [575:0] stored,
  input  logic [575:0] response,
  output logic [8:0]   lane_mismatch
);

  logic [8:0] lane_differs;

  // one compare per payload macro column
  always_comb begin
    for (int lane = 0; lane < 9; lane++) begin
      lane_differs[lane] = stored[64*lane +: 64] != response[64*lane +: 64];
    end
  end

  always_ff @(posedge clk) begin
    if (valid) begin
      lane_mismatch <= lane_differs;
    end
  end

endmodule

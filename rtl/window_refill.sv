module window_refill #(
  parameter int SHORT_LIMIT = 4,
  parameter int WAIT_CYCLES = 512,
  parameter int TRANSIT     = 3
) (
  input  logic       clk,
  input  logic       reset_n,
  input  logic       enable,
  input  logic       append_valid,
  input  logic [7:0] queue_count,
  input  logic       retired_hit,
  input  logic       retired_stale,
  output logic       hold
);

  // the retirements come from registers, one edge after their cycle, so the
  // append and the queue count of that cycle are delayed to meet them.
  // records wait only beyond the three that a flowing queue holds in transit.
  logic appended;
  logic waiting;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      appended <= 1'b0;
      waiting  <= 1'b0;
    end else begin
      appended <= append_valid;
      waiting  <= queue_count > 8'(TRANSIT);
    end
  end

  // entries lost and regained
  logic lost;
  logic regained;
  logic short;

  assign lost     = retired_hit & retired_stale & waiting;
  assign regained = appended & ~retired_hit & ~retired_stale & short;

  logic [6:0] short_count;

  assign short = short_count != '0;

  // with no record waiting the window holds every outstanding record
  always_ff @(posedge clk) begin
    if (!reset_n || !enable || !waiting) begin
      short_count <= '0;
    end else if (lost && !regained) begin
      short_count <= short_count + 7'd1;
    end else if (regained && !lost) begin
      short_count <= short_count - 7'd1;
    end
  end

  // time spent short
  logic [8:0] wait_count;
  logic       waited;

  assign waited = wait_count == 9'(WAIT_CYCLES - 1);

  always_ff @(posedge clk) begin
    if (!reset_n || !enable || !short) begin
      wait_count <= '0;
    end else if (!waited) begin
      wait_count <= wait_count + 9'd1;
    end
  end

  assign hold = (short_count > 7'(SHORT_LIMIT)) | (waited & short);

endmodule

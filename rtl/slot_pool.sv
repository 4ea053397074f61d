module slot_pool #(
  parameter int SLOTS = 64
) (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        enable,
  input  logic        grant,
  input  logic [5:0]  grant_slot,
  input  logic        read_release,
  input  logic [5:0]  read_slot,
  input  logic        stale_release,
  input  logic [5:0]  stale_slot,
  output logic [63:0] free_map
);

  logic [SLOTS-1:0] free;
  logic [SLOTS-1:0] claim;
  logic [SLOTS-1:0] release_mask;

  // slot decode
  always_comb begin
    for (int i = 0; i < SLOTS; i++) begin
      claim[i]        = grant & (grant_slot == 6'(i));
      release_mask[i] = (read_release & (read_slot == 6'(i))) | (stale_release & (stale_slot == 6'(i)));
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n || !enable) begin
      free <= '1;
    end else begin
      free <= (free & ~claim) | release_mask;
    end
  end

  assign free_map = 64'(free);

endmodule

// The WINDOW_PEAK logic as it joins the frozen netlist. Inputs are the nets
// that the release 1.1 layout already has, most of them register outputs,
// which are inverted there because every flop has only QN.
module window_peak_delta (
  input  logic       clk,
  input  logic       core_reset_n,
  input  logic       access_valid_n,
  input  logic       access_write_n,
  input  logic [9:0] access_addr_n,
  input  logic       log_read_done_n,
  input  logic [6:0] window_count_n,
  input  logic [6:0] rdata_next,
  output logic [6:0] rdata_next_peak
);

  logic [6:0] window_count;
  logic [9:0] access_addr;
  logic       addressed;
  logic       clear;
  logic       rise;
  logic       peak_read;
  logic [6:0] window_peak;

  assign window_count = ~window_count_n;
  assign access_addr = ~access_addr_n;
  assign addressed = ~access_valid_n & (access_addr == 10'h017);
  assign clear = addressed & ~access_write_n;
  assign rise = window_count > window_peak;

  always_ff @(posedge clk) begin
    if (!core_reset_n)
      window_peak <= '0;
    else if (clear || rise)
      window_peak <= window_count;
  end

  // the frozen read decode gives 0 at this address, and a log word takes precedence
  assign peak_read = addressed & access_write_n & log_read_done_n;
  assign rdata_next_peak = rdata_next | ({7{peak_read}} & window_peak);

endmodule

module reset_sync (
  input  logic clk,
  input  logic reset_in_n,
  input  logic test_mode,
  output logic reset_out_n
);

  logic synced_n;

  sync_2ff u_sync (
    .clk (clk),
    .d   (reset_in_n),
    .q   (synced_n)
  );

  // scan takes the reset straight from the pin so that it is controllable
  assign reset_out_n = test_mode ? reset_in_n : synced_n;

endmodule

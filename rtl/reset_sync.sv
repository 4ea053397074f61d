module reset_sync (
  input  logic clk,
  input  logic reset_in_n,
  input  logic test_mode,
  output logic reset_out_n
);

  logic synced_n;
  logic functional_mode;

  sync_2ff u_sync (
    .clk (clk),
    .d   (reset_in_n),
    .q   (synced_n)
  );

  // scan takes the reset straight from the pin so that it is controllable.
  // The bypass is built from cells so that synthesis cannot merge the pin
  // into the synchronized path, where case analysis on test_mode would no
  // longer cut it.
  INVx1_ASAP7_75t_R u_mode_invert (
    .A (test_mode),
    .Y (functional_mode)
  );

  AO22x1_ASAP7_75t_R u_bypass (
    .A1 (test_mode),
    .A2 (reset_in_n),
    .B1 (functional_mode),
    .B2 (synced_n),
    .Y  (reset_out_n)
  );

endmodule

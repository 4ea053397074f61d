module macro_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  output logic gated_clk
);

  // a macro clock pin takes 25 fF and must see at most 60 ps of slew at the slow corner, which
  // the 1x gate of clock_gate misses by far
  ICGx8DC_ASAP7_75t_SL u_icg (
    .CLK  (clk),
    .ENA  (enable),
    .SE   (test_enable),
    .GCLK (gated_clk)
  );

endmodule

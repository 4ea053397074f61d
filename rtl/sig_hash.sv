module sig_hash (
  input  logic [575:0] data,
  output logic [143:0] partials,
  output logic [15:0]  signature
);

  localparam int          LANES      = 9;
  localparam logic [15:0] POLYNOMIAL = 16'h1021;

  typedef logic [15:0][63:0] matrix_t;

  // with a zero initial value the CRC is linear, so bit b of the record
  // contributes the remainder of x^(b+16) alone. bit 0 enters last and
  // leaves the polynomial itself in the register.
  function automatic matrix_t lane_matrix(input int lane);
    matrix_t     matrix;
    logic [15:0] remainder;
    remainder = POLYNOMIAL;
    for (int position = 0; position < 64 * (lane + 1); position++) begin
      if (position >= 64 * lane) begin
        for (int bit_index = 0; bit_index < 16; bit_index++) begin
          matrix[bit_index][position - 64 * lane] = remainder[bit_index];
        end
      end
      remainder = {remainder[14:0], 1'b0} ^ (remainder[15] ? POLYNOMIAL : 16'h0000);
    end
    return matrix;
  endfunction

  // lane partials
  logic [15:0] partial [LANES];

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    localparam matrix_t MATRIX = lane_matrix(lane);

    for (genvar bit_index = 0; bit_index < 16; bit_index++) begin : g_bit
      assign partial[lane][bit_index] = ^(data[64 * lane +: 64] & MATRIX[bit_index]);
    end
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : g_out
    assign partials[16 * lane +: 16] = partial[lane];
  end

  always_comb begin
    signature = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      signature = signature ^ partial[lane];
    end
  end

endmodule

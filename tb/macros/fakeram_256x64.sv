module fakeram_256x64 (
  input  logic        clk,
  input  logic        ce_in,
  input  logic        we_in,
  input  logic [7:0]  addr_in,
  input  logic [63:0] wd_in,
  output logic [63:0] rd_out
);

  logic [63:0] memory [256];

  bit          fault;
  int          fault_address;
  int          fault_bit;
  logic        fault_value;

  initial begin
    fault = sram_fault::lookup($sformatf("%m"), fault_address, fault_bit, fault_value);
  end

  function automatic logic [63:0] stored(input logic [7:0] word_address);
    logic [63:0] word;
    word = memory[word_address];
    if (fault && int'(word_address) == fault_address)
      word[fault_bit] = fault_value;
    return word;
  endfunction

  always @(posedge clk) begin
    if ($isunknown(ce_in) || (ce_in && ($isunknown(we_in) || $isunknown(addr_in)))) begin
      rd_out <= 'x;
      if (we_in !== 1'b0) begin
        for (int word = 0; word < 256; word++)
          memory[word] <= 'x;
      end
    end
    else if (ce_in && we_in) begin
      memory[addr_in] <= wd_in;
    end
    else if (ce_in) begin
      rd_out <= stored(addr_in);
    end
  end

endmodule

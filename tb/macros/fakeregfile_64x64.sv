module fakeregfile_64x64 (
  input  logic        rclk,
  input  logic        wclk,
  input  logic        ren_in,
  input  logic [5:0]  raddr_in,
  output logic [63:0] rdata_out,
  input  logic        wen_in,
  input  logic [5:0]  waddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in
);

  logic [63:0] memory [64];

  bit          fault;
  int          fault_address;
  int          fault_bit;
  logic        fault_value;

  initial begin
    fault = sram_fault::lookup($sformatf("%m"), fault_address, fault_bit, fault_value);
  end

  function automatic logic [63:0] stored(input logic [5:0] word_address);
    logic [63:0] word;
    word = memory[word_address];
    if (fault && int'(word_address) == fault_address)
      word[fault_bit] = fault_value;
    return word;
  endfunction

  // write port
  always @(posedge wclk) begin
    if ($isunknown(wen_in) || (wen_in && $isunknown(waddr_in))) begin
      for (int word = 0; word < 64; word++)
        memory[word] <= 'x;
    end
    else if (wen_in) begin
      memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end
  end

  // read port, undefined when the same word is written at the same edge
  always @(posedge rclk) begin
    if ($isunknown(ren_in) || (ren_in && $isunknown(raddr_in)))
      rdata_out <= 'x;
    else if (ren_in && wen_in !== 1'b0 && waddr_in == raddr_in)
      rdata_out <= 'x;
    else if (ren_in)
      rdata_out <= stored(raddr_in);
  end

endmodule

module reg_front (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        core_reset_n,
  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [11:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,
  output logic        link_request,
  output logic        link_write,
  output logic [9:0]  link_addr,
  output logic [15:0] link_wdata,
  input  logic        link_done,
  input  logic [31:0] link_rdata
);

  logic done;
  logic core_ready;
  logic take;
  logic finish;

  sync_2ff u_done_sync (
    .clk (clk),
    .d   (link_done),
    .q   (done)
  );

  sync_2ff u_core_reset_sync (
    .clk (clk),
    .d   (core_reset_n),
    .q   (core_ready)
  );

  // reg_req is still the old request while reg_ack is high
  assign take = reg_req & ~link_request & ~done & core_ready & ~reg_ack;
  assign finish = link_request & done;

  // four-phase request
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      link_request <= 1'b0;
      reg_ack <= 1'b0;
    end
    else begin
      reg_ack <= finish;
      if (take)
        link_request <= 1'b1;
      else if (finish)
        link_request <= 1'b0;
    end
  end

  // request fields stay stable until done returns
  always_ff @(posedge clk) begin
    if (take) begin
      link_write <= reg_write;
      link_addr <= reg_addr[11:2];
      link_wdata <= reg_wdata[15:0];
    end
  end

  always_ff @(posedge clk) begin
    if (finish)
      reg_rdata <= link_rdata;
  end

endmodule

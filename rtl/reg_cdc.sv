module reg_cdc (
  input  logic        clk,
  input  logic        link_reset_n,
  input  logic        core_reset_n,
  input  logic        link_request,
  input  logic        link_write,
  input  logic [9:0]  link_addr,
  input  logic [15:0] link_wdata,
  output logic        link_done,
  output logic [31:0] link_rdata,
  output logic        access_valid,
  output logic        access_write,
  output logic [9:0]  access_addr,
  output logic [15:0] access_wdata,
  input  logic        access_done,
  input  logic [31:0] access_rdata
);

  logic request;
  logic in_progress;
  logic issue;

  sync_2ff u_request_sync (
    .clk (clk),
    .d   (link_request),
    .q   (request)
  );

  assign issue = request & ~link_done & ~in_progress;

  // an access cut off by a core reset is issued again once that reset ends
  always_ff @(posedge clk) begin
    if (!link_reset_n || !core_reset_n) begin
      access_valid <= 1'b0;
      in_progress <= 1'b0;
    end
    else begin
      access_valid <= issue;
      if (issue)
        in_progress <= 1'b1;
      else if (access_done)
        in_progress <= 1'b0;
    end
  end

  // done follows the register-port reset only, so a completed access is
  // still acknowledged when a core reset starts during the return
  always_ff @(posedge clk) begin
    if (!link_reset_n)
      link_done <= 1'b0;
    else if (access_done)
      link_done <= 1'b1;
    else if (!request)
      link_done <= 1'b0;
  end

  // the request fields are stable while the synchronized request is high
  always_ff @(posedge clk) begin
    if (issue) begin
      access_write <= link_write;
      access_addr <= link_addr;
      access_wdata <= link_wdata;
    end
  end

  always_ff @(posedge clk) begin
    if (access_done)
      link_rdata <= access_rdata;
  end

endmodule

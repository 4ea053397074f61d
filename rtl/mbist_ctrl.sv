module mbist_ctrl (
  input  logic         clk,
  input  logic         reset_n,
  input  logic         start,
  output logic         busy,
  output logic         done,
  output logic         fail,
  output logic [4:0]   fail_macro,
  output logic [7:0]   fail_address,
  output logic [15:0]  cycles,
  output logic         active,
  output logic         select,
  output logic         pending_read,
  output logic         pending_write,
  output logic [6:0]   pending_address,
  output logic         pending_data,
  output logic         payload_read,
  output logic         payload_write,
  output logic [5:0]   payload_address,
  output logic         payload_data,
  output logic         log_enable,
  output logic         log_write,
  output logic [7:0]   log_address,
  output logic         log_data,
  input  logic [575:0] pending_capture,
  input  logic [575:0] payload_capture,
  input  logic [63:0]  log_capture
);

  localparam logic [1:0] ENTER = 2'd0;
  localparam logic [1:0] MARCH = 2'd1;
  localparam logic [1:0] LEAVE = 2'd2;
  localparam int SETTLE = 8;
  localparam int LANES = 9;
  localparam int MACROS = 2 * LANES + 1;

  logic [1:0]        phase;
  logic [3:0]        wait_count;
  logic              select_state;

  // march position
  logic [1:0]        group;
  logic [2:0]        element;
  logic              second;
  logic [7:0]        address;
  logic [7:0]        last_address;
  logic              descending;
  logic              two_operations;
  logic              operation_write;
  logic              operation_data;
  logic              element_end;
  logic              marching;

  // access registers and compare pipeline
  logic [7:0]        access_address;
  logic              access_data;
  logic [2:0]        sampled_group;
  logic              sampled_expect;
  logic [7:0]        sampled_address;
  logic [2:0]        captured_group;
  logic              captured_expect;
  logic [7:0]        captured_address;
  logic [MACROS-1:0] mismatch;
  logic [MACROS-1:0] lane_fail;
  logic [7:0]        failed_address;
  logic [4:0]        failed_macro;

  assign busy = active;
  assign pending_address = access_address[6:0];
  assign payload_address = access_address[5:0];
  assign log_address = access_address;
  assign pending_data = access_data;
  assign payload_data = access_data;
  assign log_data = access_data;

  // the select is untimed by case analysis, so the mode constraints name this pin
  (* dont_touch = "true" *)
  BUFx4_ASAP7_75t_R u_select_buffer (
    .A (select_state),
    .Y (select)
  );

  // March C-: w0, up r0 w1, up r1 w0, down r0 w1, down r1 w0, r0
  assign descending = (element == 3'd3) | (element == 3'd4);
  assign two_operations = (element != 3'd0) & (element != 3'd5);
  assign operation_write = (element == 3'd0) | second;
  assign operation_data = ((element == 3'd2) | (element == 3'd4)) ^ second;
  assign element_end = descending ? (address == 8'd0) : (address == last_address);
  assign marching = active & (phase == MARCH);

  always_comb begin
    case (group)
      2'd0: last_address = 8'd127;
      2'd1: last_address = 8'd63;
      default: last_address = 8'd255;
    endcase
  end

  // sequence
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      active <= 1'b0;
      phase <= ENTER;
      wait_count <= '0;
      select_state <= 1'b0;
      done <= 1'b0;
      cycles <= '0;
      group <= '0;
      element <= '0;
      second <= 1'b0;
      address <= '0;
    end
    else if (!active) begin
      if (start) begin
        active <= 1'b1;
        phase <= ENTER;
        wait_count <= '0;
        done <= 1'b0;
        cycles <= '0;
        group <= '0;
        element <= '0;
        second <= 1'b0;
        address <= '0;
      end
    end
    else begin
      cycles <= cycles + 16'd1;
      case (phase)
        ENTER: begin
          select_state <= 1'b1;
          wait_count <= wait_count + 4'd1;
          if (wait_count == 4'(SETTLE - 1))
            phase <= MARCH;
        end
        MARCH: begin
          if (two_operations && !second) begin
            second <= 1'b1;
          end
          else begin
            second <= 1'b0;
            if (!element_end) begin
              address <= descending ? address - 8'd1 : address + 8'd1;
            end
            else if (element != 3'd5) begin
              element <= element + 3'd1;
              address <= (element == 3'd2 || element == 3'd3) ? last_address : 8'd0;
            end
            else if (group != 2'd2) begin
              group <= group + 2'd1;
              element <= '0;
              address <= '0;
            end
            else begin
              phase <= LEAVE;
              wait_count <= '0;
            end
          end
        end
        default: begin
          // the select falls one cycle after the last access is sampled
          wait_count <= wait_count + 4'd1;
          if (wait_count == 4'd1)
            select_state <= 1'b0;
          if (wait_count == 4'(SETTLE + 1)) begin
            active <= 1'b0;
            done <= 1'b1;
          end
        end
      endcase
    end
  end

  // macro accesses
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      pending_read <= 1'b0;
      pending_write <= 1'b0;
      payload_read <= 1'b0;
      payload_write <= 1'b0;
      log_enable <= 1'b0;
      log_write <= 1'b0;
    end
    else begin
      pending_read <= marching & (group == 2'd0) & ~operation_write;
      pending_write <= marching & (group == 2'd0) & operation_write;
      payload_read <= marching & (group == 2'd1) & ~operation_write;
      payload_write <= marching & (group == 2'd1) & operation_write;
      log_enable <= marching & (group == 2'd2);
      log_write <= marching & (group == 2'd2) & operation_write;
    end
  end

  always_ff @(posedge clk) begin
    access_address <= address;
    access_data <= operation_data;
  end

  // read data is compared the cycle after its capture register loads
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      sampled_group <= '0;
      captured_group <= '0;
      lane_fail <= '0;
    end
    else begin
      sampled_group <= {log_enable & ~log_write, payload_read, pending_read};
      captured_group <= sampled_group;
      lane_fail <= mismatch;
    end
  end

  always_ff @(posedge clk) begin
    sampled_expect <= access_data;
    sampled_address <= access_address;
    captured_expect <= sampled_expect;
    captured_address <= sampled_address;
    failed_address <= captured_address;
  end

  function automatic logic lane_differs(input logic [63:0] lane, input logic expected);
    return expected ? ~&lane : |lane;
  endfunction

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      mismatch[lane] = captured_group[0] & lane_differs(pending_capture[64 * lane +: 64], captured_expect);
      mismatch[LANES + lane] = captured_group[1] & lane_differs(payload_capture[64 * lane +: 64], captured_expect);
    end
    mismatch[MACROS - 1] = captured_group[2] & lane_differs(log_capture, captured_expect);
  end

  // first failure of the run
  always_comb begin
    failed_macro = '0;
    for (int macro = MACROS - 1; macro >= 0; macro--) begin
      if (lane_fail[macro])
        failed_macro = 5'(macro);
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      fail <= 1'b0;
      fail_macro <= '0;
      fail_address <= '0;
    end
    else if (start && !active) begin
      fail <= 1'b0;
      fail_macro <= '0;
      fail_address <= '0;
    end
    else if (|lane_fail && !fail) begin
      fail <= 1'b1;
      fail_macro <= failed_macro;
      fail_address <= failed_address;
    end
  end

endmodule

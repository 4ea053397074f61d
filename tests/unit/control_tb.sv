`timescale 1ns/1ps

module control_tb;

  localparam logic [11:0] CTRL = 12'h000;
  localparam logic [11:0] STATUS = 12'h004;
  localparam logic [11:0] TIMEOUT = 12'h008;
  localparam logic [11:0] PRESCALE = 12'h00c;
  localparam logic [11:0] TICK = 12'h010;
  localparam logic [11:0] LOG_POINTER = 12'h014;
  localparam logic [11:0] LOG_INDEX = 12'h018;
  localparam logic [11:0] LOG_DATA_LO = 12'h01c;
  localparam logic [11:0] LOG_DATA_HI = 12'h020;
  localparam logic [11:0] MATCH_COUNT = 12'h040;
  localparam logic [11:0] IGNORED_COUNT = 12'h058;
  localparam logic [11:0] WINDOW_PEAK = 12'h05c;
  localparam logic [11:0] BIST_CTRL = 12'h080;
  localparam logic [11:0] BIST_STATUS = 12'h084;
  localparam logic [11:0] BIST_CYCLES = 12'h088;
  localparam real RESET_LENGTH = 20.0;
  localparam int ACK_LIMIT = 200;
  localparam int BIST_LIMIT = 8000;

  logic         clk_core = 1'b0;
  logic         clk_reg = 1'b0;
  logic         rst_core_n = 1'b0;
  logic         rst_reg_n = 1'b0;
  logic         test_mode = 1'b0;
  logic         reg_req = 1'b0;
  logic         reg_write = 1'b0;
  logic [11:0]  reg_addr = '0;
  logic [31:0]  reg_wdata = '0;
  logic         reg_ack;
  logic [31:0]  reg_rdata;
  logic [223:0] counters = '0;
  logic [6:0]   window_count = '0;
  logic [7:0]   queue_count = '0;
  logic         log_write = 1'b0;
  logic [63:0]  log_data = '0;
  logic         pending_read = 1'b0;
  logic [6:0]   pending_read_address = '0;
  logic         pending_write = 1'b0;
  logic [6:0]   pending_write_address = '0;
  logic [575:0] pending_write_data = '0;
  logic         payload_read = 1'b0;
  logic [5:0]   payload_read_address = '0;
  logic         payload_write = 1'b0;
  logic [5:0]   payload_write_address = '0;
  logic [575:0] payload_write_data = '0;

  control_harness u_dut (
    .clk_core              (clk_core),
    .rst_core_n            (rst_core_n),
    .clk_reg               (clk_reg),
    .rst_reg_n             (rst_reg_n),
    .test_mode             (test_mode),
    .reg_req               (reg_req),
    .reg_write             (reg_write),
    .reg_addr              (reg_addr),
    .reg_wdata             (reg_wdata),
    .reg_ack               (reg_ack),
    .reg_rdata             (reg_rdata),
    .counters              (counters),
    .window_count          (window_count),
    .queue_count           (queue_count),
    .log_write             (log_write),
    .log_data              (log_data),
    .pending_read          (pending_read),
    .pending_read_address  (pending_read_address),
    .pending_write         (pending_write),
    .pending_write_address (pending_write_address),
    .pending_write_data    (pending_write_data),
    .payload_read          (payload_read),
    .payload_read_address  (payload_read_address),
    .payload_write         (payload_write),
    .payload_write_address (payload_write_address),
    .payload_write_data    (payload_write_data)
  );

  // standalone log for the write-over-read rule, which the registers never provoke
  logic        arbitration_reset_n = 1'b0;
  logic        arbitration_write = 1'b0;
  logic [63:0] arbitration_data = '0;
  logic        arbitration_read = 1'b0;
  logic [7:0]  arbitration_index = '0;
  logic [7:0]  arbitration_pointer;
  logic        arbitration_wrapped;
  logic        arbitration_done;
  logic [63:0] arbitration_read_data;

  event_log u_arbitration_log (
    .clk          (clk_core),
    .reset_n      (arbitration_reset_n),
    .log_enable   (1'b1),
    .bist_active  (1'b0),
    .write        (arbitration_write),
    .write_data   (arbitration_data),
    .pointer      (arbitration_pointer),
    .wrapped      (arbitration_wrapped),
    .read         (arbitration_read),
    .read_index   (arbitration_index),
    .read_done    (arbitration_done),
    .read_data    (arbitration_read_data),
    .bist_select  (1'b0),
    .bist_enable  (1'b0),
    .bist_write   (1'b0),
    .bist_address (8'd0),
    .bist_data    (1'b0)
  );

  logic unknown_probe = 1'bx;
  bit four_state;

  initial
    four_state = $isunknown(unknown_probe);

  int passed = 0;
  int failed = 0;

  function automatic void check(input bit condition, input string message);
    if (condition) begin
      passed++;
    end
    else begin
      failed++;
      $display("ERROR at %0t: %s", $time, message);
    end
  endfunction

  // clocks, the register clock at a random phase
  real core_high = 0.555;
  real core_low = 0.556;

  initial begin
    forever begin
      #(core_high) clk_core = 1'b1;
      #(core_low) clk_core = 1'b0;
    end
  end

  initial begin
    real phase;
    phase = real'($urandom_range(4999)) / 1000.0;
    $display("register clock phase %.3f ns", phase);
    #(phase);
    forever begin
      #2.5 clk_reg = 1'b1;
      #2.5 clk_reg = 1'b0;
    end
  end

  // core edge count for the monitors
  longint core_edge = 0;

  always @(posedge clk_core)
    core_edge <= core_edge + 1;

  // monitors start once each domain has been reset
  bit reg_ready = 1'b0;
  bit core_ready = 1'b0;

  always @(posedge clk_reg) begin
    if (u_dut.reg_reset_n === 1'b0)
      reg_ready <= 1'b1;
  end

  always @(posedge clk_core) begin
    if (u_dut.core_reset_n === 1'b0 && u_dut.link_reset_n === 1'b0)
      core_ready <= 1'b1;
  end

  // register port monitors
  bit reg_reset_seen = 1'b0;
  bit ack_previous = 1'b0;

  always @(posedge clk_reg) begin
    if (reg_ready && reg_reset_seen && reg_ack === 1'b1)
      check(1'b0, "reg_ack high while the register domain is in reset");
    if (reg_ready && ack_previous && reg_ack === 1'b1)
      check(1'b0, "reg_ack longer than one cycle");
    if (reg_ready && reg_ack === 1'b1 && reg_req !== 1'b1 && rst_reg_n === 1'b1 && u_dut.reg_reset_n === 1'b1)
      check(1'b0, "reg_ack without a request");
    reg_reset_seen = (u_dut.reg_reset_n !== 1'b1);
    ack_previous = (reg_ack === 1'b1);
  end

  // completions at the registers, for the reset sweeps
  int completions = 0;
  bit completed_before_reset = 1'b0;
  bit core_reset_seen = 1'b0;
  bit outstanding = 1'b0;

  always @(posedge clk_core) begin
    if (u_dut.u_csr.access_done === 1'b1) begin
      completions++;
      if (!core_reset_seen)
        completed_before_reset = 1'b1;
    end
    if (u_dut.core_reset_n !== 1'b1)
      core_reset_seen = 1'b1;
    if (u_dut.core_reset_n !== 1'b1 || u_dut.link_reset_n !== 1'b1 || u_dut.u_csr.access_done === 1'b1)
      outstanding = 1'b0;
    if (core_ready && u_dut.access_valid === 1'b1) begin
      if (outstanding)
        check(1'b0, "access issued while one is outstanding");
      outstanding = 1'b1;
    end
  end

  task automatic start_trial();
    completions = 0;
    completed_before_reset = 1'b0;
    core_reset_seen = 1'b0;
  endtask

  // counter clear pulses
  logic [6:0] clear_seen = '0;
  int clear_cycles = 0;

  always @(posedge clk_core) begin
    if (core_ready && u_dut.counter_clear !== 7'd0) begin
      clear_seen = clear_seen | u_dut.counter_clear;
      clear_cycles++;
    end
  end

  // BIST settle and access rules
  int since_select_change = 0;
  logic select_previous = 1'b0;
  logic active_previous = 1'b0;
  longint last_bist_access = -1;
  longint select_rise = -1;
  longint select_fall = -1;
  longint active_rise = -1;
  longint active_fall = -1;

  always @(posedge clk_core) begin
    logic bist_access;
    bist_access = core_ready & (u_dut.bist_pending_read | u_dut.bist_pending_write | u_dut.bist_payload_read | u_dut.bist_payload_write | u_dut.bist_log_enable);
    if (u_dut.bist_select !== select_previous)
      since_select_change = 0;
    else
      since_select_change++;
    if (bist_access === 1'b1) begin
      if (u_dut.bist_select !== 1'b1 || since_select_change < 8)
        check(1'b0, $sformatf("BIST access %0d cycles after the select changed", since_select_change));
      if (u_dut.bist_active !== 1'b1)
        check(1'b0, "BIST access while BIST is not active");
      last_bist_access = core_edge;
    end
    if (u_dut.bist_select === 1'b1 && select_previous === 1'b0)
      select_rise = core_edge - 1;
    if (u_dut.bist_select === 1'b0 && select_previous === 1'b1) begin
      select_fall = core_edge - 1;
      if (core_ready && last_bist_access >= select_fall)
        check(1'b0, "select fell at the edge of the last BIST access");
    end
    if (u_dut.bist_active === 1'b1 && active_previous === 1'b0)
      active_rise = core_edge - 1;
    if (u_dut.bist_active === 1'b0 && active_previous === 1'b1)
      active_fall = core_edge - 1;
    if (core_ready && u_dut.bist_select === 1'b1 && u_dut.bist_active !== 1'b1)
      check(1'b0, "select high while BIST is not active");
    if (core_ready && u_dut.bist_active === 1'b1 && u_dut.u_event_log.u_log.enable !== 1'b0)
      check(1'b0, "functional log access while BIST is active");
    if (core_ready && u_dut.bist_active === 1'b1 && u_dut.matcher_enable !== 1'b0)
      check(1'b0, "matcher enabled while BIST is active");
    select_previous = u_dut.bist_select;
    active_previous = u_dut.bist_active;
  end

  // the bench drives and samples a little after each rising edge, because
  // flops in Verilator see an assignment made right at the edge
  task automatic core_tick();
    @(posedge clk_core);
    #0.1;
  endtask

  task automatic reg_tick();
    @(posedge clk_reg);
    #0.1;
  endtask

  // register access as a requester: fields held until reg_ack
  logic [31:0] last_read;

  task automatic access(input bit write, input logic [11:0] address, input logic [31:0] data, input bit back_to_back = 1'b0);
    int waited;
    if (!back_to_back)
      reg_tick();
    reg_req = 1'b1;
    reg_write = write;
    reg_addr = address;
    reg_wdata = data;
    waited = 0;
    do begin
      reg_tick();
      waited++;
    end while (reg_ack !== 1'b1 && waited < ACK_LIMIT);
    check(reg_ack === 1'b1, $sformatf("no acknowledge for address %03h", address));
    last_read = reg_rdata;
    reg_tick();
    if (!back_to_back)
      reg_req = 1'b0;
  endtask

  task automatic write_register(input logic [11:0] address, input logic [31:0] data);
    access(1'b1, address, data);
    check(last_read === 32'd0, $sformatf("write to %03h returned %08h", address, last_read));
  endtask

  task automatic read_register(input logic [11:0] address, output logic [31:0] data);
    access(1'b0, address, '0);
    data = last_read;
  endtask

  task automatic expect_register(input logic [11:0] address, input logic [31:0] expected);
    logic [31:0] value;
    read_register(address, value);
    check(value === expected, $sformatf("register %03h read %08h, expected %08h", address, value, expected));
  endtask

  task automatic core_cycles(input int count);
    repeat (count) core_tick();
  endtask

  task automatic reset_both();
    reg_req = 1'b0;
    rst_core_n = 1'b0;
    rst_reg_n = 1'b0;
    #(RESET_LENGTH * 2);
    rst_core_n = 1'b1;
    rst_reg_n = 1'b1;
    wait (u_dut.reg_reset_n === 1'b1 && u_dut.core_reset_n === 1'b1 && u_dut.link_reset_n === 1'b1);
  endtask

  task automatic pulse_core_reset(input real length);
    rst_core_n = 1'b0;
    #(length);
    rst_core_n = 1'b1;
  endtask

  task automatic pulse_reg_reset(input real length);
    rst_reg_n = 1'b0;
    #(length);
    rst_reg_n = 1'b1;
  endtask

  // register port: handshake and resets
  task automatic test_register_port();
    logic [31:0] model_prescale;
    logic [31:0] model_timeout;
    logic [31:0] model_index;
    logic [31:0] value;
    logic [31:0] written;
    logic [31:0] previous;
    int transfer;
    int before_reset;
    int after_reset;
    int performed_count;
    int dropped_count;

    reset_both();
    model_prescale = 0;
    model_timeout = 0;
    model_index = 0;

    // random traffic against a model
    for (int count = 0; count < 120; count++) begin
      value = $urandom;
      case ($urandom_range(6))
        0: begin
          write_register(PRESCALE, value);
          model_prescale = value & 32'hffff;
        end
        1: begin
          write_register(TIMEOUT, value);
          model_timeout = value & 32'h7f;
        end
        2: begin
          write_register(LOG_INDEX, value);
          model_index = value & 32'hff;
        end
        3: expect_register(PRESCALE, model_prescale);
        4: expect_register(TIMEOUT, model_timeout);
        5: expect_register(LOG_INDEX, model_index);
        default: begin
          write_register(12'h100 + 12'($urandom_range(255)) * 4, value);
          expect_register(12'h100 + 12'($urandom_range(255)) * 4, 32'd0);
        end
      endcase
    end

    // the handshake holds whatever the clock ratio, here with the core clock slower
    core_high = 7.0;
    core_low = 6.3;
    for (int count = 0; count < 20; count++) begin
      written = $urandom & 32'hffff;
      access(1'b1, PRESCALE, written, count != 0);
      access(1'b0, PRESCALE, '0, 1'b1);
      check(last_read === written, $sformatf("slow core clock: PRESCALE read %08h, wrote %08h", last_read, written));
    end
    reg_req = 1'b0;
    core_high = 0.555;
    core_low = 0.556;

    // back-to-back: reg_req stays high and the next request follows reg_ack
    access(1'b1, PRESCALE, 32'h1234);
    access(1'b1, TIMEOUT, 32'h55, 1'b1);
    access(1'b0, PRESCALE, '0, 1'b1);
    check(last_read === 32'h1234, "back-to-back read of PRESCALE");
    access(1'b0, TIMEOUT, '0, 1'b1);
    check(last_read === 32'h55, "back-to-back read of TIMEOUT");
    reg_req = 1'b0;

    // measure one transfer in core cycles
    begin
      longint begin_edge;
      begin_edge = core_edge;
      expect_register(PRESCALE, 32'h1234);
      transfer = int'(core_edge - begin_edge);
      $display("register read takes %0d core cycles from request to acknowledge", transfer);
    end

    // core reset of minimum length in each cycle of a read, then of a write
    before_reset = 0;
    after_reset = 0;
    for (int offset = 0; offset < transfer + 8; offset++) begin
      written = 32'h100 + 32'(offset);
      write_register(PRESCALE, written);
      start_trial();
      fork
        read_register(PRESCALE, value);
        begin
          reg_tick();
          core_cycles(offset);
          pulse_core_reset(RESET_LENGTH);
        end
      join
      check(completions == 1, $sformatf("read with core reset at %0d completed %0d times", offset, completions));
      check(value === (completed_before_reset ? written : 32'd0),
            $sformatf("read with core reset at %0d returned %08h, performed before reset %0d", offset, value, completed_before_reset));
      if (completed_before_reset)
        before_reset++;
      else
        after_reset++;
      wait (u_dut.core_reset_n === 1'b1);
    end

    for (int offset = 0; offset < transfer + 8; offset++) begin
      written = 32'h200 + 32'(offset);
      start_trial();
      fork
        write_register(PRESCALE, written);
        begin
          reg_tick();
          core_cycles(offset);
          pulse_core_reset(RESET_LENGTH);
        end
      join
      check(completions == 1, $sformatf("write with core reset at %0d completed %0d times", offset, completions));
      wait (u_dut.core_reset_n === 1'b1);
      expect_register(PRESCALE, completed_before_reset ? 32'd0 : written);
      if (completed_before_reset)
        before_reset++;
      else
        after_reset++;
    end
    $display("core reset sweep: %0d accesses performed before the reset, %0d after it", before_reset, after_reset);
    check(before_reset > 0 && after_reset > 0, "core reset sweep missed one of its outcomes");

    // an access in the first register cycle after the core reset pin rises
    fork
      pulse_core_reset(RESET_LENGTH);
      begin
        wait (rst_core_n === 1'b0);
        wait (rst_core_n === 1'b1);
        write_register(TIMEOUT, 32'h33);
      end
    join
    expect_register(TIMEOUT, 32'h33);

    // register reset of minimum length in each cycle of a write
    performed_count = 0;
    dropped_count = 0;
    for (int offset = 0; offset < transfer + 8; offset++) begin
      read_register(TIMEOUT, previous);
      written = 32'((offset + 1) & 32'h7f) ^ 32'h40;
      fork
        begin : requester
          fork
            access(1'b1, TIMEOUT, written);
            wait (rst_reg_n === 1'b0);
          join_any
          disable fork;
          if (rst_reg_n === 1'b0)
            reg_req = 1'b0;
        end
        begin
          reg_tick();
          core_cycles(offset);
          pulse_reg_reset(RESET_LENGTH);
        end
      join
      reg_req = 1'b0;
      wait (rst_reg_n === 1'b1);
      // the first access after the domain leaves reset
      wait (u_dut.reg_reset_n === 1'b1);
      read_register(TIMEOUT, value);
      check(value === previous || value === written,
            $sformatf("register reset at %0d left TIMEOUT %08h, not %08h or %08h", offset, value, previous, written));
      if (value === written)
        performed_count++;
      else
        dropped_count++;
      write_register(TIMEOUT, 32'h11);
      expect_register(TIMEOUT, 32'h11);
    end

    $display("register reset sweep: %0d writes performed, %0d dropped", performed_count, dropped_count);
    check(performed_count > 0 && dropped_count > 0, "register reset sweep missed one of its outcomes");

    // both resets together during a read
    for (int offset = 0; offset < transfer + 8; offset += 3) begin
      fork
        begin : requester
          fork
            access(1'b0, PRESCALE, '0);
            wait (rst_reg_n === 1'b0);
          join_any
          disable fork;
        end
        begin
          reg_tick();
          core_cycles(offset);
          fork
            pulse_core_reset(RESET_LENGTH);
            pulse_reg_reset(RESET_LENGTH);
          join
        end
      join
      reg_req = 1'b0;
      wait (u_dut.reg_reset_n === 1'b1);
      expect_register(PRESCALE, 32'd0);
      expect_register(TIMEOUT, 32'd0);
    end

    // a request held through a register reset is taken once the reset ends
    fork
      pulse_reg_reset(RESET_LENGTH);
      begin
        wait (u_dut.reg_reset_n === 1'b0);
        access(1'b1, LOG_INDEX, 32'h5a);
      end
    join
    expect_register(LOG_INDEX, 32'h5a);

    // in test mode each synchronizer passes its pin straight through
    test_mode = 1'b1;
    rst_core_n = 1'b0;
    rst_reg_n = 1'b0;
    #0.05;
    check(u_dut.core_reset_n === 1'b0 && u_dut.reg_reset_n === 1'b0 && u_dut.link_reset_n === 1'b0,
          "test mode reset not taken from the pins");
    rst_core_n = 1'b1;
    rst_reg_n = 1'b1;
    #0.05;
    check(u_dut.core_reset_n === 1'b1 && u_dut.reg_reset_n === 1'b1 && u_dut.link_reset_n === 1'b1,
          "test mode reset release not taken from the pins");
    test_mode = 1'b0;
    reset_both();
  endtask

  // registers
  task automatic write_log(input int count, input int first);
    for (int index = 0; index < count; index++) begin
      core_tick();
      log_write = 1'b1;
      log_data = {32'(first + index), ~32'(first + index)};
      core_tick();
      log_write = 1'b0;
    end
  endtask

  task automatic test_registers();
    logic [31:0] value;
    logic [31:0] high;
    logic [8:0] tick_seen;
    int period;
    logic [11:0] unmapped [7] = '{12'h024, 12'h03c, 12'h060, 12'h07c, 12'h08c, 12'h800, 12'hffc};
    int prescales [3] = '{0, 3, 10};
    int entries [6] = '{0, 3, 43, 44, 200, 255};

    reset_both();
    for (int index = 0; index < 7; index++)
      counters[32 * index +: 32] = 32'h0101_0101 * (index + 1) ^ 32'h8000_0000;
    window_count = 7'd61;
    queue_count = 8'd128;

    // reset values
    expect_register(CTRL, 32'd0);
    expect_register(STATUS, {9'd0, 7'd61, 8'd128, 8'd0});
    expect_register(TIMEOUT, 32'd0);
    expect_register(PRESCALE, 32'd0);
    expect_register(LOG_POINTER, 32'd0);
    expect_register(LOG_INDEX, 32'd0);
    expect_register(BIST_CTRL, 32'd0);
    expect_register(BIST_STATUS, 32'd0);
    expect_register(BIST_CYCLES, 32'd0);
    for (int index = 0; index < 7; index++)
      expect_register(MATCH_COUNT + 12'(4 * index), counters[32 * index +: 32]);

    // field widths
    write_register(CTRL, 32'hffff_fffc);
    expect_register(CTRL, 32'd0);
    write_register(TIMEOUT, 32'hffff_ffff);
    expect_register(TIMEOUT, 32'h7f);
    write_register(PRESCALE, 32'hffff_ffff);
    expect_register(PRESCALE, 32'hffff);
    write_register(LOG_INDEX, 32'hffff_ffff);
    expect_register(LOG_INDEX, 32'hff);

    // read-only and unmapped addresses
    write_register(TICK, 32'hffff_ffff);
    write_register(LOG_POINTER, 32'hff);
    write_register(LOG_DATA_HI, 32'hffff_ffff);
    write_register(BIST_STATUS, 32'hffff_ffff);
    write_register(BIST_CYCLES, 32'hffff_ffff);
    expect_register(LOG_POINTER, 32'd0);
    expect_register(BIST_STATUS, 32'd0);
    expect_register(BIST_CYCLES, 32'd0);
    foreach (unmapped[index]) begin
      write_register(unmapped[index], 32'hffff_ffff);
      expect_register(unmapped[index], 32'd0);
    end
    expect_register(CTRL, 32'd0);
    expect_register(TIMEOUT, 32'h7f);
    expect_register(PRESCALE, 32'hffff);
    core_tick();
    check(u_dut.timeout === 7'h7f, "timeout output");

    // counter clears are one-cycle pulses on their own bit
    for (int index = 0; index < 7; index++) begin
      clear_seen = '0;
      clear_cycles = 0;
      write_register(MATCH_COUNT + 12'(4 * index), 32'd0);
      core_cycles(4);
      core_tick();
      check(clear_seen === 7'(1 << index) && clear_cycles == 1,
            $sformatf("clear of counter %0d pulsed %07b for %0d cycles", index, clear_seen, clear_cycles));
    end
    clear_seen = '0;
    clear_cycles = 0;
    expect_register(MATCH_COUNT, counters[31:0]);
    check(clear_cycles == 0, "a counter read pulsed a clear");

    // tick period is PRESCALE + 1
    foreach (prescales[index]) begin
      int prescale;
      prescale = prescales[index];
      write_register(PRESCALE, 32'(prescale));
      core_tick();
      tick_seen = u_dut.tick;
      while (u_dut.tick === tick_seen)
        core_tick();
      for (int step = 0; step < 3; step++) begin
        tick_seen = u_dut.tick;
        period = 0;
        do begin
          core_tick();
          period++;
        end while (u_dut.tick === tick_seen && period < 100);
        check(period == prescale + 1 && u_dut.tick === tick_seen + 9'd1,
              $sformatf("tick period %0d with PRESCALE %0d", period, prescale));
      end
    end
    read_register(TICK, value);
    check(value[31:9] == 0, "TICK width");
    begin
      logic [31:0] later;
      core_cycles(200);
      read_register(TICK, later);
      check(later != value, "TICK does not advance");
    end

    // enable
    write_register(CTRL, 32'd1);
    core_tick();
    check(u_dut.matcher_enable === 1'b1, "matcher_enable after CTRL.ENABLE");
    expect_register(STATUS, {9'd0, 7'd61, 8'd128, 8'd1});
    write_register(BIST_CTRL, 32'd1);
    core_cycles(4);
    expect_register(BIST_STATUS, 32'd0);
    core_tick();
    check(u_dut.bist_active === 1'b0, "BIST started while enabled");
    write_register(CTRL, 32'd0);
    core_tick();
    check(u_dut.matcher_enable === 1'b0, "matcher_enable after clearing CTRL.ENABLE");

    // log: writes only while LOG_ENABLE is set, wrap after 256
    write_log(5, 1000);
    expect_register(LOG_POINTER, 32'd0);
    write_register(CTRL, 32'd2);
    core_tick();
    check(u_dut.log_enable === 1'b1, "log_enable output");
    write_log(300, 0);
    expect_register(LOG_POINTER, 32'd44);
    expect_register(STATUS, {9'd0, 7'd61, 8'd128, 8'b0000_1000});

    // a log read while logging is refused with LOG_ERROR
    write_register(LOG_INDEX, 32'd3);
    read_register(LOG_DATA_LO, value);
    check(value === 32'd0, "log read while logging returned data");
    expect_register(STATUS, {9'd0, 7'd61, 8'd128, 8'b0000_1100});
    write_register(STATUS, 32'hffff_fffb);
    expect_register(STATUS, {9'd0, 7'd61, 8'd128, 8'b0000_1100});
    write_register(STATUS, 32'h4);
    expect_register(STATUS, {9'd0, 7'd61, 8'd128, 8'b0000_1000});

    // reads with logging stopped: entry i holds the last word written there
    write_register(CTRL, 32'd0);
    foreach (entries[index]) begin
      int entry;
      int written;
      entry = entries[index];
      written = entry < 44 ? entry + 256 : entry;
      write_register(LOG_INDEX, 32'(entry));
      read_register(LOG_DATA_LO, value);
      read_register(LOG_DATA_HI, high);
      check({high, value} === {32'(written), ~32'(written)},
            $sformatf("log entry %0d read %08h_%08h", entry, high, value));
    end

    // a refused read leaves LOG_DATA_HI as it was
    write_register(CTRL, 32'd2);
    read_register(LOG_DATA_LO, value);
    expect_register(LOG_DATA_HI, 32'd255);
    write_register(STATUS, 32'h4);
    write_register(CTRL, 32'd0);

    // write over read in the log itself
    arbitration_reset_n = 1'b0;
    core_cycles(2);
    arbitration_reset_n = 1'b1;
    for (int index = 0; index < 4; index++) begin
      core_tick();
      arbitration_write = 1'b1;
      arbitration_data = 64'(index) + 64'h100;
    end
    core_tick();
    arbitration_write = 1'b0;
    for (int collide = 0; collide < 2; collide++) begin
      int latency;
      core_tick();
      arbitration_read = 1'b1;
      arbitration_index = 8'd1;
      arbitration_write = collide[0];
      arbitration_data = 64'h200;
      core_tick();
      arbitration_read = 1'b0;
      arbitration_write = 1'b0;
      latency = 1;
      while (arbitration_done !== 1'b1 && latency < 10) begin
        core_tick();
        latency++;
      end
      check(latency == 2 + collide, $sformatf("log read took %0d cycles, collision %0d", latency, collide));
      check(arbitration_read_data === 64'h101, $sformatf("log read returned %016h", arbitration_read_data));
    end
    core_tick();
    check(arbitration_pointer === 8'd5, "write lost against a read");
  endtask

  // BIST over the three groups
  task automatic functional_smoke();
    logic [575:0] pattern;
    for (int address = 0; address < 4; address++) begin
      pattern = {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom,
                 $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
      core_tick();
      pending_write = 1'b1;
      pending_write_address = 7'(address * 37);
      pending_write_data = pattern;
      payload_write = 1'b1;
      payload_write_address = 6'(address * 13);
      payload_write_data = ~pattern;
      core_tick();
      pending_write = 1'b0;
      payload_write = 1'b0;
      pending_read = 1'b1;
      pending_read_address = 7'(address * 37);
      payload_read = 1'b1;
      payload_read_address = 6'(address * 13);
      core_tick();
      pending_read = 1'b0;
      payload_read = 1'b0;
      core_tick();
      check(u_dut.head_data === pattern, "functional pending read");
      check(u_dut.stored_data === ~pattern, "functional payload read");
    end

    // a read of the word written at the same edge returns X where the simulator has four states
    core_tick();
    pending_write = 1'b1;
    pending_write_address = 7'd5;
    pending_read = 1'b1;
    pending_read_address = 7'd5;
    core_tick();
    pending_write = 1'b0;
    pending_read = 1'b0;
    core_tick();
    check(!four_state || $isunknown(u_dut.head_data[63:0]), "read of a word written at the same edge was defined");
    check(four_state || !$isunknown(u_dut.head_data), "two-state simulator returned X");
  endtask

  task automatic test_mbist();
    logic [31:0] value;
    int expect_macro;
    int expect_address;
    bit expect_fail;
    bit fault;
    int polls;

    expect_fail = $value$plusargs("expect_fail_macro=%d", expect_macro);
    if (!$value$plusargs("expect_fail_address=%d", expect_address))
      expect_address = 0;
    fault = $test$plusargs("sram_fault=");

    window_count = '0;
    queue_count = '0;
    reset_both();
    if (!fault)
      functional_smoke();
    write_register(CTRL, 32'd2);
    write_log(10, 0);
    expect_register(LOG_POINTER, 32'd10);

    for (int run = 0; run < 2; run++) begin
      write_register(CTRL, 32'd0);
      write_register(BIST_CTRL, 32'd1);
      expect_register(STATUS, {16'd0, 8'd0, 8'b0000_0010});

      // enable and log during the run: neither reaches the matcher or the log
      write_register(CTRL, 32'd3);
      expect_register(STATUS, {16'd0, 8'd0, 8'b0000_0010});
      write_log(4, 500);
      read_register(LOG_DATA_LO, value);
      check(value === 32'd0, "log read during BIST returned data");
      expect_register(STATUS, {16'd0, 8'd0, 8'b0000_0110});
      write_register(STATUS, 32'h4);
      write_register(BIST_CTRL, 32'd1);

      polls = 0;
      do begin
        read_register(BIST_STATUS, value);
        polls++;
      end while (value[1] !== 1'b1 && polls < 1000);
      check(value[0] === 1'b0 && value[1] === 1'b1, $sformatf("BIST_STATUS %08h after the run", value));
      check(value[2] === expect_fail, $sformatf("BIST FAIL %0d, expected %0d", value[2], expect_fail));
      if (expect_fail) begin
        check(value[12:8] == 5'(expect_macro), $sformatf("FAIL_MACRO %0d, expected %0d", value[12:8], expect_macro));
        check(value[23:16] == 8'(expect_address), $sformatf("FAIL_ADDRESS %0d, expected %0d", value[23:16], expect_address));
      end
      else begin
        check(value[23:8] == 0, $sformatf("fail fields %08h on a passing run", value));
      end
      $display("BIST run %0d: BIST_STATUS %08h, FAIL_MACRO %0d, FAIL_ADDRESS %0d", run, value, value[12:8], value[23:16]);

      read_register(BIST_CYCLES, value);
      check(value > 0 && value < BIST_LIMIT, $sformatf("BIST_CYCLES %0d", value));
      check(value == 32'(active_fall - active_rise), $sformatf("BIST_CYCLES %0d against %0d active cycles", value, active_fall - active_rise));
      $display("BIST run %0d: %0d core cycles from start to done", run, value);
      check(select_rise - active_rise >= 1, "select rose with active");
      check(active_fall - select_fall >= 8, $sformatf("active fell %0d cycles after the select", active_fall - select_fall));

      // matcher back on after the run, log empty
      expect_register(STATUS, {16'd0, 8'd0, 8'b0000_0001});
      expect_register(LOG_POINTER, 32'd0);
      write_register(CTRL, 32'd0);
      if (!fault)
        functional_smoke();
    end
  endtask

  // window peak
  // the occupancy is set for the core cycle of the access itself, seen as access_valid at the registers,
  // and for the cycles after it
  task automatic peak_access(input bit write, input int during, input int after, output logic [31:0] value);
    fork
      access(write, WINDOW_PEAK, 32'hffff_ffff);
      begin
        do
          core_tick();
        while (u_dut.access_valid !== 1'b1);
        window_count = 7'(during);
        core_tick();
        window_count = 7'(after);
      end
    join
    value = last_read;
  endtask

  task automatic settle_count(input int count);
    window_count = 7'(count);
    core_cycles(2);
  endtask

  task automatic test_window_peak();
    logic [31:0] value;
    int polls;

    window_count = '0;
    reset_both();
    expect_register(WINDOW_PEAK, 32'd0);

    // rises are followed and falls held, over every bit
    settle_count(21);
    expect_register(WINDOW_PEAK, 32'd21);
    settle_count(5);
    expect_register(WINDOW_PEAK, 32'd21);
    expect_register(WINDOW_PEAK, 32'd21);
    settle_count(42);
    expect_register(WINDOW_PEAK, 32'd42);
    settle_count(43);
    expect_register(WINDOW_PEAK, 32'd43);
    settle_count(64);
    expect_register(WINDOW_PEAK, 32'd64);
    settle_count(127);
    expect_register(WINDOW_PEAK, 32'd127);
    settle_count(0);
    write_register(WINDOW_PEAK, 32'd0);
    expect_register(WINDOW_PEAK, 32'd0);

    // a read in the cycle of a rise returns the peak from before it, and the next read the rise
    settle_count(30);
    peak_access(1'b0, 50, 10, value);
    check(value === 32'd30, $sformatf("read in the cycle of a rise to 50 from 30 returned %08h", value));
    expect_register(WINDOW_PEAK, 32'd50);

    // a write restarts the peak from the occupancy of its own cycle, a rise in that cycle included
    peak_access(1'b1, 60, 10, value);
    expect_register(WINDOW_PEAK, 32'd60);
    peak_access(1'b1, 33, 10, value);
    expect_register(WINDOW_PEAK, 32'd33);
    peak_access(1'b1, 3, 8, value);
    expect_register(WINDOW_PEAK, 32'd8);
    settle_count(33);
    settle_count(10);

    // reads and writes of other registers leave it
    peak_access(1'b0, 2, 2, value);
    check(value === 32'd33, $sformatf("WINDOW_PEAK read %08h, expected 33", value));
    write_register(IGNORED_COUNT, 32'hffff_ffff);
    write_register(12'h060, 32'hffff_ffff);
    write_register(TIMEOUT, 32'd0);
    expect_register(WINDOW_PEAK, 32'd33);

    // BIST empties the window and keeps the peak, which stays readable
    settle_count(0);
    write_register(CTRL, 32'd0);
    write_register(BIST_CTRL, 32'd1);
    expect_register(STATUS, {16'd0, 8'd0, 8'b0000_0010});
    expect_register(WINDOW_PEAK, 32'd33);
    polls = 0;
    do begin
      read_register(BIST_STATUS, value);
      polls++;
    end while (value[1] !== 1'b1 && polls < 1000);
    check(value[1:0] === 2'b10, $sformatf("BIST_STATUS %08h after the run", value));
    expect_register(WINDOW_PEAK, 32'd33);

    // the peak is core state, kept through a register-port reset and cleared by a core reset
    pulse_reg_reset(RESET_LENGTH);
    wait (u_dut.reg_reset_n === 1'b1);
    expect_register(WINDOW_PEAK, 32'd33);
    pulse_core_reset(RESET_LENGTH);
    wait (u_dut.core_reset_n === 1'b1);
    expect_register(WINDOW_PEAK, 32'd0);
  endtask

  initial begin
    string test;
    if (!$value$plusargs("test=%s", test))
      test = "all";
    if (test == "all" || test == "register_port")
      test_register_port();
    if (test == "all" || test == "registers")
      test_registers();
    if (test == "all" || test == "mbist")
      test_mbist();
    if (test == "all" || test == "window_peak")
      test_window_peak();
    if (passed == 0)
      check(1'b0, $sformatf("no test named %s", test));
    $display("%s: %0d passed, %0d failed", test, passed, failed);
    if (failed != 0)
      $fatal(1, "%0d checks failed", failed);
    $finish;
  end

endmodule

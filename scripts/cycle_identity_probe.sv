`timescale 1ns / 1ps

// port trace of the locked testbench for make cycle-identity, bound in without changing the bench

`define CYCLE_IDENTITY_PORTS \
  dunker_rm_tb.dut.clk_core, dunker_rm_tb.dut.rst_core_n, dunker_rm_tb.dut.clk_reg, dunker_rm_tb.dut.rst_reg_n, \
  dunker_rm_tb.dut.rsp_valid, dunker_rm_tb.dut.rsp_data, dunker_rm_tb.dut.exp_valid, dunker_rm_tb.dut.exp_data, \
  dunker_rm_tb.dut.exp_ready, dunker_rm_tb.dut.res_valid, dunker_rm_tb.dut.res_data, dunker_rm_tb.dut.res_ready, \
  dunker_rm_tb.dut.reg_req, dunker_rm_tb.dut.reg_write, dunker_rm_tb.dut.reg_addr, dunker_rm_tb.dut.reg_wdata, \
  dunker_rm_tb.dut.reg_ack, dunker_rm_tb.dut.reg_rdata, dunker_rm_tb.dut.scan_en, dunker_rm_tb.dut.test_mode, \
  dunker_rm_tb.dut.scan_in, dunker_rm_tb.dut.scan_out
`define CYCLE_IDENTITY_FORMAT "%s %0d %0.3f %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h"

module cycle_identity_probe;

  // the names of the values of a line, in order; scripts/cycle_identity.py checks them against the
  // ports of dunker_rm in both trees
  localparam string PORTS = {"clk_core rst_core_n clk_reg rst_reg_n rsp_valid rsp_data exp_valid exp_data ",
    "exp_ready res_valid res_data res_ready reg_req reg_write reg_addr reg_wdata reg_ack reg_rdata scan_en ",
    "test_mode scan_in scan_out"};

  integer trace;
  longint core_edges;
  longint reg_edges;

  initial begin
    string path;
    trace = 0;
    core_edges = 0;
    reg_edges = 0;
    if (!$value$plusargs("cycle_trace=%s", path)) begin
      $display("cycle probe: no +cycle_trace=FILE, nothing is recorded");
    end
    else begin
      trace = $fopen(path, "w");
      if (trace == 0)
        $display("cycle probe: cannot write %s", path);
      else
        $fdisplay(trace, "# ports: %s", PORTS);
    end
  end

  // $fstrobe writes the settled values of the edge's time step, so the line does not depend on the
  // order in which the simulator runs that step's processes
  always @(posedge dunker_rm_tb.dut.clk_core) begin
    core_edges = core_edges + 1;
    if (trace != 0)
      $fstrobe(trace, `CYCLE_IDENTITY_FORMAT, "clk_core", core_edges, $realtime, `CYCLE_IDENTITY_PORTS);
  end

  always @(posedge dunker_rm_tb.dut.clk_reg) begin
    reg_edges = reg_edges + 1;
    if (trace != 0)
      $fstrobe(trace, `CYCLE_IDENTITY_FORMAT, "clk_reg", reg_edges, $realtime, `CYCLE_IDENTITY_PORTS);
  end

  final begin
    if (trace != 0) begin
      $fdisplay(trace, "# end %0.3f ns, %0d clk_core edges, %0d clk_reg edges", $realtime, core_edges, reg_edges);
      $fclose(trace);
    end
  end

endmodule

bind dunker_rm_tb cycle_identity_probe u_cycle_identity_probe ();

`undef CYCLE_IDENTITY_PORTS
`undef CYCLE_IDENTITY_FORMAT

// The gate-edge probe is compiled only into the working tree's runs (the script defines
// CYCLE_IDENTITY_GATES there), because release 3.1 clocks its macros without gates.
`ifdef CYCLE_IDENTITY_GATES

// macro clock pins and the enables of their ports
`define CYCLE_IDENTITY_GATE_PIN(INDEX, MACRO, CLOCK, ENABLE) \
  assign pin_clock[INDEX] = dunker_rm_tb.dut.MACRO.CLOCK; \
  assign pin_enable[INDEX] = dunker_rm_tb.dut.MACRO.ENABLE; \
  initial pin_name[INDEX] = `"MACRO/CLOCK`";

`define CYCLE_IDENTITY_GATE_LANE(INDEX, LANE) \
  `CYCLE_IDENTITY_GATE_PIN(INDEX, LANE.u_macro, rclk, ren_in) \
  `CYCLE_IDENTITY_GATE_PIN(INDEX + 1, LANE.u_macro, wclk, wen_in)

module cycle_identity_gate_probe;

  localparam int PINS = 37;
  localparam string COLUMNS = {"pin edges enabled edges_enable_low enabled_no_edge first_low_cycle first_low_ns ",
    "first_missing_cycle first_missing_ns unknown_cycles unknown_edges first_known_cycle late_unknown_cycles ",
    "first_late_unknown_cycle scan_cycles scan_edges"};

  string pin_name [PINS];
  wire [PINS-1:0] pin_clock;
  wire [PINS-1:0] pin_enable;

  `CYCLE_IDENTITY_GATE_LANE(0, u_pending_queue.u_lane0)
  `CYCLE_IDENTITY_GATE_LANE(2, u_pending_queue.u_lane1)
  `CYCLE_IDENTITY_GATE_LANE(4, u_pending_queue.u_lane2)
  `CYCLE_IDENTITY_GATE_LANE(6, u_pending_queue.u_lane3)
  `CYCLE_IDENTITY_GATE_LANE(8, u_pending_queue.u_lane4)
  `CYCLE_IDENTITY_GATE_LANE(10, u_pending_queue.u_lane5)
  `CYCLE_IDENTITY_GATE_LANE(12, u_pending_queue.u_lane6)
  `CYCLE_IDENTITY_GATE_LANE(14, u_pending_queue.u_lane7)
  `CYCLE_IDENTITY_GATE_LANE(16, u_pending_queue.u_lane8)
  `CYCLE_IDENTITY_GATE_LANE(18, u_payload_store.u_lane0)
  `CYCLE_IDENTITY_GATE_LANE(20, u_payload_store.u_lane1)
  `CYCLE_IDENTITY_GATE_LANE(22, u_payload_store.u_lane2)
  `CYCLE_IDENTITY_GATE_LANE(24, u_payload_store.u_lane3)
  `CYCLE_IDENTITY_GATE_LANE(26, u_payload_store.u_lane4)
  `CYCLE_IDENTITY_GATE_LANE(28, u_payload_store.u_lane5)
  `CYCLE_IDENTITY_GATE_LANE(30, u_payload_store.u_lane6)
  `CYCLE_IDENTITY_GATE_LANE(32, u_payload_store.u_lane7)
  `CYCLE_IDENTITY_GATE_LANE(34, u_payload_store.u_lane8)
  `CYCLE_IDENTITY_GATE_PIN(36, u_event_log.u_log.u_macro, clk, ce_in)

  integer report;
  longint core_edges;

  // counts per pin
  longint edges [PINS];
  longint enabled [PINS];
  longint low_edges [PINS];
  longint missing [PINS];
  longint first_low [PINS];
  real first_low_ns [PINS];
  longint first_missing [PINS];
  real first_missing_ns [PINS];
  longint unknown_cycles [PINS];
  longint unknown_edges [PINS];
  longint first_known [PINS];
  longint late_unknown [PINS];
  longint first_late_unknown [PINS];
  longint scan_cycles [PINS];
  longint scan_edges [PINS];

  // the open clk_core cycle
  bit cycle_open;
  real cycle_time;
  logic cycle_scan;
  logic [PINS-1:0] cycle_enable;
  longint cycle_edges [PINS];

  initial begin
    string path;
    report = 0;
    core_edges = 0;
    cycle_open = 0;
    for (int pin = 0; pin < PINS; pin++) begin
      edges[pin] = 0;
      enabled[pin] = 0;
      low_edges[pin] = 0;
      missing[pin] = 0;
      first_low[pin] = 0;
      first_low_ns[pin] = 0.0;
      first_missing[pin] = 0;
      first_missing_ns[pin] = 0.0;
      unknown_cycles[pin] = 0;
      unknown_edges[pin] = 0;
      first_known[pin] = 0;
      late_unknown[pin] = 0;
      first_late_unknown[pin] = 0;
      scan_cycles[pin] = 0;
      scan_edges[pin] = 0;
      cycle_edges[pin] = 0;
    end
    if (!$value$plusargs("gate_edges=%s", path)) begin
      $display("gate probe: no +gate_edges=FILE, nothing is recorded");
    end
    else begin
      report = $fopen(path, "w");
      if (report == 0) begin
        $display("gate probe: cannot write %s", path);
      end
      else begin
        $fdisplay(report, "# gate pins: %0d", PINS);
        $fdisplay(report, "# columns: %s", COLUMNS);
      end
    end
  end

  function automatic void count_low(int pin, longint count, longint cycle, real time_ns);
    low_edges[pin] += count;
    if (first_low[pin] == 0) begin
      first_low[pin] = cycle;
      first_low_ns[pin] = time_ns;
    end
  endfunction

  // A cycle is closed at the falling edge of clk_core, once every gate has passed or held the rising
  // edge, because the pin's edge and clk_core's can be run in either order within their time step.
  // A second edge in one enabled cycle is counted with the edges while the enable was low. Cycles
  // with an unknown enable are counted apart, because the gate then drives an unknown clock. They are
  // expected only before the reset reaches the wrappers, so those after the first known enable are
  // counted as late.
  function automatic void close_cycle();
    if (!cycle_open)
      return;
    cycle_open = 0;
    for (int pin = 0; pin < PINS; pin++) begin
      if (first_known[pin] == 0 && cycle_scan !== 1'b1 && !$isunknown(cycle_enable[pin]))
        first_known[pin] = core_edges;
      if (cycle_scan === 1'b1) begin
        scan_cycles[pin] += 1;
        scan_edges[pin] += cycle_edges[pin];
      end
      else if (cycle_enable[pin] === 1'b1) begin
        enabled[pin] += 1;
        if (cycle_edges[pin] == 0) begin
          missing[pin] += 1;
          if (first_missing[pin] == 0) begin
            first_missing[pin] = core_edges;
            first_missing_ns[pin] = cycle_time;
          end
        end
        else if (cycle_edges[pin] > 1) begin
          count_low(pin, cycle_edges[pin] - 1, core_edges, cycle_time);
        end
      end
      else if (cycle_enable[pin] !== 1'b0) begin
        unknown_cycles[pin] += 1;
        unknown_edges[pin] += cycle_edges[pin];
        if (first_known[pin] != 0) begin
          late_unknown[pin] += 1;
          if (first_late_unknown[pin] == 0)
            first_late_unknown[pin] = core_edges;
        end
      end
      else if (cycle_edges[pin] > 0) begin
        count_low(pin, cycle_edges[pin], core_edges, cycle_time);
      end
      cycle_edges[pin] = 0;
    end
  endfunction

  // the enables as the gates' latches hold them at the edge
  always @(posedge dunker_rm_tb.dut.clk_core) begin
    core_edges += 1;
    cycle_open = 1;
    cycle_time = $realtime;
    cycle_enable = $sampled(pin_enable);
    cycle_scan = $sampled(dunker_rm_tb.dut.scan_en);
  end

  always @(negedge dunker_rm_tb.dut.clk_core)
    close_cycle();

  // an edge while clk_core is low belongs to no clk_core edge, so it counts as one with the enable low
  for (genvar pin = 0; pin < PINS; pin++) begin : g_pin
    always @(posedge pin_clock[pin]) begin
      edges[pin] += 1;
      if (dunker_rm_tb.dut.clk_core === 1'b1)
        cycle_edges[pin] += 1;
      else if (dunker_rm_tb.dut.scan_en === 1'b1)
        scan_edges[pin] += 1;
      else
        count_low(pin, 1, core_edges, $realtime);
    end
  end

  final begin
    close_cycle();
    if (report != 0) begin
      for (int pin = 0; pin < PINS; pin++)
        $fdisplay(report, "%s %0d %0d %0d %0d %0d %0.3f %0d %0.3f %0d %0d %0d %0d %0d %0d %0d", pin_name[pin],
                  edges[pin], enabled[pin], low_edges[pin], missing[pin], first_low[pin], first_low_ns[pin],
                  first_missing[pin], first_missing_ns[pin], unknown_cycles[pin], unknown_edges[pin], first_known[pin],
                  late_unknown[pin], first_late_unknown[pin], scan_cycles[pin], scan_edges[pin]);
      $fdisplay(report, "# end %0.3f ns, %0d clk_core edges", $realtime, core_edges);
      $fclose(report);
    end
  end

endmodule

bind dunker_rm_tb cycle_identity_gate_probe u_cycle_identity_gate_probe ();

`undef CYCLE_IDENTITY_GATE_LANE
`undef CYCLE_IDENTITY_GATE_PIN

`endif

#!/usr/bin/env python3
"""Gate-level BIST run of a netlist, with a dump of its nets and the time that each macro group is under test."""

import argparse
import os
import re
import sys

import gate_bench

TOP = "mbist_activity_tb"
REG_PERIOD_NS = 5.0
RESET_NS = 20.0
BIST_CTRL = 0x080
BIST_STATUS = 0x084
# a group's test has ended when none of its macros is accessed for this many core cycles
QUIET_CYCLES = 64
LIMIT_CYCLES = 12000
TIMEOUT_S = 1800
ACCESS = {
    "fakeregfile_128x64": "(dut.{name}.ren_in === 1'b1 || dut.{name}.wen_in === 1'b1)",
    "fakeregfile_64x64": "(dut.{name}.ren_in === 1'b1 || dut.{name}.wen_in === 1'b1)",
    "fakeram_256x64": "(dut.{name}.ce_in === 1'b1)",
}

BENCH = """`timescale 1ns/1ps
module {top};

{declarations}

  localparam int GROUPS = {groups};
  int cycle;
  int first_access [GROUPS];
  int last_access [GROUPS];
  realtime first_time [GROUPS];
  realtime last_time [GROUPS];
  logic [31:0] status;

  dunker_rm dut (.*);

  always #({core_half}) clk_core = ~clk_core;
  always #({reg_half}) clk_reg = ~clk_reg;

  // macro accesses by group
  always @(posedge clk_core) begin
    cycle++;
{accesses}
  end

  task automatic register_access(input logic write, input logic [11:0] address, input logic [31:0] data,
                                 output logic [31:0] read_data);
    @(posedge clk_reg);
    reg_req <= 1'b1;
    reg_write <= write;
    reg_addr <= address;
    reg_wdata <= data;
    do @(posedge clk_reg); while (reg_ack !== 1'b1);
    read_data = reg_rdata;
    reg_req <= 1'b0;
  endtask

  initial begin
    for (int group = 0; group < GROUPS; group++) begin
      first_access[group] = -1;
    end
    #({reset_ns});
    rst_core_n = 1'b1;
    rst_reg_n = 1'b1;
    $dumpfile("{vcd}");
    $dumpvars(1, dut);
    repeat (4) @(posedge clk_reg);
    register_access(1'b1, 12'h{bist_ctrl:03x}, 32'h1, status);
    wait (first_access[GROUPS - 1] >= 0 && cycle > last_access[GROUPS - 1] + {quiet});
    register_access(1'b0, 12'h{bist_status:03x}, 32'h0, status);
{reports}
    $display("MBIST status %h", status);
    $display("MBIST END");
    $finish;
  end

  initial begin
    wait (cycle == {limit});
    $display("MBIST TIMEOUT");
    $finish;
  end

endmodule
"""


def read_macros(path):
    with open(path) as handle:
        text = handle.read()
    macros = {}
    for match in re.finditer(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\(", text, re.M):
        master, name = match.groups()
        if master in ACCESS:
            macros.setdefault(master, []).append(name)
    return macros


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--models", nargs="+", required=True, help="model files of the macros")
    parser.add_argument("--out", required=True, help="folder for the bench, its file list, the log and the dump")
    parser.add_argument("--sim", required=True, help="simulator command that runs OUT/files.f with top " + TOP)
    parser.add_argument("--groups", nargs="+", required=True, help="macro masters in the order that BIST tests them")
    parser.add_argument("--periods", required=True, help="the constraints' table of core periods")
    parser.add_argument("--grade", required=True, help="speed grade whose core period BIST runs at")
    arguments = parser.parse_args()

    # BIST runs at speed, so the activity comes at the grade's own core period
    with open(arguments.periods) as handle:
        table = re.search(r"^set core_periods \{([^}]*)\}", handle.read(), re.M)
    fields = table.group(1).split() if table else []
    periods = dict(zip(fields[0::2], fields[1::2]))
    if arguments.grade not in periods:
        print(f"bist activity: FAIL, no core period of grade {arguments.grade} in {arguments.periods}")
        return 1
    core_period_ns = int(periods[arguments.grade]) / 1000.0

    os.makedirs(arguments.out, exist_ok=True)
    try:
        ports = gate_bench.read_ports(arguments.netlist, "dunker_rm")
        macros = read_macros(arguments.netlist)
    except (OSError, ValueError) as error:
        print(f"bist activity: FAIL, cannot build the bench: {error}")
        return 1
    missing = [master for master in arguments.groups if master not in macros or master not in ACCESS]
    if missing:
        print(f"bist activity: FAIL, no instance or no access rule for {', '.join(missing)}")
        return 1

    accesses = []
    reports = []
    for group, master in enumerate(arguments.groups):
        terms = " ||\n        ".join(ACCESS[master].format(name=name + " " if name.startswith("\\") else name)
                                    for name in macros[master])
        accesses.append(f"    if ({terms}) begin\n"
                        f"      if (first_access[{group}] < 0) begin\n"
                        f"        first_access[{group}] = cycle;\n"
                        f"        first_time[{group}] = $realtime;\n"
                        f"      end\n"
                        f"      last_access[{group}] = cycle;\n"
                        f"      last_time[{group}] = $realtime;\n"
                        f"    end")
        reports.append(f"    $display(\"MBIST group {master} macros {len(macros[master])} cycles %0d %0d "
                       f"ns %0.3f %0.3f\", first_access[{group}], last_access[{group}], first_time[{group}], "
                       f"last_time[{group}]);")
    vcd = os.path.abspath(os.path.join(arguments.out, "mbist.vcd"))
    values = {"rst_core_n": "1'b0", "rst_reg_n": "1'b0"}
    bench = os.path.join(arguments.out, TOP + ".sv")
    with open(bench, "w") as handle:
        handle.write(BENCH.format(
            top=TOP,
            declarations=gate_bench.declarations(ports, values),
            groups=len(arguments.groups),
            core_half=core_period_ns / 2,
            reg_half=REG_PERIOD_NS / 2,
            accesses="\n".join(accesses),
            reset_ns=RESET_NS,
            bist_ctrl=BIST_CTRL,
            bist_status=BIST_STATUS,
            vcd=vcd,
            quiet=QUIET_CYCLES,
            reports="\n".join(reports),
            limit=LIMIT_CYCLES,
        ))
    with open(os.path.join(arguments.out, "files.f"), "w") as handle:
        handle.write("\n".join(arguments.models + [arguments.netlist, bench]) + "\n")

    log = os.path.join(arguments.out, "mbist_activity.log")
    code, output = gate_bench.run(arguments.sim, log, TIMEOUT_S)
    windows = []
    for match in re.finditer(r"^MBIST group (\w+) macros (\d+) cycles (-?\d+) (-?\d+) ns (\S+) (\S+)", output, re.M):
        master, count, first, last, begin, end = match.groups()
        print(f"{master:<20} {count} macros under test from core cycle {first} to {last} ({begin} to {end} ns)")
        if int(first) >= 0 and int(last) > int(first):
            windows.append(f"{master} {begin} {end}")
    status = re.search(r"^MBIST status ([0-9a-fA-F]{8})$", output, re.M)
    if status:
        print(f"BIST_STATUS after the run: 0x{status.group(1)}")
    if code != 0 or "MBIST END" not in output or len(windows) != len(arguments.groups):
        print(f"bist activity: FAIL, the run ended with status {code} and {len(windows)} of "
              f"{len(arguments.groups)} groups seen under test (log {log})")
        return 1
    # a run that did not end with DONE alone (FAIL clear) gives no activity to trust
    if not status or int(status.group(1), 16) & 0x7 != 0x2:
        print(f"bist activity: FAIL, BIST did not end with DONE and no FAIL (log {log})")
        return 1
    with open(os.path.join(arguments.out, "windows.txt"), "w") as handle:
        handle.write("\n".join(windows) + "\n")
    print(f"bist activity: dump {vcd}, windows in {os.path.join(arguments.out, 'windows.txt')}")
    return 0


if __name__ == "__main__":
    sys.exit(main())

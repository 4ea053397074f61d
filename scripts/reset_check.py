#!/usr/bin/env python3
"""Four-state simulation of a netlist through both resets: no control output may be unknown afterwards."""

import argparse
import json
import os
import re
import sys

import gate_bench

TOP = "reset_check_tb"
CORE_PERIOD_NS = 1.111
REG_PERIOD_NS = 5.0
RESET_NS = 20.0
WATCH_NS = 200.0
TIMEOUT_S = 900
# outputs wider than one bit carry data, and so does scan_out in functional mode
DATA_OUTPUTS = {"scan_out"}

BENCH = """`timescale 1ns/1ps
module {top};

{declarations}

  int unknown [{count}];
  realtime first_unknown [{count}];
  logic watching = 1'b0;

  dunker_rm dut (.*);

  always #({core_half}) clk_core = ~clk_core;
  always #({reg_half}) clk_reg = ~clk_reg;

  // outputs a little after every rising edge of either clock
  task automatic sample();
{samples}
  endtask

  always @(posedge clk_core) if (watching) #0.05 sample();
  always @(posedge clk_reg) if (watching) #0.05 sample();

  initial begin
    #({reset_ns});
    rst_core_n = 1'b1;
    rst_reg_n = 1'b1;
    watching = 1'b1;
    #({watch_ns});
{reports}
    $display("RESET END");
    $finish;
  end

endmodule
"""


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--models", nargs="+", required=True, help="model files of the macros")
    parser.add_argument("--out", required=True, help="folder for the bench, its file list and the log")
    parser.add_argument("--sim", required=True, help="simulator command that runs OUT/files.f with top " + TOP)
    parser.add_argument("--tie", help="a test case: nets of the netlist tied to constants")
    arguments = parser.parse_args()

    os.makedirs(arguments.out, exist_ok=True)
    try:
        ports = gate_bench.read_ports(arguments.netlist, "dunker_rm")
        netlist = arguments.netlist
        if arguments.tie:
            with open(arguments.tie) as handle:
                ties = json.load(handle)
            with open(arguments.netlist) as handle:
                text = handle.read()
            for net, value in ties.items():
                text, count = re.subn(rf"\.(\w+)\s*\(\s*{re.escape(net)}\s*\)", rf".\1({value})", text)
                if count == 0:
                    raise ValueError(f"no pin on net {net}")
                print(f"{count} pins on {net} tied to {value}")
            netlist = os.path.join(arguments.out, "netlist_tied.v")
            with open(netlist, "w") as handle:
                handle.write(text)
    except (OSError, ValueError) as error:
        print(f"reset check: FAIL, cannot build the bench: {error}")
        return 1

    names = {name for direction, name, width in ports}
    needed = {"clk_core", "clk_reg", "rst_core_n", "rst_reg_n", "test_mode", "scan_en"}
    if needed - names:
        print(f"reset check: FAIL, the netlist lacks {', '.join(sorted(needed - names))}")
        return 1
    outputs = [(name, width) for direction, name, width in ports if direction == "output"]
    checked = [name for name, width in outputs if width == 1 and name not in DATA_OUTPUTS]
    data = [f"{name}[{width - 1}:0]" if width > 1 else name
            for name, width in outputs if name not in checked]
    if not checked:
        print("reset check: FAIL, no control output found")
        return 1

    samples = []
    reports = []
    for index, name in enumerate(checked):
        samples.append(f"    if ($isunknown({name})) begin\n"
                       f"      if (unknown[{index}] == 0) first_unknown[{index}] = $realtime;\n"
                       f"      unknown[{index}]++;\n"
                       f"    end")
        reports.append(f"    $display(\"RESET output {name} unknown %0d first %0.3f\", unknown[{index}], "
                       f"unknown[{index}] ? first_unknown[{index}] : -1.0);")
    values = {"rst_core_n": "1'b0", "rst_reg_n": "1'b0"}
    bench = os.path.join(arguments.out, TOP + ".sv")
    with open(bench, "w") as handle:
        handle.write(BENCH.format(
            top=TOP,
            declarations=gate_bench.declarations(ports, values),
            count=len(checked),
            core_half=CORE_PERIOD_NS / 2,
            reg_half=REG_PERIOD_NS / 2,
            samples="\n".join(samples),
            reports="\n".join(reports),
            reset_ns=RESET_NS,
            watch_ns=WATCH_NS,
        ))
    with open(os.path.join(arguments.out, "files.f"), "w") as handle:
        handle.write("\n".join(arguments.models + [netlist, bench]) + "\n")

    log = os.path.join(arguments.out, "reset_check.log")
    code, output = gate_bench.run(arguments.sim, log, TIMEOUT_S)
    results = {}
    for match in re.finditer(r"^RESET output (\w+) unknown (\d+) first (\S+)", output, re.M):
        results[match.group(1)] = (int(match.group(2)), float(match.group(3)))
    misses = []
    print(f"both resets low for {RESET_NS:.0f} ns from the start, clocks at {CORE_PERIOD_NS} and {REG_PERIOD_NS} ns, "
          f"other inputs at 0; outputs sampled at every rising edge for {WATCH_NS:.0f} ns after release")
    for name in checked:
        if name not in results:
            misses.append(f"{name} gave no result")
            continue
        count, first = results[name]
        state = "known" if count == 0 else f"unknown at {count} samples, first at {first:.3f} ns"
        print(f"{name:<12} {state}")
        if count:
            misses.append(f"{name} unknown after reset")
    print(f"data outputs, not judged: {', '.join(data)}")
    if code != 0 or "RESET END" not in output:
        misses.append(f"the simulation ended with status {code} before the end of the bench (log {log})")
    if misses:
        print(f"reset check: FAIL, {'; '.join(misses)} in {arguments.netlist}")
        return 1
    print(f"reset check: PASS, {len(checked)} control outputs ({', '.join(checked)}) known after reset "
          f"in {arguments.netlist}")
    return 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
"""Shift a pattern through every scan chain of a netlist at once, in a gate-level simulation."""

import argparse
import glob
import json
import os
import random
import re
import sys

import gate_bench

TOP = "scan_shift_tb"
HALF_PERIOD_NS = 5
# bits beyond the longest chain, so that every flop holds pattern bits for this many cycles
EXTRA_BITS = 200
TIMEOUT_S = 1800

BENCH = """`timescale 1ns/1ps
module {top};

{declarations}

  localparam int CHAINS = {chains};
  localparam int BITS = {bits};
  localparam int LENGTH [CHAINS] = '{{{lengths}}};
  localparam bit INVERTING [CHAINS] = '{{{inverting}}};
  localparam logic [BITS-1:0] PATTERN [CHAINS] = '{{
{patterns}
  }};

  int edges [CHAINS];
  int wrong [CHAINS];
  int first_wrong [CHAINS];
  logic first_value [CHAINS];
  int done;

  dunker_rm dut (.*);

  always #{half} clk_core = ~clk_core;
  always #{half} clk_reg = ~clk_reg;

  // check the bit that went in a chain length ago, then drive the next one
  task automatic step(input int chain);
    int index;
    logic expected;
    edges[chain]++;
    index = edges[chain] - LENGTH[chain];
    if (index >= 0 && index < BITS) begin
      expected = PATTERN[chain][index] ^ INVERTING[chain];
      if (scan_out[chain] !== expected) begin
        if (wrong[chain] == 0) begin
          first_wrong[chain] = index;
          first_value[chain] = scan_out[chain];
        end
        wrong[chain]++;
      end
      if (index == BITS - 1) begin
        $display("SCAN chain %0d length %0d inverting %0d wrong %0d of %0d first %0d got %b",
                 chain, LENGTH[chain], INVERTING[chain], wrong[chain], BITS,
                 wrong[chain] ? first_wrong[chain] : -1, first_value[chain]);
        done++;
      end
    end
    scan_in[chain] = edges[chain] < BITS ? PATTERN[chain][edges[chain]] : 1'b0;
  endtask

{steps}

{activity}

  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      scan_in[chain] = PATTERN[chain][0];
    end
    wait (done == CHAINS);
    $display("SCAN END");
    $finish;
  end

  initial begin
    #({limit_ns});
    $display("SCAN TIMEOUT");
    $finish;
  end

endmodule
"""

ACTIVITY = """  // activity of shift for the drop analysis, once every chain holds pattern bits
  initial begin
    wait (edges[{chain}] == {start});
    $dumpfile("{path}");
    $dumpvars(1, dut);
    $display("ACTIVITY from %0.3f", $realtime);
    wait (edges[{chain}] == {end});
    $display("ACTIVITY to %0.3f", $realtime);
    $dumpflush;
  end"""


def read_chains(folder):
    paths = sorted(glob.glob(os.path.join(folder, "chain_*.json")),
                   key=lambda path: int(re.search(r"(\d+)\.json$", path).group(1)))
    chains = []
    for path in paths:
        with open(path) as handle:
            chain = json.load(handle)
        if chain["length"] != len(chain["flops"]):
            raise ValueError(f"{path} gives length {chain['length']} and lists {len(chain['flops'])} flops")
        chains.append(chain)
    if not chains:
        raise ValueError(f"no chain descriptions in {folder}")
    numbers = [chain["chain"] for chain in chains]
    if numbers != list(range(len(chains))):
        raise ValueError(f"chains are numbered {numbers}")
    return chains


def write_bench(path, ports, chains, vcd):
    bits = max(chain["length"] for chain in chains) + EXTRA_BITS
    patterns = []
    for chain in chains:
        draw = random.Random(1000 + chain["chain"])
        value = draw.getrandbits(bits)
        patterns.append(f"    {bits}'h{value:x}")
    clocks = {}
    for chain in chains:
        first = re.fullmatch(r"scan_in\[(\d+)\]", chain["scan_in"])
        last = re.fullmatch(r"scan_out\[(\d+)\]", chain["scan_out"])
        if not first or not last or int(first.group(1)) != chain["chain"] or int(last.group(1)) != chain["chain"]:
            raise ValueError(f"chain {chain['chain']} runs from {chain['scan_in']} to {chain['scan_out']}")
        clocks.setdefault(chain["clock"], []).append(chain["chain"])
    names = {name for direction, name, width in ports}
    widths = {name: width for direction, name, width in ports}
    if widths.get("scan_in") != len(chains) or widths.get("scan_out") != len(chains):
        raise ValueError(f"{len(chains)} chain descriptions for {widths.get('scan_in')} scan inputs "
                         f"and {widths.get('scan_out')} scan outputs")
    steps = []
    for clock, numbers in clocks.items():
        if clock not in names:
            raise ValueError(f"clock {clock} is no port of the netlist")
        calls = "\n".join(f"    step({number});" for number in numbers)
        steps.append(f"  always @(posedge {clock}) begin\n    #1;\n{calls}\n  end")
    activity = ""
    if vcd:
        longest = max(chains, key=lambda chain: chain["length"])
        activity = ACTIVITY.format(chain=longest["chain"], start=longest["length"], end=bits, path=vcd)
    values = {"test_mode": "1'b1", "scan_en": "1'b1", "rst_core_n": "1'b1", "rst_reg_n": "1'b1"}
    text = BENCH.format(
        top=TOP,
        declarations=gate_bench.declarations(ports, values),
        chains=len(chains),
        bits=bits,
        lengths=", ".join(str(chain["length"]) for chain in chains),
        inverting=", ".join("1'b1" if chain["inverting"] else "1'b0" for chain in chains),
        patterns=",\n".join(patterns),
        half=HALF_PERIOD_NS,
        steps="\n\n".join(steps),
        activity=activity,
        limit_ns=(2 * bits + 100) * 2 * HALF_PERIOD_NS,
    )
    with open(path, "w") as handle:
        handle.write(text)
    return bits


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True, help="folder of the chain descriptions")
    parser.add_argument("--models", nargs="+", required=True, help="model files of the macros")
    parser.add_argument("--out", required=True, help="folder for the bench, its file list and the log")
    parser.add_argument("--sim", required=True, help="simulator command that runs OUT/files.f with top " + TOP)
    parser.add_argument("--cut", help="a test case: a chain description file's chain and position whose scan input is cut")
    parser.add_argument("--vcd", help="also dump the netlist's nets while every chain holds pattern bits")
    arguments = parser.parse_args()

    os.makedirs(arguments.out, exist_ok=True)
    try:
        chains = read_chains(arguments.chains)
        ports = gate_bench.read_ports(arguments.netlist, "dunker_rm")
        netlist = arguments.netlist
        if arguments.cut:
            with open(arguments.cut) as handle:
                cut = json.load(handle)
            flop = chains[cut["chain"]]["flops"][cut["position"]]["instance"]
            with open(arguments.netlist) as handle:
                text = gate_bench.cut_pin(handle.read(), flop, "SI")
            netlist = os.path.join(arguments.out, "netlist_cut.v")
            with open(netlist, "w") as handle:
                handle.write(text)
            print(f"scan input of {flop} (chain {cut['chain']}, position {cut['position']}) tied low in {netlist}")
        bench = os.path.join(arguments.out, TOP + ".sv")
        bits = write_bench(bench, ports, chains, arguments.vcd and os.path.abspath(arguments.vcd))
    except (OSError, ValueError, KeyError, IndexError) as error:
        print(f"scan shift: FAIL, cannot build the bench: {error}")
        return 1
    with open(os.path.join(arguments.out, "files.f"), "w") as handle:
        handle.write("\n".join(arguments.models + [netlist, bench]) + "\n")

    log = os.path.join(arguments.out, "scan_shift.log")
    code, output = gate_bench.run(arguments.sim, log, TIMEOUT_S)
    results = {}
    for match in re.finditer(r"^SCAN chain (\d+) length (\d+) inverting (\d) wrong (\d+) of (\d+) first (-?\d+) got (\S+)",
                             output, re.M):
        chain, length, inverting, wrong, total, first, value = match.groups()
        results[int(chain)] = (int(wrong), int(total), int(first), value)
    misses = []
    for chain in chains:
        number = chain["chain"]
        if number not in results:
            misses.append(f"chain {number} gave no result")
            continue
        wrong, total, first, value = results[number]
        state = "intact" if wrong == 0 else f"{wrong} of {total} bits wrong, first at bit {first} (got {value})"
        print(f"chain {number:2d} {chain['clock']:<8} {chain['length']:4d} flops, "
              f"{'inverting' if chain['inverting'] else 'not inverting'}: {state}")
        if wrong:
            misses.append(f"chain {number} {wrong} bits wrong")
    if code != 0 or "SCAN END" not in output:
        misses.append(f"the simulation ended with status {code} before the end of the bench (log {log})")
    window = re.findall(r"^ACTIVITY (?:from|to) (\S+)", output, re.M)
    if arguments.vcd:
        if len(window) != 2:
            misses.append("no activity window for the dump")
        else:
            with open(os.path.join(arguments.out, "windows.txt"), "w") as handle:
                handle.write(f"shift {window[0]} {window[1]}\n")
            print(f"activity of shift dumped from {window[0]} to {window[1]} ns in {arguments.vcd}")
    flops = sum(chain["length"] for chain in chains)
    longest = max(chain["length"] for chain in chains)
    if misses:
        print(f"scan shift: FAIL, {'; '.join(misses)}")
        return 1
    print(f"scan shift: PASS, {bits} bits through each of {len(chains)} chains ({flops} flops, longest {longest}) "
          f"at {2 * HALF_PERIOD_NS} ns, every bit out intact after its chain's length")
    return 0


if __name__ == "__main__":
    sys.exit(main())

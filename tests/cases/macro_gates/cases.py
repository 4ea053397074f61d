#!/usr/bin/env python3
"""Bad copies of a netlist for the macro clock gate check, each with one fault.

  cases.py list
  cases.py write CASE NETLIST OUT.v --lib LIB.. --macro-lib LIB..
  cases.py expected CASE

Each case edits a copy of the netlist given (the synthesized one, or a placed one) by instance and pin
names, which synthesis and layout keep, and states the lines that the check must print for it. The
case "none" edits nothing and must pass, so that the copying itself is seen to change nothing.
"""

import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[3] / "scripts"))
from macro_gates import Checker, Netlist, read_liberty  # noqa: E402

GATE = "ICGx8DC_ASAP7_75t_SL"


class Copy:
    def __init__(self, path, libraries):
        self.path = path
        self.text = Path(path).read_text()
        self.libraries = libraries
        self.netlist = None
        self.cells = None

    def read(self):
        """The netlist and the libraries, for the cases that look for a register."""
        if self.netlist is None:
            self.cells = read_liberty(self.libraries["--lib"])
            self.cells.update(read_liberty(self.libraries["--macro-lib"]))
            self.netlist = Netlist(self.path)
            self.netlist.connect(self.cells)

    def block(self, instance):
        pattern = rf"^([ \t]*)(\S+)(\s+\\?{re.escape(instance)}\s*\()(.*?)(\)\s*;)"
        matches = list(re.finditer(pattern, self.text, re.M | re.S))
        if len(matches) != 1:
            sys.exit(f"instance {instance} is not once in the netlist")
        return matches[0]

    def connection(self, instance, pin):
        """The text on a pin, as the netlist writes it."""
        found = re.search(rf"\.{pin}\s*\(\s*(.*?)\s*\)\s*(,|$)", self.block(instance).group(4), re.S)
        if not found:
            sys.exit(f"{instance} has no pin {pin}")
        text = found.group(1)
        return text + " " if text.startswith("\\") and not text.endswith(" ") else text

    def connect(self, instance, pin, source):
        """Put the pin on the net of another pin, (instance, pin), or on a constant."""
        text = source if isinstance(source, str) else self.connection(*source)
        match = self.block(instance)
        body, count = re.subn(rf"\.{pin}\s*\(\s*.*?\s*\)(\s*(,|$))", lambda found: f".{pin}({text}){found.group(1)}",
                              match.group(4), count=1, flags=re.S)
        if count != 1:
            sys.exit(f"{instance} has no pin {pin}")
        self.text = self.text[:match.start(4)] + body + self.text[match.end(4):]

    def master(self, instance, master):
        match = self.block(instance)
        self.text = self.text[:match.start(2)] + master + self.text[match.end(2):]

    def remove(self, instance):
        match = self.block(instance)
        self.text = self.text[:match.start()] + self.text[match.end():]

    def add(self, text):
        end = self.text.rindex("endmodule")
        self.text = self.text[:end] + text + "\n" + self.text[end:]

    def register_on(self, clock):
        """A flop with a QN pin whose clock comes from the port named."""
        self.read()
        checker = Checker.__new__(Checker)
        checker.netlist, checker.cells = self.netlist, self.cells
        for name, (master, pins) in sorted(self.netlist.instances.items()):
            cell = self.cells.get(master)
            if cell and not cell.clock_gate and cell.clock_pins == {"CLK"} and "QN" in cell.pins and \
                    checker.clock_source(self.netlist.pin_net(name, "CLK")) == clock:
                return name
        sys.exit(f"no flop of the netlist is clocked from {clock}")


PAYLOAD = "u_payload_store.u_lane{}"
PENDING = "u_pending_queue.u_lane{}"


def enable_swapped(copy):
    copy.connect(f"{PAYLOAD.format(3)}.u_read_gate.u_icg", "ENA", (f"{PAYLOAD.format(3)}.u_macro", "wen_in"))


def enable_other_lane(copy):
    copy.connect(f"{PENDING.format(5)}.u_write_gate.u_icg", "ENA", (f"{PAYLOAD.format(5)}.u_macro", "wen_in"))


def gate_missing(copy):
    copy.connect("u_event_log.u_log.u_macro", "clk", ("u_event_log.u_log.u_clock_gate.u_icg", "CLK"))
    copy.remove("u_event_log.u_log.u_clock_gate.u_icg")


def gate_shared(copy):
    copy.connect(f"{PENDING.format(2)}.u_macro", "wclk", (f"{PENDING.format(2)}.u_read_gate.u_icg", "GCLK"))


def wrong_cell(copy):
    copy.master(f"{PAYLOAD.format(7)}.u_write_gate.u_icg", "ICGx4DC_ASAP7_75t_SL")


def test_enable_tied(copy):
    copy.connect(f"{PAYLOAD.format(1)}.u_read_gate.u_icg", "SE", "1'b0")


def clock_from_gate(copy):
    copy.connect(f"{PENDING.format(6)}.u_read_gate.u_icg", "CLK", ("u_pending_queue.u_capture_gate.u_icg", "GCLK"))


def extra_gate(copy):
    gate = f"{PAYLOAD.format(0)}.u_read_gate.u_icg"
    flop = copy.register_on("clk_core")
    copy.connect(flop, "CLK", "macro_gate_extra")
    copy.add(f"  wire macro_gate_extra;\n  {GATE} \\u_extra_gate.u_icg  (.GCLK(macro_gate_extra), "
             f".CLK({copy.connection(gate, 'CLK')}), .ENA({copy.connection(gate, 'ENA')}), "
             f".SE({copy.connection(gate, 'SE')}));")


def enable_crossing(copy):
    flop = copy.register_on("clk_reg")
    copy.connect(f"{PAYLOAD.format(0)}.u_macro", "ren_in", (flop, "QN"))
    copy.connect(f"{PAYLOAD.format(0)}.u_read_gate.u_icg", "ENA", (flop, "QN"))


# name: (what is wrong, edit, lines the check must print)
CASES = {
    "none": ("nothing", lambda copy: None, []),
    "enable_swapped": (
        "lane 3's payload read gate takes the lane's write enable", enable_swapped,
        ["u_payload_store.u_lane3.u_read_gate.u_icg takes its enable ENA from net"]),
    "enable_other_lane": (
        "lane 5's record write gate takes the enable of lane 5 of the payload store", enable_other_lane,
        ["u_pending_queue.u_lane5.u_write_gate.u_icg takes its enable ENA from net"]),
    "gate_missing": (
        "the log RAM's gate is gone and its clock pin is on the core clock", gate_missing,
        ["u_event_log.u_log.u_macro/clk is driven by port clk_core, not by a ICGx8DC_ASAP7_75t_SL",
         "36 macro clock pins have a gate of their own, where 37 were expected"]),
    "gate_shared": (
        "lane 2's record read gate also clocks the lane's write port", gate_shared,
        ["u_pending_queue.u_lane2.u_read_gate.u_icg drives both u_pending_queue.u_lane2.u_macro/rclk and "
         "u_pending_queue.u_lane2.u_macro/wclk",
         "u_pending_queue.u_lane2.u_write_gate.u_icg is a ICGx8DC_ASAP7_75t_SL in front of no macro clock pin"]),
    "wrong_cell": (
        "lane 7's payload write gate is the smaller ICGx4DC", wrong_cell,
        ["u_payload_store.u_lane7.u_macro/wclk is driven by u_payload_store.u_lane7.u_write_gate.u_icg/GCLK "
         "(ICGx4DC_ASAP7_75t_SL), not by a ICGx8DC_ASAP7_75t_SL"]),
    "test_enable_tied": (
        "lane 1's payload read gate has its test enable tied low", test_enable_tied,
        ["u_payload_store.u_lane1.u_read_gate.u_icg takes its test enable SE from constant 0"]),
    "clock_from_gate": (
        "lane 6's record read gate takes its clock from the capture gate", clock_from_gate,
        ["u_pending_queue.u_lane6.u_read_gate.u_icg takes its clock CLK from u_pending_queue.u_capture_gate.u_icg/GCLK"]),
    "extra_gate": (
        "a further gate of the cell clocks a register flop", extra_gate,
        ["u_extra_gate.u_icg is a ICGx8DC_ASAP7_75t_SL in front of no macro clock pin"]),
    "enable_crossing": (
        "lane 0's payload read enable, pin and gate alike, comes from a flop of the register clock",
        enable_crossing, ["whose CLK comes from clk_reg, not from clk_core"]),
}


def main():
    arguments = sys.argv[1:]
    if arguments[:1] == ["list"]:
        print("\n".join(CASES))
    elif arguments[:1] == ["expected"] and len(arguments) == 2:
        print("\n".join(CASES[arguments[1]][2]))
    elif arguments[:1] == ["write"] and len(arguments) > 4:
        case, source, out = arguments[1:4]
        libraries = {"--lib": [], "--macro-lib": []}
        key = None
        for word in arguments[4:]:
            if word in libraries:
                key = word
            elif key:
                libraries[key].append(word)
            else:
                sys.exit(f"unknown word {word}")
        copy = Copy(source, libraries)
        CASES[case][1](copy)
        Path(out).parent.mkdir(parents=True, exist_ok=True)
        Path(out).write_text(copy.text)
        print(f"{case}: {CASES[case][0]}")
    else:
        sys.exit(__doc__)


if __name__ == "__main__":
    main()

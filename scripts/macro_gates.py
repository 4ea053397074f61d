#!/usr/bin/env python3
"""Structure of the macro clock gates in a flat netlist (make check-macro-gates)."""

import argparse
import collections
import gzip
import re
import sys
from pathlib import Path

# Liberty


def read_text(path):
    if str(path).endswith(".gz"):
        with gzip.open(path, "rt") as stream:
            return stream.read()
    return Path(path).read_text()


LIBERTY_TOKEN = re.compile(
    r'(?P<group>[A-Za-z_][\w]*)\s*\((?P<args>[^()]*)\)\s*\{'
    r'|(?P<close>\})'
    r'|(?P<attribute>[A-Za-z_][\w]*)\s*:\s*(?P<value>"[^"]*"|[^;{}\n]*)\s*;')


class Cell:
    def __init__(self, name):
        self.name = name
        self.pins = {}  # name: direction
        self.functions = {}
        self.clock_pins = set()
        self.sequential = False
        self.clock_gate = False
        self.gate_pins = {}  # role: pin, for an integrated clock gate

    def inputs(self):
        return [pin for pin, direction in self.pins.items() if direction == "input"]

    def outputs(self):
        return [pin for pin, direction in self.pins.items() if direction == "output"]

    def function(self, pin):
        return re.sub(r"[\s()]", "", self.functions.get(pin, ""))

    def is_buffer(self):
        inputs, outputs = self.inputs(), self.outputs()
        return (not self.sequential and len(inputs) == 1 and len(outputs) == 1
                and self.function(outputs[0]) == inputs[0])

    def is_inverter(self):
        inputs, outputs = self.inputs(), self.outputs()
        return (not self.sequential and len(inputs) == 1 and len(outputs) == 1
                and self.function(outputs[0]) in (f"!{inputs[0]}", f"{inputs[0]}'"))

    def constant(self):
        outputs = self.outputs()
        if not self.inputs() and len(outputs) == 1 and self.function(outputs[0]) in ("0", "1"):
            return self.function(outputs[0])
        return None


def read_liberty(paths):
    cells = {}
    for path in paths:
        stack = []
        cell = None
        pin = None
        # the tables, most of the text, first
        text = re.sub(r"\b(?:values|index_\d)\s*\([^()]*\)\s*;?", "", read_text(path))
        for match in LIBERTY_TOKEN.finditer(text):
            if match.group("group"):
                kind, args = match.group("group"), match.group("args").strip().strip('"')
                stack.append(kind)
                if kind == "cell" and len(stack) == 2:
                    cell = cells.setdefault(args, Cell(args))
                elif cell and len(stack) == 3 and kind in ("pin", "bus", "bundle"):
                    pin = args
                    cell.pins.setdefault(pin, None)
                elif cell and len(stack) == 3 and kind in ("ff", "latch", "ff_bank", "latch_bank", "statetable",
                                                             "memory"):
                    cell.sequential = True
            elif match.group("close"):
                if stack:
                    kind = stack.pop()
                    if kind == "cell" and len(stack) == 1:
                        cell = None
                    elif kind in ("pin", "bus", "bundle") and len(stack) == 2:
                        pin = None
            elif cell is not None:
                name, value = match.group("attribute"), match.group("value").strip().strip('"')
                if len(stack) == 2 and name == "clock_gating_integrated_cell":
                    cell.clock_gate = True
                    cell.sequential = True
                elif pin is not None and len(stack) == 3:
                    if name == "direction":
                        cell.pins[pin] = value
                    elif name == "function":
                        cell.functions[pin] = value
                    elif name == "clock" and value == "true":
                        cell.clock_pins.add(pin)
                    elif name in ("clock_gate_clock_pin", "clock_gate_enable_pin", "clock_gate_test_pin",
                                  "clock_gate_out_pin") and value == "true":
                        cell.gate_pins[name.removeprefix("clock_gate_").removesuffix("_pin")] = pin
    for cell in cells.values():
        if cell.clock_pins:
            cell.sequential = True
    return cells


# netlist

NETLIST_TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|\S")
DECLARATIONS = {"input", "output", "inout", "wire", "tri", "supply0", "supply1", "reg"}


class Netlist:
    """One flat module: instances with their pin nets, each net's driver and its loads."""

    def __init__(self, path, top=None):
        text = read_text(path)
        text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
        text = re.sub(r"//[^\n]*", " ", text)
        self.tokens = NETLIST_TOKEN.findall(text)
        self.ranges = {}
        self.inputs = set()
        self.outputs = set()
        self.instances = {}  # name: (master, {pin: [nets]})
        self.assigns = []  # (target net, source net)
        self.module = None
        self._parse(top)

    @staticmethod
    def name(token):
        return token[1:] if token.startswith("\\") else token

    def _parse(self, top):
        position = 0
        tokens = self.tokens
        while position < len(tokens):
            if tokens[position] == "module":
                name = self.name(tokens[position + 1])
                end = tokens.index("endmodule", position)
                if top is None or name == top:
                    if self.module is not None:
                        raise ValueError("the netlist holds more than one module; name the top")
                    self.module = name
                    self._parse_module(tokens[position + 2:end])
                position = end + 1
            else:
                position += 1
        if self.module is None:
            raise ValueError("no module found" if top is None else f"no module {top}")

    def _statements(self, tokens):
        statement = []
        depth = 0
        for token in tokens:
            if token == "(":
                depth += 1
            elif token == ")":
                depth -= 1
            if token == ";" and depth == 0:
                yield statement
                statement = []
            else:
                statement.append(token)

    def _parse_module(self, tokens):
        statements = list(self._statements(tokens))
        for statement in statements[1:]:
            if statement and statement[0] in DECLARATIONS:
                self._declare(statement)
        for statement in statements[1:]:
            if not statement or statement[0] in DECLARATIONS:
                continue
            if statement[0] == "assign":
                equal = statement.index("=")
                targets = self._nets(statement[1:equal])
                sources = self._nets(statement[equal + 1:])
                if len(targets) != len(sources):
                    raise ValueError(f"assign of unequal widths: {' '.join(statement)}")
                self.assigns += list(zip(targets, sources))
            else:
                self._instance(statement)

    def _declare(self, statement):
        kind = statement[0]
        rest = statement[1:]
        bits = None
        if rest and rest[0] == "[":
            close = rest.index("]")
            high, low = int(rest[1]), int(rest[3])
            bits = (high, low)
            rest = rest[close + 1:]
        for token in rest:
            if token == ",":
                continue
            name = self.name(token)
            if bits:
                self.ranges[name] = bits
            if kind == "input":
                self.inputs.add(name)
            elif kind == "output":
                self.outputs.add(name)

    def _expand(self, name):
        if name in self.ranges:
            high, low = self.ranges[name]
            step = -1 if high >= low else 1
            return [f"{name}[{bit}]" for bit in range(high, low + step, step)]
        return [name]

    def _nets(self, tokens):
        """Nets of an expression: a net, a bit or part of a bus, a constant or a concatenation."""
        nets = []
        position = 0
        while position < len(tokens):
            token = tokens[position]
            if token in ("{", "}", ","):
                position += 1
                continue
            if re.match(r"\d+'[bB]", token):
                width, digits = token.split("'")
                digits = digits[1:].replace("_", "")
                nets += [f"1'b{digit}" for digit in digits.rjust(int(width), digits[0] if digits[0] in "xXzZ" else "0")]
                position += 1
                continue
            if re.match(r"\d+'", token):
                raise ValueError(f"constant {token} is not written in binary")
            name = self.name(token)
            if position + 1 < len(tokens) and tokens[position + 1] == "[":
                if tokens[position + 3] == ":":
                    high, low = int(tokens[position + 2]), int(tokens[position + 4])
                    step = -1 if high >= low else 1
                    nets += [f"{name}[{bit}]" for bit in range(high, low + step, step)]
                    position += 6
                else:
                    nets.append(f"{name}[{tokens[position + 2]}]")
                    position += 4
                continue
            nets += self._expand(name)
            position += 1
        return nets

    def _instance(self, statement):
        master = self.name(statement[0])
        position = 1
        if statement[position] == "#":
            depth = 0
            while True:
                position += 1
                if statement[position] == "(":
                    depth += 1
                elif statement[position] == ")":
                    depth -= 1
                    if depth == 0:
                        position += 1
                        break
        name = self.name(statement[position])
        body = statement[position + 2:-1]
        pins = {}
        index = 0
        while index < len(body):
            if body[index] == ".":
                pin = body[index + 1]
                depth = 0
                start = index + 2
                end = start
                while True:
                    if body[end] == "(":
                        depth += 1
                    elif body[end] == ")":
                        depth -= 1
                        if depth == 0:
                            break
                    end += 1
                pins[pin] = self._nets(body[start + 1:end])
                index = end + 1
            elif body[index] == ",":
                index += 1
            else:
                raise ValueError(f"instance {name} connects pins by order, which is not read")
        if name in self.instances:
            raise ValueError(f"two instances are named {name}")
        self.instances[name] = (master, pins)

    def connect(self, cells):
        """Each net's driver, (instance, pin), ('port', name), ('assign', source) or ('const', value), and loads."""
        self.drivers = collections.defaultdict(list)
        self.loads = collections.defaultdict(list)
        unknown = set()
        for port in self.inputs:
            for net in self._expand(port):
                self.drivers[net].append(("port", port))
        for port in self.outputs:
            for net in self._expand(port):
                self.loads[net].append(("port", port))
        for target, source in self.assigns:
            self.drivers[target].append(("assign", source))
            self.loads[source].append(("assign", target))
        for name, (master, pins) in self.instances.items():
            cell = cells.get(master)
            if cell is None:
                if pins:
                    unknown.add(master)
                continue
            for pin, nets in pins.items():
                direction = cell.pins.get(pin)
                if direction is None:
                    raise ValueError(f"{master} has no pin {pin} in the libraries ({name})")
                for net in nets:
                    if net.startswith("1'b"):
                        continue
                    if direction == "output":
                        self.drivers[net].append((name, pin))
                    else:
                        self.loads[net].append((name, pin))
        if unknown:
            raise ValueError(f"cells with connections but no library: {', '.join(sorted(unknown))}")

    def pin_net(self, instance, pin):
        nets = self.instances[instance][1].get(pin, [])
        return nets[0] if len(nets) == 1 else None


# tracing


def plural(count, noun):
    return f"{count} {noun}{'' if count == 1 else 's'}"


class Source:
    """Where a net's signal starts, back through buffers, inverters and plain connections."""

    def __init__(self, net, driver, buffers, inverters):
        self.net = net
        self.driver = driver
        self.buffers = buffers
        self.inverters = inverters

    def inverted(self):
        return len(self.inverters) % 2 == 1

    def repeaters(self):
        parts = []
        for kind, cells in (("buffer", self.buffers), ("inverter", self.inverters)):
            if cells:
                parts.append(plural(len(cells), kind))
        return " and ".join(parts)


class Checker:
    def __init__(self, netlist, cells, arguments):
        self.netlist = netlist
        self.cells = cells
        self.gate_cell = arguments.gate
        self.clock = arguments.clock
        self.test_enable = arguments.test_enable
        self.faults = []
        self.lines = []

    def fault(self, text):
        self.faults.append(text)

    def master(self, instance):
        return self.netlist.instances[instance][0]

    def driver(self, net):
        """The one driver of a net: (instance, pin), ('port', name), ('const', value) or None."""
        if net is None:
            return None
        if net.startswith("1'b"):
            return ("const", net[3:])
        drivers = self.netlist.drivers.get(net, [])
        if len(drivers) != 1:
            return ("many", len(drivers)) if drivers else None
        return drivers[0]

    def root(self, net):
        """Back through buffers, inverters and plain connections to the start of the signal."""
        buffers = []
        inverters = []
        seen = set()
        while True:
            if net in seen:
                return Source(net, ("loop", None), buffers, inverters)
            seen.add(net)
            driver = self.driver(net)
            if driver is None or driver[0] in ("port", "const", "many"):
                return Source(net, driver, buffers, inverters)
            if driver[0] == "assign":
                net = driver[1]
                continue
            instance, pin = driver
            cell = self.cells[self.master(instance)]
            if cell.is_buffer() or cell.is_inverter():
                (buffers if cell.is_buffer() else inverters).append(instance)
                net = self.netlist.pin_net(instance, cell.inputs()[0])
                continue
            constant = cell.constant()
            if constant is not None:
                return Source(net, ("const", constant), buffers, inverters)
            return Source(net, driver, buffers, inverters)

    def sinks(self, net):
        """Forward through buffers, inverters and plain connections: the other loads."""
        found = []
        stack = [net]
        seen = set()
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            for load in self.netlist.loads.get(net, []):
                if load[0] == "port":
                    found.append(load)
                elif load[0] == "assign":
                    stack.append(load[1])
                else:
                    cell = self.cells[self.master(load[0])]
                    if cell.is_buffer() or cell.is_inverter():
                        stack.append(self.netlist.pin_net(load[0], cell.outputs()[0]))
                    else:
                        found.append(load)
        return found

    def describe(self, driver):
        if driver is None:
            return "nothing"
        if driver[0] == "port":
            return f"port {driver[1]}"
        if driver[0] == "const":
            return f"constant {driver[1]}"
        if driver[0] == "many":
            return f"{driver[1]} drivers"
        if driver[0] == "loop":
            return "a loop of buffers"
        return f"{driver[0]}/{driver[1]} ({self.master(driver[0])})"

    def from_port(self, net, port):
        """The fault, or None when the net is the port's signal, through buffers and pairs of inverters."""
        path = self.root(net)
        if path.driver != ("port", port):
            return path, f"from {self.describe(path.driver)} (net {path.net}), not from port {port}"
        if path.inverted():
            return path, f"from port {port} inverted, through {path.repeaters()}"
        return path, None

    def clock_source(self, net):
        """The port that a clock pin's net comes from, back through buffers, inverters and clock gates."""
        for _ in range(10000):
            path = self.root(net)
            driver = path.driver
            if driver is not None and driver[0] == "port":
                return driver[1]
            if driver is None or driver[0] in ("const", "many", "loop"):
                return self.describe(driver)
            instance, pin = driver
            cell = self.cells[self.master(instance)]
            if cell.clock_gate and "clock" in cell.gate_pins:
                net = self.netlist.pin_net(instance, cell.gate_pins["clock"])
            else:
                return self.describe(driver)
        return "a loop"

    def enable_registers(self, net):
        """The sequential cells and input ports beneath an enable, back through combinational cells."""
        registers = {}
        ports = set()
        stack = [net]
        seen = set()
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            driver = self.driver(net)
            if driver is None or driver[0] in ("const", "many"):
                continue
            if driver[0] == "port":
                ports.add(driver[1])
                continue
            if driver[0] == "assign":
                stack.append(driver[1])
                continue
            instance, pin = driver
            cell = self.cells[self.master(instance)]
            if cell.sequential:
                registers[instance] = cell
                continue
            for input_pin in cell.inputs():
                stack += self.netlist.instances[instance][1].get(input_pin, [])
        return registers, ports

    def run(self, ports, macros, expected):
        netlist = self.netlist
        gate = self.cells.get(self.gate_cell)
        if gate is None or not gate.clock_gate or set(gate.gate_pins) != {"clock", "enable", "test", "out"}:
            sys.exit(f"{self.gate_cell} is not an integrated clock gate with clock, enable, test and output "
                     f"pins in the libraries")
        gate_clock, gate_enable = gate.gate_pins["clock"], gate.gate_pins["enable"]
        gate_test, gate_out = gate.gate_pins["test"], gate.gate_pins["out"]

        # every clock pin of every macro must be named by a port
        macro_pins = []
        for name, (master, pins) in sorted(netlist.instances.items()):
            if master not in macros:
                continue
            for clock_pin in sorted(self.cells[master].clock_pins):
                enables = [port[2] for port in ports if port[0] == master and port[1] == clock_pin]
                if not enables:
                    self.fault(f"macro {name} ({master}) pin {clock_pin} is a clock pin that no port names")
                else:
                    macro_pins.append((name, master, clock_pin, enables[0]))

        gates = {}  # gate instance: (macro, clock pin)
        enables = {}  # (enable root, inverted): [gates]
        for macro, master, clock_pin, enable_pin in macro_pins:
            where = f"{macro}/{clock_pin}"
            path = self.root(netlist.pin_net(macro, clock_pin))
            driver = path.driver
            if driver is None or driver[0] in ("port", "const", "many", "loop") \
                    or self.master(driver[0]) != self.gate_cell or driver[1] != gate_out:
                self.fault(f"{where} is driven by {self.describe(driver)}, not by a {self.gate_cell}")
                continue
            instance = driver[0]
            if path.inverted():
                self.fault(f"{where} takes the inverted clock of {instance}, through {path.repeaters()}")
            if instance in gates:
                self.fault(f"{instance} drives both {gates[instance][0]}/{gates[instance][1]} and {where}")
                continue
            gates[instance] = (macro, clock_pin)
            notes = [f"{where:40} {instance}"]
            if path.repeaters():
                notes.append(f"GCLK through {path.repeaters()}")

            # the gate drives this pin and nothing else
            others = [sink for sink in self.sinks(netlist.pin_net(instance, gate_out)) if sink != (macro, clock_pin)]
            if others:
                self.fault(f"{instance} drives {', '.join(self.describe(sink) for sink in others[:4])}"
                           f"{' and more' if len(others) > 4 else ''} beside {where}")

            # its clock and its test enable come from the ports
            for role, pin, port in (("clock", gate_clock, self.clock), ("test enable", gate_test, self.test_enable)):
                source, problem = self.from_port(netlist.pin_net(instance, pin), port)
                if problem:
                    self.fault(f"{instance} takes its {role} {pin} {problem}")
                else:
                    notes.append(f"{pin} {port}" + (f" through {source.repeaters()}" if source.repeaters() else ""))

            # its enable is the macro's enable of the port
            gate_net, macro_net = netlist.pin_net(instance, gate_enable), netlist.pin_net(macro, enable_pin)
            gate_path, macro_path = self.root(gate_net), self.root(macro_net)
            if gate_path.driver is None or gate_path.driver[0] in ("const", "many", "loop"):
                self.fault(f"{instance} takes its enable {gate_enable} from {self.describe(gate_path.driver)}")
            elif gate_path.net != macro_path.net or gate_path.inverted() != macro_path.inverted():
                inverted = " inverted" if gate_path.net == macro_path.net else ""
                self.fault(f"{instance} takes its enable {gate_enable} from net {gate_path.net}{inverted}, driven by "
                           f"{self.describe(gate_path.driver)}, where {macro}/{enable_pin} takes net "
                           f"{macro_path.net}, driven by {self.describe(macro_path.driver)}: not the same signal "
                           f"(an enable that covers the port's would be a difference to prove on its own)")
            else:
                enables.setdefault((gate_path.net, gate_path.inverted()), []).append(instance)
                if gate_net == macro_net:
                    same = f"same net {gate_net}"
                else:
                    same = (f"same signal {gate_path.net}, through {gate_path.repeaters() or 'no repeater'} and "
                            f"{macro_path.repeaters() or 'no repeater'}")
                notes.append(f"{gate_enable} = {enable_pin} ({same})")
            self.lines.append(notes[0] + "  " + ", ".join(notes[1:]))

        # each gate of the cell is one of these
        for name, (master, _) in sorted(netlist.instances.items()):
            if master == self.gate_cell and name not in gates:
                sinks = self.sinks(netlist.pin_net(name, gate_out))
                drives = ", ".join(self.describe(sink) for sink in sinks[:3]) or "nothing"
                self.fault(f"{name} is a {self.gate_cell} in front of no macro clock pin (it drives {drives})")

        if len(macro_pins) != expected:
            self.fault(f"{len(macro_pins)} macro clock pins named by the ports, where {expected} were expected")
        if len(gates) != expected:
            self.fault(f"{len(gates)} macro clock pins have a gate of their own, where {expected} were expected")

        # the registers beneath each enable are on the core clock
        clocks = collections.Counter()
        self.cone_ports = set()
        for (root, _), instances in sorted(enables.items()):
            registers, ports_in = self.enable_registers(root)
            self.cone_ports |= ports_in
            for register, cell in sorted(registers.items()):
                for pin in sorted(cell.clock_pins):
                    source = self.clock_source(netlist.pin_net(register, pin))
                    clocks[source] += 1
                    if source != self.clock:
                        self.fault(f"the enable {root} of {plural(len(instances), 'gate')} ({instances[0]}) rests on "
                                   f"{register} ({cell.name}), whose {pin} comes from {source}, not from "
                                   f"{self.clock}")
            self.lines.append(f"enable {root}: {plural(len(instances), 'gate')}, "
                              f"{plural(len(registers), 'sequential cell')} beneath"
                              + (f", input ports {', '.join(sorted(ports_in))}" if ports_in else ""))
        if clocks:
            self.lines.append("clock pins of the sequential cells beneath the enables: " +
                              ", ".join(f"{count} from {source}" for source, count in sorted(clocks.items())))
        self.cone_clocks = clocks
        return len(macro_pins), len(gates), len(enables)


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n\n")[0])
    parser.add_argument("netlist")
    parser.add_argument("--lib", nargs="+", required=True, help="the standard cells' libraries")
    parser.add_argument("--macro-lib", nargs="+", required=True, help="the macros' libraries")
    parser.add_argument("--gate", required=True, help="the clock gate cell of each macro clock pin")
    parser.add_argument("--port", action="append", required=True, metavar="MASTER:CLOCK_PIN:ENABLE_PIN",
                        help="a macro's clock pin and the enable pin of the same port")
    parser.add_argument("--expect", type=int, required=True, help="the number of macro clock pins and gates")
    parser.add_argument("--clock", default="clk_core", help="the clock port of the gates")
    parser.add_argument("--test-enable", default="scan_en", help="the port on the gates' test enable")
    parser.add_argument("--top", help="the top module, where the netlist holds several")
    parser.add_argument("--report", help="file for the summary and the table of gates")
    arguments = parser.parse_args()

    ports = []
    for port in arguments.port:
        parts = port.split(":")
        if len(parts) != 3:
            parser.error(f"--port {port}: write MASTER:CLOCK_PIN:ENABLE_PIN")
        ports.append(tuple(parts))
    cells = read_liberty(arguments.lib)
    macro_cells = read_liberty(arguments.macro_lib)
    cells.update(macro_cells)
    macros = {name for name, cell in macro_cells.items() if cell.clock_pins}
    for master, clock_pin, enable_pin in ports:
        cell = cells.get(master)
        if master not in macros or clock_pin not in cell.clock_pins or cell.pins.get(enable_pin) != "input":
            sys.exit(f"--port {master}:{clock_pin}:{enable_pin}: no such macro, clock pin or input in the libraries")

    netlist = Netlist(arguments.netlist, arguments.top)
    netlist.connect(cells)
    checker = Checker(netlist, cells, arguments)
    pins, gates, enables = checker.run(ports, macros, arguments.expect)

    name = Path(arguments.netlist).name
    if checker.faults:
        summary = [f"macro clock gates of {name}: FAIL, {len(checker.faults)} faults"]
        summary += [f"  {fault}" for fault in checker.faults]
    else:
        summary = [f"macro clock gates of {name}: PASS, {gates} of {pins} macro clock pins each gated by a "
                   f"{arguments.gate} of its own, clock from {arguments.clock}, test enable from "
                   f"{arguments.test_enable}, enable the port's own ({plural(enables, 'enable signal')}; the "
                   f"{plural(sum(checker.cone_clocks.values()), 'clock pin')} beneath them all from {arguments.clock}"
                   + (f" and the input ports {', '.join(sorted(checker.cone_ports))}" if checker.cone_ports else "")
                   + ")"]
    text = "\n".join(summary + [""] + checker.lines) + "\n"
    if arguments.report:
        Path(arguments.report).parent.mkdir(parents=True, exist_ok=True)
        Path(arguments.report).write_text(text)
    print("\n".join(summary))
    return 1 if checker.faults else 0


if __name__ == "__main__":
    sys.exit(main())

import gzip
import json
import re
import sys
from pathlib import Path


def read_text(path):
    if str(path).endswith(".gz"):
        with gzip.open(path, "rt") as stream:
            return stream.read()
    return Path(path).read_text()


# the kit states a flop with only a QN pin as ff (IQN,IQNN) with next_state
# "!D", so eqcheck takes each register for the complement of the RTL's and
# pairs none of them. The copy states it as ff (IQ,IQN) with next_state "D";
# QN keeps its function "IQN", so every pin acts as before.
def plain_flops(folder, libraries):
    folder = Path(folder)
    restated = 0
    for library in libraries:
        text = read_text(library)
        cells = re.split(r"(?=\n\s*cell\s*\()", text)
        changed = 0
        for index, cell in enumerate(cells):
            flop = re.search(r"ff\s*\(IQN,\s*IQNN\)\s*\{(.*?)\}", cell, re.S)
            if not flop or re.search(r"\b(clear|preset)\b", flop.group(1)):
                continue
            body, plain = re.subn(r'(next_state\s*:\s*)"!D"', r'\1"D"', flop.group(1))
            if plain != 1:
                continue
            cells[index] = cell[:flop.start()] + "ff (IQ,IQN) {" + body + "}" + cell[flop.end():]
            changed += 1
        if changed:
            copy = folder / Path(library).name.removesuffix(".gz")
            copy.write_text("".join(cells))
            print(copy)
        else:
            print(library)
        restated += changed
    if not restated:
        sys.exit("no flop of the libraries is stated by its QN pin")


# the reference names its register cells _N_ and synthesis tags each flop
# ($_DFFE_PP_ and the like). Cells take the name of their Q net and flops lose
# the tag, so the report's renamed list holds only real renames. The
# reference counts the bit of a one-bit register, so such a flop gets [0].
def align_names(reference, netlist):
    text = Path(reference).read_text()
    widths = {}

    def name_cell(match):
        width = re.search(r"\.WIDTH\(32'd(\d+)\)", match.group(2))
        output = re.search(r"\.Q\(\s*\\?([^\s()]+)\s*\)", match.group(4))
        if not width or not output:
            return match.group(0)
        name = output.group(1)
        widths[name] = int(width.group(1))
        return f"{match.group(1)}{match.group(2)}) \\{name} {match.group(4)}"

    text, cells = re.subn(r"(\\\$\w*dff\w*\s+#\()(.*?)\)\s+(\S+)\s*(\(.*?\);)", name_cell, text, flags=re.S)
    Path(reference).write_text(text)

    text = Path(netlist).read_text()
    names = set()

    def name_flop(match):
        name = match.group(2)
        if widths.get(name) == 1:
            name += "[0]"
        if name in names:
            sys.exit(f"two flops of the netlist are named {name}")
        names.add(name)
        return f"{match.group(1)}\\{name} ("

    text, flops = re.subn(r"^(\s*\w+\s+)\\(\S+?)\$_[A-Z0-9]+(?:_[A-Z0-9]+)*_\s+\(", name_flop, text, flags=re.M)
    Path(netlist).write_text(text)
    print(f"registers named after their nets: {len(widths)} of {cells} reference cells, {flops} netlist flops")


# summary
def clock_gates(path):
    return len(re.findall(r"^\s*ICG\w*\s+\S+\s*\(", Path(path).read_text(), re.M))


def register_of(point):
    # port bits, or register pins as NAME:data, NAME:enable ..
    name, _, pin = point.rpartition(":")
    return (name, pin) if name else (point, "")


def summarize(run, label, status):
    run = Path(run)
    lines = []
    passed = False
    report_path = run / "report.json"
    if not report_path.is_file():
        lines.append(f"{label} comparison failed: no report, the checker ended with exit {status}")
    else:
        report = json.loads(report_path.read_text())
        gates = (clock_gates(run / "in/ref.v"), clock_gates(run / "in/net.v"))
        registers = report.get("registers")
        if report["verdict"] == "EQUIVALENT" and status == 0 and not registers:
            lines.append(f"{label} comparison failed: the proof passed, but the report pairs no register")
        elif report["verdict"] == "EQUIVALENT" and status == 0:
            unpaired = tuple(registers["unpaired"])
            if unpaired == gates:
                passed = True
                lines.append(f"all {registers['paired']} registers pair with {label}'s and are proven equal")
            else:
                lines.append(f"{label} comparison failed: {unpaired[0]} registers of {label} and {unpaired[1]} "
                             f"of the netlist have no partner, of which {gates[0]} and {gates[1]} are clock gates")
            lines.append(f"clock gates, which stand for the enables of their flops: {gates[0]} in {label}, {gates[1]} in the netlist")
            renamed = registers["renamed"]
            if registers["renamed_count"]:
                lines.append(f"paired under another name: {registers['renamed_count']}")
                lines += [f"renamed    {golden}  as  {candidate}" for golden, candidate in renamed]
                if registers["renamed_count"] > len(renamed):
                    lines.append(f"and {registers['renamed_count'] - len(renamed)} more that the report leaves out")
        else:
            diagnosis = report.get("diagnosis") or {}
            named = {}
            gate_count = {"golden": 0, "candidate": 0}
            for entry in diagnosis.get("unmatched", []):
                if entry["cause"].startswith("gate:"):
                    gate_count[entry["design"]] += 1
                    continue
                side = label if entry["design"] == "golden" else "the netlist"
                cause = "" if entry["cause"] == "no partner" else f", {entry['cause']}"
                named.setdefault(entry["register"], f"unpaired   {entry['register']}  ({side} only{cause})")
            points = diagnosis.get("failing", []) + report["comparison"].get("differences", [])
            for point in points:
                golden, _ = register_of(point["golden"])
                candidate, pin = register_of(point["candidate"])
                if not pin:
                    named.setdefault(golden, f"port       {golden}  differs")
                elif golden == candidate:
                    named.setdefault(golden, f"differs    {golden}")
                else:
                    named.setdefault(golden, f"mispaired  {golden}  (paired with {candidate} of the netlist)")
            lines.append(f"{label} comparison failed: {len(named)} registers and ports named below")
            lines.append(f"checker: {report['verdict']}, exit {status}: {report.get('why', '')}")
            if gate_count["golden"] or gate_count["candidate"]:
                lines.append(f"clock gates left without partner: {gate_count['golden']} in {label}, "
                             f"{gate_count['candidate']} in the netlist")
            if diagnosis.get("undecided"):
                lines.append(f"points not decided: {diagnosis['undecided']}")
            if report["comparison"].get("differences_truncated"):
                lines.append("the report lists only part of the differences")
            lines += sorted(named.values(), key=lambda line: (line.split()[0], line.split()[1]))
            if not named:
                lines.append("no register is named by the report")
    transparent = run / "transparent.txt"
    if transparent.is_file():
        gates = [line.split()[0] for line in transparent.read_text().splitlines() if line and not line.startswith("#")]
        lines.insert(1, f"clock gates of the netlist made plain connections of their CLK to their GCLK: {len(gates)} "
                        f"(listed in transparent.txt)")
    (run / "summary.txt").write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 0 if passed else 1


if __name__ == "__main__":
    command, arguments = sys.argv[1], sys.argv[2:]
    if command == "liberty":
        plain_flops(arguments[0], arguments[1:])
    elif command == "names":
        align_names(*arguments)
    elif command == "summary":
        sys.exit(summarize(arguments[0], arguments[1], int(arguments[2])))
    else:
        sys.exit("usage: equiv_pairing.py liberty FOLDER LIB.. | names REF.v NET.v | summary RUN LABEL STATUS")

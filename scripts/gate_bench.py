"""Pieces shared by the gate-level benches: the netlist's ports, edits of a netlist copy and the run."""

import re
import subprocess


def read_ports(path, top):
    """Ports of the top module as (direction, name, width), in the order declared."""
    with open(path) as handle:
        text = handle.read()
    start = re.search(rf"^\s*module\s+{re.escape(top)}\b", text, re.M)
    if not start:
        raise ValueError(f"no module {top} in {path}")
    end = text.find("endmodule", start.end())
    body = text[start.end():end]
    ports = []
    for match in re.finditer(r"^\s*(input|output|inout)\s*(?:\[(\d+):(\d+)\])?\s*([A-Za-z_]\w*)\s*;", body, re.M):
        direction, high, low, name = match.groups()
        width = abs(int(high) - int(low)) + 1 if high is not None else 1
        ports.append((direction, name, width))
    if not ports:
        raise ValueError(f"no ports found in module {top}")
    return ports


def declarations(ports, values):
    """Bench signals for every port: inputs start at the given value or 0, outputs are wires."""
    lines = []
    for direction, name, width in ports:
        vector = f"[{width - 1}:0] " if width > 1 else ""
        if direction == "input":
            value = values.get(name, "1'b0" if width == 1 else "'0")
            lines.append(f"  logic {vector}{name} = {value};")
        else:
            lines.append(f"  wire {vector}{name};")
    return "\n".join(lines)


def instance_pattern(name):
    """The instance as it stands in a netlist, escaped or plain."""
    if re.fullmatch(r"[A-Za-z_]\w*", name):
        return re.escape(name) + r"\s"
    return re.escape("\\" + name) + r"\s"


def cut_pin(text, instance, pin, value="1'b0"):
    """Ties one pin of one instance to a constant, in the netlist's text."""
    match = re.search(r"^\s*\w+\s+" + instance_pattern(instance) + r"\s*\(", text, re.M)
    if not match:
        raise ValueError(f"no instance {instance} in the netlist")
    end = text.index(";", match.end())
    statement = text[match.start():end]
    edited, count = re.subn(rf"\.{pin}\s*\([^()]*\)", f".{pin}({value})", statement)
    if count != 1:
        raise ValueError(f"{instance} has no pin {pin}")
    return text[:match.start()] + edited + text[end:]


def run(command, log_path, timeout):
    """Runs the simulator's command, keeps its output in a log, and returns (exit code, output)."""
    try:
        result = subprocess.run(command, shell=True, stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                                text=True, timeout=timeout)
        output = result.stdout
        code = result.returncode
    except subprocess.TimeoutExpired as expired:
        output = (expired.stdout or b"").decode() if isinstance(expired.stdout, bytes) else (expired.stdout or "")
        output += f"\ntimed out after {timeout} s\n"
        code = -1
    with open(log_path, "w") as log:
        log.write(output)
    return code, output

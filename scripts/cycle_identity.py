#!/usr/bin/env python3
"""Cycle identity at the ports of dunker_rm between two source trees, with the macro clock-gate edges
of the second tree checked in the same simulations."""

import argparse
import filecmp
import fnmatch
import gzip
import json
import os
import re
import shlex
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

TOP = "dunker_rm"
TOP_FILE = Path("rtl/dunker_rm.sv")
FILE_LIST = Path("tb/bench.f")
RUN_FILE_LIST = "files.f"
TRACE_END = "# end"
TRACE_HEADER = "# ports:"

# macro clock pins of the candidate, in the gate probe's order
GATE_DEFINE = "CYCLE_IDENTITY_GATES"
GATE_PINS = ([f"u_pending_queue.u_lane{lane}.u_macro/{pin}" for lane in range(9) for pin in ("rclk", "wclk")]
             + [f"u_payload_store.u_lane{lane}.u_macro/{pin}" for lane in range(9) for pin in ("rclk", "wclk")]
             + ["u_event_log.u_log.u_macro/clk"])
GATE_KINDS = [("queue rclk", "u_pending_queue.", "/rclk"), ("queue wclk", "u_pending_queue.", "/wclk"),
              ("payload rclk", "u_payload_store.", "/rclk"), ("payload wclk", "u_payload_store.", "/wclk"),
              ("log clk", "u_event_log.", "/clk")]
GATE_HEADER = "# gate pins:"
GATE_COLUMNS = ("pin edges enabled edges_enable_low enabled_no_edge first_low_cycle first_low_ns first_missing_cycle "
                "first_missing_ns unknown_cycles unknown_edges first_known_cycle late_unknown_cycles "
                "first_late_unknown_cycle scan_cycles scan_edges").split()


def fail_setup(message):
    print(f"cycle-identity: FAIL, {message}")
    sys.exit(1)


# runs and grades

def read_json(path):
    try:
        return json.loads(Path(path).read_text())
    except (OSError, ValueError) as error:
        fail_setup(f"cannot read {path}: {error}")


def grades_of(entries):
    """--grade NAME=DESIGN_JSON: the period of the design's first clock, as sign-off gives the bench."""
    grades = []
    for entry in entries:
        name, _, path = entry.partition("=")
        if not name or not path:
            fail_setup(f"--grade takes NAME=DESIGN_JSON, not {entry!r}")
        design = read_json(path)
        clocks = design.get("clocks") or []
        if not clocks or clocks[0].get("period_ns") is None:
            fail_setup(f"{path} gives no period for its first clock")
        grades.append({"name": name, "design": path, "clock": clocks[0]["port"], "period": clocks[0]["period_ns"]})
    if not grades:
        fail_setup("no grade given")
    return grades


def runs_of(design, extras):
    plusargs = list(design["bench"]["plusargs"]) + list(extras)
    if not design["bench"]["plusargs"]:
        fail_setup("design.json lists no bench run")
    for run in plusargs:
        if "period_ns" in run or "cycle_trace" in run:
            fail_setup(f"the run '{run}' sets +period_ns or +cycle_trace itself")
    if len(set(plusargs)) != len(plusargs):
        fail_setup("a run is listed twice")
    return plusargs


def run_name(plusargs):
    return ",".join(word.lstrip("+") for word in plusargs.split())


def file_name(name):
    return re.sub(r"[^A-Za-z0-9_.=,-]", "_", name)


# the trees

def top_ports(tree):
    """The port names of module dunker_rm, in order, from its ANSI header."""
    path = tree / TOP_FILE
    try:
        text = re.sub(r"//[^\n]*", "", path.read_text())
    except OSError as error:
        return None, f"cannot read {path}: {error}"
    header = re.search(r"\bmodule\s+" + TOP + r"\b(?:\s*#\s*\((?:[^()]|\([^()]*\))*\))?\s*\((.*?)\);", text, re.S)
    if not header:
        return None, f"no module {TOP} header in {path}"
    ports = re.findall(r"\b(?:input|output|inout)\b[^,;]*?(\w+)\s*(?=,|$)", header.group(1).strip(), re.S)
    if not ports:
        return None, f"no ports found in the header of {TOP} in {path}"
    return ports, None


def probe_ports(probe):
    text = probe.read_text()
    match = re.search(r"localparam\s+string\s+PORTS\s*=\s*\{(.*?)\};", text, re.S)
    if not match:
        fail_setup(f"no PORTS list in {probe}")
    return "".join(re.findall(r'"([^"]*)"', match.group(1))).split()


def bench_files(tree):
    """The files of the tree's file list that are not RTL: the testbench and the macro models."""
    files = []
    for line in (tree / FILE_LIST).read_text().split("\n"):
        words = line.split()
        if not words or words[0].startswith("-") or words[0].startswith("+") or words[0].startswith("//"):
            continue
        if not words[0].startswith("rtl/"):
            files.append(words[0])
    return files


def prepare_tree(tree, label, probe, data, gates):
    problems = []
    if not (tree / FILE_LIST).is_file():
        return [f"{label}: no {FILE_LIST} in {tree}"]
    for line in (tree / FILE_LIST).read_text().split("\n"):
        word = line.split()[0] if line.split() else ""
        if word and not word.startswith(("-", "+", "/")) and not (tree / word).is_file():
            problems.append(f"{label}: {FILE_LIST} names {word}, which {tree} does not hold")
    define = f"+define+{GATE_DEFINE}\n" if gates else ""
    (tree / RUN_FILE_LIST).write_text(f"-f {FILE_LIST}\n{define}{probe.resolve()}\n")
    # the bench's data (the directed cases), the same for both trees
    for folder in data:
        link = tree / folder
        if link.is_symlink():
            link.unlink()
        if link.exists():
            continue
        link.parent.mkdir(parents=True, exist_ok=True)
        link.symlink_to(Path(folder).resolve())
    return problems


# simulation

def judge_bench(code, output):
    lines = [line.strip() for line in output.splitlines() if line.strip()]
    last = lines[-1] if lines else ""
    if code == 0 and last == "BENCH PASS" and "BENCH FAIL" not in output:
        return None
    failed = [line for line in lines if line.startswith("BENCH FAIL")]
    return failed[0] if failed else f"exit {code}, last line {last!r}"


def simulate(job, sim, seed, timeout):
    tree, trace, log, plusargs, period = job["tree"], job["trace"], job["log"], job["plusargs"], job["period"]
    raw = trace.with_suffix("")
    gates = job.get("gates")
    for path in (raw, trace, log, gates):
        if path and path.exists():
            path.unlink()
    words = plusargs.split()
    if not any(word.startswith("+seed=") for word in words):
        words.append(f"+seed={seed}")
    command = shlex.split(sim) + words + [f"+cycle_trace={raw.resolve()}", f"+period_ns={period}"]
    if gates:
        command.append(f"+gate_edges={gates.resolve()}")
    start = time.monotonic()
    try:
        result = subprocess.run(command, cwd=tree, capture_output=True, text=True, timeout=timeout)
        output = result.stdout + result.stderr
        failure = judge_bench(result.returncode, output)
    except subprocess.TimeoutExpired as error:
        output = error.stdout.decode(errors="replace") if isinstance(error.stdout, bytes) else (error.stdout or "")
        failure = f"timed out after {timeout:.0f} s"
    except OSError as error:
        output = ""
        failure = f"simulator could not start: {error}"
    seconds = time.monotonic() - start
    log.write_text(f"cd {tree} && " + " ".join(shlex.quote(word) for word in command) + "\n\n" + output)
    # the trace is kept compressed
    if raw.exists():
        with open(raw, "rb") as source, gzip.open(trace, "wb", compresslevel=1) as target:
            while True:
                block = source.read(1 << 20)
                if not block:
                    break
                target.write(block)
        raw.unlink()
    return {"failure": failure, "seconds": seconds}


# traces

class TraceError(Exception):
    pass


def trace_edges(path, ports):
    """The trace's edge lines, with lines of one time step in the order of their clocks' names, so that
    two clocks rising at the same time give the same order whatever order the simulator ran them in.
    Checks the header against the probe's ports and requires the end line."""
    if not path.exists():
        raise TraceError("no trace")
    try:
        with gzip.open(path, "rt") as file:
            header = file.readline().rstrip("\n")
            if not header:
                raise TraceError("empty trace")
            if not header.startswith(TRACE_HEADER):
                raise TraceError(f"the trace does not start with its header, but {header[:60]!r}")
            if header[len(TRACE_HEADER):].split() != ports:
                raise TraceError("the trace's ports are not the probe's")
            ended = False
            group = []
            group_time = None
            for line in file:
                line = line.rstrip("\n")
                if line.startswith("#"):
                    ended = ended or line.startswith(TRACE_END)
                    continue
                fields = line.split(" ")
                if len(fields) != 3 + len(ports):
                    raise TraceError(f"a line of {len(fields)} fields, not {3 + len(ports)}: {line[:80]!r}")
                if fields[2] != group_time:
                    yield from sorted(group, key=lambda entry: entry[0])
                    group = []
                    group_time = fields[2]
                group.append(fields)
            yield from sorted(group, key=lambda entry: entry[0])
            if not ended:
                raise TraceError("the trace has no end line: the run was cut short")
    except (OSError, EOFError, gzip.BadGzipFile) as error:
        raise TraceError(f"unreadable trace: {error}")


def trace_end(path):
    """The trace's end line, or None when the trace is missing, unreadable or cut short."""
    try:
        with gzip.open(path, "rt") as file:
            for line in file:
                if line.startswith(TRACE_END):
                    return line.strip()
    except (OSError, EOFError, gzip.BadGzipFile):
        return None
    return None


def trace_complete(path):
    return trace_end(path) is not None


def shorten(value, limit=40):
    return value if len(value) <= limit else value[:limit - 3] + "..."


def compare(reference, candidate, ports, labels):
    """Line by line; returns (verdict, edges compared per clock, detail)."""
    counts = {}
    readers = [trace_edges(reference, ports), trace_edges(candidate, ports)]
    line = 0
    errors = [None, None]
    while True:
        entries = []
        for side in (0, 1):
            if errors[side]:
                entries.append(None)
                continue
            try:
                entries.append(next(readers[side]))
            except StopIteration:
                entries.append(None)
            except TraceError as error:
                errors[side] = str(error)
                entries.append(None)
        if errors[0] or errors[1]:
            problems = [f"{labels[side]}: {errors[side]}" for side in (0, 1) if errors[side]]
            return "BAD TRACE", counts, "; ".join(problems)
        if entries[0] is None and entries[1] is None:
            break
        line += 1
        if entries[0] is None or entries[1] is None:
            longer = 0 if entries[1] is None else 1
            extra = entries[longer]
            # count the rest of the longer trace for the report
            try:
                rest = 1 + sum(1 for _ in readers[longer])
            except TraceError as error:
                return "BAD TRACE", counts, f"{labels[longer]}: {error}"
            return "DIFFERENT", counts, (
                f"unequal length: {labels[1 - longer]}'s trace ends after {line - 1} edges, {labels[longer]}'s has "
                f"{rest} more, from {extra[0]} edge {extra[1]} at {extra[2]} ns (line {line})")
        first, second = entries
        if first != second:
            if first[:3] != second[:3]:
                return "DIFFERENT", counts, (
                    f"first difference at edge line {line}: the edges themselves differ, {labels[0]} "
                    f"{first[0]} edge {first[1]} at {first[2]} ns, {labels[1]} {second[0]} edge {second[1]} at {second[2]} ns")
            differing = [index for index in range(len(ports)) if first[3 + index] != second[3 + index]]
            values = "; ".join(f"{ports[index]} {labels[0]} {shorten(first[3 + index])} {labels[1]} "
                               f"{shorten(second[3 + index])}" for index in differing)
            return "DIFFERENT", counts, (
                f"first difference at {first[0]} cycle {first[1]} (edge at {first[2]} ns, edge line {line}), "
                f"port {ports[differing[0]]}" + (f" and {len(differing) - 1} more" if len(differing) > 1 else "")
                + f": {values}")
        counts[first[0]] = counts.get(first[0], 0) + 1
    if line == 0:
        return "BAD TRACE", counts, "both traces hold no edge"
    return "IDENTICAL", counts, ""


# gate edges

class GateError(Exception):
    pass


def read_gates(path, core_edges):
    """The gate probe's report as {pin: counts}, checked for every pin, its columns and its end line,
    and against the clk_core edges of the run's own trace."""
    if not path.exists():
        raise GateError("no gate-edge report")
    lines = path.read_text().splitlines()
    if not lines:
        raise GateError("empty gate-edge report")
    if lines[0] != f"{GATE_HEADER} {len(GATE_PINS)}":
        raise GateError(f"the report does not start with '{GATE_HEADER} {len(GATE_PINS)}', but {lines[0][:60]!r}")
    if len(lines) < 2 or lines[1] != "# columns: " + " ".join(GATE_COLUMNS):
        raise GateError("the report's columns are not the expected ones")
    end = [line for line in lines if line.startswith(TRACE_END)]
    if not end:
        raise GateError("the report has no end line: the run was cut short")
    match = re.fullmatch(r"# end [0-9.]+ ns, (\d+) clk_core edges", end[0])
    if not match:
        raise GateError(f"unparsed end line {end[0]!r}")
    if core_edges is not None and int(match.group(1)) != core_edges:
        raise GateError(f"the report counts {match.group(1)} clk_core edges, the port trace {core_edges}")
    pins = {}
    for line in lines[2:]:
        if line.startswith("#"):
            continue
        fields = line.split()
        if len(fields) != len(GATE_COLUMNS):
            raise GateError(f"a line of {len(fields)} fields, not {len(GATE_COLUMNS)}: {line[:80]!r}")
        try:
            values = {column: (float(value) if column.endswith("_ns") else int(value))
                      for column, value in zip(GATE_COLUMNS[1:], fields[1:])}
        except ValueError:
            raise GateError(f"unparsed line {line[:80]!r}")
        if fields[0] in pins:
            raise GateError(f"{fields[0]} is reported twice")
        pins[fields[0]] = values
    if list(pins) != GATE_PINS:
        absent = [pin for pin in GATE_PINS if pin not in pins]
        extra = [pin for pin in pins if pin not in GATE_PINS]
        raise GateError(f"the report's pins are not the {len(GATE_PINS)} macro clock pins"
                        + (f", {len(absent)} missing (first {absent[0]})" if absent else "")
                        + (f", {len(extra)} unknown (first {extra[0]})" if extra else ""))
    # every edge lands in exactly one count
    for pin, values in pins.items():
        placed = (values["enabled"] - values["enabled_no_edge"] + values["edges_enable_low"]
                  + values["unknown_edges"] + values["scan_edges"])
        if placed != values["edges"]:
            raise GateError(f"{pin}: {values['edges']} edges, but {placed} placed in the counts")
    return pins


def judge_gates(pair):
    """Sets the run's gate verdict: CLEAN, FAILED (with the failing pins) or BAD REPORT."""
    candidate = pair["sides"][1]
    pair["gate_failures"] = []
    try:
        pins = read_gates(candidate["gates"], candidate.get("core_edges"))
    except (GateError, OSError, UnicodeDecodeError) as error:
        pair.update(gate_verdict="BAD REPORT", gate_pins=None, gate_detail=str(error))
        return
    for pin, values in pins.items():
        if values["edges_enable_low"]:
            pair["gate_failures"].append(("low", pin, values["edges_enable_low"], values["first_low_cycle"],
                                          values["first_low_ns"]))
        if values["enabled_no_edge"]:
            pair["gate_failures"].append(("missing", pin, values["enabled_no_edge"], values["first_missing_cycle"],
                                          values["first_missing_ns"]))
        # an enable that stays unknown after the reset leaves the pin unchecked
        if values["late_unknown_cycles"]:
            pair["gate_failures"].append(("unknown", pin, values["late_unknown_cycles"],
                                          values["first_late_unknown_cycle"], None))
        elif values["first_known_cycle"] == 0 and values["unknown_cycles"]:
            pair["gate_failures"].append(("unknown", pin, values["unknown_cycles"], 1, None))
    lines = []
    for kind, text in (("low", "edges with the enable low"), ("missing", "enabled cycles without an edge"),
                       ("unknown", "cycles with an unknown enable after the first known one")):
        failures = sorted((entry for entry in pair["gate_failures"] if entry[0] == kind), key=lambda entry: entry[3])
        if failures:
            time = failures[0][4]
            lines.append(f"{text} at {len(failures)} pins, first at clk_core cycle {failures[0][3]}"
                         + (f" ({time:.3f} ns)" if time is not None else "") + ": "
                         + ", ".join(f"{pin} {count} from cycle {cycle}" for _, pin, count, cycle, _ in failures))
    pair.update(gate_verdict="FAILED" if pair["gate_failures"] else "CLEAN", gate_pins=pins,
                gate_detail="; ".join(lines))


def gate_kind_totals(pins):
    totals = []
    for name, unit, clock in GATE_KINDS:
        chosen = [values for pin, values in pins.items() if pin.startswith(unit) and pin.endswith(clock)]
        totals.append((name, sum(values["edges"] for values in chosen), sum(values["enabled"] for values in chosen)))
    return totals


# main

def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--reference", type=Path, required=True, help="tree of the earlier release")
    parser.add_argument("--reference-label", required=True)
    parser.add_argument("--candidate", type=Path, required=True, help="tree of the sources under check")
    parser.add_argument("--candidate-label", required=True)
    parser.add_argument("--design", default="design.json", help="the bench runs and the bench's data")
    parser.add_argument("--grade", action="append", default=[], help="NAME=DESIGN_JSON of a speed grade")
    parser.add_argument("--extra-run", action="append", default=[], help="plusargs of a run beyond design.json's")
    parser.add_argument("--sim", required=True, help=f"simulator command on {RUN_FILE_LIST}, without plusargs")
    parser.add_argument("--probe", type=Path, required=True)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--timeout", type=float, default=900.0, help="seconds for one simulation")
    parser.add_argument("--out", type=Path, required=True)
    mode = parser.add_mutually_exclusive_group()
    mode.add_argument("--expect-difference", action="store_true",
                      help="selftest: the candidate holds a fault that the port comparison must find")
    mode.add_argument("--expect-gate-failure", metavar="PATTERN",
                      help="selftest: the candidate holds a fault that the gate-edge check must find at exactly "
                           "the pins matching PATTERN")
    arguments = parser.parse_args()
    started = time.monotonic()
    name = ("cycle-identity-selftest" if arguments.expect_difference else
            "cycle-identity-gate-selftest" if arguments.expect_gate_failure else "cycle-identity")
    labels = (arguments.reference_label, arguments.candidate_label)

    design = read_json(arguments.design)
    runs = runs_of(design, arguments.extra_run)
    grades = grades_of(arguments.grade)
    data = list(design["bench"].get("data") or [])
    ports = probe_ports(arguments.probe)
    expected_gate_pins = []
    if arguments.expect_gate_failure:
        expected_gate_pins = [pin for pin in GATE_PINS if fnmatch.fnmatchcase(pin, arguments.expect_gate_failure)]
        if not expected_gate_pins:
            fail_setup(f"no macro clock pin matches {arguments.expect_gate_failure!r}")

    # both trees: the same bench, the same ports, and the probe's ports are all of them
    problems = []
    trees = (arguments.reference, arguments.candidate)
    for side, (tree, label) in enumerate(zip(trees, labels)):
        problems += prepare_tree(tree, label, arguments.probe, data, gates=side == 1)
    if not problems:
        for tree, label in zip(trees, labels):
            found, problem = top_ports(tree)
            if problem:
                problems.append(f"{label}: {problem}")
            elif found != ports:
                problems.append(f"{label}: the ports of {TOP} ({' '.join(found)}) are not the probe's ({' '.join(ports)})")
        bench = [bench_files(tree) for tree in trees]
        if bench[0] != bench[1]:
            problems.append(f"the bench files of the file lists differ: {bench[0]} and {bench[1]}")
        else:
            for path in bench[0]:
                if not filecmp.cmp(trees[0] / path, trees[1] / path, shallow=False):
                    problems.append(f"{path} differs between {labels[0]} and {labels[1]}: not the same bench")
    if problems:
        for problem in problems:
            print(f"{name}: {problem}")
        print(f"{name}: FAIL, the trees cannot be compared")
        return 1

    # the simulations, side by side
    jobs = []
    pairs = []
    for grade in grades:
        for plusargs in runs:
            run = run_name(plusargs)
            pair = {"grade": grade["name"], "run": run, "sides": []}
            for side, (tree, label) in enumerate(zip(trees, labels)):
                folder = arguments.out / ("reference" if side == 0 else "candidate") / grade["name"]
                folder.mkdir(parents=True, exist_ok=True)
                job = {"tree": tree, "plusargs": plusargs, "period": grade["period"],
                       "trace": folder / f"{file_name(run)}.trace.gz", "log": folder / f"{file_name(run)}.log",
                       "gates": folder / f"{file_name(run)}.gates.txt" if side == 1 else None}
                jobs.append(job)
                pair["sides"].append(job)
            pairs.append(pair)
    print(f"{name}: {len(pairs)} runs ({len(runs)} runs x {len(grades)} grades: "
          + ", ".join(f"{grade['name']} at {grade['period']} ns" for grade in grades)
          + f"), {len(jobs)} simulations, {arguments.jobs} side by side, seed {arguments.seed}; "
          f"gate edges at the {len(GATE_PINS)} macro clock pins of {labels[1]}", flush=True)
    with ThreadPoolExecutor(max(1, arguments.jobs)) as pool:
        results = list(pool.map(lambda job: simulate(job, arguments.sim, arguments.seed, arguments.timeout), jobs))
    for job, result in zip(jobs, results):
        job.update(result)
    simulated = time.monotonic()

    # the comparison and the gate edges
    def judge_pair(pair):
        reference, candidate = pair["sides"]
        verdict, counts, detail = compare(reference["trace"], candidate["trace"], ports, labels)
        ends = [trace_end(side["trace"]) for side in pair["sides"]]
        if verdict == "DIFFERENT":
            # a difference found early does not read the traces to their ends: a trace cut short is
            # named as such
            cut = [label for end, label in zip(ends, labels) if end is None]
            if cut:
                verdict = "BAD TRACE"
                detail = f"{detail}; the trace of {' and '.join(cut)} has no end line: the run was cut short"
        match = re.search(r"(\d+) clk_core edges", ends[1] or "")
        candidate["core_edges"] = int(match.group(1)) if match else None
        pair.update(verdict=verdict, counts=counts, detail=detail)
        judge_gates(pair)

    with ThreadPoolExecutor(max(1, arguments.jobs)) as pool:
        list(pool.map(judge_pair, pairs))

    lines = [f"{name}: {labels[0]} ({trees[0]}) against {labels[1]} ({trees[1]}), seed {arguments.seed}",
             f"{'grade':<7} {'run':<64} {'clk_core':>9} {'clk_reg':>8}  {'seconds':>7}  verdict"]
    for pair in pairs:
        reference, candidate = pair["sides"]
        failures = [f"{label} bench: {side['failure']}" for side, label in zip(pair["sides"], labels) if side["failure"]]
        ok = pair["verdict"] == "IDENTICAL" and not failures
        pair["ok"] = ok
        pair["failures"] = failures
        verdict = "identical, both pass" if ok else pair["verdict"] if pair["verdict"] != "IDENTICAL" else "FAILED RUN"
        seconds = reference["seconds"] + candidate["seconds"]
        lines.append(f"{pair['grade']:<7} {pair['run']:<64} {pair['counts'].get('clk_core', 0):>9} "
                     f"{pair['counts'].get('clk_reg', 0):>8}  {seconds:7.1f}  {verdict}")
        for text in ([pair["detail"]] if pair["detail"] else []) + failures:
            lines.append(f"{'':<8}{text}")
    edges = sum(sum(pair["counts"].values()) for pair in pairs)
    identical = [pair for pair in pairs if pair["ok"]]
    wall = time.monotonic() - started
    lines.append(f"{name}: {len(pairs)} runs compared, {edges} edges in all ({len(identical)} runs identical "
                 f"and passing); simulations {simulated - started:.1f} s, wall time {wall:.1f} s")

    # gate edges, summed over the pins of each kind
    lines += ["", f"gate edges at the macro clock pins of {labels[1]}: edges/enabled cycles over the pins of each kind, "
                  "then edges with the enable low and enabled cycles without an edge over all pins",
              f"{'grade':<7} {'run':<64} " + " ".join(f"{kind:>15}" for kind, _, _ in GATE_KINDS)
              + f" {'low':>5} {'missing':>7} {'unknown':>7}  verdict"]
    for pair in pairs:
        if pair["gate_pins"] is None:
            lines.append(f"{pair['grade']:<7} {pair['run']:<64} {'':>{16 * len(GATE_KINDS) + 21}}  BAD REPORT")
            lines.append(f"{'':<8}{pair['gate_detail']}")
            continue
        pins = pair["gate_pins"].values()
        totals = gate_kind_totals(pair["gate_pins"])
        unknown = max(values["unknown_cycles"] for values in pins)
        lines.append(f"{pair['grade']:<7} {pair['run']:<64} "
                     + " ".join(f"{f'{edges}/{enabled}':>15}" for _, edges, enabled in totals)
                     + f" {sum(values['edges_enable_low'] for values in pins):>5}"
                     f" {sum(values['enabled_no_edge'] for values in pins):>7} {unknown:>7}  "
                     + ("clean" if pair["gate_verdict"] == "CLEAN" else "FAILED"))
        if pair["gate_detail"]:
            lines.append(f"{'':<8}{pair['gate_detail']}")
        scan = max(values["scan_cycles"] for values in pins)
        scan_edges = sum(values["scan_edges"] for values in pins)
        if scan or scan_edges:
            lines.append(f"{'':<8}scan_en was 1 in {scan} clk_core cycles; their {scan_edges} edges are counted "
                         "apart and not checked")
    reports = [pair for pair in pairs if pair["gate_pins"] is not None]
    unknown = sorted({values["unknown_cycles"] - values["late_unknown_cycles"]
                      for pair in reports for values in pair["gate_pins"].values()})
    scanned = [pair for pair in reports if any(values["scan_cycles"] or values["scan_edges"]
                                               for values in pair["gate_pins"].values())]
    if unknown:
        lines.append("gate edges: the cycles before the first known enable of a pin are counted apart with their "
                     "edges and not checked, " + (f"{unknown[0]}" if len(unknown) == 1 else f"{unknown[0]} to {unknown[-1]}")
                     + " at each pin of each run (column unknown)")
    lines.append("gate edges: scan_en was 0 at every clk_core edge of every run" if not scanned else
                 f"gate edges: scan_en was 1 in {len(scanned)} runs, whose scan cycles are counted apart and not checked")
    clean = [pair for pair in pairs if pair["gate_verdict"] == "CLEAN"]
    bad_reports = [pair for pair in pairs if pair["gate_verdict"] == "BAD REPORT"]
    lines.append(f"gate edges: {len(clean)} of {len(pairs)} runs clean, {len(pairs) - len(clean) - len(bad_reports)} "
                 f"failed, {len(bad_reports)} without a complete report")

    if not arguments.expect_difference and not arguments.expect_gate_failure:
        ok = len(identical) == len(pairs) and len(clean) == len(pairs) and len(pairs) > 0
        lines.append(f"{name}: {'PASS' if ok else 'FAIL'}, " + (
            f"every port at every clk_core and clk_reg edge of all {len(pairs)} runs is the same in {labels[0]} "
            f"and {labels[1]}, every run passes, and every macro clock pin of {labels[1]} has an edge exactly "
            f"in the cycles where its enable is high" if ok else
            f"{len(pairs) - len(identical)} of {len(pairs)} runs differ or fail at the ports, "
            f"{len(pairs) - len(clean)} fail the gate-edge check"))
        status = 0 if ok else 1
    elif arguments.expect_difference:
        # the fault must be found, and found as a difference of the traces, not as a broken run
        problems = []
        for pair in pairs:
            reference, candidate = pair["sides"]
            if reference["failure"]:
                problems.append(f"{pair['grade']} {pair['run']}: {labels[0]} fails ({reference['failure']})")
            if pair["verdict"] == "BAD TRACE":
                problems.append(f"{pair['grade']} {pair['run']}: {pair['detail']}")
            if pair["gate_verdict"] == "BAD REPORT":
                problems.append(f"{pair['grade']} {pair['run']}: {pair['gate_detail']}")
        found = [pair for pair in pairs if pair["verdict"] == "DIFFERENT" and "first difference" in pair["detail"]]
        unchanged = [pair for pair in pairs if pair["verdict"] == "IDENTICAL"]
        caught_by_bench = [pair for pair in pairs if pair["sides"][1]["failure"]]
        silent = [pair for pair in unchanged if pair["sides"][1]["failure"]]
        if unchanged:
            lines.append(f"{name}: the fault leaves the port trace unchanged in {len(unchanged)} of {len(pairs)} runs: "
                         + ", ".join(f"{pair['grade']} {pair['run']}" for pair in unchanged))
        else:
            lines.append(f"{name}: the fault changes the port trace in every run")
        lines.append(f"{name}: the testbench itself fails on the fault in {len(caught_by_bench)} of {len(pairs)} runs")
        gate_failed = [pair for pair in pairs if pair["gate_verdict"] == "FAILED"]
        lines.append(f"{name}: the gate-edge check fails on the fault in {len(gate_failed)} of {len(pairs)} runs")
        if silent:
            problems.append("the testbench fails on the fault with an unchanged trace in "
                            + ", ".join(f"{pair['grade']} {pair['run']}" for pair in silent)
                            + ": the trace misses what the testbench sees")
        if not found:
            problems.append("no run names a first differing edge and port")
        for problem in problems:
            lines.append(f"{name}: {problem}")
        ok = not problems
        lines.append(f"{name}: {'PASS' if ok else 'FAIL'}, " + (
            f"the comparison fails on the fault in {len(found)} of {len(pairs)} runs, each naming its first "
            f"differing cycle and port" if ok else "the comparison does not show that it catches the fault"))
        status = 0 if ok else 1
    else:
        # the gate-edge check must fail at the expected pins and no others, on complete reports
        problems = []
        for pair in pairs:
            reference = pair["sides"][0]
            if reference["failure"]:
                problems.append(f"{pair['grade']} {pair['run']}: {labels[0]} fails ({reference['failure']})")
            if pair["verdict"] == "BAD TRACE":
                problems.append(f"{pair['grade']} {pair['run']}: {pair['detail']}")
            if pair["gate_verdict"] == "BAD REPORT":
                problems.append(f"{pair['grade']} {pair['run']}: {pair['gate_detail']}")
        gate_failed = [pair for pair in pairs if pair["gate_verdict"] == "FAILED"]
        named = {pin for pair in gate_failed for _, pin, _, _, _ in pair["gate_failures"]}
        others = sorted(named - set(expected_gate_pins), key=GATE_PINS.index)
        unnamed = [pin for pin in expected_gate_pins if pin not in named]
        if not gate_failed:
            problems.append("the gate-edge check fails in no run")
        if others:
            problems.append(f"the gate-edge check also fails at {len(others)} pins that the fault does not touch: "
                            + ", ".join(others))
        if unnamed:
            problems.append(f"the gate-edge check never names {len(unnamed)} of the {len(expected_gate_pins)} pins "
                            f"matching {arguments.expect_gate_failure}: " + ", ".join(unnamed))
        unchanged = [pair for pair in pairs if pair["verdict"] == "IDENTICAL"]
        passing = [pair for pair in pairs if not pair["sides"][1]["failure"]]
        lines.append(f"{name}: the gate-edge check fails on the fault in {len(gate_failed)} of {len(pairs)} runs, "
                     f"at {len(named)} pins in all")
        lines.append(f"{name}: the port traces stay identical in {len(unchanged)} of {len(pairs)} runs, and the "
                     f"testbench passes on the fault in {len(passing)} of {len(pairs)} runs")
        for problem in problems:
            lines.append(f"{name}: {problem}")
        ok = not problems
        lines.append(f"{name}: {'PASS' if ok else 'FAIL'}, " + (
            f"the gate-edge check names exactly the {len(expected_gate_pins)} pins matching "
            f"{arguments.expect_gate_failure}, each with its first cycle" if ok else
            "the gate-edge check does not show that it catches the fault"))
        status = 0 if ok else 1

    report = "\n".join(lines) + "\n"
    (arguments.out / "summary.txt").write_text(report)
    print(report, end="")
    return status


if __name__ == "__main__":
    sys.exit(main())

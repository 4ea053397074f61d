"""Bench runs of the patched copy of the sources, and the own mutants of its changed register logic."""

import argparse
import json
import re
import shlex
import shutil
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

MUTATED_FILE = Path("rtl/csr.sv")
LINKED = ("tb", "tests", "model")


def read_mutants(path):
    mutants = []
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split(" | ", 2)
        words = fields[0].split()
        if len(fields) != 3 or len(words) not in (1, 2) or words[1:] not in ([], ["equivalent"]):
            raise ValueError(f"{path}:{number}: expected 'NAME [equivalent] | TEXT | REPLACEMENT'")
        mutants.append({
            "name": words[0],
            "equivalent": len(words) == 2,
            "text": fields[1].strip(),
            "replacement": fields[2].strip(),
        })
    names = [mutant["name"] for mutant in mutants]
    if not mutants or len(set(names)) != len(names):
        raise ValueError(f"{path}: no mutants, or a name given twice")
    return mutants


def bench_runs(source, command):
    design = json.loads((source / "design.json").read_text())
    period = design["clocks"][0]["period_ns"]
    runs = []
    for plusargs in design["bench"]["plusargs"]:
        name = ",".join(word.lstrip("+") for word in plusargs.split())
        runs.append((name, "bench", shlex.split(command) + plusargs.split() + [f"+period_ns={period}"]))
    if not runs:
        raise ValueError(f"{source}/design.json lists no bench run")
    return runs


def unit_runs(entries):
    runs = []
    for entry in entries:
        name, _, command = entry.partition("=")
        if not name or not command:
            raise ValueError(f"--unit takes NAME=COMMAND, not {entry!r}")
        runs.append((f"unit {name}", "unit", shlex.split(command)))
    return runs


def judge(kind, code, output):
    lines = [line.strip() for line in output.splitlines() if line.strip()]
    last = lines[-1] if lines else ""
    if kind == "bench":
        if code == 0 and last == "BENCH PASS" and "BENCH FAIL" not in output:
            return None
        failed = [line for line in lines if line.startswith("BENCH FAIL")]
        return failed[0] if failed else f"exit {code}, last line {last!r}"
    # a unit bench ends on 'TEST: N passed, M failed'
    summary = [line for line in lines if re.search(r": \d+ passed, \d+ failed$", line)]
    if code == 0 and summary and summary[-1].endswith(" 0 failed"):
        return None
    errors = [line for line in lines if line.startswith("ERROR")]
    return errors[0] if errors else f"exit {code}, last line {last!r}"


def log_name(run):
    return run[0].replace(" ", "_") + ".log"


def run_one(folder, run, log, timeout):
    name, kind, command = run
    start = time.monotonic()
    try:
        result = subprocess.run(command, cwd=folder, capture_output=True, text=True, timeout=timeout)
        output = result.stdout + result.stderr
        failure = judge(kind, result.returncode, output)
    except subprocess.TimeoutExpired as error:
        output = error.stdout.decode(errors="replace") if isinstance(error.stdout, bytes) else (error.stdout or "")
        failure = f"timed out after {timeout} s"
    except OSError as error:
        output = ""
        failure = f"could not start: {error}"
    seconds = time.monotonic() - start
    log.write_text(" ".join(shlex.quote(word) for word in command) + "\n\n" + output)
    return name, failure, seconds


def mutate(source, folder, mutant):
    if folder.exists():
        shutil.rmtree(folder)
    folder.mkdir(parents=True)
    shutil.copytree(source / "rtl", folder / "rtl")
    for name in LINKED:
        (folder / name).symlink_to((source / name).resolve())
    path = folder / MUTATED_FILE
    text = path.read_text()
    count = text.count(mutant["text"])
    if count != 1:
        return f"text found {count} times in {MUTATED_FILE}"
    path.write_text(text.replace(mutant["text"], mutant["replacement"]))
    return None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--source", type=Path, required=True, help="patched copy, with its design.json")
    parser.add_argument("--out", type=Path, required=True)
    parser.add_argument("--bench", required=True, help="simulator command of the top-level bench, without plusargs")
    parser.add_argument("--unit", action="append", default=[], help="NAME=COMMAND of a unit bench run")
    parser.add_argument("--mutants", type=Path, help="list of mutants; without it only the clean runs are made")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--timeout", type=float, default=300.0)
    arguments = parser.parse_args()

    source = arguments.source
    try:
        runs = bench_runs(source, arguments.bench) + unit_runs(arguments.unit)
        mutants = read_mutants(arguments.mutants) if arguments.mutants else []
    except (OSError, ValueError, KeyError) as error:
        print(f"eco runs: FAIL, {error}")
        return 1
    out = arguments.out
    out.mkdir(parents=True, exist_ok=True)

    # clean runs
    (out / "clean").mkdir(exist_ok=True)
    with ThreadPoolExecutor(arguments.jobs) as pool:
        clean = list(pool.map(lambda run: run_one(source, run, out / "clean" / log_name(run), arguments.timeout), runs))
    lines = []
    for name, failure, seconds in clean:
        lines.append(f"{name:<72} {seconds:6.2f} s  {'pass' if failure is None else 'FAIL: ' + failure}")
    total = sum(seconds for _, _, seconds in clean)
    lines.append(f"{'all runs':<72} {total:6.2f} s")
    failed = [name for name, failure, _ in clean if failure is not None]
    if failed or not mutants:
        (out / "clean.txt").write_text("\n".join(lines) + "\n")
        print("\n".join(lines))
        print(f"eco runs: {'FAIL' if failed else 'PASS'}, {len(runs) - len(failed)} of {len(runs)} runs pass")
        return 1 if failed else 0

    # mutants, every run of each, so that the table shows which runs catch it
    folders = {}
    verdicts = {}
    for mutant in mutants:
        folder = out / "mutants" / mutant["name"]
        problem = mutate(source, folder, mutant)
        if problem:
            verdicts[mutant["name"]] = f"NOT APPLIED: {problem}"
        else:
            folders[mutant["name"]] = folder
    def run_mutant(job):
        name, run = job
        return (name,) + run_one(folders[name], run, folders[name] / log_name(run), arguments.timeout)

    with ThreadPoolExecutor(arguments.jobs) as pool:
        results = list(pool.map(run_mutant, [(name, run) for name in folders for run in runs]))
    caught_by = {name: [] for name in folders}
    for mutant_name, run_name, failure, _ in results:
        if failure is not None:
            caught_by[mutant_name].append(run_name)

    problems = 0
    table = [f"{'mutant':<24} {'verdict':<34} runs that fail", f"{'-' * 24} {'-' * 34} {'-' * 40}"]
    for mutant in mutants:
        name = mutant["name"]
        catching = caught_by.get(name, [])
        if name in verdicts:
            verdict = verdicts[name]
            problems += 1
        elif mutant["equivalent"]:
            verdict = "equivalent, survives" if not catching else "LISTED EQUIVALENT, BUT CAUGHT"
            problems += bool(catching)
        elif catching:
            verdict = f"caught by {len(catching)} of {len(runs)}"
        else:
            verdict = "SURVIVED"
            problems += 1
        table.append(f"{name:<24} {verdict:<34} {', '.join(catching)}")
    report = "\n".join(lines + [""] + table) + "\n"
    (out / "summary.txt").write_text(report)
    print(report, end="")
    judged = len(mutants) - sum(mutant["equivalent"] for mutant in mutants)
    caught = sum(1 for mutant in mutants if not mutant["equivalent"] and caught_by.get(mutant["name"]))
    print(f"eco mutants: {'FAIL' if problems else 'PASS'}, {caught} of {judged} caught, "
          f"{len(mutants) - judged} listed as equivalent, {problems} problems")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())

"""Own mutants of the window refill: the refill unit bench must pass on the sources and fail on each mutant."""

import argparse
import shlex
import shutil
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

from eco_mutants import read_mutants

MUTATED_FILE = Path("rtl/window_refill.sv")
LINKED = ("tb", "tests")
PASS_LINE = "refill_tb: PASS"


def prepare(source, folder, mutant):
    if folder.exists():
        shutil.rmtree(folder)
    folder.mkdir(parents=True)
    shutil.copytree(source / "rtl", folder / "rtl")
    for name in LINKED:
        (folder / name).symlink_to((source / name).resolve())
    if mutant is None:
        return None
    path = folder / MUTATED_FILE
    text = path.read_text()
    count = text.count(mutant["text"])
    if count != 1:
        return f"text found {count} times in {MUTATED_FILE}"
    path.write_text(text.replace(mutant["text"], mutant["replacement"]))
    return None


def simulate(folder, command, timeout):
    try:
        result = subprocess.run(command, cwd=folder, capture_output=True, text=True, timeout=timeout)
    except subprocess.TimeoutExpired:
        return None, f"timed out after {timeout} s"
    except OSError as error:
        return None, f"could not start: {error}"
    output = result.stdout + result.stderr
    (folder / "sim.log").write_text(" ".join(shlex.quote(word) for word in command) + "\n\n" + output)
    passed = result.returncode == 0 and PASS_LINE in output
    lines = [line.strip() for line in output.splitlines() if line.strip()]
    failures = [line for line in lines if "FAIL" in line]
    return passed, failures[-1] if failures else (lines[-1] if lines else "no output")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--source", type=Path, default=Path("."))
    parser.add_argument("--mutants", type=Path, required=True)
    parser.add_argument("--out", type=Path, required=True)
    parser.add_argument("--sim", required=True, help="simulator command of the refill unit bench")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--timeout", type=float, default=300.0)
    args = parser.parse_args()

    command = shlex.split(args.sim)
    mutants = read_mutants(args.mutants)
    args.out.mkdir(parents=True, exist_ok=True)

    def run(mutant):
        name = "clean" if mutant is None else mutant["name"]
        folder = (args.out / name).resolve()
        problem = prepare(args.source.resolve(), folder, mutant)
        if problem:
            return name, mutant, None, problem
        passed, line = simulate(folder, command, args.timeout)
        return name, mutant, passed, line

    with ThreadPoolExecutor(max_workers=args.jobs) as pool:
        results = list(pool.map(run, [None] + mutants))

    failed = 0
    for name, mutant, passed, line in results:
        if passed is None:
            verdict, bad = f"not run: {line}", True
        elif mutant is None:
            verdict, bad = ("passes" if passed else f"fails: {line}"), not passed
        elif mutant["equivalent"]:
            verdict, bad = ("passes, as listed equivalent" if passed else f"caught, though listed equivalent: {line}"), not passed
        else:
            verdict, bad = ("SURVIVES" if passed else f"caught: {line}"), passed
        failed += int(bad)
        print(f"{name}: {verdict}")
    caught = sum(1 for _, mutant, passed, _ in results if mutant is not None and passed is False)
    print(f"refill mutants: {'FAIL' if failed else 'PASS'}, {caught} of {len(mutants)} mutants caught by the refill unit bench, "
          f"{failed} problems")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())

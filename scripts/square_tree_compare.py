#!/usr/bin/env python3
import argparse
import csv
from collections import defaultdict

CLASSES = {"port": "input ports", "flop": "flop to flop", "scan": "scan shift paths", "macro": "macro input pins"}


def read_chains(path):
    with open(path) as table:
        return [row for row in csv.DictReader(table, delimiter="\t") if row["corner"] != "-"]


def cells_by(chains, key):
    totals = defaultdict(int)
    for chain in chains:
        totals[key(chain)] += int(chain["cells"])
    return totals


def mean(values):
    return sum(values) / len(values) if values else float("nan")


def clock_figures(chains):
    """Mean clock figures of a class's tightest endpoints, in ps."""
    launch = [float(c["launch"]) + float(c["external"]) for c in chains]
    capture = [float(c["capture"]) for c in chains]
    crpr = [float(c["crpr"]) for c in chains]
    # data delay that the check asks for from the launch, and the slack that the path had without its chain
    demand = [float(c["required"]) - start for c, start in zip(chains, launch)]
    bare = [float(c["slack"]) - float(c["chain"]) for c in chains]
    return mean(launch), mean(capture), mean(crpr), mean(demand), mean(bare)


def print_split(title, before, after, limit=0):
    print(f"\n{title}")
    print(f"{'':34} {'before':>7} {'after':>7} {'change':>7}")
    keys = sorted(set(before) | set(after), key=lambda k: -(after.get(k, 0) - before.get(k, 0)))
    for key in keys:
        change = after.get(key, 0) - before.get(key, 0)
        if abs(change) >= limit:
            print(f"{' '.join(key):34} {before.get(key, 0):7,} {after.get(key, 0):7,} {change:+7,}")


def main():
    parser = argparse.ArgumentParser(description="hold chains of two layouts side by side, from square_tree_hold.tcl")
    parser.add_argument("before")
    parser.add_argument("after")
    parser.add_argument("--limit", type=int, default=5, help="smallest change shown by unit and region")
    args = parser.parse_args()
    before = read_chains(args.before)
    after = read_chains(args.after)

    print_split("cells by class", cells_by(before, lambda c: (CLASSES[c["class"]],)),
                cells_by(after, lambda c: (CLASSES[c["class"]],)))
    print_split("cells by class and unit", cells_by(before, lambda c: (c["class"], c["unit"])),
                cells_by(after, lambda c: (c["class"], c["unit"])), args.limit)
    print_split("cells by class and region", cells_by(before, lambda c: (c["class"], c["region"])),
                cells_by(after, lambda c: (c["class"], c["region"])), args.limit)

    print("\nclock figures at the tightest endpoint of each chain, means in ps "
          "(launch clock, capture clock, pessimism removed, delay asked from launch, slack without the chain)")
    for name in CLASSES:
        for label, chains in (("before", before), ("after", after)):
            group = [c for c in chains if c["class"] == name]
            if not group:
                continue
            figures = clock_figures(group)
            cells = sum(int(c["cells"]) for c in group)
            print(f"{CLASSES[name]:18} {label:6} {len(group):5} chains {cells:5} cells " +
                  " ".join(f"{value:7.1f}" for value in figures))


if __name__ == "__main__":
    main()

"""Assign the ECO's mapped gates and flops to free spare cells, nearest first.

usage: eco_assign.py BASE_DEF DELTA_NETLIST BINDING RECORD_CSV LEFT_TXT
       [--summary FILE] [--block PATTERN..] [--taken RECORD..]

The record lists each used spare with its cluster, master, function and nets,
and each pin of the frozen netlist that moves to a new net. Nets keep the names
of the base database; new nets are named eco_<delta net>.

A binding names an instance of the base, or a register as register:NAME, which
is the flop that synthesis made of it under any suffix. A spare counts as free
only while each of its inputs is on a tie net and no load is on its output, so
a base that an earlier change has used can serve again, and not when a record
given with --taken uses it.
"""

import argparse
import fnmatch
import math
import re
import sys

FLOP_MASTER = "DFFHQNx1_ASAP7_75t_L"
SPARE_FLOP = "SDFHx1_ASAP7_75t_L"
SPARE_CLOCK = "_clk_core_"
REACH_UM = 30.0


def escaped(name):
    return name.replace("[", "\\[").replace("]", "\\]")


def plain(name):
    return name.replace("\\[", "[").replace("\\]", "]")


def section(text, name):
    start = re.search(rf"^{name} \d+ ;$", text, re.M)
    end = re.search(rf"^END {name}$", text[start.end():], re.M)
    if not start or not end:
        sys.exit(f"DEF has no {name} section")
    return text[start.end():start.end() + end.start()]


def read_def(path):
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    places = {}
    for match in re.finditer(r"^\s*- (\S+) (\S+)\s.*?\( (-?\d+) (-?\d+) \)", section(text, "COMPONENTS"), re.M):
        name, master, x, y = match.groups()
        places[name] = (master, int(x) / units, int(y) / units)
    pin_net = {}
    for statement in re.split(r"^\s*- ", section(text, "NETS"), flags=re.M)[1:]:
        head = statement.split(" + ", 1)[0].split("\n+", 1)[0]
        net = head.split()[0]
        for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head):
            pin_net[(inst, pin)] = net
    if not places or not pin_net:
        sys.exit("DEF has no components or nets")
    return places, pin_net


def read_delta(path):
    text = open(path).read()
    ports = {}
    for kind, width, names in re.findall(r"^\s*(input|output)\s*(\[\d+:\d+\])?\s*([^;]+);", text, re.M):
        for name in names.split(","):
            name = name.strip()
            if width:
                high, low = map(int, width[1:-1].split(":"))
                for bit in range(low, high + 1):
                    ports[f"{name}[{bit}]"] = kind
            else:
                ports[name] = kind
    cells = {}
    body = text.split(";", 1)[1]
    for master, name, pins in re.findall(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", body, re.M | re.S):
        if master in ("input", "output", "wire", "module"):
            continue
        connections = dict(re.findall(r"\.(\w+)\(\s*([^)\s]+)\s*\)", pins))
        cells[name.lstrip("\\")] = (master, connections)
    if not cells:
        sys.exit("delta netlist has no cells")
    return ports, cells


def register_flop(register, places):
    found = [name for name in places
             if plain(name) == register or plain(name).startswith(register + "$")]
    if len(found) != 1:
        sys.exit(f"register {register}: {len(found)} flops match in the base DEF")
    if not places[found[0]][0].startswith(("DFF", "SDF")):
        sys.exit(f"register {register}: {plain(found[0])} is a {places[found[0]][0]}, no flop")
    return plain(found[0])


def read_binding(path, ports, places):
    binding = {}
    for line in open(path):
        fields = line.split("#", 1)[0].split()
        if not fields:
            continue
        if len(fields) != 4:
            sys.exit(f"binding line not understood: {line.strip()}")
        port, inst, pin, use = fields
        for bit in sorted(ports):
            pattern = re.escape(port).replace(r"\*", r"(\d+)")
            match = re.fullmatch(pattern, bit)
            if match:
                index = match.group(1) if match.groups() else None
                name = inst.replace("*", index) if index else inst
                if name.startswith("register:"):
                    name = register_flop(name.split(":", 1)[1], places)
                binding[bit] = (name, pin, use)
    unbound = sorted(set(ports) - set(binding))
    if unbound:
        sys.exit(f"delta ports without a binding: {' '.join(unbound)}")
    return binding


def cluster_of(spare):
    match = re.match(r"spare_(r\d+c\d+)_", spare)
    return match.group(1)


def busy_spares(pin_net):
    busy = set()
    for (inst, pin), net in pin_net.items():
        if inst.startswith("spare_") and pin not in ("CLK", "SE", "SI", "QN") \
                and not re.fullmatch(r"spare_r\d+c\d+_tied_\d+", net):
            busy.add(inst)
    return busy


def write_summary(path, result, rows, places, block, busy, base_def, delta_path):
    used = [row for row in rows if row[0] == "spare"]
    lines = [f"spares of {delta_path} on {base_def}", result,
             f"spares of earlier changes left out: {busy}", ""]

    farthest = max(used, key=lambda row: float(row[9]))
    lines.append(f"farthest: {farthest[1]} ({farthest[4]}), {float(farthest[9]):.1f} um from its place "
                 f"({farthest[7]}, {farthest[8]})")
    lines.append("")

    kinds = sorted({row[3] for row in used})
    clusters = sorted({row[2] for row in used})
    header = f"{'cluster':8}" + "".join(f" {kind.split('_')[0]:>8}" for kind in kinds) + f" {'total':>8}"
    lines.append(header)
    for cluster in clusters + ["total"]:
        counts = [sum(1 for row in used if row[3] == kind and cluster in (row[2], "total")) for kind in kinds]
        lines.append(f"{cluster:8}" + "".join(f" {count:8d}" for count in counts) + f" {sum(counts):8d}")

    if block:
        flops = [(x, y) for name, (master, x, y) in places.items()
                 if master.startswith(("DFF", "SDF")) and any(fnmatch.fnmatchcase(plain(name), pattern) for pattern in block)]
        if not flops:
            sys.exit(f"no flop of {' '.join(block)} in the base DEF")
        xs = sorted(x for x, _ in flops)
        ys = sorted(y for _, y in flops)
        low, high = round(0.2 * (len(flops) - 1)), round(0.8 * (len(flops) - 1))
        box = (xs[low], ys[low], xs[high], ys[high])

        def away(row):
            x, y = float(row[5]), float(row[6])
            return math.hypot(max(box[0] - x, 0, x - box[2]), max(box[1] - y, 0, y - box[3]))

        within = [row for row in used if away(row) <= REACH_UM]
        flops_within = sum(1 for row in within if row[3] == SPARE_FLOP)
        outside = sorted({row[2] for row in used if away(row) > REACH_UM})
        farthest_away = max(used, key=away)
        lines.append("")
        lines.append(f"register block: {len(flops)} flops of {' '.join(block)}, box ({box[0]:.1f}, {box[1]:.1f}) "
                     f"to ({box[2]:.1f}, {box[3]:.1f}) between their 20th and 80th percentiles, from cell origins")
        lines.append(f"register block: within {REACH_UM:.0f} um, {len(within)} of {len(used)} used spares, "
                     f"{flops_within} flops and {len(within) - flops_within} gates; "
                     f"beyond it {len(used) - len(within)} in {' '.join(outside) if outside else 'no cluster'}, "
                     f"farthest {farthest_away[1]} at {away(farthest_away):.1f} um")
    with open(path, "w") as summary:
        summary.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("base_def")
    parser.add_argument("delta")
    parser.add_argument("binding")
    parser.add_argument("record")
    parser.add_argument("left")
    parser.add_argument("--summary", help="farthest cell, spares by cluster and master, and the register block")
    parser.add_argument("--block", nargs="+", default=[], help="patterns of the register block's flops")
    parser.add_argument("--taken", nargs="+", default=[], help="records of earlier changes whose spares are not free")
    arguments = parser.parse_args()
    base_def, delta_path, binding_path = arguments.base_def, arguments.delta, arguments.binding
    record_path, left_path = arguments.record, arguments.left
    places, pin_net = read_def(base_def)
    taken_before = set()
    for path in arguments.taken:
        for line in open(path):
            fields = line.rstrip("\n").split(",")
            if fields[0] == "spare":
                taken_before.add(fields[1])
    ports, cells = read_delta(delta_path)
    binding = read_binding(binding_path, ports, places)

    # fixed points: the frozen instances that the delta's ports join
    fixed = {}
    port_net = {}
    moved_pins = {}
    for port, (inst, pin, use) in binding.items():
        if use == "clock":
            continue
        key = (escaped(inst), pin)
        if key[0] not in places:
            sys.exit(f"{port}: no instance {inst} in the base DEF")
        if key not in pin_net:
            sys.exit(f"{port}: {inst}/{pin} is on no net in the base DEF")
        fixed[port] = places[key[0]][1:]
        if use == "net":
            port_net[port] = pin_net[key]
        elif use == "pin":
            moved_pins[port] = key
        else:
            sys.exit(f"{port}: use {use} not understood")

    # delta nets and the pins on them
    nets = {}
    for name, (master, connections) in cells.items():
        for pin, net in connections.items():
            nets.setdefault(net, []).append((name, pin))
    clock_nets = {port for port, (_, _, use) in binding.items() if use == "clock"}

    # unconstrained positions: each cell at the mean of its nets' other pins
    position = {name: (100.0, 50.0) for name in cells}
    for _ in range(200):
        for name, (master, connections) in sorted(cells.items()):
            points = []
            for net in connections.values():
                if net in clock_nets:
                    continue
                others = [position[cell] for cell, _ in nets[net] if cell != name]
                if net in fixed:
                    others.append(fixed[net])
                if others:
                    points.append((sum(p[0] for p in others) / len(others), sum(p[1] for p in others) / len(others)))
            if points:
                position[name] = (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))
    target = dict(position)

    # free spares by master
    free = {}
    busy = 0
    used_before = busy_spares(pin_net) | taken_before
    for name, (master, x, y) in places.items():
        if not name.startswith("spare_") or "_tie_" in name:
            continue
        if master == SPARE_FLOP and SPARE_CLOCK not in name:
            continue
        if name in used_before:
            busy += 1
            continue
        free.setdefault(master, []).append(name)
    masters = {name: (SPARE_FLOP if master == FLOP_MASTER else master) for name, (master, _) in cells.items()}
    for name, master in masters.items():
        if master not in free:
            sys.exit(f"{name}: no spare of master {master}")

    def spot(spare):
        return places[spare][1:]

    def wirelength(names, assigned):
        total = 0.0
        seen = set()
        for name in names:
            for net in cells[name][1].values():
                if net in clock_nets or net in seen:
                    continue
                seen.add(net)
                points = [spot(assigned[cell]) for cell, _ in nets[net]]
                if net in fixed:
                    points.append(fixed[net])
                xs = [p[0] for p in points]
                ys = [p[1] for p in points]
                total += max(xs) - min(xs) + max(ys) - min(ys)
        return total

    def reach(name, spare):
        return math.hypot(spot(spare)[0] - target[name][0], spot(spare)[1] - target[name][1])

    # nearest free spare, flops and the scarcest masters first
    demand = {}
    for master in masters.values():
        demand[master] = demand.get(master, 0) + 1
    order = sorted(cells, key=lambda name: (masters[name] != SPARE_FLOP,
                                            len(free[masters[name]]) / demand[masters[name]], name))
    assigned = {}
    taken = set()
    for name in order:
        tx, ty = target[name]
        choices = [spare for spare in free[masters[name]] if spare not in taken]
        if not choices:
            sys.exit(f"{name}: no free spare of master {masters[name]} is left")
        best = min(choices, key=lambda spare: (math.hypot(spot(spare)[0] - tx, spot(spare)[1] - ty), spare))
        assigned[name] = best
        taken.add(best)

    # swaps and moves that shorten the wires and keep each cell within reach
    improved = True
    passes = 0
    while improved and passes < 30:
        improved = False
        passes += 1
        for name in sorted(cells):
            master = masters[name]
            current = wirelength([name], assigned)
            best_gain, best_move = 1e-6, None
            for spare in free[master]:
                if spare == assigned[name]:
                    continue
                other = next((cell for cell, used in assigned.items() if used == spare), None)
                trial = dict(assigned)
                trial[name] = spare
                touched = [name]
                if other:
                    trial[other] = assigned[name]
                    touched.append(other)
                if any(reach(cell, trial[cell]) > max(REACH_UM, reach(cell, assigned[cell])) for cell in touched):
                    continue
                before = wirelength(touched, assigned) if other else current
                gain = before - wirelength(touched, trial)
                if gain > best_gain:
                    best_gain, best_move = gain, (spare, other)
            if best_move:
                spare, other = best_move
                if other:
                    assigned[other] = assigned[name]
                else:
                    taken.discard(assigned[name])
                    taken.add(spare)
                assigned[name] = spare
                improved = True

    # nets of the base database that each delta net stands for
    def db_net(net):
        if net in port_net:
            return port_net[net]
        for cell, pin in nets[net]:
            if masters[cell] == SPARE_FLOP and pin == "QN":
                return pin_net[(assigned[cell], "QN")]
        return "eco_" + re.sub(r"\W+", "_", net).strip("_")

    rows = []
    far = 0
    for name in sorted(cells, key=lambda cell: assigned[cell]):
        master, connections = cells[name]
        spare = assigned[name]
        x, y = spot(spare)
        tx, ty = target[name]
        distance = math.hypot(x - tx, y - ty)
        far += distance > REACH_UM
        pins = ";".join(f"{pin}={db_net(net)}" for pin, net in sorted(connections.items()) if net not in clock_nets)
        function = f"{plain(name)} {master}" if master != FLOP_MASTER else plain(name)
        rows.append(["spare", spare, cluster_of(spare), masters[name], function,
                     f"{x:.2f}", f"{y:.2f}", f"{tx:.2f}", f"{ty:.2f}", f"{distance:.1f}", pins])
    for port, (inst, pin) in sorted(moved_pins.items()):
        drivers = [cell for cell, _ in nets.get(port, [])]
        if not drivers:
            sys.exit(f"{port}: nothing in the delta drives it")
        x, y = places[inst][1:]
        rows.append(["pin", inst, "", places[inst][0], f"{port} from {pin_net[(inst, pin)]}",
                     f"{x:.2f}", f"{y:.2f}", "", "", "", f"{pin}={db_net(port)}"])

    with open(record_path, "w") as record:
        record.write(f"# generated by scripts/eco_assign.py from {delta_path} and {binding_path}\n")
        record.write("kind,instance,cluster,master,function,x_um,y_um,target_x_um,target_y_um,distance_um,connections\n")
        for row in rows:
            record.write(",".join(row) + "\n")

    # spares left, by cluster and master
    clusters = sorted({cluster_of(spare) for spares in free.values() for spare in spares})
    kinds = sorted(free)
    with open(left_path, "w") as left:
        left.write(f"# generated by scripts/eco_assign.py: spares left after the ECO, by cluster\n")
        left.write("cluster " + " ".join(kind.split("_")[0] for kind in kinds) + "\n")
        for cluster in clusters:
            counts = [sum(1 for spare in free[kind] if cluster_of(spare) == cluster and spare not in taken)
                      for kind in kinds]
            left.write(f"{cluster} " + " ".join(str(count) for count in counts) + "\n")
        totals = [sum(1 for spare in free[kind] if spare not in taken) for kind in kinds]
        left.write("total " + " ".join(str(count) for count in totals) + "\n")
        used = [sum(1 for spare in free[kind] if spare in taken) for kind in kinds]
        left.write("used " + " ".join(str(count) for count in used) + "\n")

    distances = [float(row[9]) for row in rows if row[0] == "spare"]
    result = (f"eco assign: {len(distances)} spares used, {len(moved_pins)} pins moved, "
              f"largest distance to target {max(distances):.1f} um, {far} beyond {REACH_UM:.0f} um, "
              f"wire length estimate {wirelength(list(cells), assigned):.0f} um")
    print(result)
    if arguments.summary:
        write_summary(arguments.summary, result, rows, places, arguments.block, busy, base_def, delta_path)


main()

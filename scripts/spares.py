#!/usr/bin/env python3
"""List the spare groups of a layout and their cells, and find free spares near a point."""
import argparse
import collections
import glob
import os
import re
import sys

SPARE = re.compile(r"^spare_(\d+)_(\w+)$")
REGISTER_CELL = re.compile(r"^(SDF|DFF)")
REGISTER_DISTANCE_UM = 30.0
GROUP_SPREAD_UM = 5.0


def group_mix(flow):
    text = open(os.path.join(flow, "spares.tcl")).read()
    match = re.search(r"^set mix \{(.*?)\}", text, re.M | re.S)
    if not match:
        sys.exit(f"spares: {flow}/spares.tcl sets no group mix")
    words = match.group(1).split()
    return dict(zip(words[0::2], words[1::2]))


def pin_directions(platform):
    directions = collections.defaultdict(dict)
    for path in glob.glob(os.path.join(platform, "lef", "*.lef")):
        macro = pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
            elif words[0] == "PIN" and macro:
                pin = words[1]
            elif words[0] == "DIRECTION" and macro and pin:
                directions[macro][pin] = words[1]
    return directions


def read_def(path):
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not section:
        sys.exit(f"spares: {path} has no COMPONENTS section")
    components = {}
    for name, master, x, y in re.findall(r"^\s*-\s+(\S+)\s+(\S+)[^;]*?\+\s+(?:PLACED|FIXED|LOCKED|FIRM)\s+"
                                         r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", section.group(1), re.M):
        components[name] = (master, int(x) / units, int(y) / units)
    pins = {}
    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.M | re.S)
    if section:
        for entry in re.split(r"^\s*-\s+", section.group(1), flags=re.M)[1:]:
            net = entry.split()[0]
            head = entry.split("+", 1)[0]
            for component, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head):
                pins[(component, pin)] = net
    return components, pins


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_path", help="final DEF")
    parser.add_argument("--flow", default="flow", help="folder of spares.tcl, which gives the group mix")
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                           "platforms", "asap7"))
    parser.add_argument("--near", nargs=2, type=float, metavar=("X", "Y"), help="list the free spares nearest this point (um)")
    parser.add_argument("--kind", help="with --near, only kinds that begin so (nand for nand0 and nand1, mux for both cells of the multiplexer)")
    args = parser.parse_args()

    mix = group_mix(args.flow)
    directions = pin_directions(args.platform)
    components, pins = read_def(args.def_path)
    faults = []

    groups = collections.defaultdict(dict)
    for name, (master, x, y) in components.items():
        match = SPARE.match(name)
        if match:
            groups[int(match.group(1))][match.group(2)] = (name, master, x, y)
    if not groups:
        sys.exit(f"spares: {args.def_path} holds no spare cells (names spare_GROUP_KIND)")

    # each cell is free while its inputs sit on its group's tie net and its outputs on none
    free = {}
    for number, cells in sorted(groups.items()):
        low = f"spare_{number}_low"
        missing = sorted(set(mix) - set(cells))
        if missing:
            faults.append(f"group {number} lacks {', '.join(missing)}")
        extra = sorted(set(cells) - set(mix))
        if extra:
            faults.append(f"group {number} has cells of no kind in the mix: {', '.join(extra)}")
        for kind, (name, master, x, y) in cells.items():
            if kind in mix and not master.startswith(mix[kind] + "_"):
                faults.append(f"{name} is {master}, not {mix[kind]}")
            if master not in directions:
                faults.append(f"{name}: no LEF for {master}")
                continue
            used = False
            for pin, direction in directions[master].items():
                if pin in ("VDD", "VSS"):
                    continue
                net = pins.get((name, pin))
                if kind == "tie_low" and pin == "L":
                    used |= net != low
                elif direction == "INPUT":
                    used |= net != low
                else:
                    used |= net is not None
            free[name] = not used

    # groups
    print(f"{'group':>5} {'x um':>8} {'y um':>8} {'spread um':>9} {'free':>5} {'cells':>5}")
    centres = {}
    for number, cells in sorted(groups.items()):
        xs = [x for _, _, x, _ in cells.values()]
        ys = [y for _, _, _, y in cells.values()]
        centre = (sum(xs) / len(xs), sum(ys) / len(ys))
        centres[number] = centre
        spread = max(abs(x - centre[0]) + abs(y - centre[1]) for _, _, x, y in cells.values())
        if spread > GROUP_SPREAD_UM:
            faults.append(f"group {number} spreads {spread:.1f} um from its centre, over {GROUP_SPREAD_UM} um")
        count = sum(1 for name, _, _, _ in cells.values() if free.get(name))
        print(f"{number:>5} {centre[0]:>8.2f} {centre[1]:>8.2f} {spread:>9.2f} {count:>5} {len(cells):>5}")
        for kind in sorted(cells):
            name, master, x, y = cells[kind]
            print(f"      {name:<24} {master:<22} {x:>8.3f} {y:>8.3f} {'free' if free.get(name) else 'used'}")

    # distance rule
    worst = (0.0, None)
    for name, (master, x, y) in components.items():
        if REGISTER_CELL.match(master) and not SPARE.match(name):
            distance = min(abs(x - cx) + abs(y - cy) for cx, cy in centres.values())
            worst = max(worst, (distance, name))
    if worst[1] is None:
        faults.append("no register found")
    elif worst[0] > REGISTER_DISTANCE_UM:
        faults.append(f"register {worst[1]} lies {worst[0]:.1f} um from the nearest group, over {REGISTER_DISTANCE_UM} um")
    cell_count = sum(len(cells) for cells in groups.values())
    print(f"spares: {len(groups)} groups, {cell_count} cells, {sum(free.values())} free; "
          f"farthest register {worst[0]:.1f} um from a group ({worst[1]})")

    # nearest free spares
    if args.near:
        x0, y0 = args.near
        candidates = []
        for cells in groups.values():
            for kind, (name, master, x, y) in cells.items():
                if free.get(name) and kind.startswith(args.kind or ""):
                    candidates.append((abs(x - x0) + abs(y - y0), name, master, x, y))
        if not candidates:
            faults.append(f"no free spare of kind {args.kind} is left")
        for distance, name, master, x, y in sorted(candidates)[:5]:
            print(f"near: {name} {master} at {x:.3f} {y:.3f}, {distance:.1f} um")

    for fault in faults:
        print(f"spares: FAIL {fault}")
    if faults:
        return 1
    print("spares: pass")
    return 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
import argparse
import os
import re
import sys

INTERFACES = [
    (re.compile(r"^fill_"), "fill"),
    (re.compile(r"^res_"), "result"),
    (re.compile(r"^(apb_|pclk$|presetn$)"), "apb"),
    (re.compile(r"^(scan_|test_mode$)"), "test"),
    (re.compile(r"^(clk|rst_n)$"), "core"),
]
SUPPLY_USES = {"POWER", "GROUND"}
TOKEN = re.compile(r"[()]|[^\s()]+")


class DefError(Exception):
    pass


def interface(name):
    for pattern, label in INTERFACES:
        if pattern.match(name):
            return label
    return None


def point(tokens, i):
    if tokens[i] != "(" or tokens[i + 3] != ")":
        raise DefError(f"expected a point at '{' '.join(tokens[i:i + 4])}'")
    return int(tokens[i + 1]), int(tokens[i + 2]), i + 4


def oriented(box, orient):
    x1, y1, x2, y2 = box
    maps = {
        "N": lambda x, y: (x, y),
        "S": lambda x, y: (-x, -y),
        "W": lambda x, y: (-y, x),
        "E": lambda x, y: (y, -x),
        "FN": lambda x, y: (-x, y),
        "FS": lambda x, y: (x, -y),
        "FW": lambda x, y: (-y, -x),
        "FE": lambda x, y: (y, x),
    }
    if orient not in maps:
        raise DefError(f"unknown orientation {orient}")
    corners = [maps[orient](x, y) for x, y in ((x1, y1), (x2, y2))]
    xs = [x for x, _ in corners]
    ys = [y for _, y in corners]
    return min(xs), min(ys), max(xs), max(ys)


def parse_pin(tokens):
    pin = {"name": tokens[1], "use": "SIGNAL", "special": False, "ports": 0, "shapes": [], "places": []}
    i = 2
    while i < len(tokens):
        if tokens[i] != "+" or i + 1 >= len(tokens):
            raise DefError(f"unread words '{' '.join(tokens[i:i + 3])}'")
        key = tokens[i + 1]
        i += 2
        if key in ("NET", "DIRECTION", "USE"):
            pin[key.lower()] = tokens[i]
            i += 1
        elif key == "SPECIAL":
            pin["special"] = True
        elif key == "PORT":
            pin["ports"] += 1
        elif key == "LAYER":
            layer = tokens[i]
            x1, y1, i = point(tokens, i + 1)
            x2, y2, i = point(tokens, i)
            pin["shapes"].append((layer, (x1, y1, x2, y2)))
        elif key in ("PLACED", "FIXED", "COVER"):
            x, y, i = point(tokens, i)
            pin["places"].append((key, x, y, tokens[i]))
            i += 1
        else:
            raise DefError(f"unread keyword + {key}")
    return pin


def read_def(path):
    design = None
    units = None
    die = None
    pins = []
    declared = None
    statement = []
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if not words:
                continue
            if statement or words[0] == "DIEAREA":
                statement += TOKEN.findall(line)
                if statement[-1] == ";":
                    die = statement[1:-1]
                    statement = []
            elif words[0] == "DESIGN":
                design = words[1]
            elif words[0] == "UNITS":
                units = int(words[3])
            elif words[0] == "PINS":
                declared = int(words[1])
                break
        if declared is None:
            raise DefError("no PINS section")
        entry = []
        for line in stream:
            tokens = TOKEN.findall(line)
            if tokens[:2] == ["END", "PINS"]:
                break
            entry += tokens
            if entry and entry[-1] == ";":
                if entry[0] != "-" or len(entry) < 3:
                    raise DefError(f"unparsed PINS entry: {' '.join(entry)[:100]}")
                try:
                    pins.append(parse_pin(entry[:-1]))
                except DefError as error:
                    raise DefError(f"unparsed PINS entry {entry[1]}: {error}")
                entry = []
        else:
            raise DefError("the PINS section has no END")
        if entry:
            raise DefError(f"unparsed PINS entry: {' '.join(entry)[:100]}")
    if units is None or die is None:
        raise DefError("no UNITS or DIEAREA")
    if len(pins) != declared:
        raise DefError(f"PINS declares {declared} entries, {len(pins)} read")
    polygon = []
    i = 0
    while i < len(die):
        x, y, i = point(die, i)
        polygon.append((x, y))
    if len(polygon) == 2:
        (x1, y1), (x2, y2) = polygon
        polygon = [(x1, y1), (x1, y2), (x2, y2), (x2, y1)]
    return design, units, polygon, pins


def read_ports(netlist, design):
    ports = []
    inside = False
    with open(netlist) as stream:
        for line in stream:
            words = line.split()
            if not words:
                continue
            if words[0] == "module" and words[1].split("(")[0] == design:
                inside = True
            elif inside and words[0] == "endmodule":
                break
            elif inside and words[0] in ("input", "output", "inout"):
                match = re.match(r"\s*(?:input|output|inout)\s*(?:\[(\d+):(\d+)\])?\s*([^;]+);", line)
                if not match:
                    raise DefError(f"unread port declaration in {netlist}: {line.strip()}")
                msb, lsb, names = match.groups()
                for name in (n.strip() for n in names.split(",")):
                    if msb is None:
                        ports.append(name)
                    else:
                        low, high = sorted((int(msb), int(lsb)))
                        ports += [f"{name}[{bit}]" for bit in range(low, high + 1)]
    if not inside:
        raise DefError(f"no module {design} in {netlist}")
    return ports


def edges(polygon):
    count = len(polygon)
    area = sum(polygon[k][0] * polygon[(k + 1) % count][1] - polygon[(k + 1) % count][0] * polygon[k][1]
               for k in range(count))
    reflex = set()
    for k in range(count):
        (xa, ya), (xb, yb), (xc, yc) = polygon[k - 1], polygon[k], polygon[(k + 1) % count]
        turn = (xb - xa) * (yc - yb) - (yb - ya) * (xc - xb)
        if turn * area < 0:
            reflex.add(polygon[k])
    if len(reflex) > 1:
        raise DefError(f"the die has {len(reflex)} inner corners, so its notch edges cannot be named")
    xs = [x for x, _ in polygon]
    ys = [y for _, y in polygon]
    named = []
    for k in range(count):
        start, end = polygon[k], polygon[(k + 1) % count]
        vertical = start[0] == end[0]
        if not vertical and start[1] != end[1]:
            raise DefError(f"the die edge {start} {end} is not rectilinear")
        if start in reflex or end in reflex:
            name = "notch_vertical" if vertical else "notch_horizontal"
        elif vertical:
            name = {min(xs): "west", max(xs): "east"}.get(start[0])
        else:
            name = {min(ys): "south", max(ys): "north"}.get(start[1])
        if name is None or name in [n for n, _, _ in named]:
            raise DefError(f"the die edge {start} {end} cannot be named")
        named.append((name, start, end))
    return named


def edge_of(box, named):
    x1, y1, x2, y2 = box
    found = []
    for name, (xa, ya), (xb, yb) in named:
        if xa == xb:
            if xa in (x1, x2) and min(ya, yb) <= (y1 + y2) / 2 <= max(ya, yb):
                found.append(name)
        elif ya in (y1, y2) and min(xa, xb) <= (x1 + x2) / 2 <= max(xa, xb):
            found.append(name)
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", default="build/flow/final/dslash_tile.def")
    parser.add_argument("--netlist", help="the netlist whose ports must all have a pin; the .v beside the DEF")
    parser.add_argument("--out", default="doc/pin_order.txt")
    args = parser.parse_args()
    netlist = args.netlist or os.path.splitext(args.def_path)[0] + ".v"

    try:
        design, units, polygon, entries = read_def(args.def_path)
        named = edges(polygon)
        ports = read_ports(netlist, design)
    except (DefError, OSError, ValueError, IndexError) as error:
        sys.exit(f"pin_order: {error}")

    faults = []
    rows = []
    supplies = []
    seen = set()
    for entry in entries:
        name = entry["name"]
        if entry.get("use") in SUPPLY_USES or entry["special"]:
            supplies.append(name)
            continue
        seen.add(name)
        if not entry["shapes"] or not entry["places"]:
            faults.append(f"port {name} has no placed pin")
            continue
        if len(entry["shapes"]) > 1 or len(entry["places"]) > 1:
            faults.append(f"port {name} has {len(entry['shapes'])} shapes where one is expected")
            continue
        layer, shape = entry["shapes"][0]
        _, x, y, orient = entry["places"][0]
        try:
            x1, y1, x2, y2 = oriented(shape, orient)
        except DefError as error:
            faults.append(f"pin {name}: {error}")
            continue
        box = (x + x1, y + y1, x + x2, y + y2)
        on = edge_of(box, named)
        label = interface(name)
        if len(on) != 1:
            faults.append(f"pin {name} at ({x / units:.3f}, {y / units:.3f}) lies on "
                          f"{'no edge' if not on else ' and '.join(on)} of the die")
        elif label is None:
            faults.append(f"pin {name} belongs to no interface")
        else:
            rows.append((on[0], name, label, layer, (box[0] + box[2]) / 2 / units, (box[1] + box[3]) / 2 / units))
    for port in ports:
        if port not in seen:
            faults.append(f"port {port} has no pin")
    for name in sorted(seen - set(ports)):
        faults.append(f"pin {name} is no port of {design} in {netlist}")
    if faults:
        for fault in faults[:20]:
            print(f"pin_order: FAIL {fault}")
        sys.exit(f"pin_order: {len(faults)} faults, {args.out} not written")

    # numbering along each edge
    # the header names no digest of the DEF, so that a layout change that moves no pin leaves the list as it is
    lines = [f"# generated by scripts/pin_order.py from {args.def_path} (design {design}) in make views, do not edit",
             "# pins are numbered west to east along a horizontal edge and north to south along a vertical edge, "
             "with x and y at the pin centre in um",
             f"{'edge':<17} {'order':>5}  {'pin':<15} {'interface':<9}  {'layer':<5} {'x':>9} {'y':>9}"]
    if supplies:
        lines.insert(2, f"# the supply pins {' and '.join(supplies)} belong to the M9 mesh and are not listed")
    summary = []
    for edge, start, end in named:
        vertical = start[0] == end[0]
        placed = sorted((r for r in rows if r[0] == edge), key=lambda r: -r[5] if vertical else r[4])
        for order, (_, name, label, layer, x, y) in enumerate(placed, 1):
            lines.append(f"{edge:<17} {order:>5}  {name:<15} {label:<9}  {layer:<5} {x:9.3f} {y:9.3f}")
        counts = {}
        for row in placed:
            counts[row[2]] = counts.get(row[2], 0) + 1
        summary.append(f"{edge} {len(placed)}" + "".join(f", {v} {k}" for k, v in counts.items()))
    with open(args.out, "w") as stream:
        stream.write("\n".join(lines) + "\n")
    print(f"pin_order: {len(rows)} pins of {len(ports)} ports written to {args.out}")
    for line in summary:
        print(f"pin_order: {line}")


if __name__ == "__main__":
    main()

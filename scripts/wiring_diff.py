#!/usr/bin/env python3
"""Compare the wiring of two DEFs of one layout: nets reconnected and rerouted, and the layers that changed."""

import argparse
import collections
import gzip
import pathlib
import re
import sys

SEGMENT_START = re.compile(r"(?:\+ (?:ROUTED|FIXED|COVER|SHIELD \S+)|NEW) ")


class DefError(Exception):
    pass


def read_text(path):
    data = pathlib.Path(path).read_bytes()
    if data[:2] == b"\x1f\x8b":
        data = gzip.decompress(data)
    return data.decode()


def section(text, name, path):
    match = re.search(rf"^{name} \d+ ;\n(.*?)^END {name}\n", text, re.S | re.M)
    if not match:
        raise DefError(f"{path}: no {name} section")
    return match.group(1)


def statements(body):
    return [item.strip() for item in re.split(r";\s*\n", body) if item.strip()]


def via_layers(text, path, lef_paths):
    layers = {}
    for lef in lef_paths:
        for match in re.finditer(r"^VIA (\S+).*?^END \1", read_text(lef), re.S | re.M):
            layers[match.group(1)] = set(re.findall(r"^\s*LAYER (\S+) ;", match.group(0), re.M))
    for item in statements(section(text, "VIAS", path)):
        name = item.split()[1]
        listed = re.search(r"\+ LAYERS (\S+) (\S+) (\S+)", item)
        if listed:
            layers[name] = set(listed.groups())
        else:
            layers[name] = set(re.findall(r"\+ RECT (\S+)", item))
    return layers


def nets(text, path, section_name):
    result = {}
    for item in statements(section(text, section_name, path)):
        if not item.startswith("- "):
            raise DefError(f"{path}: unread line in {section_name}: {item[:60]}")
        name = item.split()[1]
        head, _, rest = item.partition("+ ")
        pins = frozenset(re.findall(r"\( (\S+ \S+) \)", head))
        segments = []
        for part in SEGMENT_START.split(" ".join(("+ " + rest).split()))[1:]:
            segments.append(part.strip())
        result[name] = (pins, collections.Counter(segments))
    return result


def segment_points(segment, dbu):
    """Points of a route segment in um; '*' repeats the previous coordinate, and a RECT patch counts at its point."""
    points = []
    previous = [None, None]
    for group in re.findall(r"\( ([^()]*) \)", segment):
        values = group.split()
        if len(values) < 2 or len(values) > 3 or any(not re.fullmatch(r"-?\d+|\*", value) for value in values[:2]):
            continue
        point = [previous[index] if value == "*" else int(value) for index, value in enumerate(values[:2])]
        if None in point:
            raise DefError(f"a route starts with '*': {segment[:60]}")
        previous = point
        points.append((point[0] / dbu, point[1] / dbu))
    return points


def segment_layers(segment, vias, path):
    tokens = segment.split()
    layers = {tokens[0]}
    for token in tokens[1:]:
        if token in vias:
            layers |= vias[token]
        elif re.fullmatch(r"[A-Za-z]\w*", token) and token not in ("RECT", "MASK", "STYLE", "TAPER", "TAPERRULE", "VIRTUAL", "SHAPE", "STRIPE", "FOLLOWPIN", "RING", "COREWIRE", "BLOCKWIRE", "IOWIRE", "PADRING", "BLOCKRING", "FILLWIRE", "DRCFILL", "NOSHIELD"):
            if not re.fullmatch(r"M\d+|V\d+|Pad", token):
                raise DefError(f"{path}: unknown via or keyword {token} in a route")
            layers.add(token)
    return layers


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("before", help="DEF of the start layout")
    parser.add_argument("after", help="DEF of the changed layout")
    parser.add_argument("--lef", action="append", default=[], help="technology LEF with the fixed vias")
    parser.add_argument("--out", help="write the report here as well")
    parser.add_argument("--boxes", help="write the box of each rerouted net's changed wiring here (net x0 y0 x1 y1, um)")
    args = parser.parse_args()

    texts = {key: read_text(getattr(args, key)) for key in ("before", "after")}
    vias = {}
    for key in ("before", "after"):
        vias.update(via_layers(texts[key], getattr(args, key), args.lef))

    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", texts["after"], re.M)
    if not units:
        raise DefError(f"{args.after}: no UNITS DISTANCE MICRONS")
    dbu = int(units.group(1))
    lines = []
    boxes = []
    changed_layers = collections.Counter()
    for section_name in ("SPECIALNETS", "NETS"):
        before = nets(texts["before"], args.before, section_name)
        after = nets(texts["after"], args.after, section_name)
        added = sorted(set(after) - set(before))
        removed = sorted(set(before) - set(after))
        reconnected = sorted(name for name in set(before) & set(after) if before[name][0] != after[name][0])
        rerouted = []
        for name in sorted(set(before) | set(after)):
            old = before.get(name, (None, collections.Counter()))[1]
            new = after.get(name, (None, collections.Counter()))[1]
            if old == new:
                continue
            rerouted.append(name)
            points = []
            for segment in (old - new) + (new - old):
                for layer in segment_layers(segment, vias, args.after):
                    changed_layers[layer] += 1
                points += segment_points(segment, dbu)
            if points:
                xs, ys = zip(*points)
                boxes.append(f"{name} {min(xs):.3f} {min(ys):.3f} {max(xs):.3f} {max(ys):.3f}")
        lines.append(f"{section_name.lower()}: {len(before)} before, {len(after)} after, "
                     f"{len(added)} added, {len(removed)} removed, {len(reconnected)} reconnected, {len(rerouted)} rerouted")
        for label, names in (("added", added), ("removed", removed), ("reconnected", reconnected), ("rerouted", rerouted)):
            for name in names:
                lines.append(f"  {label} {name}")

    order = sorted(changed_layers, key=lambda layer: (int(re.sub(r"\D", "", layer) or 0), layer[0] == "V"))
    lines.append("layers changed: " + (", ".join(f"{layer} ({changed_layers[layer]} shapes)" for layer in order) or "none"))
    text = "\n".join(lines) + "\n"
    if args.out:
        pathlib.Path(args.out).write_text(text)
    if args.boxes:
        pathlib.Path(args.boxes).write_text("\n".join(boxes) + "\n")
    print(text, end="")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except DefError as error:
        print(f"wiring_diff: {error}")
        sys.exit(1)

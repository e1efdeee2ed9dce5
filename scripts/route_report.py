#!/usr/bin/env python3
# the router keeps the outside of a rectilinear die as an obstruction, so a pin that ends exactly on a notch edge
# touches it and gives a short and an end-of-line marker. Those are sorted out here, and every other marker is a defect.

import argparse
import collections
import re
import sys

MARKER_TYPE = re.compile(r"^violation type: (.+)$")
MARKER_SOURCES = re.compile(r"^\s+srcs: (.*)$")
MARKER_BOX = re.compile(r"^\s+bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\) on Layer (\S+)$")


def read_def(path):
    units = None
    outline = None
    macros = set()
    pins = {}
    section = None
    pin = None
    with open(path) as handle:
        for line in handle:
            text = line.strip()
            if text.startswith("UNITS DISTANCE MICRONS"):
                units = int(text.split()[3])
            elif text.startswith("DIEAREA"):
                points = re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
                outline = [(int(x), int(y)) for x, y in points]
            elif text.startswith("COMPONENTS"):
                section = "components"
            elif text.startswith("PINS"):
                section = "pins"
            elif text.startswith("END COMPONENTS") or text.startswith("END PINS"):
                section = None
            elif section == "components" and text.startswith("- "):
                fields = text.split()
                if fields[2].startswith("fakeram"):
                    macros.add(fields[1])
            elif section == "pins":
                if text.startswith("- "):
                    pin = {"name": text.split()[1], "shapes": [], "rects": []}
                    pins[pin["name"]] = pin
                found = re.search(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
                if found:
                    pin["rects"].append((found.group(1), *map(int, found.groups()[1:])))
                found = re.search(r"\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+)", text)
                if found:
                    x, y, orient = int(found.group(1)), int(found.group(2)), found.group(3)
                    if orient != "N":
                        sys.exit(f"route_report: pin {pin['name']} has orientation {orient}, which this script does not read")
                    for layer, x1, y1, x2, y2 in pin["rects"]:
                        pin["shapes"].append((layer, x + x1, y + y1, x + x2, y + y2))
    if units is None or not outline or len(outline) < 4:
        sys.exit(f"route_report: {path} has no units or outline")
    if len(outline) == 2:
        (x1, y1), (x2, y2) = outline
        outline = [(x1, y1), (x1, y2), (x2, y2), (x2, y1)]
    return units, outline, macros, pins


def notch_edges(outline):
    xs = [x for x, _ in outline]
    ys = [y for _, y in outline]
    box = (min(xs), min(ys), max(xs), max(ys))
    edges = []
    for (xa, ya), (xb, yb) in zip(outline, outline[1:] + outline[:1]):
        if xa == xb and xa not in (box[0], box[2]):
            edges.append(("x", xa, min(ya, yb), max(ya, yb)))
        elif ya == yb and ya not in (box[1], box[3]):
            edges.append(("y", ya, min(xa, xb), max(xa, xb)))
    return edges


def read_report(path):
    markers = []
    with open(path) as handle:
        lines = [line.rstrip("\n") for line in handle if line.strip()]
    index = 0
    while index < len(lines):
        kind = MARKER_TYPE.match(lines[index])
        sources = MARKER_SOURCES.match(lines[index + 1]) if kind and index + 1 < len(lines) else None
        box = MARKER_BOX.match(lines[index + 2]) if sources and index + 2 < len(lines) else None
        if not box:
            sys.exit(f"route_report: {path} line {index + 1} is not a marker: {lines[index]!r}")
        markers.append({
            "type": kind.group(1),
            "sources": sources.group(1).split(),
            "box": tuple(float(value) for value in box.groups()[:4]),
            "layer": box.group(5),
        })
        index += 3
    return markers


def on_notch_edge(marker, pin, edges, units):
    x1, y1, x2, y2 = (round(value * units) for value in marker["box"])
    for axis, position, low, high in edges:
        if axis == "x" and x1 <= position <= x2 and low <= y1 and y2 <= high:
            ends = [shape for shape in pin["shapes"]
                    if shape[0] == marker["layer"] and shape[3] == position and shape[2] <= y2 and y1 <= shape[4]]
        elif axis == "y" and y1 <= position <= y2 and low <= x1 and x2 <= high:
            ends = [shape for shape in pin["shapes"]
                    if shape[0] == marker["layer"] and shape[4] == position and shape[1] <= x2 and x1 <= shape[3]]
        else:
            continue
        if ends:
            return True
    return False


def classify(marker, units, edges, macros, pins):
    names = [tuple(source.split(":", 1)) for source in marker["sources"]]
    if any(kind == "inst" and name in macros for kind, name in names):
        return "defect: at a macro"
    nets = [name for kind, name in names if kind == "net"]
    if len(names) == 2 and len(nets) == 1 and ("obstruction", "") in names and nets[0] in pins:
        if on_notch_edge(marker, pins[nets[0]], edges, units):
            return "boundary pin touching the outside of the L"
        return "defect: port net against an obstruction"
    return "defect: other"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report")
    parser.add_argument("--def", dest="def_file", required=True)
    args = parser.parse_args()

    units, outline, macros, pins = read_def(args.def_file)
    edges = notch_edges(outline)
    if not edges:
        sys.exit("route_report: the outline has no notch edge")
    markers = read_report(args.report)

    classes = collections.Counter()
    details = collections.Counter()
    examples = {}
    for marker in markers:
        name = classify(marker, units, edges, macros, pins)
        classes[name] += 1
        details[(name, marker["type"], marker["layer"])] += 1
        examples.setdefault(name, marker)

    print(f"route_report: {args.report}: {len(markers)} markers")
    for (name, kind, layer), count in sorted(details.items()):
        print(f"route_report: {count:6d}  {name:44s} {kind:24s} {layer}")
    for name, marker in sorted(examples.items()):
        x1, y1, x2, y2 = marker["box"]
        print(f"route_report: example of {name}: {' '.join(marker['sources'])} at ({x1:.3f}, {y1:.3f}) - ({x2:.3f}, {y2:.3f}) on {marker['layer']}")
    defects = sum(count for name, count in classes.items() if name.startswith("defect"))
    print(f"route_report: {defects} defects, {classes['boundary pin touching the outside of the L']} boundary pin markers")
    return 1 if defects else 0


if __name__ == "__main__":
    sys.exit(main())

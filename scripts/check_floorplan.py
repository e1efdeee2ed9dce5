#!/usr/bin/env python3
import argparse
import glob
import os
import re
import sys

UTILIZATION = 53.0
# the outline is sized from the synthesized netlist with its scan twins, so port, tie and repair
# buffers and the snapping of the sides to the 2.16 um grid may move the figure by up to two points
UTILIZATION_TOLERANCE = 2.0
TOP_SIGNAL_LAYER = 7
PIN_RULES = [
    (re.compile(r"^fill_"), "notch_vertical", {"M4", "M6"}),
    (re.compile(r"^res_"), "notch_horizontal", {"M5", "M7"}),
    (re.compile(r"^(apb_|scan_|test_mode$|clk$|pclk$|rst_n$|presetn$)"), "south", {"M5", "M7"}),
]
UNROTATED = {"N", "FN", "FS"}
SUPPLY_NETS = {"VDD", "VSS"}


def read_lef_sizes(platform):
    sizes = {}
    classes = {}
    for path in glob.glob(os.path.join(platform, "lef", "*.lef")):
        macro = None
        with open(path) as stream:
            for line in stream:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                elif macro and words[0] == "SIZE":
                    sizes[macro] = (float(words[1]), float(words[3]))
                elif macro and words[0] == "CLASS":
                    classes[macro] = " ".join(w for w in words[1:] if w != ";")
                elif macro and words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = None
    return sizes, classes


def read_def(path):
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [(int(x) / units, int(y) / units)
           for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", re.search(r"DIEAREA(.*?);", text).group(1))]
    rows = []
    for match in re.finditer(r"^ROW \S+ \S+ (\d+) (\d+) \S+ DO (\d+) BY \d+ STEP (\d+) \d+", text, re.M):
        x, y, count, step = (int(v) for v in match.groups())
        rows.append((x / units, y / units, (x + count * step) / units))
    components = []
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S).group(1)
    for entry in section.split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(PLACED|FIXED|LOCKED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)",
                          entry, re.S)
        if match:
            name, master, status, x, y, orient = match.groups()
            components.append((name, master, status, int(x) / units, int(y) / units, orient))
        elif entry.strip():
            raise SystemExit(f"check_floorplan: unplaced or unread component: {entry.strip()[:80]}")
    pins = []
    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.M | re.S).group(1)
    for entry in re.split(r"\n\s*-\s+", section):
        name = entry.split()[0] if entry.split() else None
        if not name or "USE POWER" in entry or "USE GROUND" in entry:
            continue
        layer = re.search(r"\+ LAYER (\S+) \(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
        place = re.search(r"\+ (PLACED|FIXED) \(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
        if not layer or not place:
            raise SystemExit(f"check_floorplan: pin {name} has no layer or place")
        pins.append((name, layer.group(1), int(place.group(2)) / units, int(place.group(3)) / units))
    routed = []
    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.M | re.S)
    if section:
        for entry in section.group(1).split(";"):
            words = entry.split()
            if len(words) > 1:
                routed.append((words[1], set(re.findall(r"(?:ROUTED|NEW)\s+(M\d+)", entry))))
    return die, rows, components, pins, routed


def flow_settings(flow):
    taps = open(os.path.join(flow, "taps.tcl")).read()
    halo_x = float(re.search(r"-halo_width_x\s+([\d.]+)", taps).group(1))
    halo_y = float(re.search(r"-halo_width_y\s+([\d.]+)", taps).group(1))
    place = open(os.path.join(flow, "place.tcl")).read()
    layers = re.search(r"set_routing_layers\s+-signal\s+M(\d+)-M(\d+)", place)
    if not layers:
        raise SystemExit("check_floorplan: place.tcl sets no signal routing layers")
    return halo_x, halo_y, int(layers.group(1)), int(layers.group(2))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--flow", default="flow")
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                           "platforms", "asap7"))
    args = parser.parse_args()

    sizes, classes = read_lef_sizes(args.platform)
    die, rows, components, pins, routed = read_def(args.def_path)
    halo_x, halo_y, low_layer, high_layer = flow_settings(args.flow)
    faults = []

    # outline
    xs = sorted({x for x, _ in die})
    ys = sorted({y for _, y in die})
    inner = [(x, y) for x, y in die if xs[0] < x < xs[-1] and ys[0] < y < ys[-1]]
    if len(die) != 6 or len(inner) != 1:
        raise SystemExit(f"check_floorplan: the die is not an L: {die}")
    notch_x, notch_y = inner[0]
    if (xs[-1], ys[-1]) in die:
        faults.append("outline: the notch is not in the northeast corner")
    margin = min(x for x, _, _ in rows) - xs[0]
    core = (xs[0] + margin, ys[0] + margin, xs[-1] - margin, ys[-1] - margin)
    core_notch = (notch_x - margin, notch_y - margin)
    l_area = (core[2] - core[0]) * (core[3] - core[1]) - (core[2] - core_notch[0]) * (core[3] - core_notch[1])
    width, height = xs[-1] - xs[0], ys[-1] - ys[0]
    print(f"outline: die {width:.2f} x {height:.2f} um, notch {xs[-1] - notch_x:.2f} x {ys[-1] - notch_y:.2f} um, "
          f"L core {l_area:.0f} um2")

    def in_notch(x, y):
        return x > core_notch[0] + 1e-6 and y > core_notch[1] + 1e-6

    for x, y, end in rows:
        if in_notch(end - 1e-3, y) or in_notch(x, y):
            faults.append(f"rows: a row at y {y:.3f} reaches into the notch")

    # utilization over the L
    used = 0.0
    macros = []
    taps = []
    cells = []
    for name, master, status, x, y, orient in components:
        if master not in sizes:
            raise SystemExit(f"check_floorplan: no LEF size for {master}")
        w, h = sizes[master]
        if orient in {"W", "E", "FW", "FE"}:
            w, h = h, w
        kind = classes.get(master, "")
        # fill and decap count as free area, as in the sign-off figure
        if "SPACER" in kind or master.startswith(("FILLER", "DECAP")):
            continue
        used += w * h
        if kind.startswith("BLOCK"):
            macros.append((name, master, status, x, y, orient, w, h))
        elif "WELLTAP" in kind:
            taps.append((x, y))
        else:
            cells.append((name, x, y, w, h))
    utilization = 100.0 * used / l_area
    print(f"utilization: {utilization:.2f} % over the L ({len(components)} instances, {len(macros)} macros, "
          f"{len(taps)} taps)")
    if abs(utilization - UTILIZATION) > UTILIZATION_TOLERANCE:
        faults.append(f"utilization: {utilization:.2f} % is not within {UTILIZATION_TOLERANCE} of {UTILIZATION} %")

    # macros
    for name, master, status, x, y, orient, w, h in macros:
        if orient not in UNROTATED:
            faults.append(f"macro: {name} is rotated ({orient})")
        if status not in {"FIXED", "LOCKED"}:
            faults.append(f"macro: {name} is not fixed ({status})")
        if x < core[0] - 1e-6 or y < core[1] - 1e-6 or x + w > core[2] + 1e-6 or y + h > core[3] + 1e-6 \
                or in_notch(x + w - 1e-3, y + h - 1e-3):
            faults.append(f"macro: {name} leaves the L core")
        if abs(round(x / 0.054) * 0.054 - x) > 1e-6 or abs(round(y / 0.27) * 0.27 - y) > 1e-6:
            faults.append(f"macro: {name} at {x:.3f} {y:.3f} is off the site grid")
    for i, first in enumerate(macros):
        for second in macros[i + 1:]:
            if first[3] < second[3] + second[6] and second[3] < first[3] + first[6] \
                    and first[4] < second[4] + second[7] and second[4] < first[4] + first[7]:
                faults.append(f"macro: {first[0]} overlaps {second[0]}")

    # keep-outs around the macros
    intruders = 0
    for name, x, y, w, h in cells:
        for macro in macros:
            mx, my, mw, mh = macro[3], macro[4], macro[6], macro[7]
            if x < mx + mw + halo_x - 1e-6 and mx - halo_x < x + w - 1e-6 \
                    and y < my + mh + halo_y - 1e-6 and my - halo_y < y + h - 1e-6:
                intruders += 1
                if intruders <= 5:
                    faults.append(f"keep-out: {name} lies within the halo of {macro[0]}")
    print(f"keep-outs: {halo_x} um beside and {halo_y} um above and below each macro, {intruders} cells inside")
    if intruders > 5:
        faults.append(f"keep-out: {intruders} cells in all lie within macro halos")

    # taps in every row segment
    tap_rows = {}
    for x, y in taps:
        tap_rows.setdefault(round(y, 3), []).append(x)
    bare = [(x, y, end) for x, y, end in rows
            if not any(x - 1e-6 <= tx < end for tx in tap_rows.get(round(y, 3), []))]
    print(f"taps: {len(rows)} row segments, {len(bare)} without a tap")
    for x, y, end in bare[:5]:
        faults.append(f"taps: row segment {x:.3f}-{end:.3f} at y {y:.3f} has no tap")

    # pin sides
    south_banks = min((m[3] for m in macros if abs(m[4] - core[1]) < 1e-6), default=xs[-1])
    sides = {}
    for name, layer, x, y in pins:
        if abs(x - notch_x) < margin and y >= notch_y - 1e-6:
            side = "notch_vertical"
        elif abs(y - notch_y) < margin and x >= notch_x - 1e-6:
            side = "notch_horizontal"
        elif abs(y - ys[0]) < margin and x < south_banks:
            side = "south"
        else:
            side = "elsewhere"
        sides[side] = sides.get(side, 0) + 1
        rule = next((r for r in PIN_RULES if r[0].match(name)), None)
        if rule is None:
            faults.append(f"pins: {name} has no side rule")
        elif side != rule[1] or layer not in rule[2]:
            faults.append(f"pins: {name} is on {side} {layer}, not on {rule[1]} {'/'.join(sorted(rule[2]))}")
    print("pins: " + ", ".join(f"{count} {side}" for side, count in sorted(sides.items())))

    # routing layers
    if low_layer < 1 or high_layer > TOP_SIGNAL_LAYER:
        faults.append(f"layers: signal routing M{low_layer}-M{high_layer} leaves M1-M{TOP_SIGNAL_LAYER}")
    for name, layer, x, y in pins:
        if int(layer[1:]) > TOP_SIGNAL_LAYER:
            faults.append(f"layers: pin {name} on {layer}")
    for name, layers in routed:
        if name not in SUPPLY_NETS and any(int(layer[1:]) > TOP_SIGNAL_LAYER for layer in layers):
            faults.append(f"layers: net {name} is routed on {sorted(layers)}")
    print(f"layers: signals on M{low_layer}-M{high_layer}")

    for fault in faults:
        print(f"FAIL {fault}")
    if faults:
        sys.exit(1)
    print("check_floorplan: pass")


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
import argparse
import csv
import math
import os
import sys
import tomllib

import klayout.db as db
import numpy

import layout_picture
import pin_order

COLUMNS = ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]
# viridis, from low to high drop
RAMP = [(0.0, 0x440154), (0.25, 0x3b528b), (0.5, 0x21918c), (0.75, 0x5ec962), (1.0, 0xfde725)]
LEVELS = 32
BIN_UM = 2.0
PANEL_GAP_UM = 24.0
BUMP_UM = 3.6
WORST_COLOUR = 0xe41a1c


def colour(fraction):
    for (low, first), (high, second) in zip(RAMP, RAMP[1:]):
        if fraction <= high:
            t = (fraction - low) / (high - low)
            return sum(round(((first >> s) & 255) * (1 - t) + ((second >> s) & 255) * t) << s for s in (16, 8, 0))
    return RAMP[-1][1]


def read_voltages(path, net):
    points = []
    if not os.path.isfile(path):
        sys.exit(f"ir_map: no {path}")
    with open(path, newline="") as stream:
        reader = csv.reader(stream)
        header = next(reader, None)
        if header != COLUMNS:
            sys.exit(f"ir_map: {path} does not start with the columns {','.join(COLUMNS)}")
        for number, row in enumerate(reader, 2):
            try:
                instance, terminal, _, x, y, volts = row
                points.append((instance, float(x), float(y), float(volts)))
            except ValueError:
                sys.exit(f"ir_map: unread line {number} of {path}: {','.join(row)[:100]}")
            if terminal != net:
                sys.exit(f"ir_map: line {number} of {path} is a terminal of {terminal}, not {net}")
    if not points:
        sys.exit(f"ir_map: {path} holds no points")
    return points


def circle(x, y, radius, sides=32):
    return [(x + radius * math.cos(2 * math.pi * k / sides), y + radius * math.sin(2 * math.pi * k / sides))
            for k in range(sides)]


def nice_step(top):
    raw = top / 5
    power = 10 ** math.floor(math.log10(raw))
    return next(step * power for step in (1, 2, 2.5, 5, 10) if step * power >= raw)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("ir_dir", help="a sign-off IR folder with NET.voltage.csv for each rail")
    parser.add_argument("png_path")
    parser.add_argument("--supply", type=float, required=True, help="supply voltage in V")
    parser.add_argument("--mode", required=True)
    parser.add_argument("--run", required=True, help="the run that made the IR folder")
    parser.add_argument("--bumps", default="signoff/bumps.toml")
    parser.add_argument("--def", dest="def_path", default="build/flow/final/dslash_tile.def")
    parser.add_argument("--power", default="VDD")
    parser.add_argument("--ground", default="VSS")
    parser.add_argument("--width", type=int, default=700)
    parser.add_argument("--flow", default="flow")
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                           "platforms", "asap7"))
    args = parser.parse_args()

    try:
        _, units, polygon, _ = pin_order.read_def(args.def_path)
    except (pin_order.DefError, OSError, ValueError, IndexError) as error:
        sys.exit(f"ir_map: {error}")
    die = [(x / units, y / units) for x, y in polygon]
    sizes = layout_picture.lef_sizes(args.flow, args.platform)
    macros = []
    for _, master, x, y, orient in layout_picture.read_components(args.def_path, units):
        if master in layout_picture.MACRO_KINDS:
            w, h = sizes[master]
            macros.append((x, y, x + w, y + h) if orient in ("N", "S", "FN", "FS") else (x, y, x + h, y + w))
    try:
        with open(args.bumps, "rb") as stream:
            sources = tomllib.load(stream).get("power", {}).get("sources", {})
    except (OSError, tomllib.TOMLDecodeError) as error:
        sys.exit(f"ir_map: {args.bumps}: {error}")

    def percent(millivolts):
        return 100 * millivolts / 1000 / args.supply

    # drop per point
    rails = []
    for net, sign in ((args.power, 1), (args.ground, -1)):
        points = read_voltages(os.path.join(args.ir_dir, f"{net}.voltage.csv"), net)
        if not sources.get(net):
            sys.exit(f"ir_map: {args.bumps} has no [power] sources.{net}")
        drops = numpy.array([(args.supply - v) if sign > 0 else v for _, _, _, v in points]) * 1000
        worst = int(numpy.argmax(drops))
        rails.append((net, points, drops, worst, sources[net]))
        instance, x, y, _ = points[worst]
        print(f"ir_map: {args.mode} {net} worst drop {drops[worst]:.2f} mV, {percent(drops[worst]):.2f} % of "
              f"{args.supply} V, at ({x:.3f}, {y:.3f}) um, instance {instance}, {len(points)} points")

    xs = [x for x, _ in die]
    ys = [y for _, y in die]
    left, bottom, right, top = min(xs), min(ys), max(xs), max(ys)
    width = right - left
    scale_top = max(float(drops.max()) for _, _, drops, _, _ in rails)
    step = nice_step(scale_top)
    scale_top = math.ceil(scale_top / step - 1e-9) * step
    box = db.DBox(left - 8, bottom - 60, left + 2 * width + PANEL_GAP_UM + 8, top + 30)
    character = layout_picture.um_per_character(box, args.width)
    canvas = layout_picture.Canvas()

    # layers from the bottom up
    level_layers = [canvas.style(colour((k + 0.5) / LEVELS)) for k in range(LEVELS)]
    macro_layer = canvas.style(0xf4f4f4, 0x808080)
    outline = canvas.style(0x000000, hollow=True, width=2)
    bump_layer = canvas.style(0xffffff, 0x000000, width=2)
    worst_layer = canvas.style(WORST_COLOUR, hollow=True, width=3)
    label = canvas.text_style()

    columns = int(math.ceil(width / BIN_UM))
    rows = int(math.ceil((top - bottom) / BIN_UM))
    for panel, (net, points, drops, worst, feeds) in enumerate(rails):
        shift = panel * (width + PANEL_GAP_UM)

        # worst drop in each bin
        grid = numpy.full((columns, rows), -1.0)
        i = numpy.clip(((numpy.array([p[1] for p in points]) - left) / BIN_UM).astype(int), 0, columns - 1)
        j = numpy.clip(((numpy.array([p[2] for p in points]) - bottom) / BIN_UM).astype(int), 0, rows - 1)
        numpy.maximum.at(grid, (i, j), drops)
        level = numpy.clip((grid / scale_top * LEVELS).astype(int), 0, LEVELS - 1)
        for k, layer in enumerate(level_layers):
            region = db.Region()
            for a, b in zip(*numpy.nonzero((level == k) & (grid >= 0))):
                x = left + shift + a * BIN_UM
                y = bottom + b * BIN_UM
                region.insert(db.DBox(x, y, x + BIN_UM, y + BIN_UM).to_itype(0.001))
            canvas.region(layer, region.merged())

        for x1, y1, x2, y2 in macros:
            canvas.box(macro_layer, x1 + shift, y1, x2 + shift, y2)
        canvas.polygon(outline, [(x + shift, y) for x, y in die])
        for _, x, y in feeds:
            canvas.box(bump_layer, x + shift - BUMP_UM / 2, y - BUMP_UM / 2,
                       x + shift + BUMP_UM / 2, y + BUMP_UM / 2)

        # worst point, ringed
        _, wx, wy, _ = points[worst]
        canvas.polygon(worst_layer, circle(wx + shift, wy, 5.0))
        canvas.text(label, net, left + shift + width / 2, top + 1.8 * character)
        canvas.text(label, f"worst {drops[worst]:.2f} mV ({percent(drops[worst]):.2f} %) "
                    f"at ({wx:.0f}, {wy:.0f})", left + shift + width / 2, bottom - 2.0 * character)
    canvas.text(label, f"static IR drop, mode {args.mode}, run {args.run}, supply {args.supply:g} V",
                box.center().x, top + 4.6 * character)

    # colour scale in mV and in percent of the supply
    bar_left = box.center().x - width * 0.75
    bar_right = box.center().x + width * 0.75
    bar_top = bottom - 5.0 * character
    bar_bottom = bar_top - 1.6 * character
    for k, layer in enumerate(level_layers):
        canvas.box(layer, bar_left + (bar_right - bar_left) * k / LEVELS, bar_bottom,
                   bar_left + (bar_right - bar_left) * (k + 1) / LEVELS, bar_top)
    value = 0.0
    while value <= scale_top + 1e-9:
        x = bar_left + (bar_right - bar_left) * value / scale_top
        canvas.box(label, x - 0.4, bar_bottom - 0.6 * character, x + 0.4, bar_top)
        canvas.text(label, f"{value:g} mV", x, bar_bottom - 1.9 * character)
        canvas.text(label, f"{percent(value):.2f} %", x, bar_bottom - 3.8 * character)
        value += step
    legend_x = bar_left
    legend_y = bar_bottom - 6.2 * character
    canvas.box(bump_layer, legend_x, legend_y - BUMP_UM / 2, legend_x + BUMP_UM, legend_y + BUMP_UM / 2)
    canvas.text(label, "bump feed point", legend_x + BUMP_UM + character, legend_y, halign=0)
    legend_x += 22 * character
    canvas.polygon(worst_layer, circle(legend_x + 2.5, legend_y, 2.5, 16))
    canvas.text(label, "worst point", legend_x + 5 + character, legend_y, halign=0)
    legend_x += 18 * character
    canvas.box(macro_layer, legend_x, legend_y - 0.8 * character, legend_x + 2 * character,
               legend_y + 0.8 * character)
    canvas.text(label, "SRAM macro", legend_x + 2.6 * character, legend_y, halign=0)

    box = db.DBox(box.left, legend_y - 1.8 * character, box.right, top + 6.4 * character)
    size = canvas.save(args.png_path, box, args.width)
    print(f"ir_map: {args.png_path}, {args.width} px wide, {size / 1000:.0f} kB, scale 0 to {scale_top:g} mV")


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
import argparse
import os
import re
import sys

import klayout.db as db
import klayout.lay as lay
import numpy

import pin_order

PIN_COLOURS = {
    "fill": 0x1f77b4,
    "result": 0xd62728,
    "apb": 0x2ca02c,
    "test": 0x9467bd,
    "core": 0xff7f0e,
}
PIN_NAMES = {
    "fill": "fill",
    "result": "result",
    "apb": "APB",
    "test": "test",
    "core": "clk, rst_n",
}
MACRO_KINDS = {
    "fakeram_256x128": ("bank", "bank", 0xc6dbef, 0x08519c),
    "fakeram_256x64": ("link", "link buffer", 0xfdd0a2, 0xa63603),
}
DENSITY_SHADES = [0xf0f0f0, 0xdedede, 0xc8c8c8, 0xb0b0b0]
DENSITY_BIN_UM = 2.16
TICK_UM = 3.0

# the view draws text in a fixed bitmap font, whose size follows the oversampling and resolution of the image
OVERSAMPLING = 3
RESOLUTION = 1 / 3
CHARACTER_PX = 7.6


class Canvas:
    def __init__(self):
        self.layout = db.Layout()
        self.layout.dbu = 0.001
        self.top = self.layout.create_cell("picture")
        self.styles = []

    def style(self, fill, frame=None, hollow=False, width=1):
        index = self.layout.layer(len(self.styles) + 1, 0)
        self.styles.append((index, fill, fill if frame is None else frame, hollow, width))
        return index

    def box(self, layer, x1, y1, x2, y2):
        self.top.shapes(layer).insert(db.DBox(min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)))

    def polygon(self, layer, points):
        self.top.shapes(layer).insert(db.DPolygon([db.DPoint(x, y) for x, y in points]))

    def region(self, layer, region):
        self.top.shapes(layer).insert(region)

    # a text layer is drawn with a line width of 0, or the view marks the point of every text with a dot
    def text_style(self, colour=0x000000):
        return self.style(colour, width=0)

    def text(self, layer, string, x, y, halign=1, valign=1):
        text = db.DText(string, db.DTrans(db.DVector(x, y)))
        text.halign = halign
        text.valign = valign
        self.top.shapes(layer).insert(text)

    def save(self, path, box, width):
        height = int(round(width * box.height() / box.width()))
        view = lay.LayoutView()
        view.show_layout(self.layout, False)
        view.max_hier()
        for key, value in (("background-color", "#ffffff"), ("grid-visible", "false"), ("text-visible", "true"),
                           ("text-lazy-rendering", "false"), ("text-font", "0"), ("apply-text-trans", "false")):
            view.set_config(key, value)
        view.add_missing_layers()
        by_layer = {self.layout.get_info(index).layer: style for index, *style in self.styles}
        layers = view.begin_layers()
        while not layers.at_end():
            properties = layers.current()
            fill, frame, hollow, line = by_layer[properties.source_layer]
            properties.fill_color = fill
            properties.frame_color = frame
            properties.dither_pattern = 1 if hollow else 0
            properties.width = line
            view.set_layer_properties(layers, properties)
            layers.next()
        view.save_image_with_options(path, width, height, 0, OVERSAMPLING, RESOLUTION, box, False)
        return os.path.getsize(path)


def um_per_character(box, width):
    return CHARACTER_PX * box.width() / width


def lef_sizes(flow, platform):
    sizes = {}
    names = []
    for script in ("setup.tcl", "scenes.tcl"):
        with open(os.path.join(flow, script)) as stream:
            names += re.findall(r"read_lef\s+\$platform/lef/(\S+\.lef)", stream.read())
    if not any(name.startswith("fakeram") for name in names):
        raise SystemExit(f"layout_picture: {flow}/setup.tcl reads no SRAM LEF")
    for name in dict.fromkeys(names):
        macro = None
        with open(os.path.join(platform, "lef", name)) as stream:
            for line in stream:
                words = line.split()
                if len(words) > 1 and words[0] == "MACRO":
                    macro = words[1]
                elif macro and words[0:1] == ["SIZE"]:
                    sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def read_components(path, units):
    placed = re.compile(r"^-\s+(\S+)\s+(\S+)\s.*\+\s+(?:PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
    components = []
    entry = ""
    inside = False
    with open(path) as stream:
        for line in stream:
            if not inside:
                inside = line.startswith("COMPONENTS ")
                continue
            if line.startswith("END COMPONENTS"):
                break
            entry += line.strip() + " "
            if not entry.rstrip().endswith(";"):
                continue
            match = placed.match(entry)
            if not match:
                raise SystemExit(f"layout_picture: unplaced or unread component: {entry[:100]}")
            name, master, x, y, orient = match.groups()
            components.append((name, master, int(x) / units, int(y) / units, orient))
            entry = ""
    if not components:
        raise SystemExit(f"layout_picture: no COMPONENTS in {path}")
    return components


def integer_polygon(points):
    return db.DPolygon([db.DPoint(x, y) for x, y in points]).to_itype(0.001)


def inside(polygon, x, y):
    crossings = 0
    for (x1, y1), (x2, y2) in zip(polygon, polygon[1:] + polygon[:1]):
        if (y1 > y) != (y2 > y) and x < x1 + (y - y1) * (x2 - x1) / (y2 - y1):
            crossings += 1
    return crossings % 2 == 1


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_path")
    parser.add_argument("png_path")
    parser.add_argument("--width", type=int, default=800)
    parser.add_argument("--run", required=True, help="the run that made the layout")
    parser.add_argument("--flow", default="flow")
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                           "platforms", "asap7"))
    args = parser.parse_args()

    try:
        design, units, polygon, entries = pin_order.read_def(args.def_path)
        named = pin_order.edges(polygon)
    except (pin_order.DefError, OSError, ValueError, IndexError) as error:
        sys.exit(f"layout_picture: {error}")
    die = [(x / units, y / units) for x, y in polygon]
    sizes = lef_sizes(args.flow, args.platform)
    components = read_components(args.def_path, units)

    xs = [x for x, _ in die]
    ys = [y for _, y in die]
    left, bottom, right, top = min(xs), min(ys), max(xs), max(ys)
    box = db.DBox(left - 8, bottom, right + 8, top + 4)
    character = um_per_character(box, args.width)
    canvas = Canvas()

    # layers from the bottom up
    shades = [canvas.style(shade) for shade in DENSITY_SHADES]
    notch_layer = canvas.style(0xfaf3e0)
    macro_layers = {master: canvas.style(fill, frame, width=2) for master, (_, _, fill, frame) in MACRO_KINDS.items()}
    outline = canvas.style(0x000000, hollow=True, width=2)
    pin_layers = {name: canvas.style(colour) for name, colour in PIN_COLOURS.items()}
    label = canvas.text_style()

    # standard cell density
    columns = int(numpy.ceil((right - left) / DENSITY_BIN_UM))
    rows = int(numpy.ceil((top - bottom) / DENSITY_BIN_UM))
    area = numpy.zeros((columns, rows))
    macros = []
    for name, master, x, y, orient in components:
        if master not in sizes:
            sys.exit(f"layout_picture: no LEF size for {master}")
        w, h = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            w, h = h, w
        if master in MACRO_KINDS:
            macros.append((name, master, x, y, w, h))
        elif not master.startswith("FILLER"):
            i = min(int((x + w / 2 - left) / DENSITY_BIN_UM), columns - 1)
            j = min(int((y + h / 2 - bottom) / DENSITY_BIN_UM), rows - 1)
            area[i, j] += w * h
    density = area / DENSITY_BIN_UM ** 2
    levels = numpy.digitize(density, [0.02, 0.3, 0.55, 0.8])
    die_region = db.Region(integer_polygon(die))
    for level, layer in enumerate(shades, 1):
        region = db.Region()
        for i, j in zip(*numpy.nonzero(levels == level)):
            x = left + i * DENSITY_BIN_UM
            y = bottom + j * DENSITY_BIN_UM
            region.insert(db.DBox(x, y, x + DENSITY_BIN_UM, y + DENSITY_BIN_UM).to_itype(0.001))
        canvas.region(layer, region.merged() & die_region)

    # notch and outline
    notch = db.Region(db.DBox(left, bottom, right, top).to_itype(0.001)) - die_region
    canvas.region(notch_layer, notch)
    notch_box = notch.bbox().to_dtype(0.001)
    if not notch.is_empty():
        canvas.text(label, "notch", notch_box.center().x, notch_box.center().y + 2 * character)
        canvas.text(label, "for the router", notch_box.center().x, notch_box.center().y - 2 * character)
    canvas.polygon(outline, die)

    # macros
    for name, master, x, y, w, h in macros:
        canvas.box(macro_layers[master], x, y, x + w, y + h)
        number = re.search(r"\d+", name.split(".")[0])
        canvas.text(label, MACRO_KINDS[master][0], x + w / 2, y + h / 2 + 1.2 * character)
        canvas.text(label, number.group(0) if number else "", x + w / 2, y + h / 2 - 1.2 * character)

    # pins as ticks outward from their edge, and each interface named beside its group
    groups = {}
    for entry in entries:
        if entry.get("use") in pin_order.SUPPLY_USES or entry["special"] or not entry["places"]:
            continue
        (_, shape), (_, px, py, orient) = entry["shapes"][0], entry["places"][0]
        x1, y1, x2, y2 = pin_order.oriented(shape, orient)
        pin_box = (px + x1, py + y1, px + x2, py + y2)
        on = pin_order.edge_of(pin_box, named)
        interface = pin_order.interface(entry["name"])
        if len(on) != 1 or interface is None:
            sys.exit(f"layout_picture: pin {entry['name']} lies on no single edge or belongs to no interface")
        edge = next(e for e in named if e[0] == on[0])
        (xa, ya), (xb, _) = [(x / units, y / units) for x, y in edge[1:]]
        cx = (pin_box[0] + pin_box[2]) / 2 / units
        cy = (pin_box[1] + pin_box[3]) / 2 / units
        if xa == xb:
            outward = -1 if inside(die, xa + 0.5, cy) else 1
            canvas.box(pin_layers[interface], xa, cy - 0.15, xa + outward * TICK_UM, cy + 0.15)
        else:
            outward = -1 if inside(die, cx, ya + 0.5) else 1
            canvas.box(pin_layers[interface], cx - 0.15, ya, cx + 0.15, ya + outward * TICK_UM)
        groups.setdefault((on[0], interface), []).append((cx, cy, xa == xb, outward))
    lines = {}
    for (edge, interface), pins in sorted(groups.items(), key=lambda item: min(p[0] for p in item[1])):
        vertical, outward = pins[0][2], pins[0][3]
        along = [p[1] if vertical else p[0] for p in pins]
        middle = (min(along) + max(along)) / 2
        name = PIN_NAMES[interface]
        if vertical:
            offset = TICK_UM + 1.0 + (len(name) / 2 + 0.5) * character
            canvas.text(label, name, pins[0][0] + outward * offset, middle)
            continue
        # a label that would overlap its neighbour on the same edge moves one line further out
        start, end = middle - len(name) / 2 * character, middle + len(name) / 2 * character
        taken = lines.setdefault(edge, [])
        line = next((k for k, last in enumerate(taken) if start > last + character), len(taken))
        if line == len(taken):
            taken.append(end)
        taken[line] = end
        canvas.text(label, name, middle, pins[0][1] + outward * (TICK_UM + (1.6 + 2.4 * line) * character))

    # legend
    row = bottom - TICK_UM - 5.6 * character
    x = left
    items = [(macro_layers[master], f"{master} {MACRO_KINDS[master][1]} ({sum(m[1] == master for m in macros)})")
             for master in MACRO_KINDS]
    items.append((shades[2], "standard cells by density"))
    for layer, text in items:
        canvas.box(layer, x, row - 0.8 * character, x + 2 * character, row + 0.8 * character)
        canvas.text(label, text, x + 2.6 * character, row, halign=0)
        x += (len(text) + 5) * character
    row -= 2.8 * character
    x = left
    canvas.text(label, "pins", x, row, halign=0)
    x += 5.5 * character
    for interface, layer in pin_layers.items():
        canvas.box(layer, x, row - 0.8 * character, x + 2 * character, row + 0.8 * character)
        canvas.text(label, PIN_NAMES[interface], x + 2.6 * character, row, halign=0)
        x += (len(PIN_NAMES[interface]) + 5) * character
    row -= 2.8 * character
    canvas.text(label, f"{design}, final layout of run {args.run}", left, row, halign=0)
    box = db.DBox(box.left, row - 1.6 * character, box.right, box.top)

    size = canvas.save(args.png_path, box, args.width)
    count = sum(len(p) for p in groups.values())
    print(f"layout_picture: {args.png_path}, {args.width} px wide, {size / 1000:.0f} kB, {len(macros)} macros, "
          f"{count} pins, {len(components) - len(macros)} other instances")


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
"""Draw the M4 shapes of a GDS around DRC markers as a small PNG."""
import argparse
import sys

import klayout.db as db
import klayout.lay as lay

OUTLINE = (235, 0)
MARKER = (1000, 0)
TEXT = (1001, 0)

# layer, datatype, colour, dither, line width
STYLES = [
    (*OUTLINE, 0x000000, 1, 1),
    (50, 0, 0x9bbb59, 5, 1),
    (40, 0, 0x4f81bd, 0, 1),
    (40, 251, 0xd2691e, 0, 1),
    (45, 0, 0x000000, 0, 1),
    (*MARKER, 0xff0000, 1, 3),
    (*TEXT, 0x000000, 1, 1),
]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("gds")
    parser.add_argument("png")
    parser.add_argument("--marker", action="append", required=True,
                        help="RULE:x0,y0,x1,y1 in um, the box of a marker's edges in the sign-off's violations.txt")
    parser.add_argument("--size", type=float, default=0.8, help="side of the window in um")
    parser.add_argument("--pixels", type=int, default=480)
    parser.add_argument("--label", action="append", default=[], help="TEXT:x,y in um, a text placed in the picture")
    parser.add_argument("--note", action="append", default=[], help="a line of text below the picture")
    args = parser.parse_args()

    markers = []
    for text in args.marker:
        rule, box = text.split(":")
        markers.append((rule, db.DBox(*(float(value) for value in box.split(",")))))
    centre = db.DBox()
    for _, box in markers:
        centre += box
    centre = centre.center()
    half = args.size / 2
    window = db.DBox(centre.x - half, centre.y - half, centre.x + half, centre.y + half)

    source = db.Layout()
    source.read(args.gds)
    top = source.top_cell()

    # flat copy of the window alone
    part = db.Layout()
    part.dbu = source.dbu
    cell = part.create_cell(top.name)
    clip = db.Region(window.to_itype(source.dbu))
    drawn = {(layer, datatype) for layer, datatype, *_ in STYLES}
    for index in source.layer_indexes():
        info = source.get_info(index)
        if (info.layer, info.datatype) not in drawn:
            continue
        region = db.Region(top.begin_shapes_rec_touching(index, window))
        shapes = cell.shapes(part.layer(info.layer, info.datatype))
        if (info.layer, info.datatype) == OUTLINE:
            # a cell's outline lies within the die's, so the boxes are kept apart
            region.merged_semantics = False
            shapes.insert(region.edges() & clip)
        else:
            shapes.insert(region & clip)
    if cell.bbox().empty():
        sys.exit(f"drc_marker_picture: {args.gds} has no shape near {centre}")

    # markers, widened to be seen, and the text
    texts = cell.shapes(part.layer(*TEXT))
    for rule, box in markers:
        cell.shapes(part.layer(*MARKER)).insert(box.enlarged(0.006, 0.006))
        texts.insert(db.DText(rule, db.DTrans(db.DVector(box.right + 0.012, box.top + 0.012))))
    for text in args.label:
        words, place = text.rsplit(":", 1)
        x, y = (float(value) for value in place.split(","))
        texts.insert(db.DText(words, db.DTrans(db.DVector(x, y))))

    # the notes stand in a band below the clipped shapes
    step = args.size / 20
    band = step * (len(args.note) + 0.5) if args.note else 0
    for row, text in enumerate(reversed(args.note)):
        texts.insert(db.DText(text, db.DTrans(db.DVector(window.left + step / 4, window.bottom - band + step * (row + 0.3)))))

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("default-text-size", str(args.size / 45))
    view.set_config("text-color", "#000000")
    view.show_layout(part, False)
    view.max_hier()
    for layer, datatype, colour, dither, width in STYLES:
        properties = lay.LayerPropertiesNode()
        properties.source = f"{layer}/{datatype}@1"
        properties.fill_color = colour
        properties.frame_color = colour
        properties.dither_pattern = dither
        properties.width = width
        view.insert_layer(view.end_layers(), properties)
    shown = db.DBox(window.left, window.bottom - band, window.right, window.top)
    view.zoom_box(shown)
    view.save_image(args.png, args.pixels, round(args.pixels * shown.height() / shown.width()))


if __name__ == "__main__":
    main()

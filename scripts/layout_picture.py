#!/usr/bin/env python3
"""Draw a DEF of the tile as a small PNG: outline, macros and cells by threshold flavour."""
import argparse
import glob
import os

import klayout.db as db
import klayout.lay as lay

SHOWN = {
    "OUTLINE": 0x000000,
    "M4.OBS": 0x4f81bd,
    "RVTN.OBS": 0x2e8b57,
    "LVTN.OBS": 0xd2691e,
    "SLVTN.OBS": 0xc00000,
}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_path")
    parser.add_argument("png_path")
    parser.add_argument("--width", type=int, default=800)
    args = parser.parse_args()

    lef = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lef")
    options = db.LoadLayoutOptions()
    config = options.lefdef_config
    config.macro_resolution_mode = 1
    config.lef_files = sorted(glob.glob(os.path.join(lef, "asap7_tech_*.lef"))) + \
        sorted(glob.glob(os.path.join(lef, "asap7sc7p5t_28_*_1x_*.lef"))) + \
        [os.path.join(lef, "fakeram_256x128.lef"), os.path.join(lef, "fakeram_256x64.lef")]
    options.lefdef_config = config

    view = lay.LayoutView()
    view.load_layout(args.def_path, options, True)
    view.max_hier()
    view.set_config("background-color", "#ffffff")

    # only the outline, macro blockages and the cells' threshold layers
    layers = view.begin_layers()
    while not layers.at_end():
        properties = layers.current()
        name = properties.source_name or properties.name
        base = name.split("@")[0].split(" ")[0]
        if base in SHOWN:
            properties.visible = True
            properties.fill_color = SHOWN[base]
            properties.frame_color = SHOWN[base]
            properties.dither_pattern = 0 if base != "OUTLINE" else 1
        else:
            properties.visible = False
        view.set_layer_properties(layers, properties)
        layers.next()

    view.zoom_fit()
    box = view.box()
    height = int(args.width * box.height() / box.width())
    view.save_image(args.png_path, args.width, height)


if __name__ == "__main__":
    main()

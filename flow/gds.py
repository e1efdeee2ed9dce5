import glob
import os
import sys

import klayout.db as db

TOP = "dslash_tile"
# the kit ships no layout of its SRAM macros, so their cells hold the outline alone and the macros stand as black boxes
ABSTRACT = ("fakeram_256x128", "fakeram_256x64")
OUTLINE = 235


def main(def_path, gds_path):
    platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")

    # reader settings of the platform's technology
    # the LEF files are named with full paths, because the technology file counts its own from the DEF's folder and a GDS streamed elsewhere would lose its vias
    technology = db.Technology()
    technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
    options = technology.load_layout_options
    config = options.lefdef_config
    lef_dir = os.path.join(platform, "lef")
    config.lef_files = [os.path.join(lef_dir, "asap7_tech_1x_201209.lef")] + [
        os.path.join(lef_dir, f"asap7sc7p5t_28_{vt}_1x_220121a.lef") for vt in ("R", "L", "SL")
    ] + [os.path.join(lef_dir, f"{name}.lef") for name in ABSTRACT]
    config.read_lef_with_def = False
    # every cell is first drawn from its LEF view; the standard cells are then replaced
    config.macro_resolution_mode = 1

    layout = db.Layout()
    layout.read(def_path, options)
    top = layout.cell(TOP)
    if top is None:
        sys.exit(f"gds: {def_path} has no cell {TOP}")

    # cell layouts
    library = db.Layout()
    for path in sorted(glob.glob(os.path.join(platform, "gds", "asap7sc7p5t_28_*_220121a.gds"))):
        library.read(path)
    used = {layout.cell(index).name for index in top.called_cells()}
    missing = []
    copied = 0
    for name in sorted(used):
        cell = layout.cell(name)
        if name.startswith("VIA"):
            continue
        # the pins and labels drawn from LEF are taken out, because those abstracts hold 24 nm pin squares 24 nm
        # from their supply stripes, which DRC reads as M4.W.5 and M4.S.2 faults of a drawn macro
        if name in ABSTRACT:
            for index in layout.layer_indexes():
                if layout.get_info(index).layer != OUTLINE:
                    cell.clear(index)
            continue
        source = library.cell(name)
        if source is None:
            missing.append(name)
            continue
        cell.clear()
        cell.copy_tree(source)
        copied += 1
    if missing:
        sys.exit(f"gds: no layout for {len(missing)} cells, such as {', '.join(missing[:5])}")

    # the design's tree alone, without the library's other cells
    merged = db.Layout()
    merged.dbu = layout.dbu
    merged.create_cell(TOP).copy_tree(top)
    orphans = [cell.name for cell in merged.each_cell() if cell.name != TOP and cell.parent_cells() == 0]
    if orphans:
        sys.exit(f"gds: cells outside the design's tree: {', '.join(orphans[:5])}")
    merged.write(gds_path)
    print(f"gds: {gds_path} holds {copied} cells from the kit's layouts and {len(ABSTRACT)} macro outlines")


if __name__ == "__main__":
    if len(sys.argv) != 3:
        sys.exit("usage: gds.py DEF GDS")
    main(sys.argv[1], sys.argv[2])

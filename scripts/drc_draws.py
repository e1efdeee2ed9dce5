#!/usr/bin/env python3
"""Tabulate the drc draws of several sign-off seeds and the windows that they cover together."""
import argparse
import fnmatch
import hashlib
import json
import math
import pathlib
import re
import sys

import klayout.db as db
import numpy as np

# the sign-off drc cuts the die into windows of about 10 um and cuts each with 0.6 um of its neighbours
WINDOW_UM = 10.0
MARGIN_UM = 0.6
OUTLINE = (235, 0)
TAP_CELLS = "TAPCELL*"
WINDOWS_NOTE = re.compile(r"the deck ran on (\d+) of the die's (\d+) windows")
SEARCH = 1


class DrawError(Exception):
    pass


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


class Grid:
    def __init__(self, gds):
        layout = db.Layout()
        layout.read(str(gds))
        top = layout.top_cell()
        self.dbu = layout.dbu
        self.die = top.dbbox()
        self.columns = math.ceil(self.die.width() / WINDOW_UM)
        self.lines = math.ceil(self.die.height() / WINDOW_UM)
        self.step_x = self.die.width() / self.columns
        self.step_y = self.die.height() / self.lines

        # shapes of one tap cell
        # the cut of a window also holds the tap nearest to it, whose shapes may lie outside the window
        self.tap_shapes = 0
        self.tap_size = (0.0, 0.0)
        for cell in layout.each_cell():
            if fnmatch.fnmatch(cell.name, TAP_CELLS):
                cells = [cell] + [layout.cell(index) for index in cell.called_cells()]
                count = sum(each.shapes(index).size() for each in cells for index in layout.layer_indexes())
                self.tap_shapes = max(self.tap_shapes, count)
                box = cell.dbbox()
                self.tap_size = (max(self.tap_size[0], box.width()), max(self.tap_size[1], box.height()))
        if not self.tap_shapes:
            raise DrawError(f"{gds}: no tap cell, so the tap shapes of a window cannot be told apart")

        # windows that hold any shape of the layout
        layers = [index for index in layout.layer_indexes()
                  if (layout.get_info(index).layer, layout.get_info(index).datatype) != OUTLINE]
        self.occupied = set()
        for column in range(self.columns):
            for line in range(self.lines):
                zone = self.window(column, line).enlarged(MARGIN_UM).to_itype(self.dbu)
                if any(not top.begin_shapes_rec_touching(index, zone).at_end() for index in layers):
                    self.occupied.add((column, line))

    @property
    def total(self):
        return self.columns * self.lines

    def window(self, column, line):
        return db.DBox(self.die.left + column * self.step_x, self.die.bottom + line * self.step_y,
                       self.die.left + (column + 1) * self.step_x, self.die.bottom + (line + 1) * self.step_y)

    def locate(self, path):
        """The window (column, line) whose zone every shape of a cut touches, the tap's aside, or None for an empty one."""
        layout = db.Layout()
        try:
            layout.read(str(path))
        except RuntimeError as error:
            raise DrawError(f"{path}: {error}")
        if layout.dbu != self.dbu:
            raise DrawError(f"{path}: database unit {layout.dbu}, the GDS has {self.dbu}")
        top = layout.top_cell()
        boxes = []
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            if (info.layer, info.datatype) == OUTLINE:
                continue
            iterator = top.begin_shapes_rec(index)
            while not iterator.at_end():
                box = iterator.shape().bbox().transformed(iterator.trans())
                boxes.append((box.left, box.bottom, box.right, box.top))
                iterator.next()
        if not boxes:
            raise DrawError(f"{path}: no shapes")
        boxes = np.array(boxes)

        # a window that holds nothing of the layout is cut as its nearest tap alone, and cannot be placed
        extent = (boxes[:, 2:].max(axis=0) - boxes[:, :2].min(axis=0)) * self.dbu
        if len(boxes) <= self.tap_shapes and (extent <= np.array(self.tap_size) + self.dbu).all():
            return None

        # start from the small shapes, which lie close to the window
        size = boxes[:, 2:] - boxes[:, :2]
        small = boxes[(size <= round(1.0 / self.dbu)).all(axis=1)]
        near = small if len(small) else boxes
        centre = np.median((near[:, :2] + near[:, 2:]) / 2, axis=0) * self.dbu
        column = min(max(int((centre[0] - self.die.left) // self.step_x), 0), self.columns - 1)
        line = min(max(int((centre[1] - self.die.bottom) // self.step_y), 0), self.lines - 1)

        outside = {}
        for near_column in range(max(column - SEARCH, 0), min(column + SEARCH, self.columns - 1) + 1):
            for near_line in range(max(line - SEARCH, 0), min(line + SEARCH, self.lines - 1) + 1):
                zone = self.window(near_column, near_line).enlarged(MARGIN_UM).to_itype(self.dbu)
                touching = ((boxes[:, 0] <= zone.right) & (boxes[:, 2] >= zone.left)
                            & (boxes[:, 1] <= zone.top) & (boxes[:, 3] >= zone.bottom))
                outside[near_column, near_line] = int((~touching).sum())
        best = min(outside.values())
        found = [square for square, count in outside.items() if count == best]
        if best > self.tap_shapes or len(found) != 1:
            raise DrawError(f"{path}: no single window holds its shapes (fewest outside {best}, "
                            f"in {len(found)} windows, a tap cell has {self.tap_shapes})")
        return found[0]


def read_draw(seed, folder, grid, gds_hash, gds_name):
    folder = pathlib.Path(folder)
    report_path = folder / "report.json"
    try:
        report = json.loads(report_path.read_text())
        check = report["checks"]["drc"]
        status = check["status"]
        figures = {name: figure["value"] for name, figure in check.get("figures", {}).items()}
        notes = check.get("notes", [])
        inputs = report.get("inputs", {})
    except (OSError, ValueError, KeyError, TypeError) as error:
        raise DrawError(f"seed {seed}: {report_path} is missing or unreadable ({type(error).__name__}: {error})")
    if status != "pass":
        failed = [item["name"] for item in check.get("items", []) if item.get("status") != "pass"]
        raise DrawError(f"seed {seed}: the drc check is {status} ({', '.join(failed) or 'no item given'})")
    hashes = [value for name, value in inputs.items() if name.endswith(gds_name)]
    if hashes != [gds_hash]:
        raise DrawError(f"seed {seed}: the run judged another GDS than the one given")
    for name in ("drc_violations", "drc_stock_markers"):
        if name not in figures:
            raise DrawError(f"seed {seed}: {report_path} gives no {name}")

    # the windows drawn
    counts = [WINDOWS_NOTE.search(note) for note in notes]
    counts = [match for match in counts if match]
    cuts = sorted(folder.glob("drc/window*.gds"), key=lambda path: int(re.sub(r"\D", "", path.stem)))
    if counts:
        drawn, total = (int(value) for value in counts[0].groups())
    else:
        drawn = total = len(cuts)
    if total != grid.total:
        raise DrawError(f"seed {seed}: the run counts {total} windows on the die, the GDS gives {grid.total}")
    if len(cuts) != drawn:
        raise DrawError(f"seed {seed}: the run drew {drawn} windows and {len(cuts)} cuts are in {folder / 'drc'}")
    windows = [grid.locate(path) for path in cuts]
    for at, square in enumerate(windows):
        if square is None:
            continue
        if square in windows[:at]:
            twin = cuts[windows.index(square)]
            raise DrawError(f"seed {seed}: {twin.name} and {cuts[at].name} hold the same window {square}")
        if square not in grid.occupied:
            raise DrawError(f"seed {seed}: {cuts[at].name} is placed at {square}, where the GDS has nothing")
    empty = windows.count(None)
    windows = [square for square in windows if square is not None]
    markers = folder / "drc" / "violations.txt"
    if not markers.is_file():
        raise DrawError(f"seed {seed}: {markers} is missing")
    try:
        boxes = np.array([[float(value) for value in line.split()[1:5]]
                          for line in markers.read_text().splitlines() if line.strip()]).reshape(-1, 4)
    except ValueError as error:
        raise DrawError(f"seed {seed}: {markers} is unreadable ({error})")
    if len(boxes) != figures["drc_violations"] + figures["drc_stock_markers"]:
        raise DrawError(f"seed {seed}: {markers} lists {len(boxes)} markers, the report {figures['drc_violations']} "
                        f"judged and {figures['drc_stock_markers']} stock")

    # the check keeps only markers that touch a drawn window, so each must touch one of those placed here
    touched = np.zeros(len(boxes), dtype=bool)
    for column, line in windows:
        window = grid.window(column, line).enlarged(grid.dbu)
        touched |= ((boxes[:, 0] <= window.right) & (boxes[:, 2] >= window.left)
                    & (boxes[:, 1] <= window.top) & (boxes[:, 3] >= window.bottom))
    if not touched.all():
        first = boxes[~touched][0]
        raise DrawError(f"seed {seed}: {(~touched).sum()} markers touch no window placed, the first at {first.tolist()}")
    return {"seed": seed, "folder": str(folder), "windows": windows, "empty": empty, "judged": figures["drc_violations"],
            "stock": figures["drc_stock_markers"]}


def focus_notes(path, grid, draws):
    """The windows that the boxes touch, and which of them the draws judged."""
    try:
        text = pathlib.Path(path).read_text()
    except OSError as error:
        raise DrawError(f"{path} is unreadable ({error})")
    touched = set()
    boxes = 0
    for line in text.splitlines():
        if not line.strip():
            continue
        fields = line.split()
        try:
            x0, y0, x1, y1 = (float(value) for value in fields[1:])
        except ValueError:
            raise DrawError(f"{path}: '{line}' is not a label and four coordinates")
        boxes += 1
        for column in range(grid.columns):
            for row in range(grid.lines):
                window = grid.window(column, row)
                if window.left <= x1 and window.right >= x0 and window.bottom <= y1 and window.top >= y0:
                    touched.add((column, row))
    if not boxes:
        raise DrawError(f"{path} holds no box")
    judged = {square for draw in draws for square in draw["windows"]} & touched
    names = lambda squares: ", ".join(f"{column}/{row}" for column, row in sorted(squares)) or "none"
    return [f"focus: {boxes} boxes of {path} touch {len(touched)} windows (column/line {names(touched)}), "
            f"{len(judged)} of them judged ({names(judged)})"]


HEADER = ("seed", "drawn", "layout", "empty", "new", "judged", "stock", "union", "run")
TEXT_WIDTHS = (6, 6, 7, 6, 5, 7, 7, 6)
LITERAL_COLUMNS = {"run"}


def check_table(rows, notes):
    # a string given where a row of cells is expected would be taken one character a cell
    for row in rows:
        if not isinstance(row, (list, tuple)) or len(row) != len(HEADER) \
                or not all(isinstance(cell, str) and cell and "\n" not in cell for cell in row):
            raise DrawError(f"table row {row!r} is not {len(HEADER)} cells of text")
    if not isinstance(notes, (list, tuple)) or not all(isinstance(note, str) and "\n" not in note for note in notes):
        raise DrawError(f"table notes {notes!r} are not a list of lines")


def text_table(title, rows, notes):
    check_table(rows, notes)

    def text_row(row):
        return " ".join(cell.rjust(width) for cell, width in zip(row, TEXT_WIDTHS)) + "  " + row[-1]

    return "\n".join([title, text_row(HEADER)] + [text_row(row) for row in rows] + list(notes)) + "\n"


def rst_title(title, gds):
    return f".. table:: {title.replace(gds, f'``{gds}``', 1)}"


def rst_table(title, gds, rows, notes):
    check_table(rows, notes)
    marked = [list(HEADER)] + [[f"``{cell}``" if name in LITERAL_COLUMNS else cell
                                for name, cell in zip(HEADER, row)] for row in rows]
    widths = [max(len(row[index]) for row in marked) for index in range(len(HEADER))]
    border = "   " + "  ".join("=" * width for width in widths)

    def rst_row(row):
        return ("   " + "  ".join(cell.ljust(width) for cell, width in zip(row, widths))).rstrip()

    lines = [".. written by scripts/drc_draws.py, do not edit", "",
             rst_title(title, gds), "",
             border, rst_row(marked[0]), border] + [rst_row(row) for row in marked[1:]] + [border]
    for note in notes:
        lines += ["", note]
    return "\n".join(lines) + "\n"


def check_rst(text, title, gds, rows, notes):
    """Read the block back by its border columns, as a simple table is read, and hold it to the text report."""
    lines = text.splitlines()
    borders = [at for at, line in enumerate(lines) if re.fullmatch(r"   =+( +=+)*", line)]
    if len(borders) != 3 or lines[2] != rst_title(title, gds):
        raise DrawError("the rst block has no table of one header and its title")
    spans = [match.span() for match in re.finditer(r"=+", lines[borders[0]])]
    parsed = []
    for line in lines[borders[0] + 1:borders[2]]:
        if line == lines[borders[0]]:
            continue
        gaps = [line[end:following] for (_, end), (following, _) in zip(spans, spans[1:])]
        if any(gap.strip() for gap in gaps) or len(line) > spans[-1][1]:
            raise DrawError(f"the rst row '{line}' runs past its columns")
        parsed.append([line[begin:end].strip() for begin, end in spans])
    header, *body = parsed
    body = [[cell[2:-2] if name in LITERAL_COLUMNS else cell for name, cell in zip(HEADER, row)] for row in body]
    paragraphs = [line for line in lines[borders[2] + 1:] if line]
    if header != list(HEADER) or body != [list(row) for row in rows] or paragraphs != list(notes):
        raise DrawError("the rst table reads back unlike the text report")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("draws", nargs="+", metavar="SEED=FOLDER", help="a seed and the --out folder of its drc run")
    parser.add_argument("--gds", required=True, help="the GDS that every draw judged")
    parser.add_argument("--out", required=True, help="table to write; the windows go beside it as .tsv")
    parser.add_argument("--rst", help="the same table as a reStructuredText block for a run record")
    parser.add_argument("--focus", help="boxes to follow (a label and x0 y0 x1 y1 in um a line), such as a change's wiring")
    args = parser.parse_args()

    outputs = [pathlib.Path(args.out), pathlib.Path(args.out).with_suffix(".tsv")]
    if args.rst:
        outputs.append(pathlib.Path(args.rst))
    for stale in outputs:
        stale.unlink(missing_ok=True)

    draws = []
    try:
        pairs = []
        for text in args.draws:
            seed, separator, folder = text.partition("=")
            if not separator or not re.fullmatch(r"\d+", seed):
                raise DrawError(f"'{text}' is not SEED=FOLDER")
            pairs.append((int(seed), folder))
        if len({seed for seed, _ in pairs}) != len(pairs):
            raise DrawError("a seed is given twice")
        grid = Grid(args.gds)
        gds_hash = sha256(args.gds)
        gds_name = pathlib.Path(args.gds).name
        for seed, folder in pairs:
            draws.append(read_draw(seed, folder, grid, gds_hash, gds_name))

        # table
        title = (f"drc draws on {args.gds} (sha256 {gds_hash[:16]}), {grid.total} windows of "
                 f"{grid.step_x:.3f} x {grid.step_y:.3f} um, {len(grid.occupied)} of them holding layout")
        covered = set()
        rows = []
        for draw in draws:
            new = set(draw["windows"]) - covered
            covered |= new
            rows.append([str(value) for value in (draw["seed"], len(draw["windows"]) + draw["empty"],
                                                  len(draw["windows"]), draw["empty"], len(new), draw["judged"],
                                                  draw["stock"], len(covered), draw["folder"])])
        share = 100.0 * len(covered) / len(grid.occupied)
        notes = [f"union: {len(covered)} of the {len(grid.occupied)} windows that hold layout ({share:.1f}%), "
                 f"{grid.total} windows on the die, over {len(draws)} draws with "
                 f"{sum(draw['judged'] for draw in draws)} judged markers"]
        if any(draw["empty"] for draw in draws):
            notes.append(f"{sum(draw['empty'] for draw in draws)} windows drawn in all hold nothing of the layout, "
                         f"as in the notch, and are cut as their nearest tap alone")
        if args.focus:
            notes += focus_notes(args.focus, grid, draws)
        report = text_table(title, rows, notes)
        if args.rst:
            block = rst_table(title, args.gds, rows, notes)
            check_rst(block, title, args.gds, rows, notes)
    except DrawError as error:
        sys.exit(f"drc_draws: FAIL {error}")

    pathlib.Path(args.out).parent.mkdir(parents=True, exist_ok=True)
    pathlib.Path(args.out).write_text(report)
    if args.rst:
        pathlib.Path(args.rst).parent.mkdir(parents=True, exist_ok=True)
        pathlib.Path(args.rst).write_text(block)

    # windows of each draw
    rows = ["seed\tcolumn\tline\tx0_um\ty0_um\tx1_um\ty1_um"]
    for draw in draws:
        for column, line in sorted(draw["windows"]):
            box = grid.window(column, line)
            rows.append(f"{draw['seed']}\t{column}\t{line}\t{box.left:.3f}\t{box.bottom:.3f}\t{box.right:.3f}\t{box.top:.3f}")
    pathlib.Path(args.out).with_suffix(".tsv").write_text("\n".join(rows) + "\n")

    print(report, end="")


if __name__ == "__main__":
    main()

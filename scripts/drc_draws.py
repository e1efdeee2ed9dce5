#!/usr/bin/env python3
"""Tabulate the drc draws of several sign-off seeds, the windows that they cover together and what those windows hold."""
import argparse
from array import array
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

# macros closer than SEAM_UM are one block, and gaps between blocks narrower than CHANNEL_UM are channels
SEAM_UM = 1.0
CHANNEL_UM = 20.0
WIRE_KINDS = ("signal", "clock", "supply")
CELL_KINDS = ("cells", "fill", "taps", "macros")
ROUTING = {"ROUTED", "FIXED", "COVER", "NOSHIELD"}
# fill shapes of the supply nets are patches, not wiring
PATCH_SHAPES = {"DRCFILL"}
CHUNK = 65536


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


def read_lef(paths):
    """Size and kind of every macro of the LEF files, and the names of their vias."""
    masters = {}
    vias = set()
    for path in paths:
        try:
            lines = pathlib.Path(path).read_text().splitlines()
        except OSError as error:
            raise DrawError(f"{path} is unreadable ({error})")
        name = None
        for line in lines:
            words = line.split()
            if len(words) < 2:
                continue
            if words[0] == "VIA":
                vias.add(words[1])
            elif words[0] == "MACRO":
                name = words[1]
                masters[name] = {}
            elif name and words[0] == "CLASS" and "class" not in masters[name]:
                masters[name]["class"] = " ".join(word for word in words[1:] if word != ";")
            elif name and words[0] == "SIZE" and len(words) >= 4:
                masters[name]["size"] = (float(words[1]), float(words[3]))
            elif name and words[:2] == ["END", name]:
                name = None
    if not masters:
        raise DrawError(f"no macro in the LEF files {', '.join(map(str, paths))}")
    return masters, vias


def master_kind(name, master):
    kind = master.get("class", "")
    if kind.startswith("BLOCK"):
        return "macros"
    if kind == "CORE SPACER":
        return "fill"
    if kind == "CORE WELLTAP":
        return "taps"
    if kind.split()[:1] == ["CORE"]:
        return "cells"
    raise DrawError(f"LEF macro {name} is of class '{kind}', neither a block nor a core cell")


def net_segments(words, special, vias, where):
    """The use of one net and the centrelines of its wiring as x0 y0 x1 y1 in DEF units."""
    use = "SIGNAL"
    segments = []
    routing = False
    patch = False
    previous = None
    index = 2
    count = len(words)
    try:
        while index < count:
            word = words[index]
            if word == "+":
                keyword = words[index + 1]
                index += 2
                if keyword in ROUTING or keyword == "SHIELD":
                    if keyword == "SHIELD":
                        index += 1
                    routing, patch, previous = True, False, None
                    index += 2 if special else 1
                elif keyword == "USE":
                    use = words[index]
                    index += 1
                elif routing and keyword == "SHAPE":
                    patch = words[index] in PATCH_SHAPES
                    index += 1
                elif routing and keyword in ("STYLE", "MASK"):
                    index += 1
                else:
                    routing = False
            elif word == "NEW" and routing:
                patch, previous = False, None
                index += 3 if special else 2
            elif not routing:
                index += 1
            elif word == "(":
                close = words.index(")", index)
                x, y = words[index + 1:index + 3]
                point = (previous[0] if x == "*" else int(x), previous[1] if y == "*" else int(y))
                if previous is not None and not patch:
                    segments.extend(previous + point)
                previous = point
                index = close + 1
            elif word == "RECT":
                index = words.index(")", index) + 1
            elif word == "VIRTUAL":
                x, y = words[index + 2:index + 4]
                previous = (previous[0] if x == "*" else int(x), previous[1] if y == "*" else int(y))
                index = words.index(")", index) + 1
            elif word == "TAPER":
                index += 1
            elif word in ("TAPERRULE", "MASK", "STYLE"):
                index += 2
            elif word in vias:
                index += 1
            else:
                raise DrawError(f"{where}: '{word}' in the wiring of net {words[1]} is neither a point nor a known via")
    except (ValueError, IndexError, TypeError):
        raise DrawError(f"{where}: the wiring of net {words[1]} is unreadable near '{' '.join(words[index:index + 6])}'")
    return use, segments


class Contents:
    """Wire length and cell area of the final DEF in every window of the grid."""

    def __init__(self, path, masters, vias, grid):
        segments = {kind: array("q") for kind in WIRE_KINDS}
        boxes = {kind: [] for kind in CELL_KINDS}
        units = None
        die = None
        section = None
        pending = []
        seen = set()
        try:
            stream = open(path)
        except OSError as error:
            raise DrawError(f"{path} is unreadable ({error})")
        with stream:
            for number, line in enumerate(stream, 1):
                words = line.split()
                if not words:
                    continue
                where = f"{path}:{number}"
                if section is None:
                    if words[0] == "UNITS" and len(words) >= 4:
                        units = int(words[3])
                    elif words[0] == "DIEAREA":
                        die = [(int(x), int(y)) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)]
                    elif words[0] == "VIAS":
                        section = "VIAS"
                    elif words[0] in ("COMPONENTS", "NETS", "SPECIALNETS"):
                        section = words[0]
                        seen.add(section)
                    continue
                if words[0] == "END" and words[1:2] == [section]:
                    if pending:
                        raise DrawError(f"{where}: {section} ends inside an entry")
                    section = None
                    continue
                if section == "VIAS":
                    if words[0] == "-":
                        vias = vias | {words[1]}
                    continue
                pending.extend(words)
                if ";" not in words:
                    continue
                while ";" in pending:
                    cut = pending.index(";")
                    entry, pending = pending[:cut], pending[cut + 1:]
                    if not entry:
                        continue
                    if entry[0] != "-" or len(entry) < 2:
                        raise DrawError(f"{where}: '{' '.join(entry[:6])}' does not begin an entry of {section}")
                    if section == "COMPONENTS":
                        self.place(entry, masters, units, boxes, where)
                    else:
                        use, wiring = net_segments(entry, section == "SPECIALNETS", vias, where)
                        kind = "supply" if section == "SPECIALNETS" or use in ("POWER", "GROUND") else \
                            "clock" if use == "CLOCK" else "signal"
                        segments[kind].extend(wiring)

        missing = {"COMPONENTS", "NETS", "SPECIALNETS"} - seen
        if missing or not units or not die:
            raise DrawError(f"{path}: no {', '.join(sorted(missing) or ['UNITS or DIEAREA'])}")

        # die against the grid
        if len(die) == 2:
            die = [die[0], (die[0][0], die[1][1]), die[1], (die[1][0], die[0][1])]
        self.die = db.DPolygon([db.DPoint(x / units, y / units) for x, y in die])
        bbox = self.die.bbox()
        if max(abs(bbox.left - grid.die.left), abs(bbox.bottom - grid.die.bottom),
               abs(bbox.right - grid.die.right), abs(bbox.top - grid.die.top)) > grid.dbu:
            raise DrawError(f"{path}: die {bbox} is not the GDS's {grid.die}")

        # wiring and cells by window
        self.windows = {}
        self.totals = {}
        for kind in WIRE_KINDS:
            lines = np.frombuffer(segments[kind], dtype=np.int64).reshape(-1, 4) / units
            if not len(lines) or not np.abs(lines[:, 2:] - lines[:, :2]).sum():
                raise DrawError(f"{path}: no {kind} wiring")
            self.windows[kind], self.totals[kind] = spread_segments(lines, grid, f"{path}: {kind} wiring")
        for kind in CELL_KINDS:
            if not boxes[kind]:
                raise DrawError(f"{path}: no {kind}")
            self.windows[kind], self.totals[kind] = spread_boxes(np.array(boxes[kind]), grid, f"{path}: {kind}")
        self.macros = boxes["macros"]

        # every shape of the DEF lies in a window that the GDS fills
        empty = np.ones((grid.columns, grid.lines), dtype=bool)
        for column, line in grid.occupied:
            empty[column, line] = False
        for kind, amounts in self.windows.items():
            if (amounts[empty] > 0).any():
                column, line = np.argwhere(empty & (amounts > 0))[0]
                raise DrawError(f"{path}: {kind} in window {column}/{line}, where the GDS has nothing")

    @staticmethod
    def place(entry, masters, units, boxes, where):
        name, master = entry[1], entry[2] if len(entry) > 2 else None
        if master not in masters or "size" not in masters[master]:
            raise DrawError(f"{where}: component {name} is of {master}, which no LEF file sizes")
        for index, word in enumerate(entry):
            if word in ("PLACED", "FIXED", "COVER", "FIRM") and entry[index - 1] == "+":
                try:
                    x, y = int(entry[index + 2]) / units, int(entry[index + 3]) / units
                    orient = entry[index + 5]
                except (IndexError, ValueError):
                    break
                width, height = masters[master]["size"]
                if orient in ("E", "W", "FE", "FW"):
                    width, height = height, width
                boxes[master_kind(master, masters[master])].append((x, y, x + width, y + height))
                return
        raise DrawError(f"{where}: component {name} is not placed")


def grid_edges(grid):
    return (grid.die.left + np.arange(grid.columns + 1) * grid.step_x,
            grid.die.bottom + np.arange(grid.lines + 1) * grid.step_y)


def spread_segments(lines, grid, what):
    """Length of the wires (x0 y0 x1 y1 in um, Manhattan) in every window, cut at the window edges."""
    lows = np.minimum(lines[:, :2], lines[:, 2:])
    highs = np.maximum(lines[:, :2], lines[:, 2:])
    if ((lows[:, 0] < highs[:, 0]) & (lows[:, 1] < highs[:, 1])).any():
        raise DrawError(f"{what} holds a diagonal segment")
    bbox = grid.die
    if (lows[:, 0] < bbox.left).any() or (lows[:, 1] < bbox.bottom).any() \
            or (highs[:, 0] > bbox.right).any() or (highs[:, 1] > bbox.top).any():
        raise DrawError(f"{what} runs outside the die")
    xs, ys = grid_edges(grid)
    amounts = np.zeros((grid.columns, grid.lines))
    total = 0.0
    for along, across, edges, steps, flip in ((0, 1, xs, grid.step_y, False), (1, 0, ys, grid.step_x, True)):
        chosen = lows[:, along] < highs[:, along]
        low, high, at = lows[chosen, along], highs[chosen, along], lows[chosen, across]
        total += (high - low).sum()
        origin = bbox.bottom if along == 0 else bbox.left
        count = grid.lines if along == 0 else grid.columns
        places = np.clip(((at - origin) // steps).astype(int), 0, count - 1)
        for start in range(0, len(low), CHUNK):
            parts = np.clip(np.minimum(high[start:start + CHUNK, None], edges[1:])
                            - np.maximum(low[start:start + CHUNK, None], edges[:-1]), 0, None)
            for slot in range(parts.shape[1]):
                spread = np.bincount(places[start:start + CHUNK], weights=parts[:, slot], minlength=count)
                if flip:
                    amounts[:, slot] += spread
                else:
                    amounts[slot] += spread
    if not math.isclose(amounts.sum(), total, rel_tol=1e-9):
        raise DrawError(f"{what}: {amounts.sum():.3f} um lies in windows of {total:.3f} um in all")
    return amounts, total


def spread_boxes(boxes, grid, what):
    """Area of the boxes (x0 y0 x1 y1 in um) in every window, cut at the window edges."""
    bbox = grid.die
    if (boxes[:, 0] < bbox.left).any() or (boxes[:, 1] < bbox.bottom).any() \
            or (boxes[:, 2] > bbox.right).any() or (boxes[:, 3] > bbox.top).any():
        raise DrawError(f"{what} lie partly outside the die")
    xs, ys = grid_edges(grid)
    amounts = np.zeros((grid.columns, grid.lines))
    for start in range(0, len(boxes), CHUNK):
        part = boxes[start:start + CHUNK]
        across = np.clip(np.minimum(part[:, 2:3], xs[1:]) - np.maximum(part[:, 0:1], xs[:-1]), 0, None)
        up = np.clip(np.minimum(part[:, 3:4], ys[1:]) - np.maximum(part[:, 1:2], ys[:-1]), 0, None)
        amounts += across.T @ up
    total = ((boxes[:, 2] - boxes[:, 0]) * (boxes[:, 3] - boxes[:, 1])).sum()
    if not math.isclose(amounts.sum(), total, rel_tol=1e-9):
        raise DrawError(f"{what}: {amounts.sum():.3f} um2 lies in windows of {total:.3f} um2 in all")
    return amounts, total


WINDOW_CLASSES = ("macro interior", "die or notch edge", "channel", "macro edge", "standard cells")


def window_classes(grid, contents):
    """The class of every window, the first of WINDOW_CLASSES that fits."""
    dbu = grid.dbu
    macros = db.Region()
    for box in contents.macros:
        macros.insert(db.DBox(*box).to_itype(dbu))
    seam = round(SEAM_UM / 2 / dbu)
    blocks = macros.sized(seam).sized(-seam)
    reach = round(CHANNEL_UM / 2 / dbu)
    channels = macros.sized(reach).sized(-reach) - blocks
    die = db.Region(contents.die.to_itype(dbu))
    classes = {}
    for column in range(grid.columns):
        for line in range(grid.lines):
            window = grid.window(column, line)
            box = db.Region(window.to_itype(dbu))
            centre = db.Region(db.DBox(window.center(), window.center()).enlarged(dbu).to_itype(dbu))
            if (box - blocks).is_empty():
                kind = "macro interior"
            elif not (db.Region(window.enlarged(dbu).to_itype(dbu)) - die).is_empty():
                kind = "die or notch edge"
            elif not (centre & channels).is_empty():
                kind = "channel"
            elif not (box & macros).is_empty():
                kind = "macro edge"
            else:
                kind = "standard cells"
            classes[column, line] = kind
    return classes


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


DRAW_HEADER = ("seed", "drawn", "layout", "empty", "new", "judged", "stock", "union",
               "new_wire", "new_cells", "union_wire", "union_cells", "run")
CONTENT_HEADER = ("windows", "class", "count", "signal_mm", "signal_%", "clock_mm", "clock_%", "cells_um2", "cells_%",
                  "fill_um2", "taps_um2", "macros_um2", "supply_mm")
LITERAL_COLUMNS = {"run"}
LABEL_COLUMNS = {"windows", "class", "run"}


def check_table(header, rows, notes):
    # a string given where a row of cells is expected would be taken one character a cell
    for row in rows:
        if not isinstance(row, (list, tuple)) or len(row) != len(header) \
                or not all(isinstance(cell, str) and cell and "\n" not in cell for cell in row):
            raise DrawError(f"table row {row!r} is not {len(header)} cells of text")
    if not isinstance(notes, (list, tuple)) or not all(isinstance(note, str) and "\n" not in note for note in notes):
        raise DrawError(f"table notes {notes!r} are not a list of lines")


def text_table(tables, notes):
    lines = []
    for title, _, header, rows in tables:
        check_table(header, rows, notes)
        widths = [max(len(row[index]) for row in [header] + rows) for index in range(len(header))]
        lines.append(title)
        for row in [header] + rows:
            lines.append("  ".join(cell.ljust(width) if name in LABEL_COLUMNS else cell.rjust(width)
                                   for name, cell, width in zip(header, row, widths)).rstrip())
    return "\n".join(lines + list(notes)) + "\n"


def rst_title(title, literal):
    return f".. table:: {title.replace(literal, f'``{literal}``', 1)}"


def rst_table(tables, notes):
    lines = [".. written by scripts/drc_draws.py, do not edit"]
    for title, literal, header, rows in tables:
        check_table(header, rows, notes)
        marked = [list(header)] + [[f"``{cell}``" if name in LITERAL_COLUMNS else cell
                                    for name, cell in zip(header, row)] for row in rows]
        widths = [max(len(row[index]) for row in marked) for index in range(len(header))]
        border = "   " + "  ".join("=" * width for width in widths)

        def rst_row(row):
            return ("   " + "  ".join(cell.ljust(width) for cell, width in zip(row, widths))).rstrip()

        lines += ["", rst_title(title, literal), "", border, rst_row(marked[0]), border]
        lines += [rst_row(row) for row in marked[1:]] + [border]
    for note in notes:
        lines += ["", note]
    return "\n".join(lines) + "\n"


def check_rst(text, tables, notes):
    """Read the blocks back by their border columns, as a simple table is read, and hold them to the text report."""
    lines = text.splitlines()
    borders = [at for at, line in enumerate(lines) if re.fullmatch(r"   =+( +=+)*", line)]
    if len(borders) != 3 * len(tables):
        raise DrawError(f"the rst block has {len(borders)} table borders for {len(tables)} tables")
    for number, (title, literal, header, rows) in enumerate(tables):
        top, middle, bottom = borders[3 * number:3 * number + 3]
        if lines[top - 2] != rst_title(title, literal) or middle != top + 2:
            raise DrawError(f"table {number + 1} of the rst block has no title or no header of one line")
        spans = [match.span() for match in re.finditer(r"=+", lines[top])]
        parsed = []
        for line in lines[top + 1:bottom]:
            if line == lines[top]:
                continue
            gaps = [line[end:following] for (_, end), (following, _) in zip(spans, spans[1:])]
            if any(gap.strip() for gap in gaps) or len(line) > spans[-1][1]:
                raise DrawError(f"the rst row '{line}' runs past its columns")
            parsed.append([line[begin:end].strip() for begin, end in spans])
        found, *body = parsed
        body = [[cell[2:-2] if name in LITERAL_COLUMNS else cell for name, cell in zip(header, row)] for row in body]
        if found != list(header) or body != [list(row) for row in rows]:
            raise DrawError(f"table {number + 1} of the rst block reads back unlike the text report")
    paragraphs = [line for line in lines[borders[-1] + 1:] if line]
    if paragraphs != list(notes):
        raise DrawError("the notes of the rst block read back unlike the text report")


def held(contents, squares, kinds):
    mask = np.zeros_like(contents.windows[kinds[0]], dtype=bool)
    for column, line in squares:
        mask[column, line] = True
    return sum(contents.windows[kind][mask].sum() for kind in kinds)


def share(part, whole):
    return f"{100.0 * part / whole:.1f}"


def content_rows(contents, classes, occupied, covered):
    """What the judged windows, each class of the undrawn ones and the whole layout hold."""
    undrawn = occupied - covered
    groups = [("judged", "all", covered)]
    groups += [("undrawn", kind, {square for square in undrawn if classes[square] == kind}) for kind in WINDOW_CLASSES]
    groups += [("undrawn", "all", undrawn), ("layout", "all", occupied)]
    rows = []
    for name, kind, squares in groups:
        row = [name, kind, str(len(squares))]
        for wiring in ("signal", "clock"):
            length = held(contents, squares, [wiring])
            row += [f"{length / 1000:.1f}", share(length, contents.totals[wiring])]
        area = held(contents, squares, ["cells"])
        row += [f"{area:.0f}", share(area, contents.totals["cells"])]
        row += [f"{held(contents, squares, [part]):.0f}" for part in ("fill", "taps", "macros")]
        row.append(f"{held(contents, squares, ['supply']) / 1000:.1f}")
        rows.append(row)

    # judged and undrawn windows together hold the whole layout
    for kind in WIRE_KINDS + CELL_KINDS:
        parts = held(contents, covered, [kind]) + held(contents, undrawn, [kind])
        if not math.isclose(parts, contents.totals[kind], rel_tol=1e-6):
            raise DrawError(f"the windows hold {parts:.3f} of {kind}, the DEF {contents.totals[kind]:.3f}")
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("draws", nargs="+", metavar="SEED=FOLDER", help="a seed and the --out folder of its drc run")
    parser.add_argument("--gds", required=True, help="the GDS that every draw judged")
    parser.add_argument("--def", dest="def_path", required=True, help="the final DEF of that GDS, for the wiring and cells")
    parser.add_argument("--lef", nargs="+", required=True, help="technology, cell and macro LEF files of the DEF")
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
        masters, vias = read_lef(args.lef)
        contents = Contents(args.def_path, masters, vias, grid)
        classes = window_classes(grid, contents)

        # draws
        title = (f"drc draws on {args.gds} (sha256 {gds_hash[:16]}), {grid.total} windows of "
                 f"{grid.step_x:.3f} x {grid.step_y:.3f} um, {len(grid.occupied)} of them holding layout")
        wiring = contents.totals["signal"] + contents.totals["clock"]
        covered = set()
        rows = []
        for draw in draws:
            new = set(draw["windows"]) - covered
            covered |= new
            rows.append([str(value) for value in (draw["seed"], len(draw["windows"]) + draw["empty"],
                                                  len(draw["windows"]), draw["empty"], len(new), draw["judged"],
                                                  draw["stock"], len(covered))]
                        + [share(held(contents, new, ["signal", "clock"]), wiring),
                           share(held(contents, new, ["cells"]), contents.totals["cells"]),
                           share(held(contents, covered, ["signal", "clock"]), wiring),
                           share(held(contents, covered, ["cells"]), contents.totals["cells"]), draw["folder"]])
        tables = [(title, args.gds, DRAW_HEADER, rows)]

        # contents
        title = (f"what the windows hold in {args.def_path}: {contents.totals['signal'] / 1000:.1f} mm of signal and "
                 f"{contents.totals['clock'] / 1000:.1f} mm of clock wiring, {contents.totals['cells']:.0f} um2 of "
                 f"standard cells")
        tables.append((title, args.def_path, CONTENT_HEADER, content_rows(contents, classes, grid.occupied, covered)))

        notes = [f"union: {len(covered)} of the {len(grid.occupied)} windows that hold layout "
                 f"({100.0 * len(covered) / len(grid.occupied):.1f}%), "
                 f"{grid.total} windows on the die, over {len(draws)} draws with "
                 f"{sum(draw['judged'] for draw in draws)} judged markers"]
        if any(draw["empty"] for draw in draws):
            notes.append(f"{sum(draw['empty'] for draw in draws)} windows drawn in all hold nothing of the layout, "
                         f"as in the notch, and are cut as their nearest tap alone")
        notes.append("new_wire and union_wire are percent of the signal and clock wire length, new_cells and "
                     "union_cells percent of the standard-cell area without fill and taps, counted by the part of "
                     "each wire or cell inside a window")
        notes.append(f"an undrawn window is a macro interior when macros (abutted ones joined) cover it, a die or "
                     f"notch edge when it touches the outline, a channel when its centre lies in a gap under "
                     f"{CHANNEL_UM:.0f} um between macros, a macro edge when it overlaps a macro, and standard cells "
                     f"otherwise, taken in that order")
        if args.focus:
            notes += focus_notes(args.focus, grid, draws)
        report = text_table(tables, notes)
        if args.rst:
            block = rst_table(tables, notes)
            check_rst(block, tables, notes)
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

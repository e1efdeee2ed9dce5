import hashlib
import json
import re
import subprocess
import sys
from pathlib import Path

import klayout.db as db
import pytest

SCRIPT = Path(__file__).resolve().parents[2] / "scripts" / "drc_draws.py"

# a die of three by three windows of 10 um, a macro over window 1/0 and a cell in every window of the GDS
LEF = """\
VIA VIA23 DEFAULT
END VIA23
MACRO INVx1_T
  CLASS CORE ;
  SIZE 1.0 BY 0.5 ;
END INVx1_T
MACRO FILLER_T
  CLASS CORE SPACER ;
  SIZE 1.0 BY 0.5 ;
END FILLER_T
MACRO TAP_T
  CLASS CORE WELLTAP ;
  SIZE 0.5 BY 0.5 ;
END TAP_T
MACRO RAM_T
  CLASS BLOCK ;
  SIZE 10.0 BY 10.0 ;
END RAM_T
"""

COMPONENTS = """\
COMPONENTS 5 ;
    - u_ram RAM_T + FIXED ( 10000 0 ) N ;
    - u_inv_centre INVx1_T + PLACED ( 14000 14000 ) N ;
    - u_inv_split INVx1_T + SOURCE TIMING + PLACED ( 9500 5000 ) FS ;
    - u_fill FILLER_T + SOURCE DIST + PLACED ( 25000 25000 ) N ;
    - u_tap TAP_T + SOURCE DIST + PLACED ( 5000 25000 ) N ;
END COMPONENTS
"""

NETS = """\
NETS 2 ;
    - data ( u_inv_centre A ) ( u_inv_split Y ) + USE SIGNAL
      + ROUTED M2 ( 5000 15000 ) ( 25000 * )
      NEW M2 ( 15000 15000 ) VIA23 ;
    - clk ( u_inv_split A ) + USE CLOCK
      + ROUTED M3 TAPER ( 15000 5000 ) ( * 25000 ) ;
END NETS
"""

SPECIALNETS = """\
SPECIALNETS 1 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED M2 100 + SHAPE FOLLOWPIN ( 0 100 ) ( 30000 100 )
      NEW M3 34 + SHAPE DRCFILL ( 2000 2000 ) ( 2100 2000 ) ;
END SPECIALNETS
"""


def write_def(path, die="( 0 0 ) ( 30000 30000 )", components=COMPONENTS, nets=NETS):
    path.write_text("VERSION 5.8 ;\nDESIGN dslash_tile ;\nUNITS DISTANCE MICRONS 1000 ;\n"
                    f"DIEAREA {die} ;\n{components}PINS 0 ;\nEND PINS\n{SPECIALNETS}{nets}END DESIGN\n")
    return path


def write_gds(path):
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("dslash_tile")
    tap = layout.create_cell("TAPCELL_ASAP7_75t_R")
    metal = layout.layer(15, 0)
    tap.shapes(metal).insert(db.DBox(0, 0, 0.3, 0.3))
    top.insert(db.DCellInstArray(tap.cell_index(), db.DTrans(1.0, 1.0)))
    top.shapes(layout.layer(235, 0)).insert(db.DBox(0, 0, 30, 30))
    for column in range(3):
        for line in range(3):
            top.shapes(metal).insert(db.DBox(10 * column + 4.5, 10 * line + 4.5, 10 * column + 5.5, 10 * line + 5.5))
    layout.write(str(path))
    return path


def write_draw(folder, gds, windows):
    (folder / "drc").mkdir(parents=True)
    for number, (column, line) in enumerate(windows):
        layout = db.Layout()
        layout.dbu = 0.001
        cut = layout.create_cell("dslash_tile")
        cut.shapes(layout.layer(15, 0)).insert(db.DBox(10 * column + 4.5, 10 * line + 4.5,
                                                       10 * column + 5.5, 10 * line + 5.5))
        layout.write(str(folder / "drc" / f"window{number}.gds"))
    (folder / "drc" / "violations.txt").write_text("")
    digest = hashlib.sha256(gds.read_bytes()).hexdigest()
    report = {"checks": {"drc": {"status": "pass",
                                 "figures": {"drc_violations": {"value": 0}, "drc_stock_markers": {"value": 0}},
                                 "notes": [f"the deck ran on {len(windows)} of the die's 9 windows"]}},
              "inputs": {f"build/flow/final/{gds.name}": digest}}
    (folder / "report.json").write_text(json.dumps(report))
    return folder


@pytest.fixture
def layout(tmp_path):
    gds = write_gds(tmp_path / "dslash_tile.gds")
    lef = tmp_path / "cells.lef"
    lef.write_text(LEF)
    first = write_draw(tmp_path / "drc_seed_1", gds, [(0, 0), (1, 1)])
    second = write_draw(tmp_path / "drc_seed_2", gds, [(1, 1), (2, 2)])
    return {"gds": gds, "lef": lef, "draws": [f"1={first}", f"2={second}"], "folder": tmp_path}


def run(layout, def_path):
    out = layout["folder"] / "out" / "drc_draws.txt"
    result = subprocess.run([sys.executable, str(SCRIPT), "--gds", str(layout["gds"]), "--def", str(def_path),
                             "--lef", str(layout["lef"]), "--out", str(out), "--rst", str(out.with_suffix(".rst"))]
                            + layout["draws"], capture_output=True, text=True)
    return result, out


def cells(text, start):
    rows = [re.split(r"\s{2,}", line.strip()) for line in text.splitlines() if line.startswith(start)]
    assert len(rows) == 1, text
    return rows[0]


def test_shares_of_wiring_and_cells(layout):
    result, out = run(layout, write_def(layout["folder"] / "dslash_tile.def"))
    assert result.returncode == 0, result.stderr
    text = out.read_text()
    assert text == result.stdout
    assert out.with_suffix(".rst").is_file()

    # seed 1 judges half the wiring and three quarters of the cells, seed 2 adds nothing
    assert cells(text, "   1")[:12] == ["1", "2", "2", "0", "2", "0", "0", "2", "50.0", "75.0", "50.0", "75.0"]
    assert cells(text, "   2")[:12] == ["2", "2", "2", "0", "1", "0", "0", "3", "0.0", "0.0", "50.0", "75.0"]
    assert "union: 3 of the 9 windows that hold layout" in text

    # the macro window holds a quarter of the clock wiring and a quarter of the cells
    interior = cells(text, "undrawn  macro interior")
    assert interior[2] == "1" and interior[6] == "25.0" and interior[8] == "25.0"
    assert cells(text, "undrawn  die or notch edge")[2:9] == ["5", "0.0", "50.0", "0.0", "25.0", "0", "0.0"]
    layout_row = cells(text, "layout   all")
    assert layout_row[2:9] == ["9", "0.0", "100.0", "0.0", "100.0", "1", "100.0"]
    assert layout_row[-1] == "0.0" and layout_row[-2] == "100"


@pytest.mark.parametrize("name, change, message", [
    ("no wiring", {"nets": "NETS 0 ;\nEND NETS\n"}, "no signal wiring"),
    ("unknown master", {"components": COMPONENTS.replace("INVx1_T + PLACED", "INVx2_T + PLACED")},
     "INVx2_T, which no LEF file sizes"),
    ("unplaced cell", {"components": COMPONENTS.replace("+ PLACED ( 14000 14000 ) N", "+ UNPLACED")},
     "u_inv_centre is not placed"),
    ("unknown via", {"nets": NETS.replace("VIA23", "VIA99")}, "'VIA99' in the wiring of net data"),
    ("other die", {"die": "( 0 0 ) ( 30000 40000 )"}, "is not the GDS's"),
])
def test_unreadable_def_fails(layout, name, change, message):
    result, out = run(layout, write_def(layout["folder"] / "dslash_tile.def", **change))
    assert result.returncode != 0, name
    assert "drc_draws: FAIL" in result.stderr and message in result.stderr, result.stderr
    assert not out.exists() and not out.with_suffix(".rst").exists()


def test_missing_def_fails(layout):
    result, out = run(layout, layout["folder"] / "missing.def")
    assert result.returncode != 0
    assert "drc_draws: FAIL" in result.stderr and "missing.def is unreadable" in result.stderr
    assert not out.exists()


def test_missing_window_cut_fails(layout):
    (layout["folder"] / "drc_seed_2" / "drc" / "window1.gds").unlink()
    result, out = run(layout, write_def(layout["folder"] / "dslash_tile.def"))
    assert result.returncode != 0
    assert "the run drew 2 windows and 1 cuts" in result.stderr
    assert not out.exists()

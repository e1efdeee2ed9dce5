#!/usr/bin/env python3
"""Where a layout's standard-cell power came from, stage by stage.

Each layout is given as LABEL=FLOW,RUN,SLACK: FLOW is the layout's build folder (the synthesized netlist and the
DEF that each stage wrote), RUN the sign-off run that priced its final layout (power/instances.tsv) and SLACK the
table of flow/cell_slack.tcl on that layout. Every cell of the final layout is traced back through the stages'
DEFs: the stage that added it, and each stage that changed its cell to another drive strength (resized), another
threshold voltage (Vt swap), both, or another function. The tables give, for each stage, the cells and their power
at the func peak as sign-off priced it, the SLVT share after each stage, and the setup slack at SS that the cells
still have.
"""
import argparse
import collections
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from power_report import Design, clean, read_clock_ports, read_instances, read_lef  # noqa: E402
from check_scan import Netlist  # noqa: E402

STAGES = [("place", "place.def"), ("spares", "spares.def"), ("tree", "cts.def"), ("global route", "route.def"),
          ("ECO", "eco.def"), ("recovery", "recover.def"), ("final", "final/dslash_tile.def")]
# stages that a layout built before the stage existed lacks
OPTIONAL_STAGES = {"recovery"}
VT_NAMES = {"R": "RVT", "L": "LVT", "SL": "SLVT"}
CELL = re.compile(r"^(\w+?)x(p?\d+(?:p\d+)?[A-Za-z]*)_ASAP7_75t_(R|L|SL)$")
SLACK_BINS = [(None, 25.0, "< 25 ps"), (25.0, 50.0, "25-50 ps"), (50.0, 100.0, "50-100 ps"), (100.0, None, ">= 100 ps")]
KINDS = ["added", "resized", "Vt swap", "resized and Vt swap", "other function"]


def fail(message):
    sys.exit(f"repair_stages: {message}")


def split_cell(master):
    # function, drive and threshold voltage of a kit cell
    found = CELL.match(master)
    if not found:
        return None
    return found.group(1), found.group(2), found.group(3)


def read_def_components(path):
    if not os.path.isfile(path):
        fail(f"no DEF {path}")
    text = open(path).read()
    start = text.find("\nCOMPONENTS ")
    end = text.find("END COMPONENTS", start)
    if start < 0 or end < 0:
        fail(f"{path} has no COMPONENTS section")
    header = re.match(r"\nCOMPONENTS (\d+) ;", text[start:])
    components = {}
    for line in text[start:end].splitlines()[1:]:
        words = line.split()
        if not words or words[0] != "-":
            continue
        components[words[1].replace("\\", "")] = words[2]
    if header is None or int(header.group(1)) != len(components):
        fail(f"{path}: the COMPONENTS count does not match the {len(components)} components read")
    return components


def read_netlist_cells(path):
    cells = {}
    pattern = re.compile(r"^\s*(\w+_ASAP7_75t_\w+|fakeram_\w+)\s+(\\\S+|\S+)\s*\(", re.M)
    for found in pattern.finditer(open(path).read()):
        cells[found.group(2).lstrip("\\")] = found.group(1)
    if not cells:
        fail(f"no cell instance read from {path}")
    return cells


def read_slack(path):
    if not os.path.isfile(path):
        fail(f"no slack table {path}")
    slack = {}
    with open(path) as table:
        header = table.readline().rstrip("\n").split("\t")
        if header[:3] != ["instance", "cell", "func_setup_ps"]:
            fail(f"{path} is not a table of flow/cell_slack.tcl")
        for number, line in enumerate(table, 2):
            words = line.rstrip("\n").split("\t")
            if len(words) != len(header):
                fail(f"{path} line {number} has {len(words)} fields for {len(header)}")
            values = [None if word == "none" else float(word) for word in words[2:]]
            setups = [values[0]] + values[2:]
            timed = [value for value in setups if value is not None]
            slack[words[0].replace("\\", "")] = (words[1], min(timed) if timed else None)
    return slack


def change_kind(before, after):
    if before == after:
        return None
    old, new = split_cell(before), split_cell(after)
    if old is None or new is None or old[0] != new[0]:
        return "other function"
    if old[1] != new[1] and old[2] != new[2]:
        return "resized and Vt swap"
    return "resized" if old[1] != new[1] else "Vt swap"


def added_kind(name):
    leaf = name.split(".")[-1]
    if leaf.startswith("hold"):
        return "hold buffers"
    if leaf.startswith("clkbuf") or "_clock" in leaf:
        return "clock buffers"
    if leaf.startswith("spare_"):
        return "spares"
    if re.match(r"(rebuffer|load_slew|input|output|split|wire|max_cap|max_length)", leaf):
        return "repair buffers"
    return "other"


def bin_of(value):
    if value is None:
        return "untimed"
    for low, high, label in SLACK_BINS:
        if (low is None or value >= low) and (high is None or value < high):
            return label
    return None


class Layout:
    def __init__(self, label, flow, run, slack_path, lef, clock_ports):
        self.label = label
        rows = read_instances(os.path.join(run, "power", "instances.tsv"))
        final_netlist = os.path.join(flow, "final", "dslash_tile.v")
        if not os.path.isfile(final_netlist):
            fail(f"no final netlist {final_netlist}")
        netlist = Netlist(final_netlist, {name: cell["pins"] for name, cell in lef.items()})
        design = Design(netlist, lef)
        clock_cells, _ = design.clock_cells(clock_ports)
        self.slack = read_slack(slack_path)

        synthesized = read_netlist_cells(os.path.join(flow, "synth", "dslash_tile.v"))
        snapshots = [(stage, read_def_components(os.path.join(flow, path))) for stage, path in STAGES
                     if stage not in OPTIONAL_STAGES or os.path.isfile(os.path.join(flow, path))]
        self.stages = [stage for stage, _ in snapshots]
        final = snapshots[-1][1]

        self.cells = {}
        for name, kind in design.kind.items():
            if kind in ("physical", "macro"):
                continue
            key = clean(name)
            if key not in rows:
                fail(f"{label}: {key} is in the final netlist but not in the power table")
            if key not in final:
                fail(f"{label}: {key} is in the final netlist but not in the final DEF")
            cell, watts = rows[key]
            if cell != final[key]:
                fail(f"{label}: {key} is {cell} in the power table and {final[key]} in the final DEF")
            if key not in self.slack:
                fail(f"{label}: {key} has no row in the slack table")
            if kind == "register":
                group = "flip-flops"
            elif kind == "gate":
                group = "clock gates"
            else:
                group = "clock network" if name in clock_cells else "combinational"
            history = []
            previous = synthesized.get(key)
            origin = "synthesis" if previous is not None else None
            for stage, components in snapshots:
                if key not in components:
                    if previous is not None:
                        fail(f"{label}: {key} is missing from the {stage} DEF but in an earlier one")
                    continue
                master = components[key]
                if previous is None:
                    origin = stage
                    history.append((stage, "added"))
                else:
                    change = change_kind(previous, master)
                    if change:
                        history.append((stage, change))
                previous = master
            self.cells[key] = {"cell": cell, "watts": watts, "group": group, "origin": origin,
                               "history": history, "added": added_kind(key) if origin != "synthesis" else None,
                               "vt": (split_cell(cell) or (None, None, None))[2], "slack": self.slack[key][1]}
        self.vt_after = []
        for stage, components in [("synthesis", synthesized)] + snapshots:
            counts = collections.Counter()
            for name, master in components.items():
                parts = split_cell(master)
                if parts is None or name.startswith("spare_") or master.startswith(("TAPCELL", "FILLER", "DECAP")):
                    continue
                counts[parts[2]] += 1
            total = sum(counts.values())
            self.vt_after.append((stage, total, counts))


def milliwatts(watts):
    return f"{watts * 1e3:.3f}"


def power_of(cells):
    return sum(sum(cell["watts"]) if isinstance(cell["watts"], (list, tuple)) else cell["watts"] for cell in cells)


def total_watts(cell):
    watts = cell["watts"]
    return watts[-1] if isinstance(watts, (list, tuple)) else watts


def text_table(header, rows):
    widths = [max(len(str(row[i])) for row in [header] + rows) for i in range(len(header))]
    lines = ["  ".join(str(value).ljust(width) if i == 0 else str(value).rjust(width)
                       for i, (value, width) in enumerate(zip(row, widths))) for row in [header] + rows]
    return "\n".join(lines)


def rst_table(title, header, rows):
    lines = [f".. list-table:: {title}", "   :header-rows: 1", ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines.extend(f"     - {value}" for value in row[1:])
    return "\n".join(lines)


def stage_rows(layout):
    # for each stage: cells it added, cells whose cell it changed last (by kind), and their power at the end
    rows = []
    for stage in ["synthesis"] + [name for name, _ in STAGES]:
        if stage == "synthesis":
            kept = [cell for cell in layout.cells.values() if cell["origin"] == "synthesis" and not cell["history"]]
            rows.append([stage, "kept", len(kept), milliwatts(sum(total_watts(c) for c in kept)),
                         sum(1 for c in kept if c["vt"] == "SL"), slack_summary(kept)])
            continue
        for kind in KINDS:
            picked = [cell for cell in layout.cells.values() if cell["history"] and cell["history"][-1] == (stage, kind)]
            if not picked:
                continue
            rows.append([stage, f"{kind} (last change)", len(picked), milliwatts(sum(total_watts(c) for c in picked)),
                         sum(1 for c in picked if c["vt"] == "SL"), slack_summary(picked)])
    return rows


def slack_summary(cells):
    counts = collections.Counter(bin_of(cell["slack"]) for cell in cells)
    return " / ".join(str(counts.get(label, 0)) for _, _, label in SLACK_BINS)


def added_rows(layout):
    rows = []
    for stage in [name for name, _ in STAGES]:
        kinds = collections.defaultdict(list)
        for cell in layout.cells.values():
            if cell["origin"] == stage:
                kinds[cell["added"]].append(cell)
        for kind in sorted(kinds):
            picked = kinds[kind]
            rows.append([stage, kind, len(picked), milliwatts(sum(total_watts(c) for c in picked)),
                         sum(1 for c in picked if c["vt"] == "SL"), slack_summary(picked)])
    return rows


def vt_rows(layout):
    rows = []
    for group in ["flip-flops", "clock gates", "clock network", "combinational"]:
        for vt in ["R", "L", "SL"]:
            picked = [cell for cell in layout.cells.values() if cell["group"] == group and cell["vt"] == vt]
            if not picked:
                continue
            leakage = sum(cell["watts"][2] if isinstance(cell["watts"], (list, tuple)) else 0.0 for cell in picked)
            rows.append([group, VT_NAMES[vt], len(picked), milliwatts(sum(total_watts(c) for c in picked)),
                         milliwatts(leakage), slack_summary(picked)])
    return rows


def share_rows(layouts):
    rows = []
    for stage in ["synthesis"] + [name for name, _ in STAGES]:
        row = [stage]
        for layout in layouts:
            found = [item for item in layout.vt_after if item[0] == stage]
            if not found:
                row.append("-")
                continue
            _, total, counts = found[0]
            row.append(f"{counts.get('SL', 0)} ({100.0 * counts.get('SL', 0) / total:.1f}%)" if total else "-")
        rows.append(row)
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("layouts", nargs="+", help="LABEL=FLOW,RUN,SLACK")
    parser.add_argument("--sdc", nargs="+", required=True, help="constraints whose create_clock ports are the clock ports")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--rst")
    args = parser.parse_args()

    lef = read_lef(args.lef)
    clock_ports = read_clock_ports(args.sdc)
    layouts = []
    for item in args.layouts:
        label, _, paths = item.partition("=")
        parts = paths.split(",")
        if not label or len(parts) != 3:
            fail(f"{item} is not LABEL=FLOW,RUN,SLACK")
        layouts.append(Layout(label, *parts, lef, clock_ports))

    slack_header = "cells by setup slack at SS (" + " / ".join(label for _, _, label in SLACK_BINS) + ")"
    text, rst = [], []
    for layout in layouts:
        total = sum(total_watts(cell) for cell in layout.cells.values())
        text.append(f"layout {layout.label}: {len(layout.cells)} cells, {milliwatts(total)} mW at the func peak "
                    "(fillers, taps and macros aside)")
        header = ["stage", "cells", "count", "mW", "SLVT", slack_header]
        rows = stage_rows(layout)
        text += ["", "cells by the stage of their last change", text_table(header, rows)]
        rst += [rst_table(f"Layout {layout.label}: cells by the stage of their last change", header, rows), ""]
        rows = added_rows(layout)
        text += ["", "cells that the stages added, by kind", text_table(header, rows)]
        rst += [rst_table(f"Layout {layout.label}: cells that the stages added", header, rows), ""]
        header = ["class", "Vt", "count", "mW", "leakage mW", slack_header]
        rows = vt_rows(layout)
        text += ["", "cells by class and threshold voltage", text_table(header, rows), ""]
        rst += [rst_table(f"Layout {layout.label}: cells by class and threshold voltage", header, rows), ""]
    header = ["after"] + [layout.label for layout in layouts]
    rows = share_rows(layouts)
    text += ["SLVT cells after each stage (spares, taps and fill aside)", text_table(header, rows)]
    rst += [rst_table("SLVT cells after each stage", header, rows)]
    os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
    with open(args.out, "w") as out:
        out.write("\n".join(text) + "\n")
    if args.rst:
        with open(args.rst, "w") as out:
            out.write("\n".join(rst) + "\n")
    print("\n".join(text))


if __name__ == "__main__":
    main()

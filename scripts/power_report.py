#!/usr/bin/env python3
import argparse
import collections
import glob
import json
import math
import os
import re
import sys
import textwrap

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_scan import Netlist  # noqa: E402

COLUMNS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
FIGURES = ["power_mw", "macro_power_mw", "clock_power_mw", "sequential_power_mw", "combinational_power_mw",
           "leakage_power_mw", "internal_power_mw", "switching_power_mw"]
TOLERANCE_MW = 0.01

CLASSES = ["flip-flops", "clock gates", "clock network", "combinational", "fillers and taps"]
CLASS_OF_KIND = {"register": "flip-flops", "gate": "clock gates", "physical": "fillers and taps"}
UNIT_CLASSES = ["flip-flops", "clock gates", "clock network", "combinational"]
SPECIAL_UNITS = ["clock trunk", "output ports", "spares", "no load"]

GATE_CELL = re.compile(r"^ICG")
SPARE = re.compile(r"^spare_\d+_")
LANE = re.compile(r"^g_lane\[(\d+)\]\.u_lane\.")
INDEX = re.compile(r"\[\d+\]")
CREATE_CLOCK = re.compile(r"^\s*create_clock\b.*\[get_ports\s+\{?([^\]}]+)\}?\s*\]")


def fail(message):
    sys.exit(f"power_report: {message}")


def read_lef(paths):
    cells = {}
    for path in paths:
        macro = None
        pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = cells.setdefault(words[1], {"class": "", "pins": {}, "signal": False, "clock": None})
                    pin = None
                elif macro is None:
                    continue
                elif words[0] == "CLASS" and pin is None:
                    macro["class"] = words[1]
                elif words[0] == "PIN":
                    pin = re.sub(r"\[\d+\]$", "", words[1])
                    macro["pins"][pin] = None
                elif words[0] == "DIRECTION" and pin:
                    macro["pins"][pin] = words[1]
                elif words[0] == "USE" and pin:
                    if words[1] not in ("POWER", "GROUND"):
                        macro["signal"] = True
                    if words[1] == "CLOCK":
                        macro["clock"] = pin
                elif words[0] == "END" and len(words) > 1 and pin == words[1]:
                    pin = None
    return cells


def cell_kind(name, lef):
    if name not in lef:
        fail(f"cell {name} is in no LEF file")
    cell = lef[name]
    if cell["class"] == "BLOCK":
        return "macro"
    if not cell["signal"]:
        return "physical"
    if cell["clock"]:
        return "gate" if GATE_CELL.match(name) else "register"
    return "logic"


def read_figures(path):
    if not os.path.isfile(path):
        fail(f"no sign-off report {path}")
    with open(path) as handle:
        figures = json.load(handle).get("figures", {})
    values = {}
    for key in FIGURES:
        value = figures.get(key)
        if not isinstance(value, (int, float)) or not math.isfinite(value):
            fail(f"{path} has no figure {key}")
        values[key] = float(value)
    return values


def read_instances(path):
    if not os.path.isfile(path):
        fail(f"no instance power table {path}")
    rows = {}
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != COLUMNS:
            fail(f"{path}: header {header} is not {COLUMNS}")
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(COLUMNS) or not fields[0] or not fields[1]:
                fail(f"{path} line {number}: cannot parse {line.rstrip()!r}")
            try:
                watts = [float(field) for field in fields[2:]]
            except ValueError:
                fail(f"{path} line {number}: cannot parse {line.rstrip()!r}")
            if not all(math.isfinite(value) for value in watts):
                fail(f"{path} line {number}: power is not a finite number")
            if fields[0] in rows:
                fail(f"{path} line {number}: instance {fields[0]} is listed twice")
            rows[fields[0]] = (fields[1], watts)
    if not rows:
        fail(f"{path} holds no instance")
    return rows


def read_clock_ports(paths):
    ports = set()
    for path in paths:
        if not os.path.isfile(path):
            fail(f"no constraint file {path}")
        with open(path) as handle:
            for line in handle:
                found = CREATE_CLOCK.match(line)
                if found:
                    ports.update(found.group(1).split())
    if not ports:
        fail(f"no create_clock on a port in {' '.join(paths)}")
    return sorted(ports)


def unit_of(name):
    if SPARE.match(name):
        return "spares"
    lane = LANE.match(name)
    if lane:
        return f"g_lane[{lane.group(1)}].u_lane"
    if "." not in name:
        return "top"
    return re.sub(r"\d+$", "*", INDEX.sub("[*]", name.split(".")[0]))


def group_of(name):
    name = name.split("$")[0]
    if SPARE.match(name):
        return SPARE.sub("spare_*_", name)
    levels = name.split(".")
    return ".".join([INDEX.sub("[*]", level) for level in levels[:-1]] + [INDEX.sub("", levels[-1])])


class Design:
    def __init__(self, netlist, lef):
        self.netlist = netlist
        self.kind = {}
        self.inputs = {}
        self.outputs = {}
        self.clock_net = {}
        for name, (cell, pins) in netlist.instances.items():
            kind = cell_kind(cell, lef)
            self.kind[name] = kind
            directions = lef[cell]["pins"]
            self.inputs[name] = [netlist.find(bit) for pin, bits in pins.items()
                                 if directions.get(pin) == "INPUT" for bit in bits]
            self.outputs[name] = [netlist.find(bit) for pin, bits in pins.items()
                                  if directions.get(pin) == "OUTPUT" for bit in bits]
            if kind in ("register", "gate", "macro"):
                clock = lef[cell]["clock"] or next((pin for pin in ("CLK", "clk") if pin in pins), None)
                if clock is None or not pins.get(clock):
                    fail(f"{name} ({cell}) has no connected clock pin")
                self.clock_net[name] = netlist.find(pins[clock][0])

    def driver(self, net):
        driver = self.netlist.driver.get(net)
        return driver[1] if driver and driver[0] == "pin" else None

    def clock_cells(self, clock_ports):
        # a cell is on the clock network when its output lies both behind a clock pin and ahead of a clock port,
        # which keeps the test_mode selects of the clock multiplexers and the spare ties out
        behind = set()
        stack = list(self.clock_net.values())
        while stack:
            net = stack.pop()
            if net in behind:
                continue
            behind.add(net)
            name = self.driver(net)
            if name is None:
                continue
            if self.kind[name] == "logic":
                stack.extend(self.inputs[name])
            elif self.kind[name] == "gate":
                stack.append(self.clock_net[name])

        ahead = set()
        stack = [self.netlist.find(port) for port in clock_ports]
        while stack:
            net = stack.pop()
            if net in ahead or net not in behind:
                continue
            ahead.add(net)
            for load in self.netlist.loads.get(net, []):
                if load[0] != "pin":
                    continue
                name = load[1]
                if self.kind[name] == "logic" or (self.kind[name] == "gate" and self.clock_net[name] == net):
                    stack.extend(self.outputs[name])

        cells = set()
        for net in ahead:
            name = self.driver(net)
            if name is not None and self.kind[name] == "logic":
                cells.add(name)
        return cells, ahead

    def gate_registers(self, cells, gates):
        memo = {}

        def registers(name):
            if name not in memo:
                memo[name] = collections.Counter()
                found = collections.Counter()
                for net in self.outputs[name]:
                    for load in self.netlist.loads.get(net, []):
                        if load[0] != "pin":
                            continue
                        if load[1] in cells:
                            found += registers(load[1])
                        elif self.kind[load[1]] == "gate" and self.clock_net[load[1]] == net:
                            found += registers(load[1])
                        elif self.kind[load[1]] in ("register", "macro") and self.clock_net[load[1]] == net:
                            found[unit_of(clean(load[1]))] += 1
                memo[name] = found
            return memo[name]

        return {name: registers(name) for name in gates}

    def clock_units(self, cells, sink_units):
        memo = {}

        def sinks(name):
            if name not in memo:
                units = set()
                for net in self.outputs[name]:
                    for load in self.netlist.loads.get(net, []):
                        if load[0] != "pin":
                            continue
                        if load[1] in cells:
                            units |= sinks(load[1])
                        elif self.kind[load[1]] in ("register", "gate", "macro"):
                            units.add(sink_units[load[1]])
                memo[name] = units
            return memo[name]

        units = {}
        for name in sorted(cells):
            found = sinks(name)
            units[name] = next(iter(found)) if len(found) == 1 else "clock trunk"
        return units

    def logic_units(self, clock_cells, clock_nets, units):
        # multi-source breadth-first search backward from every register, gate and macro input, every output
        # port and every non-clock input of the clock network, so each cell takes the unit of its nearest load
        queue = collections.deque()
        for name, kind in self.kind.items():
            if kind in ("register", "gate", "macro"):
                queue.extend((net, units[name]) for net in self.inputs[name])
        for net, loads in self.netlist.loads.items():
            if any(load[0] == "port" for load in loads):
                queue.append((net, "output ports"))
        for name in self.kind:
            if name in clock_cells:
                queue.extend((net, units[name]) for net in self.inputs[name] if net not in clock_nets)

        seen = set()
        while queue:
            net, unit = queue.popleft()
            if net in seen:
                continue
            seen.add(net)
            name = self.driver(net)
            if name is None or self.kind[name] != "logic" or name in units:
                continue
            units[name] = unit
            queue.extend((input_net, unit) for input_net in self.inputs[name])

        for name, kind in self.kind.items():
            if kind == "logic" and name not in units:
                units[name] = "no load"


def clean(name):
    return name.replace("\\", "")


def milliwatts(watts):
    return [1e3 * value for value in watts]


def add(total, watts):
    for index, value in enumerate(watts):
        total[index] += value


def text_table(header, rows):
    widths = [max(len(str(row[index])) for row in [header] + rows) for index in range(len(header))]
    lines = []
    for row in [header] + rows:
        cells = [str(row[0]).ljust(widths[0])] + [str(value).rjust(widths[index + 1]) for index, value in enumerate(row[1:])]
        lines.append("  ".join(cells).rstrip())
    return lines


def rst_table(title, header, rows):
    lines = [f".. list-table:: {title}", "   :header-rows: 1", ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines.extend(f"     - {value}" for value in row[1:])
    return lines


def main():
    parser = argparse.ArgumentParser(description="Power of a sign-off run by class, unit and register group.")
    parser.add_argument("run", help="sign-off run folder (report.json, power/instances.tsv)")
    parser.add_argument("netlist", help="final netlist of the layout that the run judged")
    parser.add_argument("--sdc", nargs="+", required=True, help="constraints whose create_clock ports are the clock ports")
    parser.add_argument("--lef", nargs="*", help="LEF files for cells and pins (default: the ASAP7 platform's)")
    parser.add_argument("--groups", type=int, default=40, help="register groups listed")
    parser.add_argument("--out", help="text report")
    parser.add_argument("--rst", help="reStructuredText tables for a run record")
    args = parser.parse_args()

    # inputs
    figures = read_figures(os.path.join(args.run, "report.json"))
    rows = read_instances(os.path.join(args.run, "power", "instances.tsv"))
    clock_ports = read_clock_ports(args.sdc)
    if args.lef:
        lef_files = args.lef
    else:
        if not os.environ.get("FLOW_HOME"):
            fail("FLOW_HOME is not set, so the platform's LEF files are unknown (or give --lef)")
        lef_files = sorted(glob.glob(os.path.join(os.environ["FLOW_HOME"], "platforms/asap7/lef/*.lef")))
    for path in lef_files + [args.netlist]:
        if not os.path.isfile(path):
            fail(f"no file {path}")
    lef = read_lef(lef_files)
    netlist = Netlist(args.netlist, {name: cell["pins"] for name, cell in lef.items()})
    design = Design(netlist, lef)

    # instance table against the netlist, fillers and taps aside
    names = {clean(name): name for name in netlist.instances}
    missing = sorted(name for name, (cell, _) in rows.items() if name not in names and cell_kind(cell, lef) != "physical")
    extra = sorted(clean(name) for name, kind in design.kind.items() if kind != "physical" and clean(name) not in rows)
    differ = sorted(name for name, (cell, _) in rows.items()
                    if name in names and netlist.instances[names[name]][0] != cell)
    for problem, found in (("in the power table but not in the netlist", missing),
                           ("in the netlist but not in the power table", extra),
                           ("of another cell in the netlist than in the power table", differ)):
        if found:
            fail(f"{len(found)} instances {problem}: {' '.join(found[:10])}")
    for port in clock_ports:
        if netlist.ports.get(port) != "input":
            fail(f"clock port {port} is not an input port of the netlist")

    # classes
    clock_cells, clock_nets = design.clock_cells(clock_ports)
    if not clock_cells:
        fail(f"no clock network cell found from the clock ports {' '.join(clock_ports)}")
    classes = {}
    for name, kind in design.kind.items():
        if kind == "macro":
            classes[name] = "macros"
        elif kind == "logic":
            classes[name] = "clock network" if name in clock_cells else "combinational"
        else:
            classes[name] = CLASS_OF_KIND[kind]
    for name in rows:
        if name not in names:
            classes[name] = "fillers and taps"

    # units
    units = {name: unit_of(clean(name)) for name, kind in design.kind.items() if kind in ("register", "gate", "macro")}

    # synthesis places its own clock gates at the top level, so each is booked under the unit of the registers it clocks
    top_gates = sorted(name for name, kind in design.kind.items() if kind == "gate" and units[name] == "top")
    gate_registers = design.gate_registers(clock_cells, top_gates)
    untraced = [clean(name) for name in top_gates if not gate_registers[name]]
    if untraced:
        fail(f"no unit for {len(untraced)} top-level clock gates, because no register or macro is clocked from them: "
             f"{' '.join(untraced[:10])}")
    shared_gates = []
    for name in top_gates:
        counts = gate_registers[name]
        units[name] = min(counts, key=lambda unit: (-counts[unit], unit))
        if len(counts) > 1:
            shared_gates.append((clean(name), counts))
    units.update(design.clock_units(clock_cells, units))
    design.logic_units(clock_cells, clock_nets, units)

    # combinational cones by the register group they feed, found the same way with groups in place of units
    cone_units = {name: group_of(clean(name)) if kind == "register" else units[name]
                  for name, kind in design.kind.items() if kind in ("register", "gate", "macro")}
    cone_units.update({name: units[name] for name in clock_cells})
    design.logic_units(clock_cells, clock_nets, cone_units)

    # sums
    by_class = collections.defaultdict(lambda: [0, [0.0] * 4])
    by_unit = collections.defaultdict(lambda: {"count": 0, "classes": collections.defaultdict(float)})
    by_group = collections.defaultdict(lambda: [0, 0.0])
    by_cone = collections.defaultdict(lambda: [0, 0.0])
    for name, (_, watts) in rows.items():
        netlist_name = names.get(name)
        kind = classes[netlist_name] if netlist_name else classes[name]
        by_class[kind][0] += 1
        add(by_class[kind][1], watts)
        if kind in UNIT_CLASSES:
            unit = by_unit[units[netlist_name]]
            unit["count"] += 1
            unit["classes"][kind] += watts[3]
        if kind == "combinational":
            cone = by_cone[cone_units[netlist_name]]
            cone[0] += 1
            cone[1] += watts[3]
        if kind == "flip-flops":
            group = by_group[group_of(name)]
            group[0] += 1
            group[1] += watts[3]
    if not by_class["flip-flops"][0] or not by_unit or not by_group:
        fail("the power table holds no flip-flop, so the tables would be empty")

    standard = [0, [0.0] * 4]
    for kind in CLASSES:
        standard[0] += by_class[kind][0]
        add(standard[1], by_class[kind][1])
    standard_mw = 1e3 * standard[1][3]
    signoff_mw = figures["power_mw"] - figures["macro_power_mw"]

    # class table
    def class_row(label, entry):
        return [label, entry[0]] + [f"{value:.3f}" for value in milliwatts(entry[1])]

    class_header = ["class", "count", "internal", "switching", "leakage", "total"]
    class_rows = [class_row(kind, by_class[kind]) for kind in CLASSES]
    class_rows.append(class_row("standard cells", standard))
    class_rows.append(class_row("macros", by_class["macros"]))

    # unit table
    def unit_row(label, entries):
        count = sum(entry["count"] for entry in entries)
        values = [sum(entry["classes"][kind] for entry in entries) for kind in UNIT_CLASSES]
        return [label, count] + [f"{1e3 * value:.3f}" for value in values + [sum(values)]]

    def unit_total(unit):
        return sum(by_unit[unit]["classes"].values())

    lanes = sorted((unit for unit in by_unit if LANE.match(unit + ".")),
                   key=lambda unit: int(LANE.match(unit + ".").group(1)))
    others = sorted((unit for unit in by_unit if unit not in lanes and unit not in SPECIAL_UNITS),
                    key=unit_total, reverse=True)
    unit_header = ["unit", "count"] + UNIT_CLASSES + ["total"]
    unit_rows = [unit_row(unit, [by_unit[unit]]) for unit in lanes]
    if lanes:
        unit_rows.append(unit_row(f"lanes ({len(lanes)})", [by_unit[unit] for unit in lanes]))
    unit_rows += [unit_row(unit, [by_unit[unit]]) for unit in others]
    unit_rows += [unit_row(unit, [by_unit[unit]]) for unit in SPECIAL_UNITS if unit in by_unit]
    unit_rows.append(unit_row("all units", list(by_unit.values())))

    # register group table
    groups = sorted(by_group.items(), key=lambda item: (-item[1][1], item[0]))
    group_header = ["register group", "flip-flops", "total mW", "uW per flip-flop"]
    group_rows = [[group, count, f"{1e3 * watts:.3f}", f"{1e6 * watts / count:.2f}"]
                  for group, (count, watts) in groups[:args.groups]]

    # combinational cone table
    cone_mw = 1e3 * sum(watts for _, watts in by_cone.values())
    if abs(cone_mw - 1e3 * by_class["combinational"][1][3]) > 1e-6:
        fail(f"the cones hold {cone_mw:.6f} mW, the combinational class {1e3 * by_class['combinational'][1][3]:.6f} mW")
    cones = sorted(by_cone.items(), key=lambda item: (-item[1][1], item[0]))
    cone_header = ["register group or unit fed", "cells", "total mW"]
    cone_rows = [[cone, count, f"{1e3 * watts:.3f}"] for cone, (count, watts) in cones[:args.groups]]

    # sign-off figures against the table
    table_mw = {
        "power_mw": standard_mw + 1e3 * by_class["macros"][1][3],
        "macro_power_mw": 1e3 * by_class["macros"][1][3],
        "clock_power_mw": 1e3 * (by_class["clock network"][1][3] + by_class["clock gates"][1][3]),
        "sequential_power_mw": 1e3 * by_class["flip-flops"][1][3],
        "combinational_power_mw": 1e3 * (by_class["combinational"][1][3] + by_class["fillers and taps"][1][3]),
        "leakage_power_mw": 1e3 * (standard[1][2] + by_class["macros"][1][2]),
        "internal_power_mw": 1e3 * (standard[1][0] + by_class["macros"][1][0]),
        "switching_power_mw": 1e3 * (standard[1][1] + by_class["macros"][1][1]),
    }
    figure_header = ["sign-off figure", "sign-off", "table"]
    figure_rows = [["power_mw - macro_power_mw", f"{signoff_mw:.3f}", f"{standard_mw:.3f}"]]
    figure_rows += [[key, f"{figures[key]:.3f}", f"{table_mw[key]:.3f}"] for key in FIGURES]

    report = [f"power of {args.run} (mW), netlist {args.netlist}", ""]
    report += text_table(class_header, class_rows)
    report += ["", "clock ports: " + " ".join(clock_ports), ""]
    report += text_table(figure_header, figure_rows)
    report += ["", "the table's clock figure is the clock network and the clock gates, its combinational figure",
               "includes fillers and taps, and the macros' rows leave out the power that sign-off adds to each macro", ""]
    report += text_table(unit_header, unit_rows)
    gate_mw = 1e3 * sum(rows[clean(name)][1][3] for name in top_gates)
    gate_note = (f"the {len(top_gates)} clock gates at the top level ({gate_mw:.3f} mW) are booked under the unit of the "
                 f"registers they clock. A gate that clocks registers of several units goes to the unit holding most of "
                 f"them, the first by name on a tie. {len(shared_gates) or 'None'} of them "
                 f"{'clock' if len(shared_gates) > 1 else 'clocks'} several units")
    report += [""] + textwrap.wrap(gate_note + (", by register count:" if shared_gates else "."), 110)
    report += [f"  {gate}: " + ", ".join(f"{unit} {count}" for unit, count in sorted(counts.items()))
               for gate, counts in shared_gates]
    report += ["", f"register groups, {min(args.groups, len(groups))} of {len(groups)}", ""]
    report += text_table(group_header, group_rows)
    report += ["", f"combinational cells by the register group they feed, {min(args.groups, len(cones))} of {len(cones)}", ""]
    report += text_table(cone_header, cone_rows)

    difference = round(standard_mw - signoff_mw, 4) + 0.0
    agrees = abs(difference) <= TOLERANCE_MW
    verdict = (f"standard cells {standard_mw:.3f} mW, sign-off power_mw - macro_power_mw {signoff_mw:.3f} mW, "
               f"difference {difference:+.4f} mW, {'within' if agrees else 'more than'} {TOLERANCE_MW} mW")
    report += ["", verdict]
    text = "\n".join(report) + "\n"
    sys.stdout.write(text)
    if args.out:
        os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
        with open(args.out, "w") as handle:
            handle.write(text)
    if args.rst:
        fragment = [verdict[0].upper() + verdict[1:] + ".", ""]
        fragment += rst_table("Power by class (mW)", class_header, class_rows) + [""]
        fragment += rst_table("Power by unit (mW)", unit_header, unit_rows) + [""]
        fragment += [gate_note[0].upper() + gate_note[1:] + (", by register count:" if shared_gates else "."), ""]
        fragment += [f"* {gate}: " + ", ".join(f"{unit} {count}" for unit, count in sorted(counts.items()))
                     for gate, counts in shared_gates]
        fragment += [""] if shared_gates else []
        fragment += rst_table(f"Register groups, top {len(group_rows)}", group_header, group_rows) + [""]
        fragment += rst_table(f"Combinational cells by the register group they feed, top {len(cone_rows)}",
                              cone_header, cone_rows)
        os.makedirs(os.path.dirname(os.path.abspath(args.rst)), exist_ok=True)
        with open(args.rst, "w") as handle:
            handle.write("\n".join(fragment) + "\n")

    if not agrees:
        fail(f"the standard cells' total differs from sign-off ({verdict})")


if __name__ == "__main__":
    main()

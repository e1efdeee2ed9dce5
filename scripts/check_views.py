#!/usr/bin/env python3
import argparse
import bisect
import fnmatch
import os
import re
import sys
import tomllib

CELL = "dslash_tile"
MODES = ("func", "shift", "capture")
CORNERS = ("SS", "TT", "FF")
MODE_CLOCKS = {"func": {"clk", "pclk"}, "shift": {f"scan_clk{g}" for g in range(4)},
               "capture": {f"scan_clk{g}" for g in range(4)}}
# the model's arcs are read at the slew the flat timing had at the ports, which is none without a driving cell
PORT_SLEW = 0.0
EXCEPTION_COMMANDS = ("set_false_path", "set_max_delay", "set_min_delay", "set_multicycle_path", "set_case_analysis",
                      "set_disable_timing", "set_clock_groups", "set_logic_zero", "set_logic_one")
CLOCK_TIMING_TYPES = {"min_pulse_width", "minimum_period", "min_clock_tree_path", "max_clock_tree_path"}


class CheckError(Exception):
    pass


def read_text(path):
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        raise CheckError(f"{path} is missing or empty")
    with open(path) as stream:
        return stream.read()


# netlist

def read_netlist_ports(path):
    text = read_text(path)
    match = re.search(rf"^module\s+{CELL}\s*\((.*?)\);(.*?)^endmodule", text, re.M | re.S)
    if not match:
        raise CheckError(f"{path}: no module {CELL}")
    ports = {}
    for kind, high, low, name in re.findall(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+?)\s*;",
                                            match.group(2), re.M):
        if high:
            step = 1 if int(low) <= int(high) else -1
            for bit in range(int(low), int(high) + step, step):
                ports[f"{name}[{bit}]"] = kind
        else:
            ports[name] = kind
    declared = [word.strip() for word in match.group(1).split(",")]
    bases = {re.sub(r"\[\d+\]$", "", port) for port in ports}
    if set(declared) != bases:
        raise CheckError(f"{path}: the header of {CELL} and its port declarations differ")
    return ports


# DEF

ORIENT = {
    "N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y), "E": lambda x, y: (-y, x), "W": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y), "FE": lambda x, y: (y, x), "FW": lambda x, y: (-y, -x),
}


def read_def(path):
    text = read_text(path)
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die_text = re.search(r"^DIEAREA(.*?);", text, re.M)
    if not die_text:
        raise CheckError(f"{path}: no DIEAREA")
    die = [(int(x), int(y)) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", die_text.group(1))]
    if len(die) == 2:
        (x0, y0), (x1, y1) = die
        die = [(x0, y0), (x0, y1), (x1, y1), (x1, y0)]
    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.M | re.S)
    if not section:
        raise CheckError(f"{path}: no PINS section")
    pins = {}
    for entry in section.group(1).split(";"):
        if not entry.strip():
            continue
        head = re.match(r"\s*-\s+(\S+)\s+\+\s+NET\s+(\S+)", entry)
        if not head:
            raise CheckError(f"{path}: unparsed pin entry '{entry.strip()[:60]}'")
        shapes = []
        for port in re.split(r"\+\s+PORT", entry)[1:] if "+ PORT" in entry else [entry]:
            place = re.search(r"\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", port)
            layers = re.findall(r"\+\s+LAYER\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", port)
            if not place or not layers or re.search(r"\+\s+(POLYGON|VIA)\b", port):
                raise CheckError(f"{path}: unparsed shape of pin {head.group(1)}")
            px, py, orient = int(place.group(1)), int(place.group(2)), place.group(3)
            for layer, *corners in layers:
                a = ORIENT[orient](int(corners[0]), int(corners[1]))
                b = ORIENT[orient](int(corners[2]), int(corners[3]))
                shapes.append((layer, min(a[0], b[0]) + px, min(a[1], b[1]) + py,
                               max(a[0], b[0]) + px, max(a[1], b[1]) + py))
        pins[head.group(1)] = sorted(shapes)
    return units, die, pins


# LEF

def read_lef(path, units):
    text = read_text(path)
    match = re.search(rf"^MACRO\s+{CELL}\s*$(.*?)^END\s+{CELL}\s*$", text, re.M | re.S)
    if not match:
        raise CheckError(f"{path}: no MACRO {CELL}")
    size = None
    pins = {}
    obstructions = []
    pin = None
    in_port = in_obstruction = False
    layer = None
    for number, line in enumerate(match.group(1).splitlines(), 1):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        key = words[0]
        if key == "SIZE":
            size = (round(float(words[1]) * units), round(float(words[3]) * units))
        elif key in ("FOREIGN", "CLASS", "ORIGIN", "SYMMETRY", "SITE") and pin is None and not in_obstruction:
            continue
        elif key == "PIN":
            pin = words[1]
            pins[pin] = {"shapes": [], "direction": None, "use": "SIGNAL"}
        elif key == "DIRECTION" and pin:
            pins[pin]["direction"] = words[1]
        elif key == "USE" and pin:
            pins[pin]["use"] = words[1]
        elif key == "PORT" and pin:
            in_port = True
        elif key == "OBS":
            in_obstruction = True
        elif key == "LAYER" and (in_port or in_obstruction):
            layer = words[1]
        elif key == "RECT" and (in_port or in_obstruction) and layer and len(words) >= 5:
            x0, y0, x1, y1 = (round(float(word) * units) for word in words[1:5])
            shape = (layer, min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1))
            (pins[pin]["shapes"] if in_port else obstructions).append(shape)
        elif key == "END" and in_port and len(words) == 1:
            in_port = False
            layer = None
        elif key == "END" and pin and len(words) == 2 and words[1] == pin:
            pins[pin]["shapes"].sort()
            pin = None
        elif key == "END" and in_obstruction and len(words) == 1:
            in_obstruction = False
            layer = None
        else:
            raise CheckError(f"{path}: unparsed line {number} of MACRO {CELL}: '{line.strip()}'")
    if size is None:
        raise CheckError(f"{path}: MACRO {CELL} has no SIZE")
    return size, pins, obstructions


def inside_outline(rect, outline):
    # a rectangle lies in a rectilinear outline when its corners do and no outline vertex is strictly inside it
    def contains(x, y):
        crossings = 0
        on_edge = False
        for (ax, ay), (bx, by) in zip(outline, outline[1:] + outline[:1]):
            if min(ax, bx) <= x <= max(ax, bx) and min(ay, by) <= y <= max(ay, by):
                on_edge = True
            if (ay > y) != (by > y) and x < ax + (y - ay) * (bx - ax) / (by - ay):
                crossings += 1
        return on_edge or crossings % 2 == 1
    x0, y0, x1, y1 = rect
    if not all(contains(x, y) for x, y in ((x0, y0), (x0, y1), (x1, y0), (x1, y1))):
        return False
    return not any(x0 < vx < x1 and y0 < vy < y1 for vx, vy in outline)


def check_pins(netlist_ports, def_data, lef_data, failures):
    units, die, def_pins = def_data
    size, lef_pins, obstructions = lef_data
    xs = [x for x, _ in die]
    ys = [y for _, y in die]
    if size != (max(xs) - min(xs), max(ys) - min(ys)) or (min(xs), min(ys)) != (0, 0):
        failures.append(f"lef: SIZE {size[0] / units} by {size[1] / units} is not the DEF's die")
    matched = 0
    for port in sorted(netlist_ports):
        if port not in lef_pins:
            failures.append(f"lef: netlist port {port} is no pin of the LEF")
        elif port not in def_pins:
            failures.append(f"lef: netlist port {port} is no pin of the DEF")
        elif lef_pins[port]["shapes"] != def_pins[port]:
            failures.append(f"lef: pin {port} is {lef_pins[port]['shapes']} in the LEF and {def_pins[port]} in the DEF")
        elif lef_pins[port]["direction"] != netlist_ports[port].upper():
            failures.append(f"lef: pin {port} is {lef_pins[port]['direction']} in the LEF and {netlist_ports[port]} in the netlist")
        else:
            matched += 1
    supplies = [name for name, pin in lef_pins.items() if pin["use"] in ("POWER", "GROUND")]
    for name in sorted(set(lef_pins) - set(netlist_ports) - set(supplies)):
        failures.append(f"lef: pin {name} is no port of the netlist")
    for name in ("VDD", "VSS"):
        if name not in supplies:
            failures.append(f"lef: no {name} pin")
        elif lef_pins[name]["shapes"] != def_pins.get(name):
            failures.append(f"lef: the {name} shapes differ from the DEF's")
        elif {shape[0] for shape in lef_pins[name]["shapes"]} != {"M9"}:
            failures.append(f"lef: {name} has shapes off M9")
    outside = [shape for shape in obstructions if not inside_outline(shape[1:], die)]
    if outside:
        failures.append(f"lef: {len(outside)} obstructions reach outside the L, the first {outside[0]}")
    by_layer = {}
    for shape in obstructions:
        by_layer.setdefault(shape[0], []).append(shape[1:])
    covered = 0
    for name, pin in lef_pins.items():
        for layer, x0, y0, x1, y1 in pin["shapes"]:
            for ox0, oy0, ox1, oy1 in by_layer.get(layer, []):
                if ox0 < x1 and x0 < ox1 and oy0 < y1 and y0 < oy1:
                    covered += 1
                    if covered == 1:
                        failures.append(f"lef: an obstruction on {layer} covers pin {name}")
    print(f"check_views: lef {matched} of {len(netlist_ports)} ports at the DEF's pin shapes, {len(supplies)} supply pins, "
          f"{len(obstructions) - len(outside)} of {len(obstructions)} obstructions inside the L")


# Liberty

TOKEN = re.compile(r'\s+|/\*.*?\*/|\\\n|"(?:[^"\\]|\\.)*"|[(){}:;,]|[^\s(){}:;,"]+', re.S)


def tokenize(text, path):
    tokens = []
    line = 1
    position = 0
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            raise CheckError(f"{path}: unparsed text at line {line}")
        token = match.group(0)
        if not (token.isspace() or token.startswith("/*") or token == "\\\n"):
            tokens.append((token, line))
        line += token.count("\n")
        position = match.end()
    return tokens


def parse_liberty(path):
    tokens = tokenize(read_text(path), path)
    position = 0

    def fail(message):
        line = tokens[min(position, len(tokens) - 1)][1]
        raise CheckError(f"{path}: {message} at line {line}")

    def value(token):
        return token[1:-1] if token.startswith('"') else token

    def arguments():
        nonlocal position
        values = []
        position += 1
        while tokens[position][0] != ")":
            if tokens[position][0] == ",":
                position += 1
                continue
            if tokens[position][0] in "(){}:;":
                fail("unparsed argument list")
            values.append(value(tokens[position][0]))
            position += 1
        position += 1
        return values

    def group_body():
        nonlocal position
        body = {"attributes": {}, "complex": {}, "groups": []}
        while position < len(tokens):
            name = tokens[position][0]
            if name == "}":
                position += 1
                return body
            if position + 1 >= len(tokens):
                fail("unfinished group")
            following = tokens[position + 1][0]
            if following == ":":
                if position + 3 >= len(tokens) or tokens[position + 3][0] != ";":
                    fail(f"unparsed attribute {name}")
                body["attributes"][name] = value(tokens[position + 2][0])
                position += 4
            elif following == "(":
                position += 1
                args = arguments()
                if position < len(tokens) and tokens[position][0] == "{":
                    position += 1
                    body["groups"].append((name, args, group_body()))
                elif position < len(tokens) and tokens[position][0] == ";":
                    position += 1
                    body["complex"].setdefault(name, []).append(args)
                else:
                    fail(f"unparsed statement {name}")
            else:
                fail(f"unparsed statement {name}")
        fail("unfinished group")

    if len(tokens) < 4 or tokens[0][0] != "library" or tokens[1][0] != "(":
        raise CheckError(f"{path}: no library group")
    position = 1
    args = arguments()
    if tokens[position][0] != "{":
        fail("unparsed library head")
    position += 1
    library = group_body()
    if position != len(tokens):
        fail("text after the library group")
    return args, library


def numbers(text):
    return [float(word) for word in text.split(",") if word.strip()]


def lookup(axis, point):
    # the index pair around a point, or the last pair beyond the ends, as the timer extrapolates
    if len(axis) == 1:
        return 0, 0, 0.0
    at = min(max(bisect.bisect_right(axis, point) - 1, 0), len(axis) - 2)
    return at, at + 1, (point - axis[at]) / (axis[at + 1] - axis[at])


class Table:
    def __init__(self, group, templates, where):
        name, args, body = group
        template = templates.get(args[0]) if args else None
        if args and args[0] != "scalar" and template is None:
            raise CheckError(f"{where}: table {name} names no known template {args[0]}")
        self.variables = []
        self.indices = []
        for i in (1, 2, 3):
            variable = (template or {}).get(f"variable_{i}")
            index = body["complex"].get(f"index_{i}") or (template or {}).get(f"index_{i}")
            if variable is None:
                break
            if index is None:
                raise CheckError(f"{where}: table {name} has no index_{i}")
            self.variables.append(variable)
            self.indices.append(numbers(index[0][0]))
        rows = body["complex"].get("values")
        if not rows:
            raise CheckError(f"{where}: table {name} has no values")
        self.values = [numbers(row) for row in rows[0]]
        if len(self.variables) > 2:
            raise CheckError(f"{where}: table {name} has {len(self.variables)} dimensions")

    def at(self, **point):
        for variable in self.variables:
            if variable not in point:
                raise CheckError(f"table over {variable}, which the check does not evaluate")
        if not self.variables:
            return self.values[0][0]
        if len(self.variables) == 1:
            row = self.values[0] if len(self.values) == 1 else [row[0] for row in self.values]
            low, high, share = lookup(self.indices[0], point[self.variables[0]])
            return row[low] + share * (row[high] - row[low])
        low1, high1, share1 = lookup(self.indices[0], point[self.variables[0]])
        low2, high2, share2 = lookup(self.indices[1], point[self.variables[1]])
        table = self.values
        near = table[low1][low2] + share2 * (table[low1][high2] - table[low1][low2])
        far = table[high1][low2] + share2 * (table[high1][high2] - table[high1][low2])
        return near + share1 * (far - near)


def read_model(path):
    args, library = parse_liberty(path)
    templates = {}
    for name, group_args, body in library["groups"]:
        if name == "lu_table_template":
            template = dict(body["attributes"])
            template.update(body["complex"])
            templates[group_args[0]] = template
    cells = [group for group in library["groups"] if group[0] == "cell"]
    if len(cells) != 1 or cells[0][1] != [CELL]:
        raise CheckError(f"{path}: the library holds no single cell {CELL}")
    pins = {}

    def add_pin(name, body, where):
        pin = {"direction": body["attributes"].get("direction"),
               "capacitance": float(body["attributes"].get("capacitance", "nan")),
               "clock": body["attributes"].get("clock") == "true", "arcs": {}}
        for group in body["groups"]:
            if group[0] != "timing":
                raise CheckError(f"{where}: unparsed group {group[0]} in pin {name}")
            timing = group[2]
            kind = timing["attributes"].get("timing_type")
            if kind in CLOCK_TIMING_TYPES:
                continue
            check = re.fullmatch(r"(setup|hold)_(rising|falling)", kind or "")
            edge = re.fullmatch(r"(rising|falling)_edge", kind or "")
            related = timing["attributes"].get("related_pin")
            if not related or not (check or edge):
                raise CheckError(f"{where}: unparsed timing group '{kind}' of pin {name}")
            for table_group in timing["groups"]:
                table = Table(table_group, templates, where)
                if check and table_group[0] in ("rise_constraint", "fall_constraint"):
                    key = (related, "rise" if check.group(2) == "rising" else "fall", check.group(1),
                           table_group[0].split("_")[0])
                elif edge and table_group[0] in ("cell_rise", "cell_fall"):
                    side = "min" if "sdf_cond" in timing["attributes"] else "max"
                    key = (related, "rise" if edge.group(1) == "rising" else "fall", side, table_group[0].split("_")[1])
                elif edge and table_group[0] in ("rise_transition", "fall_transition"):
                    continue
                else:
                    raise CheckError(f"{where}: unparsed table {table_group[0]} in pin {name}")
                if key in pin["arcs"]:
                    raise CheckError(f"{where}: pin {name} has two arcs for {key}")
                pin["arcs"][key] = table
        pins[name] = pin

    for name, group_args, body in cells[0][2]["groups"]:
        if name == "pin":
            add_pin(group_args[0], body, path)
        elif name == "bus":
            for member, member_args, member_body in body["groups"]:
                if member != "pin":
                    raise CheckError(f"{path}: unparsed group {member} in bus {group_args[0]}")
                add_pin(member_args[0], member_body, path)
        elif name != "pg_pin":
            raise CheckError(f"{path}: unparsed group {name} in cell {CELL}")
    return pins


def read_flat(path):
    rows = {}
    lines = read_text(path).splitlines()
    if lines[0].split("\t") != ["port", "clock", "edge", "check", "transition", "ps"]:
        raise CheckError(f"{path}: unparsed header")
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != 6 or fields[2] not in ("rise", "fall") or fields[3] not in ("setup", "hold", "max", "min") \
                or fields[4] not in ("rise", "fall"):
            raise CheckError(f"{path}: unparsed line {number}")
        rows[(fields[0], fields[1], fields[2], fields[3], fields[4])] = float(fields[5])
    return rows


# SDC views

def sdc_commands(path):
    commands = []
    comments = []
    pending = ""
    for line in read_text(path).splitlines():
        if pending:
            pending += " " + line.rstrip("\\").strip()
        elif line.startswith("#"):
            comments.append(line[1:].strip())
            continue
        else:
            pending = line.rstrip("\\").strip()
        if not line.endswith("\\"):
            if pending:
                commands.append((pending, comments))
            comments = []
            pending = ""
    return commands


def sdc_loads_and_derates(commands, path):
    loads = {}
    derates = {}
    for text, _ in commands:
        load = re.fullmatch(r"set_load -pin_load (\S+) \[get_ports \{(\S+)\}\]", text)
        if load:
            loads[load.group(2)] = float(load.group(1))
        elif text.startswith("set_load"):
            raise CheckError(f"{path}: unparsed '{text}'")
        derate = re.fullmatch(r"set_timing_derate(?: -cell_delay)? -(early|late) (\S+)", text)
        if derate:
            derates[derate.group(1)] = float(derate.group(2))
    if set(derates) != {"early", "late"}:
        raise CheckError(f"{path}: no design-wide early and late cell derates")
    return loads, derates


def source_reasons(path):
    # the comment block above each exception, less a group label that opens it
    found = []
    comment = []
    after_blank = True
    opened_after_blank = True
    for line in read_text(path).splitlines():
        text = line.strip()
        if text.startswith("#"):
            if not comment:
                opened_after_blank = after_blank
            comment.append(text[1:].strip())
            continue
        words = text.split()
        if words and words[0] in EXCEPTION_COMMANDS:
            if len(comment) > 1 and opened_after_blank and len(comment[0].split()) <= 5 and "." not in comment[0]:
                comment = comment[1:]
            if not comment:
                raise CheckError(f"{path}: no reason above '{text}'")
            found.append((words[0], comment))
        comment = []
        after_blank = text == ""
    return found


def check_sdc(mode, path, constraints, limits, netlist_ports, failures):
    commands = sdc_commands(path)
    exceptions = [(text, comments) for text, comments in commands if text.split()[0] in EXCEPTION_COMMANDS]
    for text, comments in exceptions:
        if not comments:
            failures.append(f"sdc: {mode} has '{text[:70]}' without a reason above it")
    for command, reason in source_reasons(os.path.join(constraints, f"{mode}.sdc")):
        if not any(text.split()[0] == command and all(line in comments for line in reason)
                   for text, comments in exceptions):
            failures.append(f"sdc: the reason '{reason[0][:60]}' of a {command} in {mode} is lost")

    # port budgets of the specification, the first entry that names a port and mode binding
    entries = [entry for entry in limits.get("timing", {}).get("port", [])]
    budgets = 0
    for text, _ in commands:
        delay = re.match(r"set_(input|output)_delay (\S+) .*-max .*\[get_ports \{(\S+)\}\]$", text)
        if not delay:
            continue
        kind, value, port = delay.group(1), float(delay.group(2)), delay.group(3)
        if port not in netlist_ports:
            failures.append(f"sdc: {mode} delays {port}, which the netlist lacks")
            continue
        for entry in entries:
            names = entry["name"] if isinstance(entry["name"], list) else [entry["name"]]
            if f"{kind}_ns" not in entry or mode not in entry.get("modes", MODES):
                continue
            if any(fnmatch.fnmatchcase(port, name) for name in names):
                budget = entry[f"{kind}_ns"][1] * 1000
                budgets += 1
                if abs(value - budget) > 1e-6:
                    failures.append(f"sdc: {mode} gives {port} an {kind} delay of {value} ps, the budget is {budget} ps")
                break
    print(f"check_views: sdc {mode} {len(exceptions)} exceptions and {budgets} port budgets read")
    return commands


def check_model(mode, corner, model, flat, loads, derates, netlist_ports, tolerance, failures):
    if set(model) != set(netlist_ports):
        failures.append(f"lib {mode} {corner}: pins and netlist ports differ: "
                        f"{sorted(set(model) ^ set(netlist_ports))[:5]}")
    for clock in sorted(MODE_CLOCKS[mode]):
        pin = model.get(clock)
        if not pin or not pin["clock"] or not pin["capacitance"] > 0:
            failures.append(f"lib {mode} {corner}: {clock} is no clock pin with a capacitance")
    compared = 0
    worst = (0.0, None)
    for (port, clock, edge, check, transition), figure in sorted(flat.items()):
        pin = model.get(port)
        arc = pin["arcs"].get((clock, edge, check, transition)) if pin else None
        if arc is None:
            failures.append(f"lib {mode} {corner}: no {check} arc of {port} {transition} against {clock}")
            continue
        if check in ("setup", "hold"):
            value = arc.at(related_pin_transition=PORT_SLEW, constrained_pin_transition=PORT_SLEW)
        else:
            if port not in loads:
                failures.append(f"lib {mode} {corner}: the constraints give {port} no load")
                continue
            # the tables count the pin's own capacitance into the load, as a top does
            load = pin["capacitance"] + loads[port]
            if load > max(arc.indices[-1]):
                failures.append(f"lib {mode} {corner}: the load of {port} lies beyond its table")
            value = arc.at(input_net_transition=PORT_SLEW, total_output_net_capacitance=load)
            value *= derates["late" if check == "max" else "early"]
        compared += 1
        difference = abs(value - figure)
        if difference > worst[0]:
            worst = (difference, f"{port} {check} {transition}")
        if difference > tolerance:
            failures.append(f"lib {mode} {corner}: {port} {check} {transition} against {clock} is {value:.2f} ps "
                            f"in the model and {figure:.2f} ps flat")
    for port, pin in model.items():
        for (clock, edge, check, transition) in pin["arcs"]:
            if (port, clock, edge, check, transition) not in flat:
                failures.append(f"lib {mode} {corner}: {port} has a {check} arc against {clock} that the flat timing lacks")
    where = f", the worst {worst[1]}" if worst[1] else ""
    print(f"check_views: lib {mode} {corner} {compared} arcs within {worst[0]:.2f} ps of the flat timing{where}")


def main():
    parser = argparse.ArgumentParser(description="Check the hand-off views against one another and the flat block.")
    parser.add_argument("views", help="folder of the views")
    parser.add_argument("flat", help="folder of the flat timing tables")
    parser.add_argument("--def", dest="def_path", required=True, help="final DEF")
    parser.add_argument("--constraints", default="constraints", help="folder of the project's SDC")
    parser.add_argument("--limits", default="signoff/dslash_tile.limits.toml", help="limits with the port budgets")
    parser.add_argument("--tolerance", type=float, default=3.0, help="model against flat timing, in ps")
    args = parser.parse_args()

    failures = []
    try:
        view = lambda name: os.path.join(args.views, name)
        netlist_ports = read_netlist_ports(view(f"{CELL}.v"))
        def_data = read_def(args.def_path)
        lef_data = read_lef(view(f"{CELL}.lef"), def_data[0])
        check_pins(netlist_ports, def_data, lef_data, failures)

        with open(view(f"{CELL}.gds"), "rb") as stream:
            if stream.read(4) != b"\x00\x06\x00\x02":
                failures.append("gds: the file does not open with a GDSII header")
        spef = read_text(view(f"{CELL}.spef"))
        ports_section = re.search(r"^\*PORTS\s*$(.*?)^\*D_NET", spef, re.M | re.S)
        names = dict(re.findall(r"^(\*\d+)\s+(\S+)\s*$", spef.split("*PORTS")[0], re.M))
        if not ports_section or f'*DESIGN "{CELL}"' not in spef:
            failures.append("spef: no design header or port section")
        else:
            spef_ports = {names.get(word, word) for word in re.findall(r"^(\S+)\s+[IOB]\b", ports_section.group(1), re.M)}
            missing = sorted(set(netlist_ports) - spef_ports)
            if missing:
                failures.append(f"spef: {len(missing)} netlist ports are no SPEF ports, the first {missing[0]}")
        read_text(view(f"{CELL}_scan_chains.tsv"))

        with open(args.limits, "rb") as stream:
            limits = tomllib.load(stream)
        for mode in MODES:
            commands = check_sdc(mode, view(f"{CELL}_{mode}.sdc"), args.constraints, limits, netlist_ports, failures)
            loads, derates = sdc_loads_and_derates(commands, view(f"{CELL}_{mode}.sdc"))
            for corner in CORNERS:
                model = read_model(view(f"{CELL}_{mode}_{corner}.lib"))
                flat = read_flat(os.path.join(args.flat, f"{mode}_{corner}.tsv"))
                check_model(mode, corner, model, flat, loads, derates, netlist_ports, args.tolerance, failures)
    except (CheckError, OSError, ValueError, KeyError, IndexError) as error:
        failures.append(str(error))

    for failure in failures[:40]:
        print(f"check_views: FAIL {failure}")
    if len(failures) > 40:
        print(f"check_views: FAIL and {len(failures) - 40} more")
    print(f"check_views: {'FAIL' if failures else 'PASS'}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())

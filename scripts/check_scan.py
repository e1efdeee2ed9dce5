#!/usr/bin/env python3
import argparse
import collections
import csv
import glob
import os
import re
import sys
import tomllib

GROUPS = 4
CHAINS_PER_GROUP = 6
GROUP_SPREAD = 0.02
CHAIN_SPREAD = 0.05

BUFFER_CELL = re.compile(r"^(BUF|HB|INV|CKINV)")
NONINVERTING_CELL = re.compile(r"^(BUF|HB)")
SCAN_FLOP_CELL = re.compile(r"^SDF")
FLOP_CELL = re.compile(r"^(SDF|DFF)")
INVERTER_CELL = re.compile(r"^(INV|CKINV)")
GATE_CELL = re.compile(r"^ICG")
TEST_PORT = re.compile(r"^(test_mode|scan_en|scan_in|scan_clk)")
SCAN_CLOCK_PORT = re.compile(r"^scan_clk(\d+)$")
SPARE = re.compile(r"^spare_\d+_")

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|\S")


def read_lef(paths):
    directions = {}
    blocks = set()
    for path in paths:
        macro = None
        pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                    directions.setdefault(macro, {})
                elif words[0] == "CLASS" and macro and words[1] == "BLOCK":
                    blocks.add(macro)
                elif words[0] == "PIN" and macro:
                    pin = re.sub(r"\[\d+\]$", "", words[1])
                elif words[0] == "DIRECTION" and macro and pin:
                    directions[macro][pin] = words[1]
                elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = None
    return directions, blocks


class Netlist:
    def __init__(self, path, directions):
        self.directions = directions
        self.ports = {}
        self.widths = {}
        self.instances = {}
        self.alias = {}
        self._parse(path)
        self._connect()

    def find(self, bit):
        while self.alias.get(bit, bit) != bit:
            bit = self.alias[bit]
        return bit

    def _bits(self, tokens, index):
        if tokens[index] == "{":
            bits = []
            index += 1
            while tokens[index] != "}":
                if tokens[index] == ",":
                    index += 1
                    continue
                part, index = self._bits(tokens, index)
                bits.extend(part)
            return bits, index + 1
        name = tokens[index]
        index += 1
        if re.match(r"^\d+'", name):
            return [name.lower()] * int(name.split("'")[0]), index
        name = name[1:] if name.startswith("\\") else name
        if index < len(tokens) and tokens[index] == "[":
            msb = int(tokens[index + 1])
            if tokens[index + 2] == ":":
                lsb = int(tokens[index + 3])
                index += 5
            else:
                return [f"{name}[{msb}]"], index + 3
            step = -1 if msb >= lsb else 1
            return [f"{name}[{i}]" for i in range(msb, lsb + step, step)], index
        if name in self.widths:
            msb, lsb = self.widths[name]
            step = -1 if msb >= lsb else 1
            return [f"{name}[{i}]" for i in range(msb, lsb + step, step)], index
        return [name], index

    def _parse(self, path):
        with open(path) as source:
            text = source.read()
        text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
        text = re.sub(r"//[^\n]*", " ", text)
        statement = []
        for token in TOKEN.findall(text):
            statement.append(token)
            if token == ";" or token == "endmodule":
                self._statement(statement)
                statement = []

    def _statement(self, tokens):
        head = tokens[0]
        if head in ("module", "endmodule", ";"):
            return
        if head in ("input", "output", "inout", "wire"):
            index = 1
            width = None
            if tokens[index] == "[":
                width = (int(tokens[index + 1]), int(tokens[index + 3]))
                index += 5
            for token in tokens[index:]:
                if token in (",", ";"):
                    continue
                name = token[1:] if token.startswith("\\") else token
                if width:
                    self.widths[name] = width
                if head != "wire":
                    self.ports[name] = head
            return
        if head == "assign":
            equal = tokens.index("=")
            left, _ = self._bits(tokens, 1)
            right, _ = self._bits(tokens, equal + 1)
            for a, b in zip(left, right):
                self.alias[self.find(a)] = self.find(b)
            return
        cell = head
        index = 1
        if tokens[index] == "#":
            depth = 0
            while True:
                index += 1
                if tokens[index] == "(":
                    depth += 1
                elif tokens[index] == ")":
                    depth -= 1
                    if depth == 0:
                        index += 1
                        break
        name = tokens[index]
        name = name[1:] if name.startswith("\\") else name
        pins = {}
        index += 2
        while index < len(tokens) and tokens[index] != ")":
            if tokens[index] == ".":
                pin = tokens[index + 1]
                index += 3
                if tokens[index] == ")":
                    pins[pin] = []
                else:
                    pins[pin], index = self._bits(tokens, index)
                index += 1
            else:
                index += 1
        self.instances[name] = (cell, pins)

    def _connect(self):
        self.driver = {}
        self.loads = collections.defaultdict(list)
        for name, direction in self.ports.items():
            bits, _ = self._bits([name], 0)
            for bit in bits:
                bit = self.find(bit)
                if direction == "input":
                    self.driver[bit] = ("port", bit)
                else:
                    self.loads[bit].append(("port", bit))
        for name, (cell, pins) in self.instances.items():
            cell_pins = self.directions.get(cell)
            if cell_pins is None:
                raise SystemExit(f"check_scan: no LEF macro for cell {cell} of {name}")
            for pin, bits in pins.items():
                direction = cell_pins.get(pin)
                if direction is None:
                    raise SystemExit(f"check_scan: cell {cell} has no pin {pin}")
                for offset, bit in enumerate(bits):
                    bit = self.find(bit)
                    pin_name = pin if len(bits) == 1 else f"{pin}[{len(bits) - 1 - offset}]"
                    if direction == "OUTPUT":
                        self.driver[bit] = ("pin", name, pin_name)
                    else:
                        self.loads[bit].append(("pin", name, pin_name))

    def net(self, instance, pin):
        bits = self.instances[instance][1].get(pin)
        return self.find(bits[0]) if bits else None

    def cell(self, instance):
        return self.instances[instance][0]


def clock_sources(netlist, net, memo):
    if net in memo:
        return memo[net]
    memo[net] = frozenset()
    driver = netlist.driver.get(net)
    if driver is None:
        sources = frozenset()
    elif driver[0] == "port":
        sources = frozenset([driver[1]])
    else:
        cell, pins = netlist.instances[driver[1]]
        if GATE_CELL.match(cell):
            inputs = ["CLK"]
        elif SCAN_FLOP_CELL.match(cell) or cell.startswith("DFF"):
            inputs = []
        else:
            inputs = [pin for pin in pins if netlist.directions[cell].get(pin) == "INPUT"]
        sources = frozenset()
        for pin in inputs:
            sources |= clock_sources(netlist, netlist.net(driver[1], pin), memo)
    memo[net] = sources
    return sources


def clock_pin(netlist, instance):
    cell, pins = netlist.instances[instance]
    for pin in ("CLK", "clk"):
        if pin in pins:
            return pin
    raise SystemExit(f"check_scan: {instance} ({cell}) has no clock pin")


def trace_back(netlist, net):
    while net is not None:
        driver = netlist.driver.get(net)
        if driver is None or driver[0] == "port" or not BUFFER_CELL.match(netlist.cell(driver[1])):
            return driver
        net = netlist.net(driver[1], "A")
    return None


def flop_roots(netlist, blocks):
    memo = {}
    roots = {}
    for name, (cell, _) in netlist.instances.items():
        if FLOP_CELL.match(cell) or GATE_CELL.match(cell) or cell in blocks:
            sources = clock_sources(netlist, netlist.net(name, clock_pin(netlist, name)), memo)
            roots[name] = tuple(sorted(port for port in sources if not TEST_PORT.match(port)))
    return roots


def buffered_source(netlist, net):
    cells = []
    while True:
        driver = netlist.driver.get(net)
        if driver is None or driver[0] == "port" or not BUFFER_CELL.match(netlist.cell(driver[1])):
            return driver, cells
        cells.append(driver[1])
        net = netlist.net(driver[1], "A")


def next_stage(netlist, net, module, roots):
    # flops of the same clock and module that the output reaches through buffers and inverters alone, scan inputs aside
    root = roots[module[1]]
    found = []
    pending = [(net, [])]
    while pending:
        net, cells = pending.pop()
        for load in netlist.loads.get(net, []):
            if load[0] != "pin" or load[2] == "SI":
                continue
            cell = netlist.cell(load[1])
            if (FLOP_CELL.match(cell) and load[2] == "D" and roots.get(load[1]) == root
                    and load[1].startswith(module[0])):
                found.append((load[1], cells))
            elif BUFFER_CELL.match(cell) and load[2] == "A" and len(cells) < 8:
                pending.append((netlist.net(load[1], "Y"), cells + [load[1]]))
    return found[0] if len(found) == 1 else None


def find_synchronizers(netlist, blocks, asynchronous):
    """First stage of each synchronizer with its stages and the cells between each pair of them.

    A first stage takes its D, through buffers and inverters alone, from an asynchronous input or from a
    register of another clock, and drives exactly one register of its own clock and module in the same way."""
    roots = flop_roots(netlist, blocks)
    found = {}
    for name, (cell, _) in sorted(netlist.instances.items()):
        if not FLOP_CELL.match(cell):
            continue
        driver, _ = buffered_source(netlist, netlist.net(name, "D"))
        if driver is None:
            continue
        if driver[0] == "port":
            foreign = driver[1] in asynchronous
        else:
            foreign = driver[1] in roots and roots[driver[1]] != roots[name]
        if not foreign:
            continue
        stages = [name]
        links = []
        while len(stages) < 8:
            output = "QN" if "QN" in netlist.instances[stages[-1]][1] else "Q"
            step = next_stage(netlist, netlist.net(stages[-1], output), (name[:name.rfind(".") + 1], name), roots)
            if step is None or step[0] in stages:
                break
            stages.append(step[0])
            links.append([netlist.cell(cell) for cell in step[1]])
        if len(stages) > 1:
            found[name] = (stages, links)
    return found


def whole(links):
    return all(len(cells) <= 1 and all(INVERTER_CELL.match(cell) for cell in cells) for cells in links)


def main():
    parser = argparse.ArgumentParser(description="Check scan chains against the stitched netlist.")
    parser.add_argument("chains", help="chain description written by the stitch step")
    parser.add_argument("netlist", help="stitched gate-level netlist")
    parser.add_argument("--synthesized", required=True,
                        help="synthesized netlist, whose synchronizers the stitched netlist must keep whole")
    parser.add_argument("--crossings", required=True,
                        help="sign-off configuration whose crossings name the asynchronous inputs")
    parser.add_argument("--lef", nargs="*", help="LEF files for pin directions (default: the ASAP7 platform's)")
    args = parser.parse_args()

    lef_files = args.lef or sorted(glob.glob(os.path.join(os.environ["FLOW_HOME"], "platforms/asap7/lef/*.lef")))
    directions, blocks = read_lef(lef_files)
    netlist = Netlist(args.netlist, directions)
    violations = []

    def flag(category, text):
        violations.append((category, text))

    chains = collections.defaultdict(list)
    file_groups = {}
    with open(args.chains) as stream:
        for row in csv.DictReader(stream, delimiter="\t"):
            file_groups[row["instance"]] = int(row["group"])
            if row["kind"] == "scan":
                chains[int(row["chain"])].append((int(row["position"]), row["instance"]))
            elif row["kind"] not in ("gate", "macro"):
                flag("description", f"unknown row kind {row['kind']} for {row['instance']}")
    chains = {index: [name for _, name in sorted(cells)] for index, cells in chains.items()}

    # chain count and lengths
    if sorted(chains) != list(range(GROUPS * CHAINS_PER_GROUP)):
        flag("chain count", f"chains {sorted(chains)} are not 0 to {GROUPS * CHAINS_PER_GROUP - 1}")
    lengths = [len(cells) for cells in chains.values()]
    chain_spread = (max(lengths) - min(lengths)) / min(lengths) if lengths and min(lengths) else 1.0
    if chain_spread > CHAIN_SPREAD:
        flag("chain length", f"chain lengths {min(lengths)} to {max(lengths)} differ by {100 * chain_spread:.1f} %")

    # every scan flop on exactly one chain
    # spare flip-flops stay off the chains, and only their names set them aside
    spare_flops = sorted(name for name, (cell, _) in netlist.instances.items()
                         if SPARE.match(name) and (cell.startswith("DFF") or SCAN_FLOP_CELL.match(cell)))
    scan_flops = {name for name, (cell, _) in netlist.instances.items()
                  if SCAN_FLOP_CELL.match(cell) and not SPARE.match(name)}
    plain_flops = sorted(name for name, (cell, _) in netlist.instances.items()
                         if cell.startswith("DFF") and not SPARE.match(name))
    if plain_flops:
        flag("coverage", f"{len(plain_flops)} flops are not scan flops, first {plain_flops[0]}")
    placed = collections.Counter(name for cells in chains.values() for name in cells)
    for name in sorted(scan_flops - set(placed)):
        flag("coverage", f"scan flop {name} is on no chain")
    for name, count in sorted(placed.items()):
        if count > 1:
            flag("coverage", f"{name} is on {count} chains")
        if name not in scan_flops:
            flag("coverage", f"chain cell {name} is no scan flop of the netlist")

    # groups by the scan clock each element reaches
    memo = {}
    element_group = {}
    for name, (cell, _) in netlist.instances.items():
        if SPARE.match(name) or not (SCAN_FLOP_CELL.match(cell) or GATE_CELL.match(cell) or cell in blocks):
            continue
        sources = clock_sources(netlist, netlist.net(name, clock_pin(netlist, name)), memo)
        scan_clocks = sorted(int(SCAN_CLOCK_PORT.match(port).group(1)) for port in sources if SCAN_CLOCK_PORT.match(port))
        if len(scan_clocks) != 1:
            flag("grouping", f"{name} reaches scan clocks {scan_clocks}")
            continue
        element_group[name] = scan_clocks[0]
        if file_groups.get(name) != scan_clocks[0]:
            flag("grouping", f"{name} is in group {file_groups.get(name)} of the description, "
                              f"but on scan_clk{scan_clocks[0]}")
    group_sizes = [sum(1 for group in element_group.values() if group == g) for g in range(GROUPS)]
    group_spread = (max(group_sizes) - min(group_sizes)) / min(group_sizes) if min(group_sizes) else 1.0
    if group_spread >= GROUP_SPREAD:
        flag("group size", f"group sizes {group_sizes} differ by {100 * group_spread:.1f} %")

    # chains stay in their group and follow the netlist's wiring
    for index, cells in sorted(chains.items()):
        group = index // CHAINS_PER_GROUP
        for name in cells:
            if name in element_group and element_group[name] != group:
                flag("group leaving", f"chain {index} (group {group}) holds {name} of group {element_group[name]}")
        expected = ("port", f"scan_in[{index}]")
        for position, name in enumerate(cells):
            if name not in scan_flops:
                break
            driver = trace_back(netlist, netlist.net(name, "SI"))
            if driver is None or driver[:2] != expected[:2] or (driver[0] == "pin" and driver[2] != "QN"):
                flag("wiring", f"chain {index} position {position}: SI of {name} comes from {driver}, "
                                  f"not {expected[1]}")
            enable = trace_back(netlist, netlist.net(name, "SE"))
            if enable != ("port", "scan_en"):
                flag("wiring", f"SE of {name} comes from {enable}, not scan_en")
            expected = ("pin", name, "QN")
        # repair may put buffers between the gate and its port
        out_net = netlist.find(f"scan_out[{index}]")
        driver = netlist.driver.get(out_net)
        while driver is not None and driver[0] == "pin" and NONINVERTING_CELL.match(netlist.cell(driver[1])):
            driver = netlist.driver.get(netlist.net(driver[1], "A"))
        if driver is None or driver[0] != "pin" or not netlist.cell(driver[1]).startswith("AND"):
            flag("wiring", f"scan_out[{index}] is not driven by an AND cell")
        else:
            inputs = {pin: trace_back(netlist, netlist.net(driver[1], pin)) for pin in ("A", "B")}
            if ("port", "test_mode") not in inputs.values() or expected not in inputs.values():
                flag("wiring", f"scan_out[{index}] gate inputs {inputs} are not test_mode and {expected[1]}")

    # synchronizers as synthesized, each with the same stages and no cell added between two of them
    with open(args.crossings, "rb") as stream:
        crossings = tomllib.load(stream).get("crossing", [])
    asynchronous = {name for crossing in crossings for name in crossing["from"] if name in netlist.ports}
    if not asynchronous:
        flag("synchronizer", f"{args.crossings} names no input port as a crossing source")
    synthesized = find_synchronizers(Netlist(args.synthesized, directions), blocks, asynchronous)
    synchronizers = find_synchronizers(netlist, blocks, asynchronous)
    if not synthesized:
        flag("synchronizer", f"{args.synthesized} holds no synchronizer")
    first_stages = sorted(synchronizers)
    for name, (stages, links) in sorted(synthesized.items()):
        if name not in synchronizers:
            flag("synchronizer", f"{name} is no synchronizer first stage here")
            continue
        found_stages, found_links = synchronizers[name]
        if found_stages != stages:
            flag("synchronizer", f"{name} has stages {' '.join(found_stages)}, not {' '.join(stages)}")
        for index, (cells, found_cells) in enumerate(zip(links, found_links)):
            if len(found_cells) > len(cells):
                flag("synchronizer", f"{found_cells} lie between {found_stages[index]} and {found_stages[index + 1]}, "
                                     f"where the synthesized netlist has {cells}")
    kept = [name for name in first_stages if whole(synchronizers[name][1])]
    if len(first_stages) < len(synthesized):
        flag("synchronizer", f"{len(first_stages)} synchronizer first stages, against {len(synthesized)} synthesized")
    if len(kept) < len([name for name in synthesized if whole(synthesized[name][1])]):
        flag("synchronizer", f"{len(kept)} synchronizers without cells between their stages, against "
                             f"{len([name for name in synthesized if whole(synthesized[name][1])])} synthesized")

    # no chain ends on a synchronizer's first stage
    for index, cells in sorted(chains.items()):
        if cells and cells[-1] in first_stages:
            flag("synchronizer end", f"chain {index} ends on synchronizer first stage {cells[-1]}")

    print(f"chains {len(chains)}, lengths {min(lengths, default=0)} to {max(lengths, default=0)} "
          f"(spread {100 * chain_spread:.2f} %), scan flops {len(scan_flops)}")
    print(f"group sizes {group_sizes} (spread {100 * group_spread:.2f} %)")
    print(f"spare flops off the chains {len(spare_flops)}")
    print(f"synchronizer first stages {len(first_stages)}, {len(synthesized)} synthesized: {' '.join(first_stages)}")
    for name in first_stages:
        stages, links = synchronizers[name]
        print(f"  {len(stages)} stages from {name}, cells between them {links}")
    shown = collections.Counter()
    for category, text in violations:
        shown[category] += 1
        if shown[category] <= 10:
            print(f"VIOLATION {category}: {text}")
    for category, count in sorted(shown.items()):
        if count > 10:
            print(f"VIOLATION {category}: {count - 10} more")
    print("scan check " + ("FAILED" if violations else "passed"))
    return 1 if violations else 0


if __name__ == "__main__":
    sys.exit(main())

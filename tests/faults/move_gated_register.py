#!/usr/bin/env python3
import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

CELL = re.compile(r"^ *(\w+) +(\\\S+|[\w$]+) +\((.*?)\);\n", re.M | re.S)
PIN = re.compile(r"\.(\w+)\(([^()]*)\)")


def read_cells(text):
    cells = {}
    for match in CELL.finditer(text):
        master, name, body = match.groups()
        if master in ("module", "input", "output", "inout", "wire"):
            continue
        pins = {pin: net.strip() for pin, net in PIN.findall(body)}
        cells[name] = {"master": master, "pins": pins, "span": match.span()}
    return cells


def bare(name):
    return name[1:] if name.startswith("\\") else name


def main():
    parser = argparse.ArgumentParser(
        description="Move one register of a placed netlist to a clock gate with another enable.")
    parser.add_argument("--scope", required=True, help="instance path of the block whose registers are taken (u_output)")
    parser.add_argument("--moved", type=Path, help="file that gets the name of the moved register")
    parser.add_argument("netlist", type=Path, help="placed netlist")
    parser.add_argument("out", type=Path, help="netlist with the fault")
    args = parser.parse_args()

    text = args.netlist.read_text()
    cells = read_cells(text)

    # buffers are seen through, so that a gate copy with a buffered enable counts as its original
    buffer_input = {}
    for cell in cells.values():
        if re.match(r"(BUF|HB)", cell["master"]) and "A" in cell["pins"] and "Y" in cell["pins"]:
            buffer_input[cell["pins"]["Y"]] = cell["pins"]["A"]

    def source(net):
        while net in buffer_input:
            net = buffer_input[net]
        return net

    # gates by their output, registers of the scope by their gate
    gates = {cell["pins"]["GCLK"]: name for name, cell in cells.items()
             if cell["master"].startswith("ICG") and "GCLK" in cell["pins"]}
    members = defaultdict(list)
    for name, cell in cells.items():
        pins = cell["pins"]
        if bare(name).startswith(args.scope + ".") and "CLK" in pins and "D" in pins and pins["CLK"] in gates:
            members[source(cells[gates[pins["CLK"]]]["pins"]["ENA"])].append(name)
    if len(members) < 2:
        sys.exit(f"move_gated_register: {args.scope} has registers under fewer than two clock enables")

    # the smallest enable groups are taken first, because those are the gates that synthesis adds for power,
    # and the register goes to a gate of the scope on its own clock net, which in a stitched netlist is its scan group's
    def size(enable):
        return len(members[enable]), min(bare(name) for name in members[enable])

    enables = sorted(members, key=size)
    choices = []
    for rank, enable in enumerate(enables):
        for register in sorted(members[enable], key=bare):
            clock = cells[gates[cells[register]["pins"]["CLK"]]]["pins"]["CLK"]
            for name in gates.values():
                other = source(cells[name]["pins"]["ENA"])
                if cells[name]["pins"]["CLK"] == clock and other in members and other != enable:
                    choices.append((rank, bare(register), enables.index(other), bare(name), register, name))
    if not choices:
        sys.exit(f"move_gated_register: no register of {args.scope} shares its clock net with a gate of another enable")
    register, target = min(choices)[4:]

    # the register's clock pin moves to the target gate
    start, end = cells[register]["span"]
    old_clock = cells[register]["pins"]["CLK"]
    new_clock = cells[target]["pins"]["GCLK"]
    # an escaped name ends at white space
    connection = f".CLK({new_clock} )" if new_clock.startswith("\\") else f".CLK({new_clock})"
    moved, count = re.subn(rf"\.CLK\(\s*{re.escape(old_clock)}\s*\)", lambda pin: connection, text[start:end])
    if count != 1:
        sys.exit(f"move_gated_register: {register} has no single clock pin")
    args.out.write_text(text[:start] + moved + text[end:])
    if args.moved:
        args.moved.write_text(bare(register) + "\n")
    print(f"move_gated_register: {bare(register)} moved from {bare(gates[old_clock])} "
          f"(enable {source(cells[gates[old_clock]]['pins']['ENA'])}) to {bare(target)} "
          f"(enable {source(cells[target]['pins']['ENA'])})")


if __name__ == "__main__":
    main()

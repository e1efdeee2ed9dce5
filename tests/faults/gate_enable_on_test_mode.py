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
        description="Put the test enable of one clock gate of a placed netlist on test_mode.")
    parser.add_argument("--scope", required=True, help="instance path of the block whose gates are taken (u_output)")
    parser.add_argument("--registers", type=Path, help="file that gets the names of the gate's registers")
    parser.add_argument("netlist", type=Path, help="placed netlist")
    parser.add_argument("out", type=Path, help="netlist with the fault")
    args = parser.parse_args()

    text = args.netlist.read_text()
    cells = read_cells(text)

    # buffers are seen through, on the scan enable tree and on the gated clocks
    buffer_input = {}
    loads = defaultdict(list)
    for name, cell in cells.items():
        pins = cell["pins"]
        if re.match(r"(BUF|HB)", cell["master"]) and "A" in pins and "Y" in pins:
            buffer_input[pins["Y"]] = pins["A"]
        for pin, net in pins.items():
            loads[net].append((name, pin))

    def source(net):
        while net in buffer_input:
            net = buffer_input[net]
        return net

    # flops behind a gated clock, or None where it reaches anything else
    def registers(net):
        found = []
        for name, pin in loads[net]:
            master = cells[name]["master"]
            if pin in ("GCLK", "Y"):
                continue
            if master.startswith("SDFH") and pin == "CLK":
                found.append(name)
                continue
            below = registers(cells[name]["pins"]["Y"]) if re.match(r"(BUF|HB)", master) and pin == "A" else None
            if below is None:
                return None
            found += below
        return found

    # gates on scan_en whose clock reaches scan flops of the scope alone, the fewest flops first, with two at least
    choices = []
    for name, cell in cells.items():
        pins = cell["pins"]
        if not cell["master"].startswith("ICG") or source(pins.get("SE", "")) != "scan_en":
            continue
        members = registers(pins["GCLK"])
        if members and len(members) >= 2 and all(bare(member).startswith(args.scope + ".") for member in members):
            choices.append((len(members), bare(name), name, members))
    if not choices:
        sys.exit(f"gate_enable_on_test_mode: no clock gate on scan_en drives two or more flops of {args.scope} alone")
    gate, members = min(choices)[2:]

    # the gate's SE pin moves to the test_mode port
    start, end = cells[gate]["span"]
    old_enable = cells[gate]["pins"]["SE"]
    moved, count = re.subn(rf"\.SE\(\s*{re.escape(old_enable)}\s*\)", ".SE(test_mode)", text[start:end])
    if count != 1:
        sys.exit(f"gate_enable_on_test_mode: {gate} has no single SE pin")
    args.out.write_text(text[:start] + moved + text[end:])
    names = sorted(bare(member) for member in members)
    if args.registers:
        args.registers.write_text("".join(f"{name}\n" for name in names))
    print(f"gate_enable_on_test_mode: the test enable of {bare(gate)} moved from {old_enable} to test_mode, "
          f"{len(names)} registers: {', '.join(names)}")


if __name__ == "__main__":
    main()

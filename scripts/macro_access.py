#!/usr/bin/env python3
"""Access rates of the SRAM macros in a bench dump, and the macro power that sign-off adds.

An access is a rising edge of a macro's gated clock (the wrapper clocks the macro only
when its chip enable is high and scan_en low), counted over the power window that the
run's FIGURE lines give. The added power is the specification's figure for the access
rate (section Power), at the dump's core clock, less what the macro's Liberty view
already counts: its clock energy per access and its leakage.
"""
import argparse
import re
import sys

# the specification's macro figures at 1.0 GHz: energy of one access and idle power,
# the idle power scaling with the clock
ACCESS_PJ = {"fakeram_256x128": 6.0, "fakeram_256x64": 3.0}
IDLE_PJ = 0.2
# the Liberty views' share: clock energy per access and leakage
LIBERTY_ACCESS_PJ = 2.69
LIBERTY_LEAKAGE_MW = 0.13
WRAPPERS = {"fakeram_256x128": re.compile(r"^u_bank\d+$"), "fakeram_256x64": re.compile(r"^u_link\d+$")}


def read_figures(log):
    figures = {}
    for line in open(log):
        match = re.match(r"^FIGURE (\S+) (\S+)$", line.strip())
        if match:
            figures[match.group(1)] = match.group(2)
    return figures


def count_edges(vcd, scope, wanted, start_ns, end_ns):
    """Rising edges of the named signals in [start_ns, end_ns), keyed by signal path."""
    codes = {}
    path = []
    timescale_ns = None
    lines = iter(open(vcd))
    for line in lines:
        words = line.split()
        if not words:
            continue
        if words[0] == "$timescale":
            text = " ".join(words[1:]) if len(words) > 1 else next(lines)
            match = re.search(r"(\d+)\s*(s|ms|us|ns|ps|fs)", text)
            if not match:
                raise SystemExit(f"macro_access: unreadable timescale in {vcd}")
            scale = {"s": 1e9, "ms": 1e6, "us": 1e3, "ns": 1.0, "ps": 1e-3, "fs": 1e-6}[match.group(2)]
            timescale_ns = int(match.group(1)) * scale
        elif words[0] == "$scope":
            path.append(words[2])
        elif words[0] == "$upscope":
            path.pop()
        elif words[0] == "$var":
            name = ".".join(path + [words[4]])
            if name in wanted:
                codes.setdefault(words[3], []).append(name)
        elif words[0] == "$enddefinitions":
            break
    if timescale_ns is None:
        raise SystemExit(f"macro_access: no timescale in {vcd}")
    missing = set(wanted) - {name for names in codes.values() for name in names}
    if missing:
        raise SystemExit(f"macro_access: {len(missing)} signals not in {vcd}, such as {sorted(missing)[0]}")
    edges = {name: 0 for name in wanted}
    value = {code: "x" for code in codes}
    now = 0.0
    for line in lines:
        if line[0] == "#":
            now = int(line[1:]) * timescale_ns
            if now >= end_ns:
                break
            continue
        if line[0] in "01xzXZ":
            code = line[1:].strip()
            if code in codes:
                if line[0] == "1" and value[code] == "0" and now >= start_ns:
                    for name in codes[code]:
                        edges[name] += 1
                value[code] = line[0]
    return edges


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("vcd")
    parser.add_argument("--log", required=True, help="the run's log, with its FIGURE lines and clock period")
    parser.add_argument("--scope", default="dslash_tile_tb.dut")
    parser.add_argument("--from-figure", default="peak_from_ns")
    parser.add_argument("--to-figure", default="peak_to_ns")
    args = parser.parse_args()

    figures = read_figures(args.log)
    period = re.search(r"clk period (\d+\.\d+) ns", open(args.log).read())
    if not period or args.from_figure not in figures or args.to_figure not in figures:
        raise SystemExit(f"macro_access: {args.log} lacks the clock period or the window's FIGURE lines")
    period_ns = float(period.group(1))
    start_ns, end_ns = float(figures[args.from_figure]), float(figures[args.to_figure])
    cycles = (end_ns - start_ns) / period_ns

    instances = {"fakeram_256x128": [f"u_bank{n}" for n in range(12)], "fakeram_256x64": ["u_link0", "u_link1"]}
    wanted = [f"{args.scope}.{name}.u_macro.clk" for names in instances.values() for name in names]
    wanted.append(f"{args.scope}.clk")
    edges = count_edges(args.vcd, args.scope, wanted, start_ns, end_ns)
    clock_edges = edges[f"{args.scope}.clk"]
    if clock_edges == 0:
        # in shift the core clock stops and the wrappers hold every macro off; the idle figure is
        # still taken at the grade's clock, as the specification's idle power scales with it
        busy = [name for name in wanted[:-1] if edges[name]]
        if busy:
            raise SystemExit(f"macro_access: {busy[0]} is clocked while clk stands still")
        ghz = 1.0 / period_ns
        print(f"window {start_ns:.0f} to {end_ns:.0f} ns, clk stopped and no macro clocked;"
              f" idle power at {period_ns} ns ({ghz:.3f} GHz)")
        clock_edges = 1
    # the simulator rounds the half period to its time step, so the clock is taken from the dump
    elif abs(clock_edges - cycles) > 0.01 * cycles:
        raise SystemExit(f"macro_access: {clock_edges} clk edges in a window of {cycles:.1f} periods")
    else:
        ghz = clock_edges / (end_ns - start_ns)
        print(f"window {start_ns:.0f} to {end_ns:.0f} ns, {clock_edges} clk cycles, {1 / ghz:.4f} ns each"
              f" ({ghz:.3f} GHz; {period_ns} ns asked)")
    for macro, names in instances.items():
        rates = [edges[f"{args.scope}.{name}.u_macro.clk"] / clock_edges for name in names]
        rate = sum(rates) / len(rates)
        full_mw = ACCESS_PJ[macro] * ghz
        idle_mw = IDLE_PJ * ghz
        required = idle_mw + (full_mw - idle_mw) * rate
        liberty = LIBERTY_LEAKAGE_MW + LIBERTY_ACCESS_PJ * ghz * rate
        added = required - liberty
        print(f"{macro}: {len(names)} macros, access rate {min(rates):.3f} to {max(rates):.3f}, mean a = {rate:.4f}")
        print(f"  required {idle_mw:.3f} + ({full_mw:.3f} - {idle_mw:.3f}) a = {required:.3f} mW;"
              f" Liberty {LIBERTY_LEAKAGE_MW:.2f} + {LIBERTY_ACCESS_PJ * ghz:.3f} a = {liberty:.3f} mW;"
              f" added {added:.3f} mW")
        print(f"macro_mw.{macro} = {added:.2f}")


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
"""Cut a window out of a VCD: the values at the window's start become the dump at time 0, and the changes inside
the window follow, shifted to start at 0.

A layout stage that prices power by a test reads the first cycles of its dump; the workload's power window, which
sign-off prices, starts thousands of cycles in, after the loading phase. The cut dump gives such a stage that window.
"""
import argparse
import sys


def fail(message):
    sys.exit(f"vcd_window: {message}")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("vcd")
    parser.add_argument("out")
    parser.add_argument("--from-ns", type=float, required=True, help="start of the window")
    parser.add_argument("--to-ns", type=float, required=True, help="end of the window")
    args = parser.parse_args()
    if args.to_ns <= args.from_ns:
        fail("the window ends before it starts")

    header = []
    scale_ps = None
    with open(args.vcd) as vcd:
        for line in vcd:
            header.append(line)
            words = line.split()
            if words[:1] == ["$timescale"]:
                text = " ".join(words[1:]).replace("$end", "").strip()
                if not text:
                    text = next(vcd).strip()
                    header.append(text + "\n")
                units = {"1 ps": 1.0, "1ps": 1.0, "1 ns": 1000.0, "1ns": 1000.0, "1 fs": 0.001, "1fs": 0.001}
                if text not in units:
                    fail(f"timescale {text!r} is not one that this script reads")
                scale_ps = units[text]
            if words[:1] == ["$enddefinitions"]:
                break
        else:
            fail(f"{args.vcd} has no $enddefinitions")
        if scale_ps is None:
            fail(f"{args.vcd} has no $timescale")
        start = round(args.from_ns * 1000.0 / scale_ps)
        end = round(args.to_ns * 1000.0 / scale_ps)

        values = {}
        changes = []
        time = 0
        opened = False
        last = None
        for number, line in enumerate(vcd, len(header) + 1):
            text = line.strip()
            if not text:
                continue
            if text.startswith("#"):
                try:
                    time = int(text[1:])
                except ValueError:
                    fail(f"{args.vcd} line {number}: cannot read the time {text!r}")
                if time > end:
                    break
                if time >= start and not opened:
                    opened = True
                # changes at the window's start itself join the start values
                if opened and time > start:
                    changes.append(f"#{time - start}\n")
                last = time
                continue
            if text.startswith("$"):
                continue
            if text[0] in "01xzXZ":
                identifier, value = text[1:], text[0]
            elif text[0] in "bBrR":
                parts = text.split()
                if len(parts) != 2:
                    fail(f"{args.vcd} line {number}: cannot read {text!r}")
                value, identifier = parts
                value += " "
            else:
                fail(f"{args.vcd} line {number}: cannot read {text!r}")
            if opened and time > start:
                changes.append(f"{value}{identifier}\n")
            else:
                values[identifier] = value
        if last is None or last < start:
            fail(f"{args.vcd} ends before the window starts at {args.from_ns} ns")

    with open(args.out, "w") as out:
        out.writelines(header)
        out.write("#0\n$dumpvars\n")
        out.writelines(f"{value}{identifier}\n" for identifier, value in values.items())
        out.write("$end\n")
        out.writelines(changes)
    print(f"vcd_window: {len(values)} values at {args.from_ns} ns and {sum(1 for c in changes if not c.startswith('#'))} "
          f"changes up to {args.to_ns} ns written to {args.out}")


if __name__ == "__main__":
    main()

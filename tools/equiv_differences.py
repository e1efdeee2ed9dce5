#!/usr/bin/env python3
import argparse
import json
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser(
        description="Hold the registers that an equivalence report finds different to a list.")
    parser.add_argument("report", type=Path, help="report of the checker (report_json)")
    parser.add_argument("expected", type=Path, help="file with the registers that must differ, one a line")
    args = parser.parse_args()

    report = json.loads(args.report.read_text())
    comparison = report.get("comparison") or {}
    if report.get("verdict") != "NOT-EQUIVALENT" or "differences" not in comparison:
        sys.exit(f"equiv_differences: {args.report} holds no list of differences (verdict {report.get('verdict')})")
    if comparison.get("differences_truncated") is not False:
        sys.exit(f"equiv_differences: {args.report} lists only part of its differences")

    # a point is a register's pin (name:data, name:clock) or a macro's pin, which keeps its whole name
    found = set()
    for difference in comparison["differences"]:
        for side in ("golden", "candidate"):
            point = difference[side]
            found.add(point.rsplit(":", 1)[0] if ":" in point else point)
    expected = {line.strip() for line in args.expected.read_text().splitlines() if line.strip()}

    for name in sorted(found):
        print(f"equiv_differences: differs {name}")
    missing = sorted(expected - found)
    extra = sorted(found - expected)
    for name in missing:
        print(f"equiv_differences: not found different {name}")
    for name in extra:
        print(f"equiv_differences: different beyond the list {name}")
    if missing or extra or not found:
        sys.exit(f"equiv_differences: {len(found)} found, {len(missing)} missing, {len(extra)} beyond the list")
    print(f"equiv_differences: exactly the {len(expected)} registers listed differ")


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
"""Hold the final layout to the targets that the sign-off command does not measure."""
import argparse
import re
import sys

SLVT_SHARE_MAX = 32.0
HOLD_AREA_SHARE_MAX = 10.0
SHIFT_EDGE_GAP_MIN_PS = 2000.0
SHIFT_PERIOD_PS = 10000.0
INSTANCES_TARGET = 53000
INSTANCES_TOLERANCE = 0.05
NOT_COUNTED = re.compile(r"^(FILLER|DECAP|fakeram)")
SPARE = re.compile(r"^spare_\d+_")


def placed_instances(def_path):
    text = open(def_path).read()
    body = text.split("\nCOMPONENTS", 1)[1].split("\nEND COMPONENTS", 1)[0]
    components = re.findall(r"^\s*-\s+(\S+)\s+(\S+)", body, re.M)
    if not components:
        sys.exit(f"check_targets: no components in {def_path}")
    placed = [name for name, master in components if not NOT_COUNTED.match(master)]
    spares = sum(1 for name in placed if SPARE.match(name))
    return len(placed) - spares, spares


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--log", required=True, help="log of the final layout stage")
    parser.add_argument("--def", dest="def_path", required=True, help="final DEF")
    args = parser.parse_args()

    text = open(args.log).read()
    failures = []

    # cell shares
    shares = re.findall(r"^final: (\d+) cells, ([\d.]+) % SLVT, hold buffers ([\d.]+) um2 or ([\d.]+) % of", text, re.M)
    if len(shares) != 1:
        sys.exit("check_targets: the final log gives no single line of cell shares")
    cells, slvt, hold_area, hold_share = shares[0]
    print(f"cells: {cells}, SLVT {slvt} % (at most {SLVT_SHARE_MAX}), hold buffers {hold_area} um2 = "
          f"{hold_share} % of cell area (under {HOLD_AREA_SHARE_MAX})")
    if float(slvt) > SLVT_SHARE_MAX:
        failures.append(f"SLVT share {slvt} % is over {SLVT_SHARE_MAX} %")
    if float(hold_share) >= HOLD_AREA_SHARE_MAX:
        failures.append(f"hold buffers take {hold_share} % of the cell area")

    # shift edges
    for corner in ("ss", "ff"):
        spans = {}
        for clock, low, high in re.findall(rf"^final: shift_{corner} scan_clk(\d) registers ([-\d.]+) to ([-\d.]+) ps", text, re.M):
            spans[int(clock)] = (float(low), float(high))
        if sorted(spans) != [0, 1, 2, 3]:
            sys.exit(f"check_targets: the final log lacks the shift arrivals of the four groups at {corner}")
        for group in range(4):
            following = (group + 1) % 4
            wrap = SHIFT_PERIOD_PS if following == 0 else 0.0
            gap = spans[following][0] + wrap - spans[group][1]
            print(f"shift {corner}: scan_clk{group} to scan_clk{following}, {gap:.1f} ps between the last and the first edge")
            if gap < SHIFT_EDGE_GAP_MIN_PS:
                failures.append(f"shift {corner}: groups {group} and {following} are {gap:.1f} ps apart")

    # placed instances
    # the target is the function's, so spare cells are counted apart like fill
    count, spares = placed_instances(args.def_path)
    low = INSTANCES_TARGET * (1 - INSTANCES_TOLERANCE)
    high = INSTANCES_TARGET * (1 + INSTANCES_TOLERANCE)
    print(f"placed instances: {count} of the function (taps, buffers and clock cells in; fill, decap, macros "
          f"and spares out), target {INSTANCES_TARGET} within {INSTANCES_TOLERANCE:.0%}")
    print(f"spare cells: {spares}, {count + spares} placed instances with them")
    if not low <= count <= high:
        failures.append(f"{count} placed instances lie outside {low:.0f} to {high:.0f}")

    for failure in failures:
        print(f"check_targets: {failure}")
    print("check_targets: " + ("fail" if failures else "pass"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())

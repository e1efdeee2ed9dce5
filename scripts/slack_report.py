#!/usr/bin/env python3
import argparse
import json
import math
import os
import re
import sys
import textwrap

MODE = "func"
# corner: path delay, check, sign-off figure of the worst slack
CORNERS = {
    "SS": ("max", "setup", f"setup_slack_{MODE}_SS_ns"),
    "FF": ("min", "hold", f"hold_slack_{MODE}_FF_ns"),
}
MARGINS_PS = (50, 100)
WORST_PATHS = 5
TOLERANCE_PS = 0.5

NUMBER = re.compile(r"^-?\d+(\.\d+)?$")


def fail(message):
    sys.exit(f"slack_report: {message}")


def read_figures(path, keys):
    if not os.path.isfile(path):
        fail(f"no sign-off report {path}")
    with open(path) as handle:
        try:
            figures = json.load(handle).get("figures", {})
        except (json.JSONDecodeError, AttributeError):
            fail(f"{path}: cannot parse the sign-off report")
    values = {}
    for key in keys:
        value = figures.get(key)
        if not isinstance(value, (int, float)) or isinstance(value, bool) or not math.isfinite(value):
            fail(f"{path} has no figure {key}")
        values[key] = float(value)
    return values


def read_endpoints(path, delay):
    if not os.path.isfile(path):
        fail(f"no file {path}")

    # slack, path delay, check, at a port, slack in ns, endpoint, startpoint
    endpoints = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.rstrip("\n").split("\t")
            if fields[0] != "slack":
                continue
            if (len(fields) != 7 or fields[1] not in ("max", "min") or not fields[2] or fields[3] not in ("0", "1")
                    or not NUMBER.match(fields[4]) or not fields[5] or not fields[6]):
                fail(f"{path} line {number}: cannot parse {line.rstrip()!r}")
            if fields[1] != delay:
                continue
            slack, end, start = float(fields[4]), fields[5], fields[6]
            # an endpoint captured by more than one clock or check is listed once for each
            if end not in endpoints or slack < endpoints[end][0]:
                endpoints[end] = (slack, start)

    if not endpoints:
        fail(f"{path} holds no {delay} slack line")
    return endpoints


def ps(nanoseconds, digits=1):
    return f"{nanoseconds * 1000:.{digits}f}"


def text_table(header, rows):
    widths = [max(len(str(row[index])) for row in [header] + rows) for index in range(len(header))]
    return ["  ".join(str(value).ljust(widths[index]) for index, value in enumerate(row)).rstrip() for row in [header] + rows]


def rst_table(title, header, rows):
    lines = [f".. list-table:: {title}", "   :header-rows: 1", ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines.extend(f"     - {value}" for value in row[1:])
    return lines


def write(path, lines):
    os.makedirs(os.path.dirname(os.path.abspath(path)), exist_ok=True)
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description="Setup margin of a sign-off run from its own endpoint tables.")
    parser.add_argument("run", help="sign-off run folder")
    parser.add_argument("--out", required=True, help="text report")
    parser.add_argument("--rst", required=True, help="table block for a run record")
    args = parser.parse_args()

    keys = [figure for _, _, figure in CORNERS.values()]
    figures = read_figures(os.path.join(args.run, "report.json"), keys)
    results = {}
    for corner, (delay, _, _) in CORNERS.items():
        results[corner] = read_endpoints(os.path.join(args.run, "timing", MODE, corner, "sta.tsv"), delay)

    # worst slacks against sign-off
    figure_rows = []
    misses = []
    for corner, (_, check, figure) in CORNERS.items():
        worst = min(slack for slack, _ in results[corner].values())
        difference = (worst - figures[figure]) * 1000
        figure_rows.append([f"worst {check} slack, {corner}", f"{ps(worst, 3)} ps", f"{ps(figures[figure], 3)} ps",
                            f"{difference:+.3f} ps"])
        if abs(difference) > TOLERANCE_PS:
            misses.append(f"worst {check} slack at {corner} is {ps(worst, 3)} ps, sign-off's {figure} "
                          f"{ps(figures[figure], 3)} ps")

    # setup margin
    setup = results["SS"]
    margin_rows = [["timed setup endpoints, SS", f"{len(setup):,}"]]
    for margin in MARGINS_PS:
        # slacks are rounded to the table's femtoseconds first, so that one of exactly 50 ps is not under 50 ps
        count = sum(1 for slack, _ in setup.values() if round(slack * 1000, 3) < margin)
        margin_rows.append([f"setup slack under {margin} ps", f"{count:,}"])

    path_header = ["slack (ps)", "startpoint", "endpoint"]
    path_rows = {}
    for corner in CORNERS:
        ranked = sorted(results[corner].items(), key=lambda item: (item[1][0], item[0]))[:WORST_PATHS]
        path_rows[corner] = [[ps(slack), start, end] for end, (slack, start) in ranked]

    agrees = not misses
    verdict = (f"worst slacks within {TOLERANCE_PS:g} ps of report.json" if agrees
               else "; ".join(misses) + f", more than {TOLERANCE_PS:g} ps apart")
    figure_header = ["figure", "endpoint table", "report.json", "difference"]
    text = [f"slack of {args.run}, mode {MODE}", ""]
    text += text_table(figure_header, figure_rows) + [""]
    text += text_table(["figure", "count"], margin_rows) + [""]
    for corner, (_, check, _) in CORNERS.items():
        text += [f"worst {check} paths, {corner}", ""] + text_table(path_header, path_rows[corner]) + [""]
    text += [verdict]
    sys.stdout.write("\n".join(text) + "\n")
    write(args.out, text)

    # a stale block must not reach a run record when the tables disagree with the report
    if not agrees:
        if os.path.exists(args.rst):
            os.remove(args.rst)
        fail(verdict)
    name = os.path.basename(os.path.normpath(args.run))
    paragraph = (f"The slacks are those of every endpoint in sign-off's own timing tables of ``{name}``, "
                 f"mode ``{MODE}``, setup at SS and hold at FF (``make slack-report``). An endpoint that is "
                 f"checked more than once counts once, at its lowest slack. The worst slacks agree with the "
                 f"run's figures within {TOLERANCE_PS:g} ps.")
    fragment = [textwrap.fill(paragraph, width=100, break_on_hyphens=False), ""]
    fragment += rst_table("Worst slack", figure_header, figure_rows) + [""]
    fragment += rst_table("Setup margin", ["figure", "count"], margin_rows) + [""]
    for corner, (_, check, _) in CORNERS.items():
        rows = [[slack, f"``{start}``", f"``{end}``"] for slack, start, end in path_rows[corner]]
        fragment += rst_table(f"Worst {check} paths, {corner}", path_header, rows) + [""]
    write(args.rst, fragment[:-1])


if __name__ == "__main__":
    main()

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
MARGINS_PS = {"SS": (0, 50, 100), "FF": (0, 10)}
WORST_PATHS = 5
TOLERANCE_PS = 0.5

# unit of an endpoint, first match, with the match's groups in the name
UNITS = (
    ("lanes", r"g_lane\[\d+\]\.u_lane\."),
    ("macros", r"u_(bank|link)\d+\."),
    # gates that synthesis made from register enables, whose unit the name has lost
    ("synthesis clock gates", r"clockgate\$_\d+/"),
    ("ports", r"[^./]+$"),
    (r"\1", r"(u_\w+)\."),
)

# partial products, pclk registers, and the clk side
PRODUCTS = r"g_lane\[\d+\]\.u_lane\.(ac|ad|bc|bd)_(low|high)\[\d+\]\S*/D$"
PCLK = (r"(u_apb\.|u_rst_sync_pclk\.|u_cfg_sync\."
        r"(req_pclk|copy_pending|copy_started_pclk|snapshot_pclk|status_(idle|bad_beat|sites_done)|u_sync_ack)[.\[$])")
CLK = rf"(?!{PCLK})[^/]+/"

# setup path classes by startpoint and endpoint, first match, the rest other
CLASSES = (
    # bank macro through the crossbar into a lane
    ("bank read", r"u_bank\d+\.u_macro/", r"g_lane\[\d+\]\.u_lane\.\S+/D$"),
    # link macro into the broadcast register
    ("link read", r"u_link\d+\.u_macro/", ""),
    # a lane's element copy into its partial products
    ("link element fanout", r"u_link_reader\.g_lane\[\d+\]\.element\[", PRODUCTS),
    # operands into the partial products
    ("multipliers", "", PRODUCTS),
    # accumulator through the row select and adder back to an accumulator
    ("accumulate loop", r"g_lane\[\d+\]\.u_lane\.g_row\[\d\]\.(re|im)\[",
     r"g_lane\[\d+\]\.u_lane\.g_row\[\d\]\.(re|im)\[\d+\]\S*/D$"),
    # output stage registers into stages a to d
    ("output renormalization", r"u_output\.", r"u_output\.[abcd]_\S+/D$"),
    # fill port inputs
    ("fill port", r"fill_", ""),
    # fill port handshake out
    ("fill port", "", r"fill_ready$"),
    # result port handshake in
    ("result port", r"res_ready$", ""),
    # result port outputs
    ("result port", "", r"res_(valid|data|site|rhs)"),
    # set_max_delay from pclk to clk registers, scan inputs included
    ("pclk to clk crossing", PCLK, CLK),
    # set_max_delay from clk to pclk registers
    ("clk to pclk crossing", CLK, PCLK),
)
OTHER = "other"
CLASS_NOTE = ("the endpoint table gives each endpoint's worst path alone, so a class counts the endpoints whose "
              "worst path it matches\nby startpoint and endpoint, and the data arrival is given where setup.rpt "
              "holds that path")

NUMBER = re.compile(r"^-?\d+(\.\d+)?$")
PATH_START = re.compile(r"^Startpoint: (\S+)", re.M)
PATH_ARRIVAL = re.compile(r" [\^v] (\S+) \([^)]*\)\n\s+(-?\d+\.\d+)\s+data arrival time\n")
PATH_SLACK = re.compile(r"^\s+(-?\d+\.\d+)\s+slack \((MET|VIOLATED)\)", re.M)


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


def read_paths(path):
    if not os.path.isfile(path):
        fail(f"no file {path}")
    with open(path) as handle:
        text = handle.read()

    # startpoint instance, endpoint pin: slack, data arrival
    paths = {}
    starts = list(PATH_START.finditer(text))
    for index, start in enumerate(starts):
        block = text[start.start():starts[index + 1].start() if index + 1 < len(starts) else len(text)]
        arrival = PATH_ARRIVAL.search(block)
        slack = PATH_SLACK.search(block)
        if not arrival or not slack:
            fail(f"{path}: cannot parse the path from {start.group(1)}")
        paths[(start.group(1), arrival.group(1))] = (float(slack.group(1)), float(arrival.group(2)))

    if not paths:
        fail(f"{path} holds no path")
    return paths


def first_match(rules, *names):
    for label, *patterns in rules:
        matches = [re.match(pattern, name) for pattern, name in zip(patterns, names)]
        if all(matches):
            return matches[-1].expand(label)
    return OTHER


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

    # endpoints under each margin
    margin_rows = []
    for corner, (_, check, _) in CORNERS.items():
        # slacks are rounded to the table's femtoseconds first, so that one of exactly 50 ps is not under 50 ps
        slacks = [round(slack * 1000, 3) for slack, _ in results[corner].values()]
        margin_rows.append([f"timed {check} endpoints, {corner}", f"{len(slacks):,}"])
        margin_rows += [[f"{check} slack under {margin} ps", f"{sum(slack < margin for slack in slacks):,}"]
                        for margin in MARGINS_PS[corner]]

    # setup margin by unit
    units = {}
    for end, (slack, _) in results["SS"].items():
        units.setdefault(first_match(UNITS, end), []).append(round(slack * 1000, 3))
    unit_header = ["unit", "endpoints"] + [f"under {margin} ps" for margin in MARGINS_PS["SS"]]
    unit_rows = []
    for unit, slacks in sorted(units.items(), key=lambda item: (item[0] == OTHER, -len(item[1]), item[0])):
        unit_rows.append([unit, f"{len(slacks):,}"] + [f"{sum(slack < margin for slack in slacks):,}"
                                                       for margin in MARGINS_PS["SS"]])

    # worst setup path of each class, with its arrival where the path report holds it
    paths = read_paths(os.path.join(args.run, "timing", MODE, "SS", "setup.rpt"))
    classes = {label: [] for label, _, _ in CLASSES}
    classes[OTHER] = []
    for end, (slack, start) in results["SS"].items():
        classes[first_match(CLASSES, start, end)].append((slack, start, end))
    class_header = ["class", "endpoints", "slack (ps)", "arrival (ps)", "startpoint", "endpoint"]
    class_rows = []
    for label, members in classes.items():
        if not members:
            class_rows.append([label, "0", "-", "-", "-", "-"])
            continue
        slack, start, end = min(members)
        arrival = "-"
        reported = paths.get((start.rsplit("/", 1)[0], end))
        if reported and abs(reported[0] - slack) * 1000 > TOLERANCE_PS:
            misses.append(f"the path from {start} to {end} has {ps(reported[0])} ps of slack in setup.rpt "
                          f"and {ps(slack, 3)} ps in the endpoint table")
        elif reported:
            arrival = ps(reported[1])
        class_rows.append([label, f"{len(members):,}", ps(slack), arrival, start, end])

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
    text += ["setup endpoints by unit, SS", ""] + text_table(unit_header, unit_rows) + [""]
    text += ["worst setup path of each class, SS", CLASS_NOTE, ""] + text_table(class_header, class_rows) + [""]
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
                 f"run's figures within {TOLERANCE_PS:g} ps. The tables give each endpoint's worst path alone, "
                 f"so a class counts the endpoints whose worst path it matches by startpoint and endpoint, "
                 f"and the data arrival is given where sign-off's path report holds that path.")
    fragment = [textwrap.fill(paragraph, width=100, break_on_hyphens=False), ""]
    fragment += rst_table("Worst slack", figure_header, figure_rows) + [""]
    fragment += rst_table("Margin", ["figure", "count"], margin_rows) + [""]
    fragment += rst_table("Setup margin by unit, SS", unit_header, unit_rows) + [""]
    rows = [row[:4] + [f"``{name}``" if name != "-" else name for name in row[4:]] for row in class_rows]
    fragment += rst_table("Worst setup path of each class, SS", class_header, rows) + [""]
    for corner, (_, check, _) in CORNERS.items():
        rows = [[slack, f"``{start}``", f"``{end}``"] for slack, start, end in path_rows[corner]]
        fragment += rst_table(f"Worst {check} paths, {corner}", path_header, rows) + [""]
    write(args.rst, fragment[:-1])


if __name__ == "__main__":
    main()

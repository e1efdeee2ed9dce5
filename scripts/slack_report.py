#!/usr/bin/env python3
import argparse
import json
import math
import os
import re
import shlex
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
TOLERANCE_PS = 1.0

TIMING_SETTINGS = ["libs", "odb", "spef", "sdc", "vars", "root"]
SETTING = re.compile(r"^set ::so::(\w+) (.*)$")
QUOTED = re.compile(r'"((?:[^"\\$\[]|\\.)*)"')
SUMMARY_HEADER = re.compile(r"^Startpoint\s+Endpoint\s+Slack$")
RULE = re.compile(r"^-+$")
SUMMARY_LINE = re.compile(r"^(\S+) \([^()]*\)\s+(\S+) \([^()]*\)\s+(-?\d+\.\d+)$")
WORST_LINE = re.compile(r"^worst slack (max|min) (-?\d+\.\d+)$")
TCL_WORD = re.compile(r"^[^\s{}\"\\\[\]$;]+$")


def fail(message):
    sys.exit(f"slack_report: {message}")


def unescape(text):
    return re.sub(r"\\(.)", r"\1", text)


def read_settings(path, names):
    if not os.path.isfile(path):
        fail(f"no file {path}")
    settings = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            match = SETTING.match(line.rstrip("\n"))
            if not match or match.group(1) not in names:
                continue
            name, value = match.groups()
            if value.startswith("[list") and value.endswith("]"):
                words = value[len("[list"):-1]
                if QUOTED.sub("", words).strip():
                    fail(f"{path} line {number}: cannot parse {line.strip()!r}")
                settings[name] = [unescape(word) for word in QUOTED.findall(words)]
            elif QUOTED.fullmatch(value):
                settings[name] = unescape(value[1:-1])
            else:
                fail(f"{path} line {number}: cannot parse {line.strip()!r}")
    missing = [f"::so::{name}" for name in names if name not in settings]
    if missing:
        fail(f"{path} sets no {', '.join(missing)}")
    return settings


def timing_inputs(run, corner):
    script = os.path.join(run, "timing", MODE, corner, "sta.tcl")
    settings = read_settings(script, TIMING_SETTINGS)
    for name in ("libs", "sdc", "vars"):
        if not isinstance(settings[name], list) or not settings[name]:
            fail(f"{script}: ::so::{name} is not a list of values")
    for name in ("odb", "spef", "root"):
        if not isinstance(settings[name], str) or not settings[name]:
            fail(f"{script}: ::so::{name} is empty")
    variables = settings["vars"]
    if len(variables) % 2:
        fail(f"{script}: ::so::vars is not a list of names and values")
    variables = dict(zip(variables[0::2], variables[1::2]))
    for name, value in (("SIGNOFF_MODE", MODE), ("SIGNOFF_CORNER", corner)):
        if variables.get(name) != value:
            fail(f"{script}: {name} is {variables.get(name)!r}, not {value}")

    # the router cannot read the timer's database, so it reads the DEF that the same export wrote beside it
    layout = os.path.dirname(settings["odb"])
    lef = read_settings(os.path.join(layout, "export.tcl"), ["lefs"])["lefs"]
    if not isinstance(lef, list) or not lef:
        fail(f"{layout}/export.tcl: ::so::lefs is not a list of files")
    definition = os.path.splitext(settings["odb"])[0] + ".def"

    files = lef + settings["libs"] + [definition, settings["spef"]] + settings["sdc"]
    for path in files:
        if not os.path.isfile(path):
            fail(f"{script}: no file {path}")
    if not os.path.isdir(settings["root"]):
        fail(f"{script}: no folder {settings['root']}")
    for word in files + [settings["root"]] + list(variables) + list(variables.values()):
        if not TCL_WORD.match(word):
            fail(f"{script}: {word!r} cannot be passed on as a Tcl list element")
    return {
        "SLACK_LEF": " ".join(lef),
        "SLACK_LIBERTY": " ".join(settings["libs"]),
        "SLACK_DEF": definition,
        "SLACK_SPEF": settings["spef"],
        "SLACK_SDC": " ".join(settings["sdc"]),
        "SLACK_VARIABLES": " ".join(f"{name} {value}" for name, value in variables.items()),
        "SLACK_ROOT": settings["root"],
        "SLACK_DELAY": CORNERS[corner][0],
    }


def read_worst(path, delay):
    if not os.path.isfile(path):
        fail(f"no file {path}")
    with open(path) as handle:
        lines = [line.strip() for line in handle if line.strip()]
    match = WORST_LINE.match(lines[0]) if len(lines) == 1 else None
    if not match or match.group(1) != delay:
        fail(f"{path}: cannot parse {lines!r} as the worst {delay} slack")
    return float(match.group(2))


def read_endpoints(path):
    if not os.path.isfile(path):
        fail(f"no file {path}")
    endpoints = {}
    with open(path) as handle:
        lines = [(number, line.rstrip("\n")) for number, line in enumerate(handle, 1) if line.strip()]
    if len(lines) < 2 or not SUMMARY_HEADER.match(lines[0][1]) or not RULE.match(lines[1][1]):
        fail(f"{path}: no path summary header")
    for number, line in lines[2:]:
        match = SUMMARY_LINE.match(line)
        if not match:
            fail(f"{path} line {number}: cannot parse {line!r}")
        start, end, slack = match.group(1), match.group(2), float(match.group(3))
        # an endpoint that more than one path group captures is listed once for each
        if end not in endpoints or slack < endpoints[end][0]:
            endpoints[end] = (slack, start)
    if not endpoints:
        fail(f"{path} holds no timed endpoint")
    return endpoints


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


def inputs(args):
    folder = os.path.join(args.build, args.corner)
    os.makedirs(folder, exist_ok=True)
    for name in ("worst.txt", "endpoints.txt"):
        if os.path.exists(os.path.join(folder, name)):
            os.remove(os.path.join(folder, name))
    variables = timing_inputs(args.run, args.corner)
    variables["SLACK_OUT"] = os.path.abspath(folder)
    for name, value in variables.items():
        print(f"export {name}={shlex.quote(value)}")


def report(args):
    keys = [figure for _, _, figure in CORNERS.values()]
    figures = read_figures(os.path.join(args.run, "report.json"), keys)
    results = {}
    for corner, (delay, _, _) in CORNERS.items():
        folder = os.path.join(args.build, corner)
        worst = read_worst(os.path.join(folder, "worst.txt"), delay)
        endpoints = read_endpoints(os.path.join(folder, "endpoints.txt"))
        lowest = min(slack for slack, _ in endpoints.values())
        if abs(lowest - worst) > 1e-6:
            fail(f"{folder}: the worst endpoint has {lowest} ns and the worst {delay} slack is {worst} ns")
        results[corner] = (worst, endpoints)

    # worst slacks against sign-off
    figure_rows = []
    misses = []
    for corner, (_, check, figure) in CORNERS.items():
        worst = results[corner][0]
        difference = (worst - figures[figure]) * 1000
        figure_rows.append([f"worst {check} slack, {corner}", f"{ps(worst, 3)} ps", f"{ps(figures[figure], 3)} ps",
                            f"{difference:+.3f} ps"])
        if abs(difference) > TOLERANCE_PS:
            misses.append(f"worst {check} slack at {corner} is {ps(worst, 3)} ps, sign-off's {figure} "
                          f"{ps(figures[figure], 3)} ps")

    # setup margin
    setup = results["SS"][1]
    margin_rows = [["timed setup endpoints, SS", f"{len(setup):,}"]]
    for margin in MARGINS_PS:
        count = sum(1 for slack, _ in setup.values() if slack * 1000 < margin)
        margin_rows.append([f"setup slack under {margin} ps", f"{count:,}"])

    path_header = ["slack (ps)", "startpoint", "endpoint"]
    path_rows = {}
    for corner in CORNERS:
        ranked = sorted(results[corner][1].items(), key=lambda item: (item[1][0], item[0]))[:WORST_PATHS]
        path_rows[corner] = [[ps(slack), start, end] for end, (slack, start) in ranked]

    agrees = not misses
    verdict = (f"worst slacks within {TOLERANCE_PS:g} ps of sign-off" if agrees
               else "; ".join(misses) + f", more than {TOLERANCE_PS:g} ps apart")
    figure_header = ["figure", "this report", "sign-off", "difference"]
    text = [f"slack of {args.run}, mode {MODE}", ""]
    text += text_table(figure_header, figure_rows) + [""]
    text += text_table(["figure", "count"], margin_rows) + [""]
    for corner, (_, check, _) in CORNERS.items():
        text += [f"worst {check} paths, {corner}", ""] + text_table(path_header, path_rows[corner]) + [""]
    text += [verdict]
    sys.stdout.write("\n".join(text) + "\n")
    write(os.path.join(args.build, "report.txt"), text)

    fragment_path = os.path.join(args.build, "report.rst")
    if not agrees:
        if os.path.exists(fragment_path):
            os.remove(fragment_path)
        fail(verdict)
    name = os.path.basename(os.path.normpath(args.run))
    paragraph = (f"The ``{MODE}`` mode of ``{name}`` was timed again by the router on the run's own layout, "
                 f"parasitics, Liberty and constraints (``make slack-report``). Its worst setup slack at SS and hold "
                 f"slack at FF are within {TOLERANCE_PS:g} ps of the sign-off figures. Only the worst slacks are held "
                 f"to sign-off. The counts and the other paths are the router's, whose slack at a single endpoint "
                 f"can differ from sign-off's by several picoseconds inside the block and by more at the output "
                 f"ports.")
    fragment = [textwrap.fill(paragraph, width=100, break_on_hyphens=False), ""]
    fragment += rst_table("Worst slack", figure_header, figure_rows) + [""]
    fragment += rst_table("Setup margin", ["figure", "count"], margin_rows) + [""]
    for corner, (_, check, _) in CORNERS.items():
        rows = [[slack, f"``{start}``", f"``{end}``"] for slack, start, end in path_rows[corner]]
        fragment += rst_table(f"Worst {check} paths, {corner}", path_header, rows) + [""]
    write(fragment_path, fragment[:-1])


def main():
    parser = argparse.ArgumentParser(description="Setup margin of a sign-off run from its own timing inputs.")
    commands = parser.add_subparsers(dest="command", required=True)
    command = commands.add_parser("inputs", help="shell exports of one corner's timing inputs for flow/slack.tcl")
    command.add_argument("run", help="sign-off run folder")
    command.add_argument("corner", choices=sorted(CORNERS))
    command.add_argument("build", help="report folder")
    command.set_defaults(handler=inputs)
    command = commands.add_parser("report", help="slack report from both corners' results")
    command.add_argument("run", help="sign-off run folder")
    command.add_argument("build", help="report folder")
    command.set_defaults(handler=report)
    args = parser.parse_args()
    args.handler(args)


if __name__ == "__main__":
    main()

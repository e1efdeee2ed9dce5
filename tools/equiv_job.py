#!/usr/bin/env python3
import argparse
import json
import re
import shutil
import sys
from pathlib import Path

# the stitch's clock multiplexers pass A1, the functional clock, while test_mode is low, and B1, their group's
# scan clock, while it is high
CLOCK_MUX = re.compile(r"^ \S+ (scan_clock_mux_\S+) \((.*?)\);\n", re.M | re.S)
MUX_GROUP = re.compile(r"^scan_clock_mux_\w+_(\d+)$")
FUNCTION_CLOCK_PIN = "A1"
SCAN_CLOCK_PIN = "B1"
CELL = re.compile(r"^ *(\w+) +(\\\S+|[\w$]+) +\((.*?)\);\n", re.M | re.S)
PIN = re.compile(r"\.(\w+)\(([^()]*)\)")

COMMON_KEYS = [
    "golden_x: free",
    "",
    "# the pulse guard is off, because it drops the hints of synthesis for a design with several clocks",
    "# and refuses the clock gate copies and clock multiplexers of the layout, so glitches on clocks and",
    "# resets go unchecked here",
    "control_rule: off",
    "",
    "budget_wall_s: 600",
]

FUNCTION_CONSTANTS = [
    "",
    "# scan is held off, and the capture jobs hold test_mode high",
    "constants: {scan_en: 0, test_mode: 0}",
]

# the capture cycle holds test_mode high on both sides, so the reset synchronizers' bypass, which the RTL holds,
# is compared as it is and not set aside; test_mode reaches nothing else in the RTL
CAPTURE_CONSTANTS = [
    "",
    "# capture cycle, with the reset synchronizers bypassed in both designs",
    "constants: {scan_en: 0, test_mode: 1}",
]

SYNTHESIS_KEYS = [
    "# synthesis leaves some register bits of the RTL without a partner, so registers are free",
    "mode: replace",
    "coarse_cells: true",
    "hints: ['inputs/stages']",
]

FUNCTION_KEYS = [
    "registers: paired",
    "# the stitch copies a clock gate for each scan group among its flops",
    "cloned_gates: allow",
    "# the copies of the gates that synthesis adds for power are not paired with their originals, so every",
    "# library clock gate is read as the enable of its registers, its test enable included",
    "clock_gates: as_enables",
]

# the checker takes copies of a clock gate for one only where they share its clock net, which the
# group clock multiplexers break, so the proof runs in three steps: the RTL against synthesis,
# synthesis against the placed netlist with the multiplexers taken out, and that view against the
# placed netlist itself. The capture cycle is proved in two: the RTL against synthesis, and synthesis
# against the capture view of the placed netlist.
JOBS = [
    ("synthesis", ["reference.v", "reference.v.boxes"], ["synthesis.v", "reference.v.boxes"],
     SYNTHESIS_KEYS + FUNCTION_CONSTANTS),
    ("function", ["synthesis.v"], ["function.v"], FUNCTION_KEYS + FUNCTION_CONSTANTS),
    ("placed", ["function.v"], ["placed.v"], ["registers: paired"] + FUNCTION_CONSTANTS),
    ("capture_synthesis", ["reference.v", "reference.v.boxes"], ["synthesis.v", "reference.v.boxes"],
     SYNTHESIS_KEYS + CAPTURE_CONSTANTS),
    ("capture", ["synthesis.v"], ["capture.v"], FUNCTION_KEYS + CAPTURE_CONSTANTS),
]


def read_header(netlist):
    text = netlist.read_text()
    header = re.search(r"^module\s+([A-Za-z_][\w$]*)\s*\(([^;]*)\);", text, re.M)
    if not header:
        sys.exit(f"equiv_job: {netlist} has no module header")
    return text, header


def without_ports(netlist, ports):
    text, header = read_header(netlist)
    names = [name.strip() for name in header.group(2).split(",")]
    body = text[header.end():]
    for port in ports:
        if port not in names:
            sys.exit(f"equiv_job: {netlist} has no port {port}")
        names.remove(port)
        body, count = re.subn(rf"^(\s*)output(\s[^;]*?\b{re.escape(port)}\s*;)", r"\1wire\2", body,
                              count=1, flags=re.M)
        if count != 1:
            sys.exit(f"equiv_job: {netlist} does not declare the output {port}")
    ports_text = ",\n    ".join(names)
    return f"{text[:header.start()]}module {header.group(1)} ({ports_text});{body}"


def pins_of(body):
    return {pin: net.strip() for pin, net in PIN.findall(body)}


def without_clock_muxes(text):
    sources = {}
    for mux in CLOCK_MUX.finditer(text):
        pins = pins_of(mux.group(2))
        sources[pins["Y"]] = pins[FUNCTION_CLOCK_PIN]
    if not sources:
        sys.exit("equiv_job: the placed netlist has no scan clock multiplexer")
    text = CLOCK_MUX.sub("", text)
    return re.sub(r"\.(\w+)\(([\w$\[\]]+)\)",
                  lambda pin: f".{pin.group(1)}({sources.get(pin.group(2), pin.group(2))})", text)


# capture view: each group multiplexer's test input, which must come from its own group's scan clock, takes the
# root clock that the multiplexer stands in for. With test_mode high the multiplexer passes that clock through its
# test path, so each register is compared on its functional clock edge, and its select and the clock gates' test
# enables are seen in capture. Which registers a group holds is the scan check's.
def with_root_clocks(text):
    buffer_input = {}
    for cell in CELL.finditer(text):
        pins = pins_of(cell.group(3))
        if re.match(r"(BUF|HB)", cell.group(1)) and "A" in pins and "Y" in pins:
            buffer_input[pins["Y"]] = pins["A"]

    def rewired(mux):
        group = MUX_GROUP.match(mux.group(1))
        pins = pins_of(mux.group(2))
        source = pins.get(SCAN_CLOCK_PIN)
        while source in buffer_input:
            source = buffer_input[source]
        if not group or source != f"scan_clk{group.group(1)}":
            sys.exit(f"equiv_job: {mux.group(1)} takes {source} on {SCAN_CLOCK_PIN}, not its group's scan clock")
        body = re.sub(rf"\.{SCAN_CLOCK_PIN}\([^()]*\)", f".{SCAN_CLOCK_PIN}({pins[FUNCTION_CLOCK_PIN]})", mux.group(2))
        return mux.group(0).replace(mux.group(2), body)

    text, count = CLOCK_MUX.subn(rewired, text)
    if not count:
        sys.exit("equiv_job: the placed netlist has no scan clock multiplexer")
    return text


def quoted(items):
    return "[" + ", ".join(f"'{item}'" for item in items) + "]"


def main():
    parser = argparse.ArgumentParser(description="Write the inputs and the jobs of the equivalence checks.")
    parser.add_argument("--synthesis", type=Path, required=True, help="synthesized netlist")
    parser.add_argument("--placed", type=Path, required=True, help="placed netlist")
    parser.add_argument("--stages", type=Path,
                        help="stages folder of the synthesis run, for the jobs that read the RTL")
    parser.add_argument("--remove-port", action="append", default=[], help="output left out of the netlists")
    parser.add_argument("--design", type=Path, default=Path("design.json"))
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--job", action="append", choices=[job[0] for job in JOBS],
                        help="job to write, every job if none is named")
    parser.add_argument("work", type=Path,
                        help="working folder, holding inputs/reference.v already for the jobs that read the RTL")
    parser.add_argument("libraries", type=Path, nargs="+")
    args = parser.parse_args()

    jobs = [job for job in JOBS if not args.job or job[0] in args.job]
    read = {file for job in jobs for file in job[1] + job[2]}
    inputs = args.work / "inputs"
    if "reference.v" in read and not (inputs / "reference.v").exists():
        sys.exit(f"equiv_job: {inputs / 'reference.v'} is missing")
    if "reference.v" in read and not (args.stages and (args.stages / "hints.lec").exists()):
        sys.exit("equiv_job: a job that reads the RTL needs a stages folder that holds hints.lec")

    # netlists and stages
    (inputs / "synthesis.v").write_text(without_ports(args.synthesis, args.remove_port))
    placed = without_ports(args.placed, args.remove_port)
    views = {"placed.v": lambda: placed, "function.v": lambda: without_clock_muxes(placed),
             "capture.v": lambda: with_root_clocks(placed)}
    for file, view in views.items():
        if file in read:
            (inputs / file).write_text(view())
    if "reference.v" in read:
        shutil.copytree(args.stages, inputs / "stages", dirs_exist_ok=True)

    # jobs
    design = json.loads(args.design.read_text())
    for name, golden, candidate, keys in jobs:
        lines = [
            "input_paths:",
            f"  - {quoted(f'inputs/{file}' for file in golden)}",
            f"  - {quoted(f'inputs/{file}' for file in candidate)}",
            f"verilog_design1_top: {design['top']}",
            f"verilog_design2_top: {design['top']}",
            f"liberty_files: {quoted(library.resolve() for library in args.libraries)}",
            f"clock: {quoted(clock['port'] for clock in design['clocks'])}",
            f"threads: {args.threads}",
            f"report_json: {name}.json",
            f"log_file: {name}.log",
            "",
        ]
        (args.work / f"{name}.yaml").write_text("\n".join(lines + keys + [""] + COMMON_KEYS) + "\n")


if __name__ == "__main__":
    main()

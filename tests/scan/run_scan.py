#!/usr/bin/env python3
import argparse
import collections
import csv
import glob
import os
import re
import shlex
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(os.path.dirname(HERE))
TEST_INPUTS = {"test_mode", "scan_en", "scan_in"}
HELD_LOW = {"clk", "pclk"}


def escaped(name):
    return "\\" + name + " "


def top_ports(netlist_path, top):
    text = open(netlist_path).read()
    start = re.search(r"\bmodule\s+" + re.escape(top) + r"\b", text)
    if not start:
        raise SystemExit(f"run_scan: module {top} not found in {netlist_path}")
    body = text[start.start():text.index("endmodule", start.start())]
    ports = []
    for direction, width, names in re.findall(r"^\s*(input|output)\s+(\[\s*\d+\s*:\s*\d+\s*\])?\s*([^;]+);", body, re.M):
        size = 1
        if width:
            msb, lsb = (int(v) for v in re.findall(r"\d+", width))
            size = abs(msb - lsb) + 1
        for name in names.split(","):
            ports.append((direction, size, name.strip().lstrip("\\")))
    return ports


def write_design(path, chains_path, netlist_path, top):
    chains = collections.defaultdict(list)
    with open(chains_path) as stream:
        for row in csv.DictReader(stream, delimiter="\t"):
            if row["kind"] == "scan":
                chains[int(row["chain"])].append((int(row["position"]), row["instance"]))
    order = sorted(chains)
    if order != list(range(len(order))):
        raise SystemExit(f"run_scan: chains {order} are not numbered from 0")
    names, groups, lengths, starts = [], [], [], []
    for chain in order:
        cells = [name for _, name in sorted(chains[chain])]
        starts.append(len(names))
        lengths.append(len(cells))
        names.extend(cells)
        groups.extend([chain // 6] * len(cells))

    lines = [
        f"localparam int CHAINS = {len(order)};",
        f"localparam int FLOPS = {len(names)};",
        "localparam int CHAIN_LENGTH [CHAINS] = '{" + ", ".join(map(str, lengths)) + "};",
        "localparam int CHAIN_START [CHAINS] = '{" + ", ".join(map(str, starts)) + "};",
        "localparam int FLOP_GROUP [FLOPS] = '{" + ", ".join(map(str, groups)) + "};",
        "localparam string FLOP_NAME [FLOPS] = '{"
        + ", ".join('"' + name.replace("\\", "\\\\").replace('"', '\\"') + '"' for name in names) + "};",
        "logic [3:0] scan_clock;",
    ]
    connections = []
    randomized = []
    for direction, size, name in top_ports(netlist_path, top):
        scan_clock = re.match(r"^scan_clk(\d+)$", name)
        if scan_clock:
            connections.append(f".{name}(scan_clock[{scan_clock.group(1)}])")
        elif name in HELD_LOW:
            connections.append(f".{name}(1'b0)")
        else:
            kind = "logic" if direction == "input" else "wire"
            lines.append(f"{kind} [{size - 1}:0] {name};")
            connections.append(f".{name}({name})")
            if direction == "input" and name not in TEST_INPUTS:
                randomized.append(f"  {name} = {{{(size + 31) // 32}{{$urandom}}}};")
    lines.append("task automatic randomize_inputs();")
    lines.extend(randomized)
    lines.append("endtask")
    lines.append(f"{top} dut (" + ", ".join(connections) + ");")
    for pin, array in (("D", "probe_d"), ("QN", "probe_q"), ("CLK", "probe_clock")):
        lines.append(f"wire {array} [FLOPS];")
        for index, name in enumerate(names):
            lines.append(f"assign {array}[{index}] = dut.{escaped(name)}.{pin};")
    with open(path, "w") as stream:
        stream.write("\n".join(lines) + "\n")
    return len(order), len(names)


def cell_models(netlist_path, build):
    stdcell = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "verilog", "stdcell")
    regular = sorted(glob.glob(os.path.join(stdcell, "asap7sc7p5t_*_RVT_TT_*.v"))) + [os.path.join(stdcell, "empty.v")]
    flavors = set(re.findall(r"_ASAP7_75t_(L|SL)\b", open(netlist_path).read()))

    # the kit has regular-Vt models only; other flavors share their function
    models = list(regular)
    for flavor in sorted(flavors):
        for source in regular:
            copy = os.path.join(build, f"{flavor}_{os.path.basename(source)}")
            with open(source) as stream:
                text = stream.read()
            with open(copy, "w") as stream:
                stream.write(re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{flavor}", text))
            models.append(copy)
    return models


def main():
    parser = argparse.ArgumentParser(description="Shift, capture and unload every scan chain of a netlist.")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", default=os.path.join(ROOT, "build", "dft", "scan_chains.tsv"),
                        help="chain description of the stitch step")
    parser.add_argument("--top", default="dslash_tile")
    parser.add_argument("--macro-models", nargs="*",
                        default=sorted(glob.glob(os.path.join(ROOT, "models", "*.v"))))
    parser.add_argument("--build", default=os.path.join(ROOT, "build", "dft", "scan_sim"))
    parser.add_argument("--simulator", required=True,
                        help="gate-level simulator command that takes the bench's top and sources after it")
    args = parser.parse_args()
    args.netlist = os.path.abspath(args.netlist)
    args.chains = os.path.abspath(args.chains)
    args.build = os.path.abspath(args.build)
    args.macro_models = [os.path.abspath(path) for path in args.macro_models]

    os.makedirs(args.build, exist_ok=True)
    chain_count, flop_count = write_design(os.path.join(args.build, "scan_design.svh"),
                                           args.chains, args.netlist, args.top)
    command = (shlex.split(args.simulator) + ["-I", args.build, os.path.join(HERE, "scan_tb.sv"), args.netlist]
               + args.macro_models + cell_models(args.netlist, args.build))
    log_path = os.path.join(args.build, "scan_sim.log")
    print(f"run_scan: {chain_count} chains, {flop_count} flops, log in {log_path}")
    with open(log_path, "w") as log:
        result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, cwd=args.build)
    text = open(log_path).read()
    for line in text.splitlines():
        if re.match(r"^(after|capture|MISMATCH|scan simulation)", line) or "Error" in line:
            print(line)
    if result.returncode != 0 or "scan simulation PASS" not in text:
        print(f"run_scan: FAILED (simulator exit {result.returncode})")
        return 1
    print("run_scan: passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())

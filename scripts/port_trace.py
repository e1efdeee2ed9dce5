#!/usr/bin/env python3
import argparse
import bisect
import os
import re
import sys
from concurrent.futures import ProcessPoolExecutor

DIRECTIONS = ("input", "output", "inout")
TYPES = ("logic", "wire", "reg", "var", "bit", "signed", "unsigned")
RANGE = re.compile(r"^\[\s*(\d+)\s*:\s*(\d+)\s*\]$")
NAME = re.compile(r"^[A-Za-z_][A-Za-z0-9_$]*$")
DUMP_KEYWORDS = (b"$dumpvars", b"$dumpall", b"$dumpon", b"$dumpoff", b"$end")
SCALAR_BITS = frozenset(b"01xzXZ")
VECTOR_BITS = b"01xzXZ"
VECTOR_LETTERS = frozenset(b"bB")
REAL_LETTERS = frozenset(b"rR")
TIME_MARK = ord("#")
KEYWORD_MARK = ord("$")

# handshake interfaces: clock, reset, the ports that are all high at the rising edge of a transfer, and its fields
INTERFACES = {
    "fill": ("clk", "rst_n", ("fill_valid", "fill_ready"), ("fill_kind", "fill_addr", "fill_data")),
    "result": ("clk", "rst_n", ("res_valid", "res_ready"), ("res_data", "res_site", "res_rhs")),
    "apb": ("pclk", "presetn", ("apb_psel", "apb_penable", "apb_pready"),
            ("apb_pwrite", "apb_paddr", "apb_pwdata", "apb_prdata", "apb_pslverr")),
}
# a write carries apb_pwdata and a read apb_prdata
APB_UNUSED = {"1": "apb_prdata", "0": "apb_pwdata"}
# outputs outside these interfaces are compared as value sequences, timed in cycles of this clock
SEQUENCE_CLOCK = "clk"


class TraceError(Exception):
    pass


def read_ports(path, module):
    if not os.path.isfile(path):
        raise TraceError(f"no file {path}")
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)

    start = re.search(rf"\bmodule\s+{re.escape(module)}\b", text)
    if start is None:
        raise TraceError(f"{path} has no module {module}")
    header = text[start.end():]
    header = re.sub(r"\bimport\s+[^;]*;", " ", header)
    if header.lstrip().startswith("#"):
        raise TraceError(f"{path}: module {module} has parameters, which this reader does not take")
    opening = header.find("(")
    closing = header.find(")", opening)
    if opening < 0 or closing < 0 or header[:opening].strip():
        raise TraceError(f"{path}: no port list after module {module}")

    # ANSI declarations, in which a bare name takes the direction and range before it
    ports = {}
    direction = None
    width = None
    for item in header[opening + 1:closing].split(","):
        words = item.replace("[", " [").replace("]", "] ").split()
        if not words:
            raise TraceError(f"{path}: empty item in the port list of {module}")
        if words[0] in DIRECTIONS:
            direction = words.pop(0)
            width = 1
            while words and words[0] in TYPES:
                words.pop(0)
            if len(words) > 1:
                bounds = RANGE.match(words.pop(0).replace(" ", ""))
                if bounds is None:
                    raise TraceError(f"{path}: cannot read the range of port {words[-1]}")
                width = abs(int(bounds.group(1)) - int(bounds.group(2))) + 1
        if direction is None or len(words) != 1 or not NAME.match(words[0]):
            raise TraceError(f"{path}: cannot read port declaration '{item.strip()}'")
        if words[0] in ports:
            raise TraceError(f"{path}: port {words[0]} declared twice")
        ports[words[0]] = (direction, width)
    return ports


def sequence_ports(ports):
    used = {name for clock, reset, handshake, fields in INTERFACES.values()
            for name in (clock, reset, *handshake, *fields)}
    missing = sorted(used - set(ports))
    if missing or SEQUENCE_CLOCK not in ports:
        raise TraceError(f"the interfaces need port {(missing or [SEQUENCE_CLOCK])[0]}, which the header lacks")
    return [name for name, (direction, _) in ports.items() if direction != "input" and name not in used]


def header_tokens(handle, path):
    tokens = []
    for number, line in enumerate(handle, 1):
        for token in line.decode(errors="replace").split():
            tokens.append((number, token))
            if token == "$enddefinitions":
                return tokens, number
    raise TraceError(f"{path} has no $enddefinitions")


def parse_header(tokens, path, scope, ports):
    identifiers = set()
    port_codes = {}
    stack = []
    position = 0
    while position < len(tokens):
        number, keyword = tokens[position]
        end = position + 1
        while end < len(tokens) and tokens[end][1] != "$end":
            end += 1
        if keyword == "$enddefinitions":
            break
        if end == len(tokens):
            raise TraceError(f"{path}:{number}: {keyword} has no $end")
        words = [token for _, token in tokens[position + 1:end]]
        position = end + 1

        if keyword in ("$date", "$version", "$comment", "$timescale"):
            continue
        if keyword == "$scope" and len(words) == 2:
            stack.append(words[1])
        elif keyword == "$upscope" and not words and stack:
            stack.pop()
        elif keyword == "$var" and len(words) in (4, 5):
            kind, size, code, reference = words[:4]
            if not size.isdigit():
                raise TraceError(f"{path}:{number}: unparsed $var size {size}")
            identifiers.add(code)
            if ".".join(stack) != scope:
                continue
            name = reference.split("[")[0]
            if name not in ports:
                continue
            if name in port_codes:
                raise TraceError(f"{path}:{number}: port {name} is dumped twice in {scope}")
            declared = ports[name][1]
            if kind == "real" or int(size) != declared:
                raise TraceError(f"{path}:{number}: port {name} is a {size}-bit {kind} in the dump,"
                                 f" {declared} bits in the header")
            port_codes[name] = code
        else:
            raise TraceError(f"{path}:{number}: unparsed header command {keyword} {' '.join(words)}")

    missing = [name for name in ports if name not in port_codes]
    if missing:
        raise TraceError(f"{path}: {len(missing)} ports missing from scope {scope} (first {missing[0]})")
    return identifiers, port_codes


def extend(bits, width):
    # a vector value may leave out its leading bits, which repeat an x or z and are 0 otherwise
    if len(bits) > width:
        raise ValueError
    fill = bits[0] if bits[0] in "xz" else "0"
    return fill * (width - len(bits)) + bits


def read_dump(path, scope, ports):
    # each port's history as (time, value), one value a time step
    if not os.path.isfile(path):
        raise TraceError(f"no file {path}")
    with open(path, "rb") as handle:
        tokens, first_line = header_tokens(handle, path)
        identifiers, port_codes = parse_header(tokens, path, scope, ports)
        identifiers = {code.encode() for code in identifiers}
        widths = {code.encode(): ports[name][1] for name, code in port_codes.items()}
        histories = {code: [] for code in widths}

        # dumps run to gigabytes, so the loop works on bytes and looks closer only at the ports' codes
        time = None
        lines = enumerate(handle, first_line + 1)
        for number, line in lines:
            line = line.strip()
            if not line:
                continue
            first = line[0]
            if first in SCALAR_BITS:
                value, code = line[:1], line[1:]
            elif first in VECTOR_LETTERS:
                value, _, code = line[1:].partition(b" ")
                if not value or value.strip(VECTOR_BITS):
                    raise TraceError(f"{path}:{number}: unparsed line '{line[:80].decode(errors='replace')}'")
            elif first == TIME_MARK:
                if not line[1:].isdigit():
                    raise TraceError(f"{path}:{number}: unparsed line '{line[:80].decode(errors='replace')}'")
                stamp = int(line[1:])
                if time is not None and stamp < time:
                    raise TraceError(f"{path}:{number}: time {stamp} goes back from {time}")
                time = stamp
                continue
            elif line.startswith(b"$comment"):
                while not line.endswith(b"$end"):
                    number, line = next(lines, (number, b"$end"))
                    line = line.strip()
                continue
            elif first == KEYWORD_MARK:
                if line not in DUMP_KEYWORDS:
                    raise TraceError(f"{path}:{number}: unparsed line '{line[:80].decode(errors='replace')}'")
                continue
            elif first in REAL_LETTERS:
                value, _, code = line[1:].partition(b" ")
                try:
                    float(value)
                except ValueError:
                    raise TraceError(f"{path}:{number}: unparsed line '{line[:80].decode(errors='replace')}'") from None
            else:
                raise TraceError(f"{path}:{number}: unparsed line '{line[:80].decode(errors='replace')}'")

            if code not in histories:
                if code not in identifiers:
                    raise TraceError(f"{path}:{number}: value for undeclared code {code.decode(errors='replace')}")
                continue
            if time is None:
                raise TraceError(f"{path}:{number}: value before the first time")
            if first in REAL_LETTERS:
                raise TraceError(f"{path}:{number}: real value for port code {code.decode()}")
            try:
                value = extend(value.decode().lower(), widths[code])
            except ValueError:
                raise TraceError(f"{path}:{number}: {len(value)} bits for a {widths[code]}-bit port") from None
            history = histories[code]
            if history and history[-1][0] == time:
                history.pop()
            if not history or history[-1][1] != value:
                history.append((time, value))

    if time is None:
        raise TraceError(f"{path} holds no time")
    return {name: histories[code.encode()] for name, code in port_codes.items()}


def rising_edges(history):
    return [time for index, (time, value) in enumerate(history) if index > 0 and value == "1"]


def sample(history, edges):
    # the value that each edge samples, set before the edge's time step
    values = []
    position = -1
    for edge in edges:
        while position + 1 < len(history) and history[position + 1][0] < edge:
            position += 1
        values.append(history[position][1] if position >= 0 else None)
    return values


def handshake_transfers(changes, clock, reset, handshake, fields):
    # A transfer is a rising edge at which every handshake port is 1. Out of reset, an edge at which none is 0
    # but one is x or z counts too, with the handshake among its fields, so that an unknown handshake is compared.
    edges = rising_edges(changes[clock])
    levels = list(zip(*(sample(changes[name], edges) for name in handshake)))
    released = sample(changes[reset], edges)
    taken = [index for index, level in enumerate(levels)
             if set(level) == {"1"} or "0" not in level and released[index] == "1"]
    values = {name: sample(changes[name], [edges[index] for index in taken]) for name in fields}
    transfers = []
    for position, index in enumerate(taken):
        record = [(name, values[name][position]) for name in fields]
        if "apb_pwrite" in values:
            unused = APB_UNUSED.get(values["apb_pwrite"][position])
            record = [(name, value) for name, value in record if name != unused]
        if set(levels[index]) != {"1"}:
            record = list(zip(handshake, levels[index])) + record
        transfers.append((index, tuple(record)))
    return transfers


def value_sequence(changes, name):
    edges = rising_edges(changes[SEQUENCE_CLOCK])
    return [(bisect.bisect_right(edges, time), ((name, value),)) for time, value in changes[name]]


def transfers(path, scope, ports):
    # every interface's transfers as (cycle, fields), or the reason the dump cannot be read
    try:
        changes = read_dump(path, scope, ports)
    except TraceError as error:
        return None, str(error)
    found = {name: handshake_transfers(changes, *interface) for name, interface in INTERFACES.items()}
    for name in sequence_ports(ports):
        found[name] = value_sequence(changes, name)
    return found, None


def show(value):
    if value is None:
        return "none"
    if len(value) > 1 and all(bit in "01" for bit in value):
        return f"'h{int(value, 2):0{(len(value) + 3) // 4}x}"
    return value


def version_read(mine, other, version):
    # whether two transfers differ only in the version field of an ID read: a read of offset 0 that is not refused,
    # with apb_prdata[15:8] the release's value on the release's side and the current value on the current side
    if version is None:
        return False
    release_value, current_value = version
    mine, other = dict(mine), dict(other)
    if set(mine) != set(other) or "apb_prdata" not in mine:
        return False
    for side in (mine, other):
        if side.get("apb_pwrite") != "0" or side.get("apb_pslverr") != "0" or set(side.get("apb_paddr", "1")) != {"0"}:
            return False
    if any(mine[name] != other[name] for name in mine if name != "apb_prdata"):
        return False
    ours, theirs = mine["apb_prdata"], other["apb_prdata"]
    if len(ours) < 16 or len(ours) != len(theirs):
        return False
    field = slice(len(ours) - 16, len(ours) - 8)
    if ours[:field.start] + ours[field.stop:] != theirs[:field.start] + theirs[field.stop:]:
        return False
    return (all(bit in "01" for bit in ours[field] + theirs[field])
            and int(ours[field], 2) == current_value and int(theirs[field], 2) == release_value)


def compare(ours, theirs, version=None):
    # the shift range, the number of ID reads that differ in the version field alone, and None;
    # or None, that number and the first other difference
    accepted = 0
    for number, ((cycle, mine), (other_cycle, other)) in enumerate(zip(ours, theirs), 1):
        if mine != other and version_read(mine, other, version):
            accepted += 1
        elif mine != other:
            mine, other = dict(mine), dict(other)
            names = list(mine) + [name for name in other if name not in mine]
            fields = ", ".join(f"{name} current {show(mine.get(name))}, release {show(other.get(name))}"
                               for name in names if mine.get(name) != other.get(name))
            found = f"transfer {number} at cycle {cycle} (release {other_cycle}): {fields}"
            if len(ours) != len(theirs):
                found += f"; {len(ours)} transfers, release {len(theirs)}"
            return None, accepted, found
    counts = f"{len(ours)} transfers, release {len(theirs)}"
    if len(ours) > len(theirs):
        return None, accepted, f"{counts}: transfer {len(theirs) + 1} at cycle {ours[len(theirs)][0]} is extra"
    if len(ours) < len(theirs):
        return None, accepted, (f"{counts}: the release's transfer {len(ours) + 1} at cycle {theirs[len(ours)][0]}"
                                " is missing")
    shifts = [cycle - other for (cycle, _), (other, _) in zip(ours, theirs)]
    return (min(shifts), max(shifts)) if shifts else None, accepted, None


def bench_passed(path):
    if not os.path.isfile(path):
        raise TraceError(f"no file {path}")
    with open(path, errors="replace") as handle:
        verdicts = [line.strip() for line in handle if line.startswith("BENCH ")]
    return bool(verdicts) and verdicts[-1] == "BENCH PASS"


def main():
    parser = argparse.ArgumentParser(description="compare the transfers at the ports of two sets of bench dumps")
    parser.add_argument("tests", nargs="+")
    parser.add_argument("--header", action="append", required=True,
                        help="RTL file with the module header, once for each side")
    parser.add_argument("--module", required=True)
    parser.add_argument("--scope", required=True, help="instance of the module in the dumps, as tb.dut")
    parser.add_argument("--current", required=True, help="folder of TEST.vcd and TEST.log of the current RTL")
    parser.add_argument("--release", required=True, help="folder of TEST.vcd and TEST.log of the release RTL")
    parser.add_argument("--summary")
    parser.add_argument("--version", nargs=2, metavar=("RELEASE", "CURRENT"), type=lambda text: int(text, 0),
                        help="accept ID reads whose version field, apb_prdata[15:8], is RELEASE in the release's"
                             " dumps and CURRENT in the current ones, and require at least one")
    parser.add_argument("--max-shift", type=int,
                        help="fail an interface whose transfers come more than this many cycles from the release's")
    parser.add_argument("--jobs", type=int, default=os.cpu_count())
    arguments = parser.parse_args()

    try:
        headers = [read_ports(path, arguments.module) for path in arguments.header]
        ports = headers[0]
        interfaces = list(INTERFACES) + sequence_ports(ports)
    except TraceError as error:
        sys.exit(f"port_trace: {error}")
    for path, other in zip(arguments.header[1:], headers[1:]):
        if other != ports:
            sys.exit(f"port_trace: the ports of {path} differ from those of {arguments.header[0]}")

    sides = {"current": arguments.current, "release": arguments.release}
    problems = {test: [] for test in arguments.tests}
    for test in arguments.tests:
        for side, folder in sides.items():
            try:
                if not bench_passed(os.path.join(folder, f"{test}.log")):
                    problems[test].append(f"the {side} run did not end with BENCH PASS")
            except TraceError as error:
                problems[test].append(str(error))

    # every dump is read in a process of its own, because the largest take most of a minute
    dumps = [os.path.join(folder, f"{test}.vcd") for test in arguments.tests for folder in sides.values()]
    with ProcessPoolExecutor(max_workers=max(1, min(arguments.jobs, len(dumps)))) as pool:
        loaded = list(pool.map(transfers, dumps, [arguments.scope] * len(dumps), [ports] * len(dumps)))

    width = max(len(test) for test in arguments.tests)
    lines = [f"{'test':{width}}  interface  clock  transfers  shift min  max  result"]
    passed = 0
    versions = 0
    for number, test in enumerate(arguments.tests):
        (current, current_error), (release, release_error) = loaded[2 * number:2 * number + 2]
        unread = [error for error in (current_error, release_error) if error is not None]
        for name in interfaces:
            clock = INTERFACES[name][0] if name in INTERFACES else SEQUENCE_CLOCK
            count, shift, found, note = "-", None, None, ""
            if not unread:
                handshake = INTERFACES[name][2] if name in INTERFACES else ()
                unknown = sum(record[0][0] in handshake for _, record in current[name])
                count = len(current[name])
                note = f", {unknown} with an unknown handshake" if unknown else ""
                shift, accepted, found = compare(current[name], release[name], arguments.version)
                versions += accepted
                if accepted:
                    note += (f", {accepted} ID reads with version {arguments.version[1]:#04x}"
                             f" for the release's {arguments.version[0]:#04x}")
                if found is None and shift is not None and arguments.max_shift is not None \
                        and max(abs(shift[0]), abs(shift[1])) > arguments.max_shift:
                    found = f"shifted {shift[0]} to {shift[1]} cycles, at most {arguments.max_shift} allowed"
            reasons = problems[test] + unread + ([found] if found else [])
            # the shift is shown where the transfers matched, so that a run which failed shows how far it moved
            low, high = ("-", "-") if shift is None or problems[test] or unread else shift
            result = f"FAIL, {'; '.join(reasons)}" if reasons else f"PASS{note}"
            passed += not reasons
            lines.append(f"{test:{width}}  {name:9}  {clock:5}  {count:>9}  {low:>9}  {high:>3}  {result}")

    total = len(arguments.tests) * len(interfaces)
    verdict = "PASS" if passed == total else "FAIL"
    lines.append(f"port-compare {verdict}: {passed} of {total} interfaces in {len(arguments.tests)} tests"
                 f" carry the release's transfers in order at the ports of {arguments.module}")
    if arguments.max_shift is not None:
        lines.append(f"port-compare: transfers at most {arguments.max_shift} cycles from the release's")
    if arguments.version is not None:
        # an accepted difference that no test shows leaves the version change untested
        expected = f"{arguments.version[0]:#04x} to {arguments.version[1]:#04x}"
        if versions == 0:
            verdict = "FAIL"
            lines.append(f"port-compare FAIL: no ID read shows the version change {expected}")
        else:
            lines.append(f"port-compare: {versions} ID reads differ in the version field alone, {expected}")
    text = "\n".join(lines) + "\n"
    print(text, end="")
    if arguments.summary:
        os.makedirs(os.path.dirname(arguments.summary) or ".", exist_ok=True)
        with open(arguments.summary, "w") as handle:
            handle.write(text)
    sys.exit(0 if verdict == "PASS" else 1)


if __name__ == "__main__":
    main()

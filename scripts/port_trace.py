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
TIMESCALE = re.compile(r"^(1|10|100)(s|ms|us|ns|ps|fs)$")
DUMP_KEYWORDS = (b"$dumpvars", b"$dumpall", b"$dumpon", b"$dumpoff", b"$end")
SCALAR_BITS = frozenset(b"01xzXZ")
VECTOR_BITS = b"01xzXZ"
VECTOR_LETTERS = frozenset(b"bB")
REAL_LETTERS = frozenset(b"rR")
TIME_MARK = ord("#")
KEYWORD_MARK = ord("$")
BIT_RANGE = re.compile(r"^(\d+):(\d+)$")
APB_PORTS = ("apb_psel", "apb_penable", "apb_pwrite", "apb_paddr", "apb_pready", "apb_prdata")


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


def header_tokens(handle, path):
    tokens = []
    for number, line in enumerate(handle, 1):
        for token in line.decode(errors="replace").split():
            tokens.append((number, token))
            if token == "$enddefinitions":
                return tokens, number
    raise TraceError(f"{path} has no $enddefinitions")


def parse_header(tokens, path, scope, ports):
    timescale = None
    identifiers = set()
    port_codes = {}
    widths = {}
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

        if keyword in ("$date", "$version", "$comment"):
            continue
        if keyword == "$timescale":
            timescale = "".join(words)
        elif keyword == "$scope" and len(words) == 2:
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
            if kind != "real" and int(size) != declared:
                raise TraceError(f"{path}:{number}: port {name} is {size} bits wide in the dump, {declared} in the header")
            port_codes[name] = code
            widths[code] = (int(size), kind == "real")
        else:
            raise TraceError(f"{path}:{number}: unparsed header command {keyword} {' '.join(words)}")

    if timescale is None or not TIMESCALE.match(timescale):
        raise TraceError(f"{path}: unparsed or missing $timescale {timescale or ''}".rstrip())
    missing = [name for name in ports if name not in port_codes]
    if missing:
        raise TraceError(f"{path}: {len(missing)} ports missing from scope {scope} (first {missing[0]})")
    return timescale, identifiers, port_codes, widths


def extend(bits, width):
    # a vector value may leave out its leading bits, which repeat an x or z and are 0 otherwise
    if len(bits) > width:
        raise ValueError
    fill = bits[0] if bits[0] in "xz" else "0"
    return fill * (width - len(bits)) + bits


def read_dump(path, scope, ports):
    if not os.path.isfile(path):
        raise TraceError(f"no file {path}")
    with open(path, "rb") as handle:
        tokens, first_line = header_tokens(handle, path)
        timescale, identifiers, port_codes, widths = parse_header(tokens, path, scope, ports)
        identifiers = {code.encode() for code in identifiers}
        widths = {code.encode(): width for code, width in widths.items()}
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
            width, real = widths[code]
            value = value.decode().lower()
            if real != (first in REAL_LETTERS):
                raise TraceError(f"{path}:{number}: value '{value}' does not fit port code {code.decode()}")
            if not real:
                try:
                    value = extend(value, width)
                except ValueError:
                    raise TraceError(f"{path}:{number}: {len(value)} bits for a {width}-bit port") from None
            history = histories[code]
            if not history or history[-1][1] != value:
                history.append((time, value))

    if time is None:
        raise TraceError(f"{path} holds no time")
    return {
        "timescale": timescale,
        "end": time,
        "changes": {name: histories[code.encode()] for name, code in port_codes.items()},
    }


def show(value):
    if value is None:
        return "none"
    if len(value) > 1 and all(bit in "01" for bit in value):
        return f"'h{int(value, 2):0{(len(value) + 3) // 4}x}"
    return value


class Intended:
    def __init__(self, name, address, bits, release, current, clock, reset="presetn", stages=3):
        self.name = name
        self.clock = clock
        self.reset = reset
        self.stages = stages
        if stages < 1:
            raise TraceError(f"intended difference {name}: a reset synchronizer of {stages} stages")
        try:
            self.address = int(address, 0)
            self.release = int(release, 0)
            self.current = int(current, 0)
        except ValueError:
            raise TraceError(f"intended difference {name}: cannot read {address}, {release} or {current} as numbers") from None
        bounds = BIT_RANGE.match(bits)
        if bounds is None or int(bounds.group(1)) < int(bounds.group(2)):
            raise TraceError(f"intended difference {name}: bit range {bits} is not MSB:LSB")
        self.msb, self.lsb = int(bounds.group(1)), int(bounds.group(2))
        self.bits = bits
        field = 1 << (self.msb - self.lsb + 1)
        if not (0 <= self.release < field and 0 <= self.current < field) or self.release == self.current:
            raise TraceError(f"intended difference {name}: {release} and {current} must differ and fit bits {bits}")

    def check_ports(self, ports):
        for name in APB_PORTS + (self.clock, self.reset):
            if name not in ports:
                raise TraceError(f"intended difference {self.name} needs port {name}, which the header lacks")
        if self.msb >= ports["apb_prdata"][1]:
            raise TraceError(f"intended difference {self.name}: bit {self.msb} is beyond apb_prdata")
        if self.address >= 1 << ports["apb_paddr"][1]:
            raise TraceError(f"intended difference {self.name}: address {self.address:#x} is beyond apb_paddr")

    def describe(self):
        return (f"{self.name}, apb_prdata[{self.bits}] {self.release:#04x} -> {self.current:#04x}"
                f" in reads of {self.address:#05x} and in the {self.clock} cycles before {self.reset}"
                f" has passed its {self.stages}-stage synchronizer")

    def field(self, value):
        # None where a bit of the field is x or z
        width = len(value)
        bits = value[width - 1 - self.msb:width - self.lsb]
        if bits.strip("01"):
            return None
        return int(bits, 2)

    def outside(self, value):
        width = len(value)
        return value[:width - 1 - self.msb] + value[width - self.lsb:]


class Cursor:
    # walks a history forward in time
    def __init__(self, history):
        self.history = history
        self.position = -1

    def before(self, time):
        while self.position + 1 < len(self.history) and self.history[self.position + 1][0] < time:
            self.position += 1
        return self.history[self.position][1] if self.position >= 0 else None

    def after(self, time):
        while self.position + 1 < len(self.history) and self.history[self.position + 1][0] <= time:
            self.position += 1
        return self.history[self.position][1] if self.position >= 0 else None


def rising_edges(trace, clock):
    return [time for index, (time, value) in enumerate(trace["changes"][clock]) if index > 0 and value == "1"]


def is_id_read(write, address, intended):
    return write == "0" and address is not None and not address.strip("01") and int(address, 2) == intended.address


def read_windows(trace, intended):
    # The response register loads at the edge that ends the setup phase and holds the read data through
    # the access phase and any idle cycles after it, until the next edge with apb_psel high loads it again.
    # A window therefore runs from the end of the setup phase to that edge, or to the end of the dump.
    changes = trace["changes"]
    cursors = [Cursor(changes[name]) for name in APB_PORTS[:5]]
    edges = rising_edges(trace, intended.clock)
    windows = []
    start = None
    state = "idle"
    for edge in edges:
        select, enable, write, address, ready = (cursor.before(edge) for cursor in cursors)
        is_read = is_id_read(write, address, intended)
        if state == "access":
            if select == "1" and enable == "1" and is_read:
                if ready == "1":
                    state = "held"
                continue
            windows.append((start, edge))
            state = "idle"
        elif state == "held":
            if select != "1":
                continue
            windows.append((start, edge))
            state = "idle"
        if select == "1" and enable == "0" and is_read:
            start = edge
            state = "access"
    if state != "idle":
        windows.append((start, trace["end"]))
    return windows


def power_up_windows(trace, intended):
    # The response register has no reset until presetn has passed the synchronizer, which has no
    # asynchronous clear, and it loads the word at the idle bus's address at every edge until then.
    # The last such edge is the one at which the synchronizer's last stage takes the first low sample
    # of presetn. Each of these edges that finds a read of the address on the bus opens a window to the
    # next edge.
    changes = trace["changes"]
    edges = rising_edges(trace, intended.clock)
    reset = Cursor(changes[intended.reset])
    first_low = next((index for index, edge in enumerate(edges) if reset.before(edge) == "0"), None)
    if first_low is None or first_low + intended.stages > len(edges):
        return []
    last = first_low + intended.stages - 1

    write, address = Cursor(changes["apb_pwrite"]), Cursor(changes["apb_paddr"])
    windows = []
    for index, edge in enumerate(edges[:last + 1]):
        if is_id_read(write.before(edge), address.before(edge), intended):
            windows.append((edge, edges[index + 1] if index + 1 < len(edges) else trace["end"]))
    return windows


def joined(windows):
    # back-to-back windows leave prdata unchanged from one into the next
    spans = []
    for start, end in sorted(windows):
        if spans and spans[-1][1] >= start:
            spans[-1] = (spans[-1][0], max(spans[-1][1], end))
        else:
            spans.append((start, end))
    return spans


def showing(windows, accepted):
    # windows in which an accepted difference shows
    count = 0
    position = 0
    for begin, finish in windows:
        while position < len(accepted) and accepted[position][1] <= begin:
            position += 1
        if position < len(accepted) and accepted[position][0] < finish:
            count += 1
    return count


def uncovered(spans, start, end):
    # first time from start to end that no span covers
    position = bisect.bisect_right(spans, (start, float("inf"))) - 1
    if position < 0 or spans[position][1] <= start:
        return start
    return spans[position][1] if spans[position][1] < end else None


def intended_difference(current, release, intended):
    # every span in which apb_prdata differs must lie in read or power-up windows of both dumps, with
    # the bits outside the field equal and the field at the release and current values
    ours = current["changes"]["apb_prdata"]
    theirs = release["changes"]["apb_prdata"]
    windows = read_windows(current, intended)
    power_up = power_up_windows(current, intended)
    spans = (joined(windows + power_up),
             joined(read_windows(release, intended) + power_up_windows(release, intended)))
    end = min(current["end"], release["end"])
    times = sorted({time for time, _ in ours} | {time for time, _ in theirs})
    cursors = (Cursor(ours), Cursor(theirs))
    accepted = []
    for index, time in enumerate(times):
        mine, other = (cursor.after(time) for cursor in cursors)
        if mine == other or time >= end:
            continue
        following = times[index + 1] if index + 1 < len(times) else end
        failure = (time, "apb_prdata", show(mine), show(other))
        if mine is None or other is None or intended.outside(mine) != intended.outside(other):
            return failure + (f"outside bits {intended.bits}",), None
        if intended.field(other) != intended.release or intended.field(mine) != intended.current:
            return failure + (f"bits {intended.bits} are not {intended.release:#04x} -> {intended.current:#04x}",), None
        outside = [uncovered(side, time, following) for side in spans]
        if outside != [None, None]:
            return (min(stray for stray in outside if stray is not None),) + failure[1:] \
                + (f"bits {intended.bits} outside a read of {intended.address:#05x}",), None
        accepted.append((time, following))

    return None, (f"{intended.name}: {showing(windows, accepted)} of {len(windows)} reads of {intended.address:#05x},"
                  f" {showing(power_up, accepted)} cycles before the reset synchronizer")


def first_difference(current, release, skipped=()):
    if current["timescale"] != release["timescale"]:
        return (None, "timescale", current["timescale"], release["timescale"])

    found = None
    for name, ours in current["changes"].items():
        if name in skipped:
            continue
        theirs = release["changes"][name]
        index = 0
        while index < len(ours) and index < len(theirs) and ours[index] == theirs[index]:
            index += 1
        if index == len(ours) and index == len(theirs):
            continue

        times = [history[index][0] for history in (ours, theirs) if index < len(history)]
        time = min(times)
        values = []
        for history in (ours, theirs):
            if index < len(history) and history[index][0] == time:
                values.append(history[index][1])
            else:
                values.append(history[index - 1][1] if index > 0 else None)
        if found is None or time < found[0]:
            found = (time, name, show(values[0]), show(values[1]))

    if found is None and current["end"] != release["end"]:
        found = (min(current["end"], release["end"]), "end of dump", str(current["end"]), str(release["end"]))
    return found


def bench_passed(path):
    if not os.path.isfile(path):
        raise TraceError(f"no file {path}")
    with open(path, errors="replace") as handle:
        verdicts = [line.strip() for line in handle if line.startswith("BENCH ")]
    return bool(verdicts) and verdicts[-1] == "BENCH PASS"


def load(path, scope, ports):
    try:
        return read_dump(path, scope, ports), None
    except TraceError as error:
        return None, str(error)


def judge(ports, current, release, intended=None):
    changes = sum(len(history) for history in current["changes"].values())
    if intended is None:
        difference = first_difference(current, release)
        note = ""
    else:
        difference = first_difference(current, release, skipped={"apb_prdata"})
        field_difference, counts = intended_difference(current, release, intended)
        if field_difference is not None and (difference is None or difference[0] is None
                                             or field_difference[0] < difference[0]):
            difference = field_difference
        note = f", {counts}"
    if difference is None:
        return True, f"{len(ports):5d} {changes:9d}  PASS{note}"
    time, name, ours, theirs = difference[:4]
    reason = f" ({difference[4]})" if len(difference) > 4 else ""
    step, unit = TIMESCALE.match(current["timescale"]).groups()
    at = "" if time is None else f" at {time * int(step)} {unit}"
    return False, f"{len(ports):5d} {changes:9d}  FAIL{at}, {name}: current {ours}, release {theirs}{reason}"


def main():
    parser = argparse.ArgumentParser(description="compare the value changes at the ports of two sets of bench dumps")
    parser.add_argument("tests", nargs="+")
    parser.add_argument("--header", action="append", required=True,
                        help="RTL file with the module header, once for each side")
    parser.add_argument("--module", required=True)
    parser.add_argument("--scope", required=True, help="instance of the module in the dumps, as tb.dut")
    parser.add_argument("--current", required=True, help="folder of TEST.vcd and TEST.log of the current RTL")
    parser.add_argument("--release", required=True, help="folder of TEST.vcd and TEST.log of the release RTL")
    parser.add_argument("--summary")
    parser.add_argument("--jobs", type=int, default=os.cpu_count())
    parser.add_argument("--intended", nargs=5, metavar=("NAME", "ADDRESS", "BITS", "RELEASE", "CURRENT"),
                        help="the one accepted difference: apb_prdata bits MSB:LSB read from ADDRESS, "
                             "RELEASE in the release dumps and CURRENT in the current ones")
    parser.add_argument("--apb-clock", default="pclk", help="clock of the APB ports, for --intended")
    parser.add_argument("--apb-reset", default="presetn", help="reset of the APB ports, for --intended")
    parser.add_argument("--reset-sync-stages", type=int, default=3,
                        help="stages of the APB reset synchronizer, whose output clears the read data")
    arguments = parser.parse_args()

    try:
        headers = [read_ports(path, arguments.module) for path in arguments.header]
    except TraceError as error:
        sys.exit(f"port_trace: {error}")
    ports = headers[0]
    for path, other in zip(arguments.header[1:], headers[1:]):
        if other != ports:
            sys.exit(f"port_trace: the ports of {path} differ from those of {arguments.header[0]}")

    intended = None
    if arguments.intended:
        try:
            intended = Intended(*arguments.intended, arguments.apb_clock, arguments.apb_reset,
                                arguments.reset_sync_stages)
            intended.check_ports(ports)
        except TraceError as error:
            sys.exit(f"port_trace: {error}")

    folders = {"current": arguments.current, "release": arguments.release}
    results = {}
    for test in arguments.tests:
        for label, folder in folders.items():
            try:
                passed = bench_passed(os.path.join(folder, f"{test}.log"))
            except TraceError as error:
                results.setdefault(test, (False, f"FAIL, {error}"))
                continue
            if not passed:
                results.setdefault(test, (False, f"FAIL, the {label} run did not end with BENCH PASS"))

    # every dump is read in a process of its own, because the largest take most of a minute
    dumps = [(test, os.path.join(folder, f"{test}.vcd")) for test in arguments.tests if test not in results
             for folder in folders.values()]
    with ProcessPoolExecutor(max_workers=max(1, min(arguments.jobs, len(dumps) or 1))) as pool:
        loaded = list(pool.map(load, [path for _, path in dumps], [arguments.scope] * len(dumps),
                               [ports] * len(dumps)))
    traces = {}
    for (test, _), (trace, error) in zip(dumps, loaded):
        if error is not None:
            results.setdefault(test, (False, f"FAIL, {error}"))
        traces.setdefault(test, []).append(trace)
    for test, (current, release) in traces.items():
        if test not in results:
            results[test] = judge(ports, current, release, intended)
    results = [results[test] for test in arguments.tests]

    width = max(len(test) for test in arguments.tests)
    lines = [f"{'test':{width}}  ports   changes  result"]
    lines += [f"{test:{width}}  {text}" for test, (_, text) in zip(arguments.tests, results)]
    passed = sum(ok for ok, _ in results)
    verdict = "PASS" if passed == len(results) else "FAIL"
    lines.append(f"port-compare {verdict}: {passed} of {len(results)} tests equal at the ports of {arguments.module}")
    if intended is not None:
        lines[-1] += f", apart from {intended.describe()}"
    text = "\n".join(lines) + "\n"
    print(text, end="")
    if arguments.summary:
        os.makedirs(os.path.dirname(arguments.summary) or ".", exist_ok=True)
        with open(arguments.summary, "w") as handle:
            handle.write(text)
    sys.exit(0 if verdict == "PASS" else 1)


if __name__ == "__main__":
    main()

import subprocess
import sys
from pathlib import Path

import pytest

SCRIPT = Path(__file__).resolve().parents[2] / "scripts" / "port_trace.py"
sys.path.insert(0, str(SCRIPT.parent))

import port_trace  # noqa: E402

HEADER = """module tile
  import tile_pkg::*;
(
  input  logic clk,
  // mode select
  input  logic [1:0] mode,
  output logic [3:0] data,
  output logic ready
);
  assign ready = 1'b1;
endmodule
"""

DEFINITIONS = """$date today $end
$version hand-written $end
$timescale
  1ps
$end
$scope module tb $end
$var reg 1 ! clk $end
$var reg 2 " mode [1:0] $end
$scope module dut $end
$var wire 1 ! clk $end
$var wire 2 " mode [1:0] $end
$var reg 4 # data [3:0] $end
$var reg 1 % ready $end
$var reg 1 $ busy $end
$upscope $end
$upscope $end
$enddefinitions $end
"""

CHANGES = """#0
$dumpvars
0!
b0 "
bx #
x%
0$
$end
#500
1!
b10 "
1%
#1000
0!
b1010 #
1$
#1500
1!
"""


def write_side(folder, test="alpha", definitions=DEFINITIONS, changes=CHANGES, log="run alpha\nBENCH PASS\n"):
    folder.mkdir(parents=True, exist_ok=True)
    if definitions is not None:
        (folder / f"{test}.vcd").write_text(definitions + changes)
    if log is not None:
        (folder / f"{test}.log").write_text(log)


def run(tmp_path, *tests):
    header = tmp_path / "tile.sv"
    header.write_text(HEADER)
    return subprocess.run([sys.executable, str(SCRIPT), *(tests or ("alpha",)), "--module", "tile", "--scope", "tb.dut",
                           "--header", str(header), "--header", str(header),
                           "--current", str(tmp_path / "current"), "--release", str(tmp_path / "release"),
                           "--summary", str(tmp_path / "out" / "summary.txt")],
                          capture_output=True, text=True)


def result_line(result, test="alpha"):
    return next(line for line in result.stdout.splitlines() if line.startswith(test + " "))


def test_header_ports(tmp_path):
    header = tmp_path / "tile.sv"
    header.write_text(HEADER)
    assert port_trace.read_ports(header, "tile") == {
        "clk": ("input", 1), "mode": ("input", 2), "data": ("output", 4), "ready": ("output", 1)}


def test_equal_dumps_pass(tmp_path):
    write_side(tmp_path / "current")
    write_side(tmp_path / "release")
    result = run(tmp_path)
    assert result.returncode == 0, result.stdout + result.stderr
    # clk 4, mode 2, data 2 and ready 2, without the internal busy
    assert result_line(result).split()[1:] == ["4", "10", "PASS"]
    assert (tmp_path / "out" / "summary.txt").read_text() == result.stdout
    assert "PASS: 1 of 1" in result.stdout


def test_short_vectors_and_repeats_compare_equal(tmp_path):
    write_side(tmp_path / "current")
    padded = CHANGES.replace("b0 \"", "b00 \"").replace("bx #", "bxxxx #").replace("b1010 #", "b1010 #\n#1200\nb1010 #")
    padded = padded.replace("#1500", "$comment\n  repeated value\n$end\n#1500")
    write_side(tmp_path / "release", changes=padded)
    result = run(tmp_path)
    assert result.returncode == 0, result.stdout + result.stderr


def test_changed_value_fails_with_time_port_and_values(tmp_path):
    write_side(tmp_path / "current")
    write_side(tmp_path / "release", changes=CHANGES.replace("b1010 #", "b1011 #"))
    result = run(tmp_path)
    assert result.returncode == 1
    assert "FAIL at 1000 ps, data: current 'ha, release 'hb" in result_line(result)
    assert "FAIL: 0 of 1" in result.stdout


def test_change_one_step_late_fails_at_the_earlier_time(tmp_path):
    write_side(tmp_path / "current")
    write_side(tmp_path / "release", changes=CHANGES.replace("1%\n", "").replace("#1000\n", "#1000\n1%\n"))
    result = run(tmp_path)
    assert result.returncode == 1
    assert "FAIL at 500 ps, ready: current 1, release x" in result_line(result)


def test_x_and_z_are_values_of_their_own(tmp_path):
    write_side(tmp_path / "current")
    write_side(tmp_path / "release", changes=CHANGES.replace("x%", "z%"))
    result = run(tmp_path)
    assert result.returncode == 1
    assert "FAIL at 0 ps, ready: current x, release z" in result_line(result)


def test_internal_signal_is_not_compared(tmp_path):
    write_side(tmp_path / "current")
    write_side(tmp_path / "release", changes=CHANGES.replace("1$", "0$"))
    assert run(tmp_path).returncode == 0


def test_longer_dump_fails(tmp_path):
    write_side(tmp_path / "current")
    write_side(tmp_path / "release", changes=CHANGES + "#2000\n")
    result = run(tmp_path)
    assert result.returncode == 1
    assert "end of dump" in result_line(result)


@pytest.mark.parametrize("definitions, message", [
    (DEFINITIONS.replace("$var reg 4 # data [3:0] $end\n", ""), "ports missing from scope tb.dut"),
    (DEFINITIONS.replace("$var reg 4 # data", "$var reg 3 # data"), "3 bits wide in the dump, 4 in the header"),
    (DEFINITIONS.replace("module dut", "module other"), "ports missing from scope tb.dut"),
])
def test_bad_definitions_fail(tmp_path, definitions, message):
    write_side(tmp_path / "current")
    write_side(tmp_path / "release", definitions=definitions)
    result = run(tmp_path)
    assert result.returncode == 1
    assert message in result_line(result)


@pytest.mark.parametrize("changes, message", [
    (CHANGES.replace("#1500", "#15x0"), "unparsed line '#15x0'"),
    (CHANGES.replace("#1500", "@1500"), "unparsed line '@1500'"),
    (CHANGES.replace("$end\n#500", "$end\n$attrbegin\n#500"), "unparsed line '$attrbegin'"),
    (CHANGES.replace("b1010 #", "b1020 #"), "unparsed line 'b1020 #'"),
    (CHANGES.replace("1$", "1&"), "undeclared code &"),
    (CHANGES.replace("b1010 #", "b11010 #"), "5 bits for a 4-bit port"),
    (CHANGES.replace("#1500", "#900"), "time 900 goes back from 1000"),
])
def test_bad_lines_fail(tmp_path, changes, message):
    write_side(tmp_path / "current")
    write_side(tmp_path / "release", changes=changes)
    result = run(tmp_path)
    assert result.returncode == 1
    assert message in result_line(result)


@pytest.mark.parametrize("log, message", [
    ("run alpha\nBENCH FAIL\n", "the release run did not end with BENCH PASS"),
    ("run alpha\nBENCH PASS\nERROR at 9.000 ns: late\nBENCH FAIL\n", "the release run did not end with BENCH PASS"),
    ("run alpha\n", "the release run did not end with BENCH PASS"),
    (None, "no file"),
])
def test_bench_verdict_is_required(tmp_path, log, message):
    write_side(tmp_path / "current")
    write_side(tmp_path / "release", log=log)
    result = run(tmp_path)
    assert result.returncode == 1
    assert message in result_line(result)


def test_missing_dump_fails(tmp_path):
    write_side(tmp_path / "current")
    write_side(tmp_path / "release", definitions=None)
    result = run(tmp_path)
    assert result.returncode == 1
    assert "no file" in result_line(result) and "alpha.vcd" in result_line(result)


def test_one_failing_test_fails_the_run(tmp_path):
    for test in ("alpha", "beta"):
        write_side(tmp_path / "current", test=test)
        write_side(tmp_path / "release", test=test, changes=CHANGES.replace("1!\nb10", "0!\nb10") if test == "beta" else CHANGES)
    result = run(tmp_path, "alpha", "beta")
    assert result.returncode == 1
    assert result_line(result, "alpha").endswith("PASS")
    assert "FAIL at 500 ps, clk: current 1, release 0" in result_line(result, "beta")
    assert "FAIL: 1 of 2" in result.stdout


def test_headers_that_differ_stop(tmp_path):
    write_side(tmp_path / "current")
    write_side(tmp_path / "release")
    other = tmp_path / "other.sv"
    other.write_text(HEADER.replace("[3:0] data", "[4:0] data"))
    header = tmp_path / "tile.sv"
    header.write_text(HEADER)
    result = subprocess.run([sys.executable, str(SCRIPT), "alpha", "--module", "tile", "--scope", "tb.dut",
                             "--header", str(header), "--header", str(other),
                             "--current", str(tmp_path / "current"), "--release", str(tmp_path / "release")],
                            capture_output=True, text=True)
    assert result.returncode == 1
    assert "differ from those of" in result.stderr


APB_HEADER = """module tile (
  input  logic pclk,
  input  logic presetn,
  input  logic apb_psel,
  input  logic apb_penable,
  input  logic apb_pwrite,
  input  logic [11:0] apb_paddr,
  output logic [31:0] apb_prdata,
  output logic apb_pready
);
endmodule
"""

APB_DEFINITIONS = """$timescale 1ns $end
$scope module tb $end
$scope module dut $end
$var wire 1 ! pclk $end
$var wire 1 " apb_psel $end
$var wire 1 # apb_penable $end
$var wire 1 $ apb_pwrite $end
$var wire 12 % apb_paddr [11:0] $end
$var reg 32 & apb_prdata [31:0] $end
$var reg 1 ' apb_pready $end
$var wire 1 ( presetn $end
$upscope $end
$upscope $end
$enddefinitions $end
"""

IDLE = (0, 0, 0, 0x000)


def read(address):
    return [(1, 0, 0, address), (1, 1, 0, address)]


def write(address):
    return [(1, 0, 1, address), (1, 1, 1, address)]


# bus of each pclk cycle (psel, penable, pwrite, paddr): a STATUS read, an ID read held over idle
# cycles, a write, another STATUS read and two ID reads back to back
BUS = [IDLE, IDLE] + read(0x00C) + read(0x000) + [IDLE, IDLE] + write(0x004) + read(0x00C) + [IDLE] \
    + read(0x000) + read(0x000) + [IDLE, IDLE]
STATUS = 0x0000_0305


def word(writing, address, version):
    if not writing and address == 0x000:
        return 0x4453_0004 | version << 8
    if not writing and address == 0x00C:
        return STATUS
    return 0


def apb_dump(version=0x03, prdata=None, pready=None, bus=BUS, reset=0):
    # The slave loads prdata at every edge that samples apb_psel high, and pready stays high. With presetn
    # low for the first cycles, prdata loads at every edge until the third synchronizer stage is low, and
    # clears while that stage stays low.
    stages = [None] * 3
    data = [0]
    for cycle, (select, _, writing, address) in enumerate(bus[:-1]):
        synchronized = stages[-1]
        stages = [int(cycle >= reset)] + stages[:-1]
        value = data[-1]
        if synchronized == 0:
            value = 0
        elif select or (reset and synchronized is None):
            value = word(writing, address, version)
        data.append(value)
    data = {cycle: value for cycle, value in enumerate(data)} | (prdata or {})
    ready = {cycle: 1 for cycle in range(len(bus))} | (pready or {})

    lines = ["#0", "$dumpvars", "0!"]
    previous = None
    for cycle, (select, enable, writing, address) in enumerate(bus):
        values = [f"{select}\"", f"{enable}#", f"{writing}$", f"b{address:b} %", f"b{data[cycle]:b} &", f"{ready[cycle]}'",
                  f"{int(cycle >= reset)}("]
        if cycle:
            lines += [f"#{10 * cycle}", "1!"]
        lines += [value for index, value in enumerate(values) if previous is None or previous[index] != value]
        if not cycle:
            lines.append("$end")
        lines += [f"#{10 * cycle + 5}", "0!"]
        previous = values
    lines.append(f"#{10 * len(bus)}")
    return APB_DEFINITIONS + "\n".join(lines) + "\n"


def run_apb(tmp_path, current, release, intended=("ID version", "0x000", "15:8", "0x03", "0x04"), header=APB_HEADER,
            stages="3"):
    write_side(tmp_path / "current", definitions=current, changes="")
    write_side(tmp_path / "release", definitions=release, changes="")
    (tmp_path / "tile.sv").write_text(header)
    options = ["--intended", *intended, "--apb-clock", "pclk", "--apb-reset", "presetn",
               "--reset-sync-stages", stages] if intended else []
    return subprocess.run([sys.executable, str(SCRIPT), "alpha", "--module", "tile", "--scope", "tb.dut",
                           "--header", str(tmp_path / "tile.sv"), "--header", str(tmp_path / "tile.sv"),
                           "--current", str(tmp_path / "current"), "--release", str(tmp_path / "release"),
                           *options], capture_output=True, text=True)


def test_intended_version_passes_with_its_count(tmp_path):
    result = run_apb(tmp_path, apb_dump(version=0x04), apb_dump())
    assert result.returncode == 0, result.stdout + result.stderr
    assert result_line(result).endswith("PASS, ID version: 3 of 3 reads of 0x000, 0 cycles before the reset synchronizer")
    assert "apart from ID version, apb_prdata[15:8] 0x03 -> 0x04 in reads of 0x000" in result.stdout


def test_version_fails_without_the_intended_difference(tmp_path):
    result = run_apb(tmp_path, apb_dump(version=0x04), apb_dump(), intended=None)
    assert result.returncode == 1
    assert "FAIL at 50 ns, apb_prdata: current 'h44530404, release 'h44530304" in result_line(result)


@pytest.mark.parametrize("cycle, bit", [(5, 16), (6, 7), (8, 8 + 16)])
def test_other_bit_of_the_read_fails(tmp_path, cycle, bit):
    word = 0x4453_0404 ^ 1 << bit
    result = run_apb(tmp_path, apb_dump(version=0x04, prdata={cycle: word}), apb_dump())
    assert result.returncode == 1
    assert f"FAIL at {10 * cycle} ns, apb_prdata: current 'h{word:08x}, release 'h44530304 (outside bits 15:8)" \
        in result_line(result)


def test_other_version_value_fails(tmp_path):
    result = run_apb(tmp_path, apb_dump(version=0x05), apb_dump())
    assert result.returncode == 1
    assert "FAIL at 50 ns, apb_prdata: current 'h44530504, release 'h44530304 (bits 15:8 are not 0x03 -> 0x04)" \
        in result_line(result)


@pytest.mark.parametrize("cycle", [3, 9, 1])
def test_field_outside_an_id_read_fails(tmp_path, cycle):
    # a STATUS read, the cycle that ends the ID read's hold, and an idle cycle before any transfer
    word = (0x4453_0004 if cycle == 9 or cycle == 1 else STATUS) & ~0xFF00
    result = run_apb(tmp_path, apb_dump(version=0x04, prdata={cycle: word | 0x0400}), apb_dump(prdata={cycle: word | 0x0300}))
    assert result.returncode == 1
    assert f"FAIL at {10 * cycle} ns, apb_prdata:" in result_line(result)
    assert "(bits 15:8 outside a read of 0x000)" in result_line(result)


@pytest.mark.parametrize("cycle", [5, 7])
def test_one_cycle_of_pready_fails(tmp_path, cycle):
    result = run_apb(tmp_path, apb_dump(version=0x04, pready={cycle: 0}), apb_dump())
    assert result.returncode == 1
    assert f"FAIL at {10 * cycle} ns, apb_pready: current 0, release 1" in result_line(result)


@pytest.mark.parametrize("intended, message", [
    (("ID version", "0x000", "8:15", "0x03", "0x04"), "bit range 8:15 is not MSB:LSB"),
    (("ID version", "0x000", "15:8", "0x103", "0x04"), "must differ and fit bits 15:8"),
    (("ID version", "0x000", "15:8", "0x03", "0x03"), "must differ and fit bits 15:8"),
    (("ID version", "0x000", "39:32", "0x03", "0x04"), "bit 39 is beyond apb_prdata"),
    (("ID version", "0x1000", "15:8", "0x03", "0x04"), "address 0x1000 is beyond apb_paddr"),
    (("ID version", "zero", "15:8", "0x03", "0x04"), "cannot read zero"),
])
def test_bad_intended_difference_stops(tmp_path, intended, message):
    result = run_apb(tmp_path, apb_dump(version=0x04), apb_dump(), intended=intended)
    assert result.returncode == 1
    assert message in result.stderr


def test_intended_difference_needs_the_apb_ports(tmp_path):
    result = run_apb(tmp_path, apb_dump(version=0x04), apb_dump(), header=HEADER)
    assert result.returncode == 1
    assert "needs port apb_psel" in result.stderr


# presetn is low for the first four cycles, and the bus idles at 0x000 until the synchronized reset
# has cleared prdata, so that the ID word is loaded at the first three edges
POWER_UP_BUS = [IDLE] * 6 + BUS
POWER_UP_RESET = 4
ID_WORDS = (0x4453_0404, 0x4453_0304)


def power_up_dumps(bus=POWER_UP_BUS, cycles=()):
    # cycles in which both sides still show their own ID word
    return [apb_dump(version=version, bus=bus, reset=POWER_UP_RESET, prdata={cycle: value for cycle in cycles})
            for version, value in zip((0x04, 0x03), ID_WORDS)]


def test_power_up_version_passes_with_its_count(tmp_path):
    result = run_apb(tmp_path, *power_up_dumps())
    assert result.returncode == 0, result.stdout + result.stderr
    assert result_line(result).endswith("PASS, ID version: 3 of 3 reads of 0x000, 3 cycles before the reset synchronizer")
    assert "and in the pclk cycles before presetn has passed its 3-stage synchronizer" in result.stdout


def test_power_up_version_fails_with_fewer_stages(tmp_path):
    result = run_apb(tmp_path, *power_up_dumps(), stages="2")
    assert result.returncode == 1
    assert "FAIL at 30 ns, apb_prdata: current 'h44530404, release 'h44530304 (bits 15:8 outside a read of 0x000)" \
        in result_line(result)


def test_power_up_version_after_the_window_fails(tmp_path):
    result = run_apb(tmp_path, *power_up_dumps(cycles=[4]))
    assert result.returncode == 1
    assert "FAIL at 40 ns, apb_prdata: current 'h44530404, release 'h44530304 (bits 15:8 outside a read of 0x000)" \
        in result_line(result)


@pytest.mark.parametrize("cycle, bus", [(1, (0, 0, 0, 0x004)), (2, (0, 0, 1, 0x000)), (3, (0, 0, 0, 0x00C))])
def test_power_up_version_without_an_id_read_on_the_bus_fails(tmp_path, cycle, bus):
    # the edge of the cycle loads the word, so it samples the bus of the cycle before
    power_up_bus = POWER_UP_BUS[:cycle - 1] + [bus] + POWER_UP_BUS[cycle:]
    result = run_apb(tmp_path, *power_up_dumps(bus=power_up_bus, cycles=[cycle]))
    assert result.returncode == 1
    assert f"FAIL at {10 * cycle} ns, apb_prdata: current 'h44530404, release 'h44530304" \
        " (bits 15:8 outside a read of 0x000)" in result_line(result)


def test_power_up_other_bit_fails(tmp_path):
    _, release = power_up_dumps()
    word = ID_WORDS[0] ^ 1 << 16
    current = apb_dump(version=0x04, bus=POWER_UP_BUS, reset=POWER_UP_RESET, prdata={2: word})
    result = run_apb(tmp_path, current, release)
    assert result.returncode == 1
    assert f"FAIL at 20 ns, apb_prdata: current 'h{word:08x}, release 'h44530304 (outside bits 15:8)" in result_line(result)


def test_intended_difference_needs_the_apb_reset(tmp_path):
    header = APB_HEADER.replace("  input  logic presetn,\n", "")
    result = run_apb(tmp_path, apb_dump(version=0x04), apb_dump(), header=header)
    assert result.returncode == 1
    assert "needs port presetn" in result.stderr


def test_reset_synchronizer_without_stages_stops(tmp_path):
    result = run_apb(tmp_path, apb_dump(version=0x04), apb_dump(), stages="0")
    assert result.returncode == 1
    assert "a reset synchronizer of 0 stages" in result.stderr

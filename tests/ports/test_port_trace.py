import re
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
  input  logic rst_n,
  // fill port
  input  logic fill_valid,
  output logic fill_ready,
  input  logic [1:0] fill_kind,
  input  logic [3:0] fill_addr,
  input  logic [7:0] fill_data,
  output logic res_valid,
  input  logic res_ready,
  output logic [7:0] res_data,
  output logic [3:0] res_site,
  output logic [3:0] res_rhs,
  input  logic pclk,
  input  logic presetn,
  input  logic apb_psel,
  input  logic apb_penable,
  input  logic apb_pwrite,
  input  logic [3:0] apb_paddr,
  input  logic [7:0] apb_pwdata,
  output logic [7:0] apb_prdata,
  output logic apb_pready,
  output logic apb_pslverr,
  input  logic [1:0] scan_in,
  output logic [1:0] scan_out
);
endmodule
"""

PORTS = re.findall(r"logic (?:\[\d+:0\] )?(\w+)", HEADER)
WIDTHS = {"fill_kind": 2, "fill_addr": 4, "fill_data": 8, "res_data": 8, "res_site": 4, "res_rhs": 4,
          "apb_paddr": 4, "apb_pwdata": 8, "apb_prdata": 8, "scan_in": 2, "scan_out": 2}
CODES = {name: chr(33 + index) for index, name in enumerate(PORTS)}

FILLS = {3: (1, 0x2, 0x11), 4: (1, 0x3, 0x22), 7: (2, 0x4, 0x33)}
RESULTS = {9: (0xa1, 4, 0), 10: (0xa2, 4, 1), 13: (0xa3, 5, 0), 14: (0xa4, 5, 1)}
# pwrite, paddr, pwdata or prdata, pslverr, from the setup phase of each transfer
APB = {3: (1, 0x4, 0x5a, 0), 6: (0, 0x4, 0x5a, 0), 9: (0, 0xe, 0x00, 1)}
CYCLES = 18


def scene(fills=FILLS, results=RESULTS, apb=APB, scan=None, extra=None, widths=WIDTHS):
    # values of each clk and pclk cycle, set half a period before the cycle's rising edge; both resets are low
    # for the first two cycles, the fill port waits a cycle before the beat at 7, and res_valid waits at 12
    cycles = []
    for cycle in range(CYCLES):
        values = dict.fromkeys(PORTS, 0) | {"rst_n": int(cycle >= 2), "presetn": int(cycle >= 2)}
        values["scan_out"] = (scan or {}).get(cycle, 0)
        if cycle in fills:
            values |= dict(zip(("fill_kind", "fill_addr", "fill_data"), fills[cycle]), fill_valid=1, fill_ready=1)
        if cycle + 1 in fills and cycle == 6:
            values |= dict(zip(("fill_kind", "fill_addr", "fill_data"), fills[cycle + 1]), fill_valid=1)
        if cycle in results:
            values |= dict(zip(("res_data", "res_site", "res_rhs"), results[cycle]), res_valid=1, res_ready=1)
        if cycle + 1 in results and cycle == 12:
            values |= dict(zip(("res_data", "res_site", "res_rhs"), results[cycle + 1]), res_valid=1)
        for start, (write, address, data, error) in apb.items():
            if cycle in (start, start + 1):
                values |= {"apb_psel": 1, "apb_penable": int(cycle > start), "apb_pwrite": write,
                           "apb_paddr": address, "apb_pwdata": data if write else 0}
            if cycle == start + 1:
                values |= {"apb_pready": 1, "apb_prdata": 0 if write else data, "apb_pslverr": error}
        values |= (extra or {}).get(cycle, {})
        cycles.append(values)

    lines = ["$timescale 1ps $end", "$scope module tb $end", "$var reg 1 ~ busy $end", "$scope module dut $end"]
    lines += [f"$var wire {widths.get(name, 1)} {code} {name} $end" for name, code in CODES.items()]
    lines += ["$var reg 1 ~ busy $end", "$upscope $end", "$upscope $end", "$enddefinitions $end"]
    previous = {}
    for cycle, values in enumerate(cycles):
        lines.append(f"#{10 * cycle}")
        if cycle == 0:
            lines.append("$dumpvars")
        for name, value in values.items():
            if name in ("clk", "pclk") or previous.get(name) == value:
                continue
            if isinstance(value, int):
                value = f"{value:b}"
            lines.append(f"b{value} {CODES[name]}" if widths.get(name, 1) > 1 else f"{value}{CODES[name]}")
        lines += [f"0{CODES['clk']}", f"0{CODES['pclk']}"] if cycle == 0 else []
        lines += ["$end"] if cycle == 0 else []
        lines += [f"#{10 * cycle + 5}", f"1{CODES['clk']}", f"1{CODES['pclk']}", f"#{10 * cycle + 9}",
                  f"0{CODES['clk']}", f"0{CODES['pclk']}"]
        previous = values
    lines.append(f"#{10 * CYCLES}")
    return "\n".join(lines) + "\n"


def shifted(table, cycles):
    return {cycle + cycles: value for cycle, value in table.items()}


def write_side(folder, dump, test="alpha", log="run alpha\nBENCH PASS\n"):
    folder.mkdir(parents=True, exist_ok=True)
    if dump is not None:
        (folder / f"{test}.vcd").write_text(dump)
    if log is not None:
        (folder / f"{test}.log").write_text(log)


def run(tmp_path, current=None, release=None, tests=("alpha",), header=HEADER, other_header=None, options=()):
    if current is not None:
        write_side(tmp_path / "current", current)
    if release is not None:
        write_side(tmp_path / "release", release)
    (tmp_path / "tile.sv").write_text(header)
    (tmp_path / "other.sv").write_text(other_header or header)
    return subprocess.run([sys.executable, str(SCRIPT), *tests, "--module", "tile", "--scope", "tb.dut",
                           "--header", str(tmp_path / "tile.sv"), "--header", str(tmp_path / "other.sv"),
                           "--current", str(tmp_path / "current"), "--release", str(tmp_path / "release"),
                           "--summary", str(tmp_path / "out" / "summary.txt"), *options],
                          capture_output=True, text=True)


def line(result, interface, test="alpha"):
    return next(text for text in result.stdout.splitlines() if text.split()[:2] == [test, interface])


def test_header_ports(tmp_path):
    header = tmp_path / "tile.sv"
    header.write_text(HEADER)
    ports = port_trace.read_ports(header, "tile")
    assert list(ports) == PORTS
    assert ports["fill_data"] == ("input", 8) and ports["scan_out"] == ("output", 2)
    assert port_trace.sequence_ports(ports) == ["scan_out"]


def test_equal_dumps_pass(tmp_path):
    result = run(tmp_path, scene(), scene())
    assert result.returncode == 0, result.stdout + result.stderr
    # transfers and shift of each interface, without the waits at 6 and 12
    assert line(result, "fill").split()[2:] == ["clk", "3", "0", "0", "PASS"]
    assert line(result, "result").split()[2:] == ["clk", "4", "0", "0", "PASS"]
    assert line(result, "apb").split()[2:] == ["pclk", "3", "0", "0", "PASS"]
    assert line(result, "scan_out").split()[2:] == ["clk", "1", "0", "0", "PASS"]
    assert result.stdout.splitlines()[-1].startswith("port-compare PASS: 4 of 4 interfaces in 1 tests")
    assert (tmp_path / "out" / "summary.txt").read_text() == result.stdout


def test_uniform_shift_passes_and_is_reported(tmp_path):
    result = run(tmp_path, scene(results=shifted(RESULTS, 2)), scene())
    assert result.returncode == 0, result.stdout + result.stderr
    assert line(result, "result").split()[2:] == ["clk", "4", "2", "2", "PASS"]
    assert line(result, "fill").split()[3:] == ["3", "0", "0", "PASS"]


def test_uneven_shift_reports_its_range(tmp_path):
    later = {cycle + (cycle > 10): value for cycle, value in RESULTS.items()}
    result = run(tmp_path, scene(results=later), scene())
    assert result.returncode == 0, result.stdout + result.stderr
    assert line(result, "result").split()[3:] == ["4", "0", "1", "PASS"]


def test_read_data_outside_a_transfer_is_not_compared(tmp_path):
    result = run(tmp_path, scene(extra={12: {"apb_prdata": 0x77, "res_data": 0x66}}), scene())
    assert result.returncode == 0, result.stdout + result.stderr


def test_changed_value_fails(tmp_path):
    changed = dict(RESULTS) | {13: (0xb3, 5, 0)}
    result = run(tmp_path, scene(results=changed), scene())
    assert result.returncode == 1
    assert line(result, "result").endswith("FAIL, transfer 3 at cycle 13 (release 13): res_data current 'hb3, release 'ha3")
    assert line(result, "fill").endswith("PASS")
    assert result.stdout.splitlines()[-1].startswith("port-compare FAIL: 3 of 4 interfaces")


def test_swapped_transfers_fail(tmp_path):
    swapped = dict(RESULTS) | {9: RESULTS[10], 10: RESULTS[9]}
    result = run(tmp_path, scene(results=swapped), scene())
    assert result.returncode == 1
    assert "FAIL, transfer 1 at cycle 9 (release 9): res_data current 'ha2, release 'ha1, res_rhs current 'h1, release 'h0" \
        in line(result, "result")


def test_missing_transfer_fails(tmp_path):
    fewer = {cycle: value for cycle, value in RESULTS.items() if cycle != 14}
    result = run(tmp_path, scene(results=fewer), scene())
    assert result.returncode == 1
    assert line(result, "result").endswith("FAIL, 3 transfers, release 4: the release's transfer 4 at cycle 14 is missing")


def test_missing_transfer_within_fails(tmp_path):
    fewer = {cycle: value for cycle, value in FILLS.items() if cycle != 4}
    result = run(tmp_path, scene(fills=fewer), scene())
    assert result.returncode == 1
    assert line(result, "fill").endswith("FAIL, transfer 2 at cycle 7 (release 4): fill_kind current 'h2, release 'h1,"
                                         " fill_addr current 'h4, release 'h3, fill_data current 'h33, release 'h22;"
                                         " 2 transfers, release 3")


def test_extra_transfer_fails(tmp_path):
    more = dict(RESULTS) | {16: (0xa5, 6, 0)}
    result = run(tmp_path, scene(results=more), scene())
    assert result.returncode == 1
    assert line(result, "result").endswith("FAIL, 5 transfers, release 4: transfer 5 at cycle 16 is extra")


@pytest.mark.parametrize("transfer, message", [
    ((0, 0x4, 0x5b, 0), "apb_prdata current 'h5b, release 'h5a"),
    ((0, 0x8, 0x5a, 0), "apb_paddr current 'h8, release 'h4"),
    ((0, 0x4, 0x5a, 1), "apb_pslverr current 1, release 0"),
    ((1, 0x4, 0x5a, 0), "apb_pwrite current 1, release 0, apb_pwdata current 'h5a, release none,"
                        " apb_prdata current none, release 'h5a"),
])
def test_apb_transfer_differences_fail(tmp_path, transfer, message):
    result = run(tmp_path, scene(apb=APB | {6: transfer}), scene())
    assert result.returncode == 1
    assert line(result, "apb").endswith(f"FAIL, transfer 2 at cycle 7 (release 7): {message}")


def test_write_data_fails(tmp_path):
    result = run(tmp_path, scene(apb=APB | {3: (1, 0x4, 0x5b, 0)}), scene())
    assert result.returncode == 1
    assert line(result, "apb").endswith("FAIL, transfer 1 at cycle 4 (release 4): apb_pwdata current 'h5b, release 'h5a")


def test_unknown_handshake_is_compared_out_of_reset(tmp_path):
    unknown = {11: {"res_valid": "x", "res_ready": 1}}
    result = run(tmp_path, scene(extra=unknown), scene(extra=unknown))
    assert result.returncode == 0, result.stdout + result.stderr
    assert line(result, "result").split()[3:] == ["5", "0", "0", "PASS,", "1", "with", "an", "unknown", "handshake"]

    result = run(tmp_path, scene(extra=unknown), scene())
    assert result.returncode == 1
    assert "FAIL, transfer 3 at cycle 11 (release 13): res_valid current x, release none, res_ready current 1, release none," \
        " res_data current 'h00, release 'ha3" in line(result, "result")


def test_unknown_handshake_in_reset_is_no_transfer(tmp_path):
    result = run(tmp_path, scene(extra={1: {"res_valid": "x", "res_ready": 1}}), scene())
    assert result.returncode == 0, result.stdout + result.stderr
    assert line(result, "result").split()[3:] == ["4", "0", "0", "PASS"]


def test_other_output_is_compared_as_values(tmp_path):
    result = run(tmp_path, scene(scan={8: 1, 9: 3}), scene(scan={7: 1, 8: 3}))
    assert result.returncode == 0, result.stdout + result.stderr
    assert line(result, "scan_out").split()[3:] == ["4", "0", "1", "PASS"]

    result = run(tmp_path, scene(scan={8: 2}), scene(scan={8: 1}))
    assert result.returncode == 1
    assert line(result, "scan_out").endswith("FAIL, transfer 2 at cycle 8 (release 8): scan_out current 'h2, release 'h1")


@pytest.mark.parametrize("log, message", [
    ("run alpha\nBENCH FAIL\n", "the release run did not end with BENCH PASS"),
    ("run alpha\nBENCH PASS\nERROR at 9.000 ns: late\nBENCH FAIL\n", "the release run did not end with BENCH PASS"),
    ("run alpha\n", "the release run did not end with BENCH PASS"),
    (None, "no file"),
])
def test_failed_run_fails_every_interface(tmp_path, log, message):
    write_side(tmp_path / "release", scene(), log=log)
    result = run(tmp_path, scene())
    assert result.returncode == 1
    for interface in ("fill", "result", "apb", "scan_out"):
        assert f"FAIL, {message}" in line(result, interface)


def test_failed_run_still_shows_the_difference(tmp_path):
    write_side(tmp_path / "current", scene(results=dict(RESULTS) | {13: (0xb3, 5, 0)}), log="BENCH FAIL\n")
    result = run(tmp_path, release=scene())
    assert result.returncode == 1
    assert line(result, "result").endswith("FAIL, the current run did not end with BENCH PASS;"
                                           " transfer 3 at cycle 13 (release 13): res_data current 'hb3, release 'ha3")


@pytest.mark.parametrize("edit, message", [
    (lambda dump: dump.replace(f"$var wire 8 {CODES['res_data']} res_data $end\n", ""), "ports missing from scope tb.dut"),
    (lambda dump: dump.replace("wire 8 " + CODES["res_data"], "wire 6 " + CODES["res_data"]),
     "port res_data is a 6-bit wire in the dump, 8 bits in the header"),
    (lambda dump: dump.replace("module dut", "module other"), "ports missing from scope tb.dut"),
    (lambda dump: dump.replace("#55\n", "#5x5\n"), "unparsed line '#5x5'"),
    (lambda dump: dump.replace("#55\n", "@55\n"), "unparsed line '@55'"),
    (lambda dump: dump.replace("#55\n", "$attrbegin\n#55\n"), "unparsed line '$attrbegin'"),
    (lambda dump: dump.replace("b10100001 ", "b10200001 "), "unparsed line 'b10200001"),
    (lambda dump: dump.replace("#55\n", "#55\n1}\n"), "undeclared code }"),
    (lambda dump: dump.replace("b10100001 ", "b110100001 "), "9 bits for a 8-bit port"),
    (lambda dump: dump.replace("#60\n", "#40\n"), "time 40 goes back from 59"),
    (lambda dump: dump.split("$enddefinitions")[0], "has no $enddefinitions"),
    (lambda dump: None, "no file"),
])
def test_unreadable_dump_fails(tmp_path, edit, message):
    result = run(tmp_path, scene(), edit(scene()))
    assert result.returncode == 1
    for interface in ("fill", "result", "apb", "scan_out"):
        assert message in line(result, interface)


def test_repeats_and_short_vectors_read_equal(tmp_path):
    padded = scene().replace("b1 " + CODES["fill_kind"], "b01 " + CODES["fill_kind"])
    padded = padded.replace("#95\n", "#95\n$comment\n  repeated value\n$end\n" + f"b10100001 {CODES['res_data']}\n")
    assert padded != scene()
    result = run(tmp_path, scene(), padded)
    assert result.returncode == 0, result.stdout + result.stderr


def test_one_failing_test_fails_the_run(tmp_path):
    for test in ("alpha", "beta"):
        write_side(tmp_path / "current", scene(), test=test)
        write_side(tmp_path / "release", scene(results=shifted(RESULTS, 1)) if test == "alpha" else scene(), test=test)
    write_side(tmp_path / "current", scene(fills=FILLS | {7: (3, 0x4, 0x33)}), test="beta")
    result = run(tmp_path, tests=("alpha", "beta"))
    assert result.returncode == 1
    assert line(result, "result", "alpha").split()[3:] == ["4", "-1", "-1", "PASS"]
    assert "FAIL, transfer 3" in line(result, "fill", "beta")
    assert result.stdout.splitlines()[-1].startswith("port-compare FAIL: 7 of 8 interfaces in 2 tests")


def test_headers_that_differ_stop(tmp_path):
    result = run(tmp_path, scene(), scene(), other_header=HEADER.replace("[3:0] res_site", "[4:0] res_site"))
    assert result.returncode == 1
    assert "differ from those of" in result.stderr


def test_header_without_an_interface_port_stops(tmp_path):
    result = run(tmp_path, scene(), scene(), header=HEADER.replace("  output logic apb_pslverr,\n", ""))
    assert result.returncode == 1
    assert "the interfaces need port apb_pslverr, which the header lacks" in result.stderr


# the version field: apb_prdata[15:8] of a read of offset 0 that is not refused
WIDE_HEADER = HEADER.replace("output logic [7:0] apb_prdata", "output logic [15:0] apb_prdata")
WIDE = WIDTHS | {"apb_prdata": 16}
ID_READS = {3: (1, 0x4, 0x5a, 0), 6: (0, 0x0, 0x0404, 0), 9: (0, 0xe, 0x00, 1), 12: (0, 0x0, 0x0404, 0)}
VERSION = ("--version", "0x04", "0x05")


def id_scene(reads, apb=None, **arguments):
    table = dict(apb or ID_READS)
    for cycle, data in reads.items():
        table[cycle] = table[cycle][:2] + (data,) + table[cycle][3:]
    return scene(apb=table, widths=WIDE, **arguments)


def version_run(tmp_path, current, release, options=VERSION):
    return run(tmp_path, current, release, header=WIDE_HEADER, options=options)


def test_version_change_in_id_reads_passes_and_is_counted(tmp_path):
    result = version_run(tmp_path, id_scene({6: 0x0504, 12: 0x0504}), id_scene({}))
    assert result.returncode == 0, result.stdout + result.stderr
    assert line(result, "apb").endswith("PASS, 2 ID reads with version 0x05 for the release's 0x04")
    assert result.stdout.splitlines()[-1] == "port-compare: 2 ID reads differ in the version field alone, 0x04 to 0x05"


def test_version_change_without_the_option_fails(tmp_path):
    result = version_run(tmp_path, id_scene({6: 0x0504}), id_scene({}), options=())
    assert result.returncode == 1
    assert line(result, "apb").endswith("FAIL, transfer 2 at cycle 7 (release 7): apb_prdata current 'h0504, release 'h0404")


@pytest.mark.parametrize("data, message", [
    # another bit of the same read, beside the version field and within it
    (0x0505, "apb_prdata current 'h0505, release 'h0404"),
    (0x1504, "apb_prdata current 'h1504, release 'h0404"),
    # another version
    (0x0604, "apb_prdata current 'h0604, release 'h0404"),
])
def test_other_changes_of_an_id_read_fail(tmp_path, data, message):
    result = version_run(tmp_path, id_scene({6: 0x0504, 12: data}), id_scene({}))
    assert result.returncode == 1
    assert line(result, "apb").endswith(f"FAIL, transfer 4 at cycle 13 (release 13): {message}")


def test_version_change_outside_an_id_read_fails(tmp_path):
    # the same data read from offset 4, and from offset 0 when the read is refused
    for offset, error in ((0x4, 0), (0x0, 1)):
        reads = ID_READS | {12: (0, offset, 0x0404, error)}
        current = id_scene({6: 0x0504, 12: 0x0504}, apb=reads)
        result = version_run(tmp_path / f"{offset}_{error}", current, id_scene({}, apb=reads))
        assert result.returncode == 1
        assert line(result, "apb").endswith("FAIL, transfer 4 at cycle 13 (release 13): apb_prdata current 'h0504,"
                                            " release 'h0404")


def test_version_option_without_a_changed_id_read_fails(tmp_path):
    result = version_run(tmp_path, id_scene({}), id_scene({}))
    assert result.returncode == 1
    assert line(result, "apb").endswith("PASS")
    assert result.stdout.splitlines()[-1] == "port-compare FAIL: no ID read shows the version change 0x04 to 0x05"


def test_transfer_later_by_a_cycle_fails_with_a_shift_limit(tmp_path):
    # one cycle of pready low in the access phase of the ID read set up at 6, which then ends at 8, and the
    # transfers after it a cycle later
    later = {cycle + (cycle >= 6): value for cycle, value in ID_READS.items()}
    wait = {6: {"apb_psel": 1, "apb_penable": 0, "apb_pwrite": 0, "apb_paddr": 0}, 7: {"apb_penable": 1}}
    current = id_scene({7: 0x0504, 10: 0x00, 13: 0x0504}, apb=later, extra=wait)
    options = (*VERSION, "--max-shift", "0")
    result = version_run(tmp_path, current, id_scene({}), options=options)
    assert result.returncode == 1
    assert line(result, "apb").split()[3:] == ["4", "0", "1", "FAIL,", "shifted", "0", "to", "1", "cycles,", "at",
                                               "most", "0", "allowed"]
    assert line(result, "fill").endswith("PASS")
    # the same dumps without the limit pass with the shift reported
    result = version_run(tmp_path / "free", current, id_scene({}))
    assert result.returncode == 0, result.stdout
    assert line(result, "apb").split()[3:6] == ["4", "0", "1"]


def test_equal_dumps_pass_with_a_shift_limit(tmp_path):
    result = run(tmp_path, scene(), scene(), options=("--max-shift", "0"))
    assert result.returncode == 0, result.stdout + result.stderr
    assert result.stdout.splitlines()[-1] == "port-compare: transfers at most 0 cycles from the release's"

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

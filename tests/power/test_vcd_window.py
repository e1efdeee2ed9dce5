import subprocess
import sys
from pathlib import Path

SCRIPT = Path(__file__).resolve().parents[2] / "scripts" / "vcd_window.py"

VCD = """$timescale 1 ps $end
$scope module tb $end
$var wire 1 ! clk $end
$var wire 4 " bus [3:0] $end
$upscope $end
$enddefinitions $end
#0
$dumpvars
0!
b0 "
$end
#1000
1!
#2000
0!
b101 "
#3000
1!
#4000
0!
b11 "
#5000
1!
"""


def run(tmp_path, *args):
    source = tmp_path / "in.vcd"
    source.write_text(VCD)
    out = tmp_path / "out.vcd"
    result = subprocess.run([sys.executable, str(SCRIPT), str(source), str(out), *args],
                            capture_output=True, text=True)
    return result, out


def test_window_starts_with_the_values_at_its_start(tmp_path):
    result, out = run(tmp_path, "--from-ns", "2", "--to-ns", "4")
    assert result.returncode == 0, result.stderr
    body = out.read_text().split("$enddefinitions $end\n")[1]
    assert body == "#0\n$dumpvars\n0!\nb101 \"\n$end\n#1000\n1!\n#2000\n0!\nb11 \"\n"


def test_window_after_the_dump_fails(tmp_path):
    result, _ = run(tmp_path, "--from-ns", "9", "--to-ns", "10")
    assert result.returncode != 0
    assert "ends before the window starts" in result.stderr


def test_unread_line_fails(tmp_path):
    source = tmp_path / "in.vcd"
    source.write_text(VCD.replace("#3000\n", "#3000\n?bad\n"))
    result = subprocess.run([sys.executable, str(SCRIPT), str(source), str(tmp_path / "o.vcd"),
                             "--from-ns", "1", "--to-ns", "4"], capture_output=True, text=True)
    assert result.returncode != 0
    assert "cannot read" in result.stderr

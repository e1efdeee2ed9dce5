import json
import re
import subprocess
import sys
from pathlib import Path

import pytest

SCRIPT = Path(__file__).resolve().parents[2] / "scripts" / "power_report.py"

LEF = """\
MACRO BUFx2_T
  CLASS CORE ;
  PIN A
    DIRECTION INPUT ;
    USE SIGNAL ;
  END A
  PIN Y
    DIRECTION OUTPUT ;
    USE SIGNAL ;
  END Y
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
  END VDD
END BUFx2_T
MACRO INVx1_T
  CLASS CORE ;
  PIN A
    DIRECTION INPUT ;
    USE SIGNAL ;
  END A
  PIN Y
    DIRECTION OUTPUT ;
    USE SIGNAL ;
  END Y
END INVx1_T
MACRO DFFHQNx1_T
  CLASS CORE ;
  PIN CLK
    DIRECTION INPUT ;
    USE CLOCK ;
  END CLK
  PIN D
    DIRECTION INPUT ;
    USE SIGNAL ;
  END D
  PIN QN
    DIRECTION OUTPUT ;
    USE SIGNAL ;
  END QN
END DFFHQNx1_T
MACRO ICGx1_T
  CLASS CORE ;
  PIN CLK
    DIRECTION INPUT ;
    USE CLOCK ;
  END CLK
  PIN ENA
    DIRECTION INPUT ;
    USE SIGNAL ;
  END ENA
  PIN SE
    DIRECTION INPUT ;
    USE SIGNAL ;
  END SE
  PIN GCLK
    DIRECTION OUTPUT ;
    USE SIGNAL ;
  END GCLK
END ICGx1_T
MACRO FILLER_T
  CLASS CORE SPACER ;
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
  END VSS
END FILLER_T
MACRO TAPCELL_T
  CLASS CORE WELLTAP ;
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
  END VDD
END TAPCELL_T
MACRO fakeram_tiny
  CLASS BLOCK ;
  PIN clk
    DIRECTION INPUT ;
    USE SIGNAL ;
  END clk
  PIN ce_in
    DIRECTION INPUT ;
    USE SIGNAL ;
  END ce_in
  PIN rd_out[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
  END rd_out[0]
  PIN rd_out[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
  END rd_out[1]
END fakeram_tiny
"""

# the root buffer clocks three units and the second buffer one, and test_mode reaches the gate but is no clock
NETLIST = r"""
module tiny (clk, test_mode, a, y);
 input clk;
 input test_mode;
 input a;
 output y;
 wire ck1, ck2, gck, n1, n2, n3, q0, q1, q2;
 wire [1:0] rd;
 BUFx2_T clkbuf_0_clk (.A(clk), .Y(ck1));
 BUFx2_T clkbuf_1_clk (.A(ck1), .Y(ck2));
 ICGx1_T \g_lane[0].u_lane.u_gate.u_icg  (.CLK(ck1), .ENA(n1), .SE(test_mode), .GCLK(gck));
 DFFHQNx1_T \g_lane[0].u_lane.acc[0]$_DFF_P_  (.CLK(gck), .D(n2), .QN(q0));
 DFFHQNx1_T \g_lane[1].u_lane.acc[0]$_DFF_P_  (.CLK(ck1), .D(q0), .QN(q1));
 DFFHQNx1_T \u_output.word[3]$_DFF_P_  (.CLK(ck2), .D(q1), .QN(q2));
 fakeram_tiny \u_bank0.u_macro  (.clk(ck1), .ce_in(n3), .rd_out(rd));
 INVx1_T _001_ (.A(a), .Y(n2));
 INVx1_T _002_ (.A(q2), .Y(y));
 INVx1_T _003_ (.A(test_mode), .Y(n1));
 BUFx2_T _004_ (.A(a), .Y(n3));
 FILLER_T FILLER_0_1 ();
 TAPCELL_T TAP_1 ();
endmodule
"""

# internal, switching and leakage in mW
POWER = {
    "clkbuf_0_clk": ("BUFx2_T", 0.30, 0.20, 0.01),
    "clkbuf_1_clk": ("BUFx2_T", 0.10, 0.10, 0.01),
    "g_lane[0].u_lane.u_gate.u_icg": ("ICGx1_T", 0.05, 0.04, 0.01),
    "g_lane[0].u_lane.acc[0]$_DFF_P_": ("DFFHQNx1_T", 0.40, 0.10, 0.02),
    "g_lane[1].u_lane.acc[0]$_DFF_P_": ("DFFHQNx1_T", 0.40, 0.10, 0.02),
    "u_output.word[3]$_DFF_P_": ("DFFHQNx1_T", 0.20, 0.05, 0.02),
    "u_bank0.u_macro": ("fakeram_tiny", 1.00, 0.10, 0.50),
    "_001_": ("INVx1_T", 0.03, 0.06, 0.01),
    "_002_": ("INVx1_T", 0.02, 0.07, 0.01),
    "_003_": ("INVx1_T", 0.01, 0.01, 0.01),
    "_004_": ("BUFx2_T", 0.02, 0.02, 0.01),
    "FILLER_0_1": ("FILLER_T", 0.0, 0.0, 0.0),
    "TAP_1": ("TAPCELL_T", 0.0, 0.0, 0.0),
}

STANDARD_MW = 2.41
MACRO_TABLE_MW = 1.6
MACRO_SIGNOFF_MW = 2.0


# gates that synthesis placed at the top level, one behind a clock buffer and one that clocks two units
SYNTHESIS_GATES = r"""
 wire gck2, gck3, gck4, n4, q3, q4, q5, q6;
 ICGx1_T \clockgate$_1  (.CLK(ck2), .ENA(n4), .SE(test_mode), .GCLK(gck2));
 BUFx2_T clkbuf_2_gck (.A(gck2), .Y(gck3));
 DFFHQNx1_T \u_output.valid$_DFF_P_  (.CLK(gck3), .D(q2), .QN(q3));
 INVx1_T _005_ (.A(q1), .Y(n4));
 ICGx1_T \clockgate$_2  (.CLK(ck1), .ENA(a), .SE(test_mode), .GCLK(gck4));
 DFFHQNx1_T \g_lane[1].u_lane.acc[1]$_DFF_P_  (.CLK(gck4), .D(a), .QN(q4));
 DFFHQNx1_T \g_lane[1].u_lane.acc[2]$_DFF_P_  (.CLK(gck4), .D(a), .QN(q5));
 DFFHQNx1_T \u_output.flag$_DFF_P_  (.CLK(gck4), .D(a), .QN(q6));
"""

SYNTHESIS_GATES_POWER = {
    "clockgate$_1": ("ICGx1_T", 0.02, 0.01, 0.01),
    "clkbuf_2_gck": ("BUFx2_T", 0.03, 0.02, 0.01),
    "u_output.valid$_DFF_P_": ("DFFHQNx1_T", 0.10, 0.02, 0.02),
    "_005_": ("INVx1_T", 0.01, 0.01, 0.01),
    "clockgate$_2": ("ICGx1_T", 0.02, 0.02, 0.01),
    "g_lane[1].u_lane.acc[1]$_DFF_P_": ("DFFHQNx1_T", 0.10, 0.02, 0.02),
    "g_lane[1].u_lane.acc[2]$_DFF_P_": ("DFFHQNx1_T", 0.10, 0.02, 0.02),
    "u_output.flag$_DFF_P_": ("DFFHQNx1_T", 0.10, 0.02, 0.02),
}
SYNTHESIS_GATES_MW = 0.74


def with_cells(cells):
    return NETLIST.replace(" FILLER_T", cells.strip("\n") + "\n FILLER_T", 1)


def power_rows(power=POWER):
    rows = ["instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"]
    for name, (cell, internal, switching, leakage) in power.items():
        watts = [internal / 1e3, switching / 1e3, leakage / 1e3]
        rows.append("\t".join([name, cell] + [repr(value) for value in watts + [sum(watts)]]))
    return rows


def figures(standard_mw=STANDARD_MW):
    return {
        "power_mw": standard_mw + MACRO_SIGNOFF_MW,
        "macro_power_mw": MACRO_SIGNOFF_MW,
        "clock_power_mw": 0.82,
        "sequential_power_mw": 1.31,
        "combinational_power_mw": 0.28,
        "leakage_power_mw": 0.64,
        "internal_power_mw": 2.53,
        "switching_power_mw": 0.85,
    }


def write_case(folder, rows=None, report=None, netlist=NETLIST):
    (folder / "run" / "power").mkdir(parents=True)
    (folder / "run" / "power" / "instances.tsv").write_text("\n".join(rows or power_rows()) + "\n")
    (folder / "run" / "report.json").write_text(json.dumps({"figures": report or figures()}))
    (folder / "cells.lef").write_text(LEF)
    (folder / "tiny.v").write_text(netlist)
    (folder / "func.sdc").write_text("create_clock -name clk -period 1000 [get_ports clk]\n")


def run(folder):
    command = [sys.executable, str(SCRIPT), str(folder / "run"), str(folder / "tiny.v"),
               "--sdc", str(folder / "func.sdc"), "--lef", str(folder / "cells.lef"),
               "--out", str(folder / "report.txt"), "--rst", str(folder / "report.rst")]
    return subprocess.run(command, capture_output=True, text=True)


def table_row(text, label):
    for line in text.splitlines():
        fields = re.split(r"\s{2,}", line.strip())
        if fields[0] == label:
            return fields[1:]
    raise AssertionError(f"no row {label} in the report")


def totals(text, label):
    return [float(field) for field in table_row(text, label)]


def test_sums_on_a_good_case(tmp_path):
    write_case(tmp_path)
    result = run(tmp_path)
    assert result.returncode == 0, result.stderr
    text = result.stdout
    assert (tmp_path / "report.txt").read_text() == text
    assert ".. list-table:: Power by unit (mW)" in (tmp_path / "report.rst").read_text()

    # classes: count, internal, switching, leakage, total
    assert totals(text, "flip-flops") == pytest.approx([3, 1.0, 0.25, 0.06, 1.31])
    assert totals(text, "clock gates") == pytest.approx([1, 0.05, 0.04, 0.01, 0.10])
    assert totals(text, "clock network") == pytest.approx([2, 0.40, 0.30, 0.02, 0.72])
    assert totals(text, "combinational") == pytest.approx([4, 0.08, 0.16, 0.04, 0.28])
    assert totals(text, "fillers and taps") == pytest.approx([2, 0, 0, 0, 0])
    assert totals(text, "standard cells") == pytest.approx([12, 1.53, 0.75, 0.13, STANDARD_MW])
    assert totals(text, "macros") == pytest.approx([1, 1.0, 0.1, 0.5, MACRO_TABLE_MW])

    # units: count, flip-flops, clock gates, clock network, combinational, total
    assert totals(text, "g_lane[0].u_lane") == pytest.approx([4, 0.52, 0.10, 0, 0.13, 0.75])
    assert totals(text, "g_lane[1].u_lane") == pytest.approx([1, 0.52, 0, 0, 0, 0.52])
    assert totals(text, "lanes (2)") == pytest.approx([5, 1.04, 0.10, 0, 0.13, 1.27])
    assert totals(text, "u_output") == pytest.approx([2, 0.27, 0, 0.21, 0, 0.48])
    assert totals(text, "u_bank*") == pytest.approx([1, 0, 0, 0, 0.05, 0.05])
    assert totals(text, "clock trunk") == pytest.approx([1, 0, 0, 0.51, 0, 0.51])
    assert totals(text, "output ports") == pytest.approx([1, 0, 0, 0, 0.10, 0.10])
    assert totals(text, "all units") == pytest.approx([10, 1.31, 0.10, 0.72, 0.28, STANDARD_MW])

    # register groups: flip-flops, total mW, uW per flip-flop
    assert totals(text, "g_lane[*].u_lane.acc") == pytest.approx([2, 1.04, 520])
    assert totals(text, "u_output.word") == pytest.approx([1, 0.27, 270])


def test_truncated_row_fails(tmp_path):
    rows = power_rows()
    rows[4] = rows[4].rsplit("\t", 1)[0]
    write_case(tmp_path, rows=rows)
    result = run(tmp_path)
    assert result.returncode == 1
    assert "line 5: cannot parse" in result.stderr


def test_total_against_signoff_fails(tmp_path):
    write_case(tmp_path, report=figures(STANDARD_MW + 0.02))
    result = run(tmp_path)
    assert result.returncode == 1
    assert "differs from sign-off" in result.stderr


def test_missing_figure_fails(tmp_path):
    report = figures()
    del report["clock_power_mw"]
    write_case(tmp_path, report=report)
    result = run(tmp_path)
    assert result.returncode == 1
    assert "no figure clock_power_mw" in result.stderr


def test_instance_missing_from_the_netlist_fails(tmp_path):
    rows = power_rows() + ["_005_\tINVx1_T\t1e-06\t1e-06\t1e-08\t2.01e-06"]
    write_case(tmp_path, rows=rows)
    result = run(tmp_path)
    assert result.returncode == 1
    assert "in the power table but not in the netlist: _005_" in result.stderr


def test_synthesis_gates_go_to_their_registers(tmp_path):
    write_case(tmp_path, rows=power_rows({**POWER, **SYNTHESIS_GATES_POWER}),
               report=figures(STANDARD_MW + SYNTHESIS_GATES_MW), netlist=with_cells(SYNTHESIS_GATES))
    result = run(tmp_path)
    assert result.returncode == 0, result.stderr
    text = result.stdout

    # units: count, flip-flops, clock gates, clock network, combinational, total
    assert not any(line.startswith("top ") for line in text.splitlines())
    assert totals(text, "u_output") == pytest.approx([7, 0.55, 0.04, 0.27, 0.03, 0.89])
    assert totals(text, "g_lane[1].u_lane") == pytest.approx([4, 0.80, 0.05, 0, 0, 0.85])
    assert totals(text, "g_lane[0].u_lane") == pytest.approx([4, 0.52, 0.10, 0, 0.13, 0.75])
    assert totals(text, "clock trunk") == pytest.approx([1, 0, 0, 0.51, 0, 0.51])
    assert totals(text, "all units") == pytest.approx([18, 1.87, 0.19, 0.78, 0.31, STANDARD_MW + SYNTHESIS_GATES_MW])
    assert "the 2 clock gates at the top level (0.090 mW)" in text
    assert "  clockgate$_2: g_lane[1].u_lane 2, u_output 1" in text
    assert "* clockgate$_2: g_lane[1].u_lane 2, u_output 1" in (tmp_path / "report.rst").read_text()


def test_synthesis_gate_without_registers_fails(tmp_path):
    cells = r"""
 wire gck5, n6;
 ICGx1_T \clockgate$_3  (.CLK(ck1), .ENA(a), .SE(test_mode), .GCLK(gck5));
 BUFx2_T _006_ (.A(gck5), .Y(n6));
"""
    power = {**POWER, "clockgate$_3": ("ICGx1_T", 0.02, 0.01, 0.01), "_006_": ("BUFx2_T", 0.01, 0.01, 0.01)}
    write_case(tmp_path, rows=power_rows(power), report=figures(STANDARD_MW + 0.07), netlist=with_cells(cells))
    result = run(tmp_path)
    assert result.returncode == 1
    assert "no unit for 1 top-level clock gates" in result.stderr
    assert "clockgate$_3" in result.stderr

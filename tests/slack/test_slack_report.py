import json
import shlex
import subprocess
import sys
from pathlib import Path

SCRIPT = Path(__file__).resolve().parents[2] / "scripts" / "slack_report.py"

SETUP_SUMMARY = """\
Startpoint                           Endpoint                                   Slack
------------------------------------------------------------------------------------
scan_in[16] (input)                  u_output.g_entry[2].entry[81]$_DFF_P_/SI (SDFHx1_ASAP7_75t_R)    0.685277
u_output.res_word[19]$_DFF_P_/QN (dslash_tile) res_data[19] (output)                   0.180323
g_lane[2].u_lane.m2_conj$_DFF_P_/QN (SDFHx1_ASAP7_75t_R) g_lane[2].u_lane.n_product_im[31]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)    0.027900
g_lane[3].u_lane.operand_im[0]$_DFF_P_/QN (SDFHx1_ASAP7_75t_R) g_lane[3].u_lane.bd_low[18]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)    0.026372
u_fill.in_addr[1]$_DFF_P_/QN (SDFHx1_ASAP7_75t_R) u_fill.g_row[1].u_row_gate.u_icg/ENA (ICGx1_ASAP7_75t_R)    0.096635
g_lane[0].u_lane.c_load$_DFF_P_/QN (SDFHx1_ASAP7_75t_R) g_lane[0].u_lane.g_row[1].re[43]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)    0.100000
u_cfg_sync.req_pclk$_DFF_P_/QN (SDFHx1_ASAP7_75t_R) u_cfg_sync.u_sync_req.first_stage$_DFF_P_/D (SDFHx1_ASAP7_75t_R)    0.745639
u_apb.reg_geometry[3]$_DFF_P_/QN (SDFHx1_ASAP7_75t_R) u_cfg_sync.u_sync_req.first_stage$_DFF_P_/D (SDFHx1_ASAP7_75t_R)    0.049000

"""

HOLD_SUMMARY = """\
Startpoint                           Endpoint                                   Slack
------------------------------------------------------------------------------------
g_lane[3].u_lane.snap_sum[208]$_DFF_P_/QN (SDFHx1_ASAP7_75t_R) g_lane[2].u_lane.snap_sum[203]$_DFF_P_/SI (SDFHx1_ASAP7_75t_R)    0.014626
g_lane[0].u_lane.n_conj$_DFF_P_/QN (SDFHx2_ASAP7_75t_L) g_lane[0].u_lane.n_shift[3]$_DFF_P_/SI (SDFHx2_ASAP7_75t_L)    0.015227
"""

CORNERS = {"SS": ("max", "0.026372", SETUP_SUMMARY), "FF": ("min", "0.014626", HOLD_SUMMARY)}
FIGURES = {"setup_slack_func_SS_ns": 0.0264, "hold_slack_func_FF_ns": 0.014618, "setup_slack_ns": 0.0264}


def timing_script(run, corner, variables=None, spef=None):
    pairs = variables or ["SIGNOFF_CORNER", corner, "SIGNOFF_ROLE", "slow" if corner == "SS" else "fast",
                          "SIGNOFF_MODE", "func"]
    libraries = [run / "liberty" / "cells.lib", run / "liberty" / "fakeram_256x64.lib"]
    return "\n".join([
        "fconfigure stdout -buffersize 1000000",
        "namespace eval ::so {}",
        f'set ::so::here "{run}/timing/func/{corner}"',
        f'set ::so::odb "{run}/layout/final.odb"',
        "set ::so::libs [list " + " ".join(f'"{path}"' for path in libraries) + "]",
        f'set ::so::spef "{spef or run / "parasitics" / (corner + ".spef")}"',
        f'set ::so::sdc [list "{run}/repo/constraints/func.sdc"]',
        "set ::so::vars [list " + " ".join(f'"{word}"' for word in pairs) + "]",
        f'set ::so::root "{run}/repo"',
        'set ::so::watched [list "set_false_path" "read_spef"]',
        "if {[catch {",
        "foreach ::so::lib $::so::libs { read_liberty $::so::lib }",
        "} ::so::error]} { exit 1 }",
    ]) + "\n"


def write_run(folder, figures=None):
    run = folder / "run"
    for path in ["liberty/cells.lib", "liberty/fakeram_256x64.lib", "layout/final.def", "parasitics/SS.spef",
                 "parasitics/FF.spef", "repo/constraints/func.sdc", "lef/tech.lef", "lef/cells.lef"]:
        (run / path).parent.mkdir(parents=True, exist_ok=True)
        (run / path).write_text("")
    (run / "layout" / "export.tcl").write_text(
        f'set ::so::def "{run}/repo/build/final/dslash_tile.def"\n'
        f'set ::so::lefs [list "{run}/lef/tech.lef" "{run}/lef/cells.lef"]\n')
    for corner in CORNERS:
        (run / "timing" / "func" / corner).mkdir(parents=True)
        (run / "timing" / "func" / corner / "sta.tcl").write_text(timing_script(run, corner))
    (run / "report.json").write_text(json.dumps({"figures": figures or FIGURES}))
    return run


def write_results(folder, summaries=None, worst=None):
    for corner, (delay, slack, summary) in CORNERS.items():
        (folder / "slack" / corner).mkdir(parents=True, exist_ok=True)
        (folder / "slack" / corner / "endpoints.txt").write_text((summaries or {}).get(corner, summary))
        (folder / "slack" / corner / "worst.txt").write_text(f"worst slack {delay} {(worst or {}).get(corner, slack)}\n")


def run(*arguments):
    return subprocess.run([sys.executable, str(SCRIPT), *map(str, arguments)], capture_output=True, text=True)


def exports(text):
    values = {}
    for line in text.splitlines():
        words = shlex.split(line)
        assert words[0] == "export"
        name, value = words[1].split("=", 1)
        values[name] = value
    return values


def test_inputs_come_from_the_timing_script(tmp_path):
    folder = write_run(tmp_path)
    result = run("inputs", folder, "FF", tmp_path / "slack")
    assert result.returncode == 0, result.stderr
    values = exports(result.stdout)
    assert values["SLACK_LIBERTY"] == f"{folder}/liberty/cells.lib {folder}/liberty/fakeram_256x64.lib"
    assert values["SLACK_DEF"] == f"{folder}/layout/final.def"
    assert values["SLACK_LEF"] == f"{folder}/lef/tech.lef {folder}/lef/cells.lef"
    assert values["SLACK_SPEF"] == f"{folder}/parasitics/FF.spef"
    assert values["SLACK_SDC"] == f"{folder}/repo/constraints/func.sdc"
    assert values["SLACK_VARIABLES"] == "SIGNOFF_CORNER FF SIGNOFF_ROLE fast SIGNOFF_MODE func"
    assert values["SLACK_ROOT"] == f"{folder}/repo"
    assert values["SLACK_DELAY"] == "min"
    assert values["SLACK_OUT"] == str(tmp_path / "slack" / "FF")


def test_missing_spef_fails(tmp_path):
    folder = write_run(tmp_path)
    (folder / "parasitics" / "SS.spef").unlink()
    result = run("inputs", folder, "SS", tmp_path / "slack")
    assert result.returncode == 1
    assert "no file" in result.stderr and "SS.spef" in result.stderr


def test_unparsed_setting_fails(tmp_path):
    folder = write_run(tmp_path)
    script = folder / "timing" / "func" / "SS" / "sta.tcl"
    script.write_text(script.read_text().replace('set ::so::spef "', "set ::so::spef [file join "))
    result = run("inputs", folder, "SS", tmp_path / "slack")
    assert result.returncode == 1
    assert "line 6: cannot parse" in result.stderr


def test_other_corner_fails(tmp_path):
    folder = write_run(tmp_path)
    script = folder / "timing" / "func" / "SS" / "sta.tcl"
    script.write_text(timing_script(folder, "SS", ["SIGNOFF_CORNER", "TT", "SIGNOFF_MODE", "func"]))
    result = run("inputs", folder, "SS", tmp_path / "slack")
    assert result.returncode == 1
    assert "SIGNOFF_CORNER is 'TT'" in result.stderr


def test_report_counts_and_ranks(tmp_path):
    folder = write_run(tmp_path)
    write_results(tmp_path)
    result = run("report", folder, tmp_path / "slack")
    assert result.returncode == 0, result.stderr
    text = result.stdout
    assert (tmp_path / "slack" / "report.txt").read_text() == text
    lines = text.splitlines()

    # an endpoint captured in two groups counts once, at its lower slack
    assert "timed setup endpoints, SS  7" in lines
    assert "setup slack under 50 ps    3" in lines
    assert "setup slack under 100 ps   4" in lines

    setup = lines[lines.index("worst setup paths, SS") + 3:][:5]
    assert [line.split()[0] for line in setup] == ["26.4", "27.9", "49.0", "96.6", "100.0"]
    assert setup[0].split()[1:] == ["g_lane[3].u_lane.operand_im[0]$_DFF_P_/QN", "g_lane[3].u_lane.bd_low[18]$_DFF_P_/D"]
    assert setup[2].split()[1] == "u_apb.reg_geometry[3]$_DFF_P_/QN"
    hold = lines[lines.index("worst hold paths, FF") + 3:][:2]
    assert [line.split()[0] for line in hold] == ["14.6", "15.2"]
    assert "worst setup slack, SS  26.372 ps    26.400 ps  -0.028 ps" in lines
    assert lines[-1] == "worst slacks within 1 ps of sign-off"
    assert ".. list-table:: Worst hold paths, FF" in (tmp_path / "slack" / "report.rst").read_text()


def test_worst_far_from_signoff_fails(tmp_path):
    folder = write_run(tmp_path, figures=dict(FIGURES, hold_slack_func_FF_ns=0.0125))
    write_results(tmp_path)
    (tmp_path / "slack" / "report.rst").write_text("left from an earlier run\n")
    result = run("report", folder, tmp_path / "slack")
    assert result.returncode == 1
    assert "worst hold slack at FF is 14.626 ps" in result.stderr
    assert not (tmp_path / "slack" / "report.rst").exists()


def test_unparsed_summary_line_fails(tmp_path):
    folder = write_run(tmp_path)
    write_results(tmp_path, summaries={"SS": SETUP_SUMMARY.replace("    0.027900", "    INF")})
    result = run("report", folder, tmp_path / "slack")
    assert result.returncode == 1
    assert "endpoints.txt line 5: cannot parse" in result.stderr


def test_empty_summary_fails(tmp_path):
    folder = write_run(tmp_path)
    write_results(tmp_path, summaries={"FF": "\n".join(HOLD_SUMMARY.splitlines()[:2]) + "\n"})
    result = run("report", folder, tmp_path / "slack")
    assert result.returncode == 1
    assert "holds no timed endpoint" in result.stderr


def test_worst_slack_unlike_summary_fails(tmp_path):
    folder = write_run(tmp_path)
    write_results(tmp_path, worst={"SS": "0.020000"})
    result = run("report", folder, tmp_path / "slack")
    assert result.returncode == 1
    assert "the worst endpoint has 0.026372 ns" in result.stderr


def test_missing_figure_fails(tmp_path):
    figures = dict(FIGURES)
    del figures["setup_slack_func_SS_ns"]
    folder = write_run(tmp_path, figures=figures)
    write_results(tmp_path)
    result = run("report", folder, tmp_path / "slack")
    assert result.returncode == 1
    assert "has no figure setup_slack_func_SS_ns" in result.stderr


def test_missing_results_fail(tmp_path):
    folder = write_run(tmp_path)
    write_results(tmp_path)
    (tmp_path / "slack" / "FF" / "worst.txt").unlink()
    result = run("report", folder, tmp_path / "slack")
    assert result.returncode == 1
    assert "no file" in result.stderr and "worst.txt" in result.stderr

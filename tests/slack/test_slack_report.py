import json
import subprocess
import sys
from pathlib import Path

SCRIPT = Path(__file__).resolve().parents[2] / "scripts" / "slack_report.py"

SLACK_SS = [
    "slack\tmax\tsetup\t0\t0.685466\tu_output.g_entry[2].entry[81]$_DFF_P_/SI\tscan_in[16]",
    "slack\tmax\toutput setup\t1\t0.224497\tres_data[19]\tu_output.res_word[19]$_DFF_P_/QN",
    "slack\tmax\tsetup\t0\t0.027999\tg_lane[2].u_lane.n_product_im[31]$_DFF_P_/D\tg_lane[2].u_lane.m2_conj$_DFF_P_/QN",
    "slack\tmax\tsetup\t0\t0.026400\tg_lane[3].u_lane.bd_low[18]$_DFF_P_/D\tg_lane[3].u_lane.operand_im[0]$_DFF_P_/QN",
    "slack\tmax\tsetup\t0\t0.096635\tu_fill.g_row[1].u_row_gate.u_icg/ENA\tu_fill.in_addr[1]$_DFF_P_/QN",
    "slack\tmax\tsetup\t0\t0.100000\tg_lane[0].u_lane.g_row[1].re[43]$_DFF_P_/D\tg_lane[0].u_lane.c_load$_DFF_P_/QN",
    "slack\tmax\tsetup\t0\t0.050000\tu_cfg_sync.status_idle$_DFF_P_/D\tu_core.idle$_DFF_P_/QN",
    "slack\tmax\tsetup\t0\t0.745639\tu_cfg_sync.u_sync_req.first_stage$_DFF_P_/D\tu_cfg_sync.req_pclk$_DFF_P_/QN",
    "slack\tmax\tsetup\t0\t0.049000\tu_cfg_sync.u_sync_req.first_stage$_DFF_P_/D\tu_apb.reg_geometry[3]$_DFF_P_/QN",
    "slack\tmin\thold\t0\t0.001000\tu_output.g_entry[2].entry[81]$_DFF_P_/SI\tscan_in[16]",
]

SLACK_FF = [
    "slack\tmax\tsetup\t0\t0.000100\tu_output.g_entry[2].entry[81]$_DFF_P_/SI\tscan_in[16]",
    "slack\tmin\thold\t0\t0.015227\tg_lane[0].u_lane.n_shift[3]$_DFF_P_/SI\tg_lane[0].u_lane.n_conj$_DFF_P_/QN",
    "slack\tmin\toutput hold\t1\t0.132000\tres_valid\tu_output.res_valid$_DFF_P_/QN",
    "slack\tmin\thold\t0\t0.014618\tg_lane[2].u_lane.snap_sum[203]$_DFF_P_/SI\tg_lane[3].u_lane.snap_sum[208]$_DFF_P_/QN",
]

# other kinds of line carry sign-off's own facts and are passed over
OTHER = [
    "sdc\tcreate_clock\t-name\tclk\t-period\t1.000000\tports:clk",
    "worst\tmax\t0.026400",
    "reference\tclk\tg_lane[3].u_lane.vector[12]$_DFF_P_/CLK\t0.318260",
]

FIGURES = {"setup_slack_func_SS_ns": 0.0264, "hold_slack_func_FF_ns": 0.014618, "setup_slack_ns": 0.0264}


def write_run(folder, figures=None, slack_ss=None, slack_ff=None):
    run = folder / "release_dslash_tile"
    for corner, lines in (("SS", SLACK_SS if slack_ss is None else slack_ss),
                          ("FF", SLACK_FF if slack_ff is None else slack_ff)):
        (run / "timing" / "func" / corner).mkdir(parents=True)
        (run / "timing" / "func" / corner / "sta.tsv").write_text("\n".join(OTHER[:1] + lines + OTHER[1:]) + "\n")
    (run / "report.json").write_text(json.dumps({"verdict": "PASS", "figures": figures or FIGURES}))
    return run


def run(folder, out):
    return subprocess.run([sys.executable, str(SCRIPT), str(folder), "--out", str(out / "report.txt"),
                           "--rst", str(out / "report.rst")], capture_output=True, text=True)


def test_report_counts_and_ranks(tmp_path):
    folder = write_run(tmp_path)
    result = run(folder, tmp_path / "slack")
    assert result.returncode == 0, result.stderr
    text = result.stdout
    assert (tmp_path / "slack" / "report.txt").read_text() == text
    lines = text.splitlines()

    # one endpoint is checked from two startpoints and counts once, and 50 ps exactly is not under 50 ps
    assert "timed setup endpoints, SS  8" in lines
    assert "setup slack under 50 ps    3" in lines
    assert "setup slack under 100 ps   5" in lines

    setup = lines[lines.index("worst setup paths, SS") + 3:][:5]
    assert [line.split()[0] for line in setup] == ["26.4", "28.0", "49.0", "50.0", "96.6"]
    assert setup[0].split()[1:] == ["g_lane[3].u_lane.operand_im[0]$_DFF_P_/QN", "g_lane[3].u_lane.bd_low[18]$_DFF_P_/D"]
    assert setup[2].split()[1] == "u_apb.reg_geometry[3]$_DFF_P_/QN"
    hold = lines[lines.index("worst hold paths, FF") + 3:][:3]
    assert [line.split()[0] for line in hold] == ["14.6", "15.2", "132.0"]
    assert hold[0].split()[1:] == ["g_lane[3].u_lane.snap_sum[208]$_DFF_P_/QN", "g_lane[2].u_lane.snap_sum[203]$_DFF_P_/SI"]
    assert "worst setup slack, SS  26.400 ps       26.400 ps    +0.000 ps" in lines
    assert lines[-1] == "worst slacks within 0.5 ps of report.json"
    assert ".. list-table:: Worst hold paths, FF" in (tmp_path / "slack" / "report.rst").read_text()


def test_truncated_slack_line_fails(tmp_path):
    truncated = SLACK_SS[:3] + [SLACK_SS[3].rsplit("\t", 1)[0]] + SLACK_SS[4:]
    folder = write_run(tmp_path, slack_ss=truncated)
    result = run(folder, tmp_path / "slack")
    assert result.returncode == 1
    assert "SS/sta.tsv line 5: cannot parse" in result.stderr


def test_worst_unlike_report_fails(tmp_path):
    folder = write_run(tmp_path, figures=dict(FIGURES, hold_slack_func_FF_ns=0.0140))
    (tmp_path / "slack").mkdir()
    (tmp_path / "slack" / "report.rst").write_text("left from an earlier run\n")
    result = run(folder, tmp_path / "slack")
    assert result.returncode == 1
    assert "worst hold slack at FF is 14.618 ps, sign-off's hold_slack_func_FF_ns 14.000 ps" in result.stderr
    assert not (tmp_path / "slack" / "report.rst").exists()


def test_missing_table_fails(tmp_path):
    folder = write_run(tmp_path)
    (folder / "timing" / "func" / "FF" / "sta.tsv").unlink()
    result = run(folder, tmp_path / "slack")
    assert result.returncode == 1
    assert "no file" in result.stderr and "FF/sta.tsv" in result.stderr


def test_no_slack_lines_fails(tmp_path):
    folder = write_run(tmp_path, slack_ff=[line for line in SLACK_FF if "\tmax\t" in line])
    result = run(folder, tmp_path / "slack")
    assert result.returncode == 1
    assert "FF/sta.tsv holds no min slack line" in result.stderr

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

# slack, endpoint and startpoint for each class, with scan and stage paths that must not join one
CLASS_SS = [
    ("0.200000", "g_lane[1].u_lane.next_vector[7]$_DFF_P_/D", "u_bank4.u_macro/rd_out[7]"),
    ("0.190000", "u_link_reader.broadcast_element[5]$_DFF_P_/D", "u_link1.u_macro/rd_out[37]"),
    ("0.040000", "g_lane[2].u_lane.bc_low[16]$_DFF_P_/D", "u_link_reader.g_lane[2].element[3]$_DFF_P_/QN"),
    ("0.045000", "g_lane[0].u_lane.ad_low[23]$_DFF_P_/D", "g_lane[0].u_lane.operand_re[13]$_DFF_P_/QN"),
    ("0.070000", "g_lane[0].u_lane.ad_high[2]$_DFF_P_/D", "g_lane[0].u_lane.operand_re[1]$_DFF_P_/QN"),
    ("0.080000", "g_lane[3].u_lane.g_row[2].re[47]$_DFF_P_/D", "g_lane[3].u_lane.g_row[1].re[0]$_DFF_P_/QN"),
    ("0.030000", "g_lane[3].u_lane.g_row[2].re[46]$_DFF_P_/SI", "g_lane[3].u_lane.g_row[1].re[9]$_DFF_P_/QN"),
    ("0.110000", "u_output.b_shift[1]$_DFF_P_/D", "u_output.a_sum[4][47]$_DFF_P_/QN"),
    ("0.090000", "u_output.g_entry[0].entry[3]$_DFF_P_/D", "u_output.d_entry[3]$_DFF_P_/QN"),
    ("0.210000", "u_fill.in_data[9]$_DFF_P_/D", "fill_data[9]"),
    ("0.205000", "fill_ready", "u_fill.fill_ready$_DFF_P_/QN"),
    ("0.120000", "u_output.fifo_count[2]$_DFFE_PP_/D", "res_ready"),
    ("0.220000", "res_data[3]", "u_output.res_word[3]$_DFF_P_/QN"),
    ("0.700000", "u_cfg_sync.cfg_geometry[15]$_DFF_P_/D", "u_cfg_sync.snapshot_pclk[15]$_DFF_P_/QN"),
    ("0.710000", "u_xbar.bank_addr[23]$_DFFE_PP_/SI", "u_cfg_sync.snapshot_pclk[23]$_DFF_P_/QN"),
    ("0.740000", "u_cfg_sync.status_idle$_DFF_P_/D", "u_cfg_sync.status_hold_clk[0]$_DFF_P_/QN"),
    ("0.050000", "g_lane[3].u_lane.n_product_im[19]$_DFF_P_/D", "g_lane[3].u_lane.m2_conj$_DFF_P_/QN"),
    ("0.120000", "clockgate$_27/ENA", "u_fill.hold_valid$_DFF_P_/QN"),
    ("0.400000", "u_bank0.u_clock_gate.u_icg/ENA", "u_xbar.bank_ce[0]$_DFF_P_/QN"),
    ("0.300000", "spare_3_dff/D", "u_seq.mode[0]$_DFF_P_/QN"),
]


def path_report(paths):
    blocks = []
    for start, end, arrival, slack in paths:
        blocks.append(f"""Startpoint: {start.rsplit("/", 1)[0]}
            (rising edge-triggered flip-flop clocked by clk)
Endpoint: {end.rsplit("/", 1)[0]}
          (rising edge-triggered flip-flop clocked by clk)
Path Group: clk
Path Type: max

Fanout       Cap      Slew     Delay      Time   Description
-------------------------------------------------------------------------------------
                    0.0190    0.0000    {arrival} ^ {end} (SDFHx1_ASAP7_75t_R)
                                        {arrival}   data arrival time

                                        0.9583   data required time
                                       -{arrival}   data arrival time
-------------------------------------------------------------------------------------
                                        {slack}   slack (MET)
""")
    return "\n\n".join(blocks)


SETUP_RPT = path_report([("g_lane[3].u_lane.operand_im[0]$_DFF_P_/QN", "g_lane[3].u_lane.bd_low[18]$_DFF_P_/D",
                          "1.1900", "0.0264")])
CLASS_RPT = path_report([("g_lane[0].u_lane.operand_re[13]$_DFF_P_/QN", "g_lane[0].u_lane.ad_low[23]$_DFF_P_/D",
                          "1.1937", "0.0450"),
                         ("u_cfg_sync.snapshot_pclk[15]$_DFF_P_/QN", "u_cfg_sync.cfg_geometry[15]$_DFF_P_/D",
                          "0.2297", "0.7000")])


def write_run(folder, figures=None, slack_ss=None, slack_ff=None, setup_rpt=SETUP_RPT):
    run = folder / "release_dslash_tile"
    for corner, lines in (("SS", SLACK_SS if slack_ss is None else slack_ss),
                          ("FF", SLACK_FF if slack_ff is None else slack_ff)):
        (run / "timing" / "func" / corner).mkdir(parents=True)
        (run / "timing" / "func" / corner / "sta.tsv").write_text("\n".join(OTHER[:1] + lines + OTHER[1:]) + "\n")
    (run / "timing" / "func" / "SS" / "setup.rpt").write_text(setup_rpt)
    (run / "report.json").write_text(json.dumps({"verdict": "PASS", "figures": figures or FIGURES}))
    return run


def table(lines, title):
    rows = lines[lines.index(title) + 1:]
    rows = rows[rows.index("") + 2:]
    return rows[:rows.index("")]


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
    assert "setup slack under 0 ps     0" in lines
    assert "setup slack under 50 ps    3" in lines
    assert "setup slack under 100 ps   5" in lines
    assert "timed hold endpoints, FF   3" in lines
    assert "hold slack under 0 ps      0" in lines
    assert "hold slack under 10 ps     0" in lines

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

    # endpoints by unit, where the lane endpoint of exactly 100 ps is not under 100 ps
    units = {row.split()[0]: row.split()[1:] for row in table(lines, "setup endpoints by unit, SS")}
    assert units == {"lanes": ["3", "0", "2", "2"], "u_cfg_sync": ["2", "0", "1", "2"], "u_output": ["1", "0", "0", "0"],
                     "ports": ["1", "0", "0", "0"], "u_fill": ["1", "0", "0", "1"]}

    # classes without an endpoint are listed with none
    classes = table(lines, "worst setup path of each class, SS")
    assert classes[1].split() == ["link", "read", "0", "-", "-", "-", "-"]
    assert classes[3].split()[:4] == ["multipliers", "1", "26.4", "1190.0"]


def test_classes(tmp_path):
    lines = [f"slack\tmax\tsetup\t{int('/' not in end)}\t{slack}\t{end}\t{start}"
             for slack, end, start in CLASS_SS]
    figures = dict(FIGURES, setup_slack_func_SS_ns=0.03)
    folder = write_run(tmp_path, figures=figures, slack_ss=lines, setup_rpt=CLASS_RPT)
    result = run(folder, tmp_path / "slack")
    assert result.returncode == 0, result.stderr
    classes = {}
    for row in table(result.stdout.splitlines(), "worst setup path of each class, SS"):
        label, fields = row[:24].strip(), row[24:].split()
        classes[label] = fields
    assert list(classes) == ["bank read", "link read", "link element fanout", "multipliers", "accumulate loop",
                             "output renormalization", "fill port", "result port", "pclk to clk crossing",
                             "clk to pclk crossing", "other"]

    # endpoints, slack, arrival and startpoint of each class
    assert classes["bank read"][:4] == ["1", "200.0", "-", "u_bank4.u_macro/rd_out[7]"]
    assert classes["link read"][:4] == ["1", "190.0", "-", "u_link1.u_macro/rd_out[37]"]
    assert classes["link element fanout"][:2] == ["1", "40.0"]
    assert classes["multipliers"][:4] == ["2", "45.0", "1193.7", "g_lane[0].u_lane.operand_re[13]$_DFF_P_/QN"]
    assert classes["accumulate loop"][:2] == ["1", "80.0"]
    assert classes["output renormalization"][:2] == ["1", "110.0"]
    assert classes["fill port"][:4] == ["2", "205.0", "-", "u_fill.fill_ready$_DFF_P_/QN"]
    assert classes["result port"][:4] == ["2", "120.0", "-", "res_ready"]
    assert classes["pclk to clk crossing"][:3] == ["2", "700.0", "229.7"]
    assert classes["clk to pclk crossing"][:2] == ["1", "740.0"]

    # the scan path between accumulators and the complex sum are no class of their own
    assert classes["other"][:4] == ["6", "30.0", "-", "g_lane[3].u_lane.g_row[1].re[9]$_DFF_P_/QN"]

    unit_rows = table(result.stdout.splitlines(), "setup endpoints by unit, SS")
    units = {row.rsplit(None, 4)[0]: row.split()[-4:] for row in unit_rows}
    assert units["macros"] == ["1", "0", "0", "0"]
    assert units["synthesis clock gates"] == ["1", "0", "0", "0"]
    assert units["other"] == ["1", "0", "0", "0"]
    assert list(units)[-1] == "other"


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


def test_missing_figure_fails(tmp_path):
    folder = write_run(tmp_path, figures={key: value for key, value in FIGURES.items() if "FF" not in key})
    result = run(folder, tmp_path / "slack")
    assert result.returncode == 1
    assert "has no figure hold_slack_func_FF_ns" in result.stderr


def test_missing_path_report_fails(tmp_path):
    folder = write_run(tmp_path)
    (folder / "timing" / "func" / "SS" / "setup.rpt").unlink()
    result = run(folder, tmp_path / "slack")
    assert result.returncode == 1
    assert "no file" in result.stderr and "SS/setup.rpt" in result.stderr


def test_path_without_slack_fails(tmp_path):
    folder = write_run(tmp_path, setup_rpt=SETUP_RPT.replace("slack (MET)", "slack"))
    result = run(folder, tmp_path / "slack")
    assert result.returncode == 1
    assert "setup.rpt: cannot parse the path from g_lane[3].u_lane.operand_im[0]$_DFF_P_" in result.stderr


def test_empty_path_report_fails(tmp_path):
    folder = write_run(tmp_path, setup_rpt="No paths found.\n")
    result = run(folder, tmp_path / "slack")
    assert result.returncode == 1
    assert "setup.rpt holds no path" in result.stderr


def test_path_unlike_table_fails(tmp_path):
    folder = write_run(tmp_path, setup_rpt=SETUP_RPT.replace("0.0264   slack", "0.0284   slack"))
    (tmp_path / "slack").mkdir()
    (tmp_path / "slack" / "report.rst").write_text("left from an earlier run\n")
    result = run(folder, tmp_path / "slack")
    assert result.returncode == 1
    assert ("the path from g_lane[3].u_lane.operand_im[0]$_DFF_P_/QN to g_lane[3].u_lane.bd_low[18]$_DFF_P_/D "
            "has 28.4 ps of slack in setup.rpt and 26.400 ps in the endpoint table") in result.stderr
    assert not (tmp_path / "slack" / "report.rst").exists()

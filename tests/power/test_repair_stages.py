import sys
from pathlib import Path

import pytest

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "scripts"))
import repair_stages  # noqa: E402


def test_change_kinds():
    assert repair_stages.change_kind("NAND2x1_ASAP7_75t_R", "NAND2x1_ASAP7_75t_R") is None
    assert repair_stages.change_kind("NAND2x1_ASAP7_75t_R", "NAND2x1_ASAP7_75t_SL") == "Vt swap"
    assert repair_stages.change_kind("NAND2x1_ASAP7_75t_R", "NAND2x1p5_ASAP7_75t_R") == "resized"
    assert repair_stages.change_kind("BUFx2_ASAP7_75t_L", "BUFx12f_ASAP7_75t_SL") == "resized and Vt swap"
    assert repair_stages.change_kind("DFFHQNx1_ASAP7_75t_R", "SDFHx1_ASAP7_75t_R") == "other function"
    assert repair_stages.change_kind("HB1xp67_ASAP7_75t_R", "HB2xp67_ASAP7_75t_R") == "other function"


def test_added_kinds():
    assert repair_stages.added_kind("hold1234") == "hold buffers"
    assert repair_stages.added_kind("clkbuf_leaf_3_clk") == "clock buffers"
    assert repair_stages.added_kind("rebuffer77") == "repair buffers"
    assert repair_stages.added_kind("spare_3_nand") == "spares"


DEF = """VERSION 5.8 ;
COMPONENTS 2 ;
    - a NAND2x1_ASAP7_75t_R + PLACED ( 0 0 ) N ;
    - b\\[0\\] INVx1_ASAP7_75t_L + PLACED ( 0 0 ) N ;
END COMPONENTS
"""


def test_def_components(tmp_path):
    path = tmp_path / "a.def"
    path.write_text(DEF)
    assert repair_stages.read_def_components(str(path)) == {"a": "NAND2x1_ASAP7_75t_R", "b[0]": "INVx1_ASAP7_75t_L"}


def test_def_count_mismatch_fails(tmp_path):
    path = tmp_path / "a.def"
    path.write_text(DEF.replace("COMPONENTS 2 ;", "COMPONENTS 3 ;"))
    with pytest.raises(SystemExit, match="COMPONENTS count"):
        repair_stages.read_def_components(str(path))


def test_slack_table(tmp_path):
    path = tmp_path / "slack.tsv"
    path.write_text("instance\tcell\tfunc_setup_ps\tfunc_hold_ps\tshift_setup_ps\tcapture_setup_ps\n"
                    "a\\[0\\]\tINVx1_ASAP7_75t_R\t30.0\t5.0\t20.0\tnone\n"
                    "b\tINVx1_ASAP7_75t_R\tnone\tnone\tnone\tnone\n")
    slack = repair_stages.read_slack(str(path))
    assert slack == {"a[0]": ("INVx1_ASAP7_75t_R", 20.0), "b": ("INVx1_ASAP7_75t_R", None)}


def test_slack_table_short_line_fails(tmp_path):
    path = tmp_path / "slack.tsv"
    path.write_text("instance\tcell\tfunc_setup_ps\tfunc_hold_ps\tshift_setup_ps\tcapture_setup_ps\n"
                    "a\tINVx1_ASAP7_75t_R\t30.0\n")
    with pytest.raises(SystemExit, match="line 2"):
        repair_stages.read_slack(str(path))

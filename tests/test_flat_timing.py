"""The flat timing check holds each session's worst slack to its limit."""

import json
import pathlib
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[1]


def figures(wns):
    return {"endpoints": 100, "failing": 1 if wns is not None and wns < 0 else 0,
            "tns": min(wns or 0.0, 0.0), "wns": wns}


def write_session(folder, corner, check, wns, references=(), log=""):
    """A finished session of func mode as the timing script leaves it, with one worst slack."""
    groups = {name: figures(wns) for name in ("all", "top")}
    groups.update({name: {"endpoints": 0, "failing": 0, "tns": 0.0, "wns": None} for name in ("inside", "crossing")})
    instances = ["u_slice0", "u_slice1"] if references else []
    for name in instances:
        groups[name] = {"endpoints": 0, "failing": 0, "tns": 0.0, "wns": None}
    summary = {"top": "dmap", "mode": "func", "corner": corner, "check": check,
               "block": "dmap_slice" if instances else "", "instances": instances,
               "top_spef": "dmap.spef", "block_spef": "", "groups": groups,
               "worst": [{"slack": wns, "start": "a", "end": "b/D", "class": "top"}],
               "unconstrained": [], "max_delay_only": [], "partial_drivers": 0, "references": list(references),
               "sensor": "", "sensor_pins": [], "complete": True}
    (folder / f"func_{corner}.json").write_text(json.dumps(summary))
    (folder / f"func_{corner}.log").write_text(log)
    (folder / f"func_{corner}.status").write_text("0\n")


def run_judge(tmp_path, setup, hold, references=(), log="", allowed=()):
    write_session(tmp_path, "SS", "setup", setup, references, log)
    write_session(tmp_path, "FF", "hold", hold, references)
    options = [f"--allow-message={code}" for code in allowed]
    return subprocess.run([sys.executable, "flow/flat_timing.py", "--top", "dmap", "--dir", str(tmp_path),
                           "--modes", "func", *options], cwd=ROOT, capture_output=True, text=True)


def test_slack_at_both_limits_passes(tmp_path):
    result = run_judge(tmp_path, 8.0, 3.0)
    assert result.returncode == 0, result.stdout
    assert "func     setup at SS     +8.000 ps  limit +8.0 ps  ok" in result.stdout
    assert "func     hold  at FF     +3.000 ps  limit +3.0 ps  ok" in result.stdout


def test_setup_slack_under_its_limit_fails(tmp_path):
    result = run_judge(tmp_path, 7.9, 3.0)
    assert result.returncode == 1
    assert "FAIL  func setup at SS: WNS +7.900 ps is under the limit of +8.0 ps" in result.stdout


def test_hold_slack_under_its_limit_fails(tmp_path):
    result = run_judge(tmp_path, 8.0, 2.9)
    assert result.returncode == 1
    assert "FAIL  func hold at FF: WNS +2.900 ps is under the limit of +3.0 ps" in result.stdout


def test_unread_worst_slack_fails(tmp_path):
    result = run_judge(tmp_path, None, 3.0)
    assert result.returncode == 1
    assert "FAIL  func setup at SS: the worst slack can't be read" in result.stdout


def test_missing_session_fails(tmp_path):
    write_session(tmp_path, "SS", "setup", 20.0)
    result = subprocess.run([sys.executable, "flow/flat_timing.py", "--top", "dmap", "--dir", str(tmp_path),
                             "--modes", "func"], cwd=ROOT, capture_output=True, text=True)
    assert result.returncode == 1
    assert "func hold at FF: the session ended with status unknown" in result.stdout
    assert "func     hold  at FF     no result  limit +3.0 ps  FAIL" in result.stdout


def reference(register="u_col0.column_data[127]$_DFF_P_/CLK", shift=0):
    """The register that a session took for clk, as the timing script records it."""
    return {"clock": "clk", "register": register, "arrival": 435.226, "mean": 435.226, "registers": 6424,
            "distance": 0.0, "shift": shift, "rule_register": "u_col0.column_data[127]$_DFF_P_/CLK",
            "helper_register": "u_slice1/g_sign[7].u_lane.metric_five[4]$_DFF_P_/CLK",
            "mean_all": 434.278, "registers_all": 33586}


def test_top_reference_register_passes_and_is_listed(tmp_path):
    result = run_judge(tmp_path, 20.0, 5.0, [reference()])
    assert result.returncode == 0, result.stdout
    assert "func     SS     clk          435.226       6424  u_col0.column_data[127]$_DFF_P_/CLK at 435.226 ps" \
        in result.stdout
    assert "func     SS     clk          434.278      33586  u_slice1/g_sign[7]" in result.stdout


def test_reference_register_in_a_block_fails(tmp_path):
    # The rule of the constraints alone, which takes the mean over the blocks' registers too
    inside = reference("u_slice1/g_sign[7].u_lane.metric_five[4]$_DFF_P_/CLK")
    result = run_judge(tmp_path, 20.0, 5.0, [inside])
    assert result.returncode == 1
    assert ("FAIL  func setup at SS: the port budgets of clk count from "
            "u_slice1/g_sign[7].u_lane.metric_five[4]$_DFF_P_/CLK, a register of the block u_slice1") in result.stdout


def test_shifted_reference_register_fails(tmp_path):
    shifted = reference("u_col1.column_data[48]$_DFF_P_/CLK", shift=1)
    result = run_judge(tmp_path, 20.0, 5.0, [shifted])
    assert result.returncode == 1
    assert ("FAIL  func hold at FF: the port budgets of clk count from u_col1.column_data[48]$_DFF_P_/CLK, "
            "1 place from the rule's register u_col0.column_data[127]$_DFF_P_/CLK") in result.stdout


def test_unreadable_reference_register_fails(tmp_path):
    broken = reference()
    del broken["mean"]
    result = run_judge(tmp_path, 20.0, 5.0, [broken])
    assert result.returncode == 1
    assert "FAIL  func setup at SS: a reference register can't be read (missing mean)" in result.stdout


# Lines as the timer writes them
PERIOD_WARNING = "Warning 1010: No common period was found between clocks clk and ring_clk.\n"
SPEF_ERROR = "Error: 1670 build/broken/block.spef line 918057, syntax error\n"


def test_timer_warning_fails_unless_allowed(tmp_path):
    result = run_judge(tmp_path, 20.0, 5.0, log=PERIOD_WARNING * 3)
    assert result.returncode == 1
    assert ("FAIL  func setup at SS: warning STA-1010 x3: No common period was found between clocks clk "
            "and ring_clk.") in result.stdout
    allowed = run_judge(tmp_path, 20.0, 5.0, log=PERIOD_WARNING * 3, allowed=["STA-1010"])
    assert allowed.returncode == 0, allowed.stdout


def test_timer_error_fails(tmp_path):
    result = run_judge(tmp_path, 20.0, 5.0, log=SPEF_ERROR)
    assert result.returncode == 1
    assert f"FAIL  func setup at SS: error Tcl x1: {SPEF_ERROR.strip()}" in result.stdout


def test_untagged_warning_fails(tmp_path):
    result = run_judge(tmp_path, 20.0, 5.0, log="Warning: a message without a code\n")
    assert result.returncode == 1
    assert "FAIL  func setup at SS: warning untagged x1: Warning: a message without a code" in result.stdout

"""The flat timing check holds each session's worst slack to its limit."""

import json
import pathlib
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[1]


def figures(wns):
    return {"endpoints": 100, "failing": 1 if wns is not None and wns < 0 else 0,
            "tns": min(wns or 0.0, 0.0), "wns": wns}


def write_session(folder, corner, check, wns):
    """A finished session of func mode as the timing script leaves it, with one worst slack."""
    groups = {name: figures(wns) for name in ("all", "top")}
    groups.update({name: {"endpoints": 0, "failing": 0, "tns": 0.0, "wns": None} for name in ("inside", "crossing")})
    summary = {"top": "dmap", "mode": "func", "corner": corner, "check": check, "block": "", "instances": [],
               "top_spef": "dmap.spef", "block_spef": "", "groups": groups,
               "worst": [{"slack": wns, "start": "a", "end": "b/D", "class": "top"}],
               "unconstrained": [], "max_delay_only": [], "partial_drivers": 0, "references": [],
               "sensor": "", "sensor_pins": [], "complete": True}
    (folder / f"func_{corner}.json").write_text(json.dumps(summary))
    (folder / f"func_{corner}.log").write_text("")
    (folder / f"func_{corner}.status").write_text("0\n")


def run_judge(tmp_path, setup, hold):
    write_session(tmp_path, "SS", "setup", setup)
    write_session(tmp_path, "FF", "hold", hold)
    return subprocess.run([sys.executable, "flow/flat_timing.py", "--top", "dmap", "--dir", str(tmp_path),
                           "--modes", "func"], cwd=ROOT, capture_output=True, text=True)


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

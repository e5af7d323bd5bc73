"""The project's own layout checks fail on inputs that break their targets."""

import pathlib
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[1]


def run_check(*arguments):
    return subprocess.run([sys.executable, *arguments], cwd=ROOT, capture_output=True, text=True)


def test_slvt_share_over_limit_fails():
    result = run_check("flow/check_slvt.py", "--netlist", "tests/cases/slvt_heavy.v")
    assert result.returncode == 1
    assert "SLVT 75.0% of 4 cells" in result.stdout


def test_slvt_share_under_a_looser_limit_passes():
    result = run_check("flow/check_slvt.py", "--netlist", "tests/cases/slvt_heavy.v", "--limit", "80")
    assert result.returncode == 0


def test_slvt_share_without_cells_cannot_pass(tmp_path):
    empty = tmp_path / "empty.v"
    empty.write_text("module empty; endmodule\n")
    result = run_check("flow/check_slvt.py", "--netlist", str(empty))
    assert result.returncode == 2

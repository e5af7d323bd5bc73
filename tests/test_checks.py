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


def test_slvt_share_within_the_slice_limit_fails_the_top_limit():
    slice_limit = run_check("flow/check_slvt.py", "--netlist", "tests/cases/slvt_fifth.v")
    top_limit = run_check("flow/check_slvt.py", "--netlist", "tests/cases/slvt_fifth.v", "--limit", "10")
    assert slice_limit.returncode == 0
    assert top_limit.returncode == 1
    assert "FAIL  SLVT 20.0% of 5 cells (limit 10%)" in top_limit.stdout


def test_slvt_share_without_cells_cannot_pass(tmp_path):
    empty = tmp_path / "empty.v"
    empty.write_text("module empty; endmodule\n")
    result = run_check("flow/check_slvt.py", "--netlist", str(empty))
    assert result.returncode == 2


def test_slice_feed_points_equal_to_the_landings_pass():
    result = run_check("flow/dmap_slice/landings.py", "--sources", "tests/cases/landings_built.toml",
                       "--compare", "tests/cases/landings_built.toml")
    assert result.returncode == 0


def test_slice_feed_point_off_its_landing_fails():
    result = run_check("flow/dmap_slice/landings.py", "--sources", "tests/cases/landings_built.toml",
                       "--compare", "tests/cases/landings_config_moved.toml")
    assert result.returncode == 1
    assert "VSS feed points" in result.stdout and "1 missing, 1 extra" in result.stdout

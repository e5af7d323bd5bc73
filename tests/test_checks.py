"""The project's own layout checks fail on inputs that break their targets."""

import json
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



def clock_table_file(folder, corner, west, east, slices):
    mean = 480.0 if corner == "SS" else 290.0
    table = {
        "corner": corner, "stage": "7_finish", "parasitics": "SPEF test",
        "means": {"clk": mean, "ring_clk": 100.0},
        "ports": {
            "west": {"count": 4, "mean": mean, "min": mean + west[0], "max": mean + west[1]},
            "east": {"count": 6, "mean": mean, "min": mean + east[0], "max": mean + east[1]},
        },
        "taps": [
            {"name": "clk_tap_strip_north_outer_outer", "kind": "tap", "x": 288.5, "y": 263.8, "driver": mean - 60,
             "registers": {"count": 6, "mean": mean + 1, "min": mean + east[0], "max": mean + east[1]}},
            {"name": "ring_clk_tap", "kind": "tap", "x": 142.3, "y": 115.0, "driver": 60.0,
             "registers": {"count": 3, "mean": 100.0, "min": 99.0, "max": 101.0}},
        ],
        "slices": [{"name": f"u_slice{index}", "pin": mean - 180 + offset, "inside": 180.0, "registers": mean + offset}
                   for index, offset in enumerate(slices)],
    }
    path = folder / f"{corner}.json"
    path.write_text(json.dumps(table))
    return str(path)


def test_clock_table_within_the_limit_passes(tmp_path):
    result = run_check("flow/check_clock_table.py",
                       clock_table_file(tmp_path, "SS", (-6.0, 2.0), (-9.0, 9.5), (1.0, -2.0)),
                       clock_table_file(tmp_path, "FF", (-4.0, 1.0), (-8.0, 9.9), (0.5, -1.0)))
    assert result.returncode == 0, result.stdout


def test_clock_table_with_late_east_registers_fails(tmp_path):
    result = run_check("flow/check_clock_table.py",
                       clock_table_file(tmp_path, "SS", (-6.0, 2.0), (-9.0, 9.5), (1.0, -2.0)),
                       clock_table_file(tmp_path, "FF", (-4.0, 1.0), (-8.0, 12.5), (0.5, -1.0)))
    assert result.returncode == 1
    assert "FAIL  FF east port registers (6): -8.0 to +12.5 ps" in result.stdout


def test_clock_table_with_an_early_slice_fails(tmp_path):
    result = run_check("flow/check_clock_table.py",
                       clock_table_file(tmp_path, "SS", (-6.0, 2.0), (-9.0, 9.5), (1.0, -11.0)),
                       clock_table_file(tmp_path, "FF", (-4.0, 1.0), (-8.0, 9.9), (0.5, -1.0)))
    assert result.returncode == 1
    assert "FAIL  SS u_slice1 registers: -11.0 ps" in result.stdout


def test_clock_table_without_the_fast_corner_cannot_pass(tmp_path):
    result = run_check("flow/check_clock_table.py",
                       clock_table_file(tmp_path, "SS", (-6.0, 2.0), (-9.0, 9.5), (1.0, -2.0)))
    assert result.returncode == 2

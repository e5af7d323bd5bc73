"""Flat timing's copy of the sequential libraries opens the clock gates' arcs and nothing else."""

import pathlib
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[1]
GATES = ROOT / "tests" / "cases" / "clock_gate.lib"
OPEN_WHEN = 'when : "(ENA) + (!ENA * SE)";'


def run_copy(tmp_path, text):
    source = tmp_path / "source.lib"
    source.write_text(text)
    target = tmp_path / "target.lib"
    result = subprocess.run([sys.executable, "flow/flat_liberty.py", str(source), str(target)], cwd=ROOT,
                            capture_output=True, text=True)
    return result, target


def test_only_the_gates_open_arc_loses_its_condition(tmp_path):
    text = GATES.read_text()
    result, target = run_copy(tmp_path, text)
    assert result.returncode == 0, result.stderr
    assert "1 clock gates opened" in result.stdout
    copy = target.read_text()
    assert copy.count(OPEN_WHEN) == text.count(OPEN_WHEN) - 1
    # The power group of the gate and the latch keep theirs.
    gate, latch = copy.split("cell (LATCH_B)")
    assert OPEN_WHEN in gate.split("internal_power")[1]
    assert OPEN_WHEN in latch
    assert 'when : "(!ENA * !SE)";' in copy
    assert copy.replace(" ", "") == text.replace(f"        {OPEN_WHEN}\n", "", 1).replace(" ", "")


def test_a_gate_without_the_open_arc_fails(tmp_path):
    text = GATES.read_text().replace(OPEN_WHEN, 'when : "(ENA)";', 1)
    result, target = run_copy(tmp_path, text)
    assert result.returncode != 0
    assert "no open arc under '(ENA) + (!ENA * SE)' in ICG_A" in result.stderr
    assert not target.exists()


def test_a_library_without_gates_fails(tmp_path):
    text = GATES.read_text().replace("clock_gating_integrated_cell : latch_posedge_precontrol;\n", "")
    result, target = run_copy(tmp_path, text)
    assert result.returncode != 0
    assert "no clock gate" in result.stderr
    assert not target.exists()

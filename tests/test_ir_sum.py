"""The IR-drop sum passes a good pair of run folders and fails on a bad one."""

import json
import pathlib
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[1]
SUPPLY = 0.63
HEADER = "Instance,Terminal,Layer,X location,Y location,Voltage\n"


def write_level(folder, drops_mv, figure=None, sensor_mv=None):
    """A run folder as the sign-off command leaves it, with the worst pin of each net at the given drop."""
    ir = folder / "ir"
    ir.mkdir(parents=True)
    shares = []
    for net, drop_mv in drops_mv.items():
        supply = 0.0 if net == "VSS" else SUPPLY
        sign = 1 if net == "VSS" else -1
        rows = [("u_logic", 0.1 * drop_mv), ("u_macro", drop_mv), ("FILLER_0_1", 0.5 * drop_mv)]
        if net == "VSS" and "VDD_SNS" in drops_mv:
            rows.append(("u_sensor", sensor_mv if sensor_mv is not None else 0.4 * drop_mv))
        lines = [f"{name},{net},M1,{index + 1.5:.4f},2.0000,{supply + sign * mv * 1e-3:.6f}\n"
                 for index, (name, mv) in enumerate(rows)]
        (ir / f"{net}.voltage.csv").write_text(HEADER + "".join(lines))
        (ir / f"{net}.current.csv").write_text("Node0 Layer,Node0 X location,Node0 Y location,"
                                               "Node1 Layer,Node1 X location,Node1 Y location,Current\n"
                                               "M1,1.0,1.0,M2,1.0,1.0,1.0e-06\n")
        (ir / f"{net}.log").write_text(
            "########## IR report #################\n"
            f"Net              : {net}\n"
            f"Supply voltage   : {supply:.2e} V\n"
            f"Worstcase IR drop: {drop_mv * 1e-3:.2e} V\n")
        shares.append(100 * drop_mv * 1e-3 / SUPPLY)
    figures = {"ir_drop_pct": max(shares) if figure is None else figure}
    (folder / "report.json").write_text(json.dumps({"figures": figures}))
    return folder


def run_sum(slice_dir, top_dir, *extra):
    return subprocess.run([sys.executable, "flow/check_ir_sum.py", "--slice-dir", str(slice_dir),
                           "--top-dir", str(top_dir), *extra], cwd=ROOT, capture_output=True, text=True)


def good_pair(tmp_path):
    slice_dir = write_level(tmp_path / "slice", {"VDD": 1.328, "VSS": 1.26})
    top_dir = write_level(tmp_path / "top", {"VDD": 10.5, "VSS": 9.8, "VDD_SNS": 4.2})
    return slice_dir, top_dir


def test_good_pair_passes(tmp_path):
    result = run_sum(*good_pair(tmp_path))
    assert result.returncode == 0, result.stdout
    assert "IR SUM PASS" in result.stdout
    vdd = next(line for line in result.stdout.splitlines() if line.startswith("VDD "))
    assert vdd.split()[-2:] == [f"{100 * (1.328 + 10.5) * 1e-3 / SUPPLY:.3f}", "pass"]
    assert "VDD_SNS is analysed at the top only" in result.stdout


def test_sum_over_limit_fails(tmp_path):
    slice_dir = write_level(tmp_path / "slice", {"VDD": 3.0, "VSS": 1.0})
    top_dir = write_level(tmp_path / "top", {"VDD": 12.8, "VSS": 9.0, "VDD_SNS": 4.0})
    result = run_sum(slice_dir, top_dir)
    assert result.returncode == 1
    assert "IR SUM FAIL: VDD (sum over 2.5%" in result.stdout


def test_sensor_rail_over_limit_fails(tmp_path):
    slice_dir = write_level(tmp_path / "slice", {"VDD": 1.0, "VSS": 1.0})
    top_dir = write_level(tmp_path / "top", {"VDD": 9.0, "VSS": 9.0, "VDD_SNS": 16.0})
    result = run_sum(slice_dir, top_dir)
    assert result.returncode == 1
    assert "VDD_SNS (sum over 2.5%, top over 2.2%)" in result.stdout


def test_missing_sensor_rail_fails(tmp_path):
    slice_dir = write_level(tmp_path / "slice", {"VDD": 1.0, "VSS": 1.0})
    top_dir = write_level(tmp_path / "top", {"VDD": 9.0, "VSS": 9.0})
    result = run_sum(slice_dir, top_dir)
    assert result.returncode == 1
    assert "VDD_SNS was not analysed" in result.stdout


def test_missing_voltage_file_fails(tmp_path):
    slice_dir, top_dir = good_pair(tmp_path)
    (top_dir / "ir" / "VDD.voltage.csv").unlink()
    result = run_sum(slice_dir, top_dir)
    assert result.returncode == 1
    assert "VDD.voltage.csv: missing" in result.stdout


def test_missing_run_folder_fails(tmp_path):
    slice_dir, _ = good_pair(tmp_path)
    result = run_sum(slice_dir, tmp_path / "no_such_run")
    assert result.returncode == 1
    assert "IR SUM FAIL" in result.stdout


def test_garbled_voltage_fails(tmp_path):
    slice_dir, top_dir = good_pair(tmp_path)
    path = slice_dir / "ir" / "VDD.voltage.csv"
    text = path.read_text()
    path.write_text(text.replace("0.628672", "0.62#672"))
    assert path.read_text() != text
    result = run_sum(slice_dir, top_dir)
    assert result.returncode == 1
    assert "is not a number" in result.stdout


def test_short_row_fails(tmp_path):
    slice_dir, top_dir = good_pair(tmp_path)
    path = top_dir / "ir" / "VSS.voltage.csv"
    path.write_text(path.read_text() + "u_cut_short,VSS,M1\n")
    result = run_sum(slice_dir, top_dir)
    assert result.returncode == 1
    assert "does not match the header" in result.stdout


def test_missing_voltage_column_fails(tmp_path):
    slice_dir, top_dir = good_pair(tmp_path)
    path = top_dir / "ir" / "VDD_SNS.voltage.csv"
    path.write_text(path.read_text().replace("Voltage", "Volts", 1))
    result = run_sum(slice_dir, top_dir)
    assert result.returncode == 1
    assert "no column Voltage" in result.stdout


def test_empty_voltage_file_fails(tmp_path):
    slice_dir, top_dir = good_pair(tmp_path)
    (slice_dir / "ir" / "VSS.voltage.csv").write_text(HEADER)
    result = run_sum(slice_dir, top_dir)
    assert result.returncode == 1
    assert "no voltage rows" in result.stdout


def test_log_without_supply_fails(tmp_path):
    slice_dir, top_dir = good_pair(tmp_path)
    path = top_dir / "ir" / "VDD.log"
    path.write_text(path.read_text().replace("Supply voltage", "Supply"))
    result = run_sum(slice_dir, top_dir)
    assert result.returncode == 1
    assert "no 'Supply voltage' line" in result.stdout


def test_log_below_voltage_file_fails(tmp_path):
    slice_dir, top_dir = good_pair(tmp_path)
    path = top_dir / "ir" / "VDD.log"
    path.write_text(path.read_text().replace("1.05e-02", "8.00e-03"))
    result = run_sum(slice_dir, top_dir)
    assert result.returncode == 1
    assert "are not of one run" in result.stdout


def test_log_above_voltage_file_counts(tmp_path):
    slice_dir, top_dir = good_pair(tmp_path)
    path = top_dir / "ir" / "VDD.log"
    path.write_text(path.read_text().replace("1.05e-02", "1.50e-02"))
    result = run_sum(slice_dir, top_dir)
    assert result.returncode == 1
    assert "the log's 15 mV is taken" in result.stdout
    assert "IR SUM FAIL: VDD (sum over 2.5%" in result.stdout


def test_report_above_voltage_files_fails(tmp_path):
    slice_dir = write_level(tmp_path / "slice", {"VDD": 1.328, "VSS": 1.26}, figure=0.9)
    top_dir = write_level(tmp_path / "top", {"VDD": 10.5, "VSS": 9.8, "VDD_SNS": 4.2})
    result = run_sum(slice_dir, top_dir)
    assert result.returncode == 1
    assert "report.json gives 0.9000%" in result.stdout


def test_report_without_figure_fails(tmp_path):
    slice_dir, top_dir = good_pair(tmp_path)
    (top_dir / "report.json").write_text(json.dumps({"figures": {"power_mw": 49.2}}))
    result = run_sum(slice_dir, top_dir)
    assert result.returncode == 1
    assert "no figures.ir_drop_pct" in result.stdout


def test_slice_as_both_levels_without_sensor_rail(tmp_path):
    slice_dir, _ = good_pair(tmp_path)
    result = run_sum(slice_dir, slice_dir, "--top-nets", "VDD,VSS")
    assert result.returncode == 0, result.stdout
    assert "0.422" in result.stdout


def test_sensor_ground_is_reported_apart(tmp_path):
    slice_dir, top_dir = good_pair(tmp_path)
    result = run_sum(slice_dir, top_dir)
    sensor = next(line for line in result.stdout.splitlines() if line.startswith("VSS at sensor"))
    assert sensor.split()[-2:] == [f"{100 * 0.4 * 9.8e-3 / SUPPLY:.3f}", "pass"]


def test_missing_sensor_ground_fails(tmp_path):
    slice_dir, top_dir = good_pair(tmp_path)
    path = top_dir / "ir" / "VSS.voltage.csv"
    path.write_text("".join(line for line in path.read_text().splitlines(True) if not line.startswith("u_sensor")))
    result = run_sum(slice_dir, top_dir)
    assert result.returncode == 1
    assert "no voltage rows of u_sensor" in result.stdout


def test_top_over_its_share_fails_under_the_sum(tmp_path):
    slice_dir = write_level(tmp_path / "slice", {"VDD": 0.6, "VSS": 0.6})
    top_dir = write_level(tmp_path / "top", {"VDD": 14.5, "VSS": 9.8, "VDD_SNS": 4.2})
    result = run_sum(slice_dir, top_dir)
    assert result.returncode == 1
    assert "IR SUM FAIL: VDD (top over 2.2%)" in result.stdout


def test_slice_over_its_share_fails_under_the_sum(tmp_path):
    slice_dir = write_level(tmp_path / "slice", {"VDD": 2.5, "VSS": 0.6})
    top_dir = write_level(tmp_path / "top", {"VDD": 9.0, "VSS": 9.8, "VDD_SNS": 4.2})
    result = run_sum(slice_dir, top_dir)
    assert result.returncode == 1
    assert "IR SUM FAIL: VDD (slice over 0.3%)" in result.stdout

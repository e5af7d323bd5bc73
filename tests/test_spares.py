"""The spare rules judge a small made-up layout and netlist: tied, untied, used and far from a spare."""

import csv
import os
import pathlib
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[1]
sys.path.insert(0, str(ROOT / "flow"))

import physical  # noqa: E402
import scan_shift  # noqa: E402
import spare_cells  # noqa: E402

LEVEL = "dmap_slice"
SETTINGS = physical.read_settings(ROOT / "flow" / LEVEL / "settings.tcl")


def write_def(folder, cells, nets):
    """A DEF of placed cells [(name, master, x, y)] and nets {name: [(instance, pin)]}, in um."""
    lines = ["VERSION 5.8 ;", "DESIGN made_up ;", "UNITS DISTANCE MICRONS 1000 ;",
             "DIEAREA ( 0 0 ) ( 100000 100000 ) ;"]
    lines += [f"ROW ROW_{index} asap7sc7p5t 0 {index * 270} N DO 1800 BY 1 STEP 54 0 ;" for index in range(100)]
    lines.append(f"COMPONENTS {len(cells)} ;")
    lines += [f"    - {name} {master} + PLACED ( {round(x * 1000)} {round(y * 1000)} ) N ;" for name, master, x, y in cells]
    lines += ["END COMPONENTS", f"NETS {len(nets)} ;"]
    for net, connections in nets.items():
        lines.append(f"    - {net} " + " ".join(f"( {inst} {pin} )" for inst, pin in connections) + " + USE SIGNAL ;")
    lines += ["END NETS", "END DESIGN", ""]
    path = folder / "made_up.def"
    path.write_text("\n".join(lines))
    return path


def spare_group(group, x, y):
    """Cells and tie net of one group with every kind of the grid mix, all inputs tied low."""
    directions = spare_cells.pin_directions(SETTINGS)
    masters = spare_cells.spare_masters(SETTINGS)
    cells = [(spare_cells.tie_cell(group), SETTINGS["spare_tie_cell"], x, y)]
    low = [(spare_cells.tie_cell(group), SETTINGS["spare_tie_pin"])]
    for index, kind in enumerate(SETTINGS["spare_mix"]):
        name = f"spare_{group}_{kind}"
        cells.append((name, masters[kind], x + 0.6 * (index % 8), y + 0.27 * (index // 8)))
        low += [(name, pin) for pin, direction in directions[masters[kind]].items() if direction == "INPUT"]
    return cells, {spare_cells.tie_net(group): low}


def layout(folder, far=False, untie=None, use=None):
    cells, nets = spare_group("g000", 10.0, 10.0)
    cells.append(("u_logic", "NAND2x1_ASAP7_75t_R", 60.0 if far else 20.0, 10.0))
    low = nets["spare_g000_low"]
    if untie:
        low.remove(untie)
        nets["loose"] = [untie]
    if use:
        nets["revision"] = [use, ("u_logic", "A")]
    return write_def(folder, cells, nets)


def check(path, *flags):
    return subprocess.run([sys.executable, str(ROOT / "flow" / "check_spares.py"), "--level", LEVEL, "--def", str(path),
                           *flags], cwd=ROOT, capture_output=True, text=True)


def states(path):
    design = physical.read_def(str(path))
    return {spare["name"]: (spare["state"], spare["faults"])
            for spare in spare_cells.find_spares(design, spare_cells.pin_directions(SETTINGS), SETTINGS)}


def test_tied_group_beside_the_logic_passes(tmp_path):
    result = check(layout(tmp_path))
    assert result.returncode == 0, result.stdout
    assert "1 groups (1 grid)" in result.stdout


def test_logic_beyond_the_reach_fails(tmp_path):
    result = check(layout(tmp_path, far=True))
    assert result.returncode == 1
    assert "FAIL  every logic cell within 25 um" in result.stdout and "u_logic" in result.stdout


def test_untied_flop_is_faulty_and_not_idle(tmp_path):
    path = layout(tmp_path, untie=("spare_g000_dff", "SE"))
    assert states(path)["spare_g000_dff"] == ("unused", ["untied: SE on loose"])
    result = check(path)
    assert result.returncode == 1
    assert "spare_g000_dff (unused): untied: SE on loose" in result.stdout


def test_used_inverter_is_reported_and_leaves_the_coverage(tmp_path):
    path = layout(tmp_path, untie=("spare_g000_inv1", "A"), use=("spare_g000_inv1", "Y"))
    assert states(path)["spare_g000_inv1"] == ("used", [])
    result = check(path)
    assert result.returncode == 1
    assert "used  spare_g000_inv1 INVx1_ASAP7_75t_R: Y -> revision (u_logic/A)" in result.stdout
    assert "inv1 inf um" in result.stdout


def test_revision_reports_the_reach_of_a_spent_kind_without_judging_it(tmp_path):
    path = layout(tmp_path, untie=("spare_g000_inv1", "A"), use=("spare_g000_inv1", "Y"))
    result = check(path, "--revision")
    assert result.returncode == 0, result.stdout
    assert "note  inv1 spares spent by the revision: worst reach inf um" in result.stdout


def test_revision_still_judges_the_kinds_that_it_left_alone(tmp_path):
    path = layout(tmp_path, far=True, untie=("spare_g000_inv1", "A"), use=("spare_g000_inv1", "Y"))
    result = check(path, "--revision")
    assert result.returncode == 1
    assert "FAIL  every logic cell within 25 um" in result.stdout and "nand2" in result.stdout


def test_spare_list_names_every_cell(tmp_path):
    path = layout(tmp_path, untie=("spare_g000_inv1", "A"), use=("spare_g000_inv1", "Y"))
    out = tmp_path / "spares.csv"
    subprocess.run([sys.executable, str(ROOT / "flow" / "spare_list.py"), "--level", LEVEL, "--def", str(path),
                    "--out", str(out)], cwd=ROOT, check=True, capture_output=True)
    lines = out.read_text().splitlines()
    assert lines[0].startswith("# Generated by flow/spare_list.py from the routed layout")
    rows = list(csv.DictReader(lines[1:]))
    assert len(rows) == len(SETTINGS["spare_mix"]) + 1
    assert {row["instance"]: row["state"] for row in rows}["spare_g000_inv1"] == "used"
    assert rows[-1]["kind"] == "tie"


NETLIST = """
module made_up (clk, scan_in, scan_out);
 input clk;
 input [0:0] scan_in;
 output [0:0] scan_out;
 wire spare_g000_low;
 wire loose;
 TIELOx1_ASAP7_75t_R spare_g000_tie (.L(spare_g000_low));
 SDFHx1_ASAP7_75t_R spare_g000_dff (.CLK(spare_g000_low), .D(spare_g000_low), .SE(spare_g000_low),
    .SI(spare_g000_low));
 SDFHx1_ASAP7_75t_R spare_g001_dff (.CLK(spare_g000_low), .D(loose), .SE(spare_g000_low), .SI(spare_g000_low));
 SDFHx1_ASAP7_75t_R spare_g002_dff (.CLK(spare_g000_low), .D(spare_g000_low), .SE(spare_g000_low),
    .SI(spare_g000_low), .QN(scan_out[0]));
endmodule
"""


def test_only_the_tied_spare_flop_may_stay_off_the_chains():
    cells = scan_shift.read_cell_models(sorted((pathlib.Path(physical.platform_dir()) / "verilog" / "stdcell")
                                               .glob("asap7sc7p5t_*.v")))
    modules = scan_shift.Parser(NETLIST, "made_up.v").modules()
    design = scan_shift.Design(modules, cells)
    unchained, idle = scan_shift.unchained_flops(design, "made_up", set())
    assert idle == ["spare_g000_dff"]
    assert unchained == ["spare_g001_dff", "spare_g002_dff"]


def report(path, out, environment=None):
    return subprocess.run([sys.executable, str(ROOT / "flow" / "spare_report.py"), "--level", LEVEL, "--def", str(path),
                           "--out", str(out)], cwd=ROOT, capture_output=True, text=True, env=environment)


def test_spare_report_sums_the_group(tmp_path):
    result = report(layout(tmp_path), tmp_path / "report.txt")
    assert result.returncode == 0, result.stderr
    lefs = physical.read_lef_macros(physical.lef_paths(SETTINGS))
    masters = [master for _, master, _, _ in spare_group("g000", 0, 0)[0]]
    area = sum(lefs[master][0] * lefs[master][1] for master in masters)
    total = next(line for line in result.stdout.splitlines() if line.startswith("total")).split()
    assert int(total[1]) == len(masters) and abs(float(total[2]) - area) < 1e-3
    assert "inv1    INVx1_ASAP7_75t_R          1       0.044                 51.2" in result.stdout
    assert (tmp_path / "report.txt").read_text() == result.stdout


def test_spare_report_without_the_tt_libraries_cannot_pass(tmp_path):
    kit = tmp_path / "kit"
    (kit / "lib" / "NLDM").mkdir(parents=True)
    (kit / "lef").symlink_to(pathlib.Path(physical.platform_dir()) / "lef")
    result = report(layout(tmp_path), tmp_path / "report.txt", {**os.environ, "PLATFORM_DIR": str(kit)})
    assert result.returncode == 1
    assert "no TT Liberty files" in result.stderr

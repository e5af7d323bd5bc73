"""The functional patch finds a changed register and refuses a netlist that changes nothing."""

import json
import os
import pathlib
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[1]
KIT = pathlib.Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7"
LIBERTY = [KIT / "lib/NLDM/asap7sc7p5t_SIMPLE_RVT_SS_nldm_211120.lib.gz",
           KIT / "lib/NLDM/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz",
           KIT / "lib/NLDM/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib"]
LEF = [KIT / "lef/asap7sc7p5t_28_R_1x_220121a.lef"]

BASE_DEF = """VERSION 5.8 ;
DESIGN small ;
UNITS DISTANCE MICRONS 1000 ;
COMPONENTS 5 ;
    - reg_a DFFHQNx1_ASAP7_75t_R + PLACED ( 0 0 ) N ;
    - reg_b DFFHQNx1_ASAP7_75t_R + PLACED ( 2000 0 ) N ;
    - reg_c DFFHQNx1_ASAP7_75t_R + PLACED ( 4000 0 ) N ;
    - gate NAND2x1_ASAP7_75t_R + PLACED ( 3000 0 ) N ;
    - out_buffer BUFx2_ASAP7_75t_R + PLACED ( 5000 0 ) N ;
END COMPONENTS
PINS 4 ;
    - a + NET a + DIRECTION INPUT + USE SIGNAL ;
    - b + NET b + DIRECTION INPUT + USE SIGNAL ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL ;
    - y + NET y + DIRECTION OUTPUT + USE SIGNAL ;
END PINS
NETS 8 ;
    - a ( PIN a ) ( reg_a D ) + USE SIGNAL ;
    - b ( PIN b ) ( reg_b D ) + USE SIGNAL ;
    - clk ( PIN clk ) ( reg_a CLK ) ( reg_b CLK ) ( reg_c CLK ) + USE SIGNAL ;
    - qa ( reg_a QN ) ( gate A ) + USE SIGNAL ;
    - qb ( reg_b QN ) ( gate B ) + USE SIGNAL ;
    - n1 ( gate Y ) ( reg_c D ) + USE SIGNAL ;
    - qc ( reg_c QN ) ( out_buffer A ) + USE SIGNAL ;
    - y ( out_buffer Y ) ( PIN y ) + USE SIGNAL ;
END NETS
END DESIGN
"""

NETLIST = """module small(a, b, clk, y);
  input a;
  input b;
  input clk;
  output y;
  wire qa;
  wire qb;
  wire qc;
  wire n1;
  DFFHQNx1_ASAP7_75t_R reg_a ( .QN(qa), .CLK(clk), .D(a) );
  DFFHQNx1_ASAP7_75t_R reg_b ( .QN(qb), .CLK(clk), .D(b) );
  DFFHQNx1_ASAP7_75t_R reg_c ( .QN(qc), .CLK(clk), .D(n1) );
  {gate} gate ( .Y(n1), .A(qa), .B(qb) );
  BUFx2_ASAP7_75t_R out_buffer ( .Y(y), .A(qc) );
endmodule
"""


def compare(tmp_path, gate):
    (tmp_path / "base.def").write_text(BASE_DEF)
    (tmp_path / "new.v").write_text(NETLIST.replace("{gate}", gate))
    return subprocess.run(
        [sys.executable, "flow/functional_patch.py", "compare", "--base-def", str(tmp_path / "base.def"),
         "--netlist", str(tmp_path / "new.v"), "--liberty", *map(str, LIBERTY), "--lef", *map(str, LEF),
         "--out", str(tmp_path / "out")],
        cwd=ROOT, capture_output=True, text=True)


def test_changed_gate_is_found(tmp_path):
    result = compare(tmp_path, "NOR2x1_ASAP7_75t_R")
    assert result.returncode == 0, result.stderr
    changed = json.loads((tmp_path / "out/changed.json").read_text())["changed"]
    assert [(item["inst"], item["pin"]) for item in changed] == [("reg_c", "D")]
    assert "assign fixed0 = base0 ^" in (tmp_path / "out/difference.v").read_text()


def test_unchanged_netlist_is_refused(tmp_path):
    result = compare(tmp_path, "NAND2x1_ASAP7_75t_R")
    assert result.returncode == 1
    assert "differs from the base layout at no register" in result.stderr


def test_failed_proof_fails_the_trial(tmp_path):
    report = {"checks": {"equiv": {"status": "fail", "notes": [],
                                   "items": [{"name": "registers", "status": "fail", "text": "1 of 2 differ"}]}}}
    (tmp_path / "report.json").write_text(json.dumps(report))
    result = subprocess.run(
        [sys.executable, "flow/functional_patch.py", "verdict", "--report", str(tmp_path / "report.json"),
         "--checks", "equiv", "--expect", "pass"],
        cwd=ROOT, capture_output=True, text=True)
    assert result.returncode == 1
    assert "equiv is fail, not pass" in result.stdout

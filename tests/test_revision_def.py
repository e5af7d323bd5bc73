"""The metal revision's DEF steps: held nets keep their exact shapes, lost branches are cut, splices are complete."""

import pathlib
import subprocess
import sys

import pytest

ROOT = pathlib.Path(__file__).resolve().parents[1]
sys.path.insert(0, str(ROOT / "flow"))

import physical  # noqa: E402
import revision_def  # noqa: E402

SETTINGS = "set revision_layers {M1 V1 M2 V2 M3}\n"

# A driver, two loads and a spare: net a runs from u1/Y to u2/A, with a patch and a wire on M3,
# and on to u3/A; net b joins u4/Y and u5/A. The change moves u3/A onto a new net from the spare.
COMPONENTS = """COMPONENTS 6 ;
    - u1 BUFx2_ASAP7_75t_R + PLACED ( 1000 1080 ) N ;
    - u2 BUFx2_ASAP7_75t_R + PLACED ( 3000 1080 ) N ;
    - u3 BUFx2_ASAP7_75t_R + PLACED ( 6000 1080 ) N ;
    - u4 BUFx2_ASAP7_75t_R + PLACED ( 1000 2160 ) N ;
    - u5 BUFx2_ASAP7_75t_R + PLACED ( 3000 2160 ) N ;
    - s1 BUFx2_ASAP7_75t_R + PLACED ( 8000 1080 ) N ;
END COMPONENTS
"""
NET_A = """    - a ( u1 Y ) ( u2 A ) ( u3 A ) + USE SIGNAL
      + ROUTED M2 ( 1100 1200 ) ( 3100 * )
      NEW M2 ( 3100 1200 ) ( 4000 * )
      NEW M2 ( 4000 1200 ) VIA23
      NEW M3 ( 4000 1200 ) ( * 1400 )
      NEW M3 ( 4000 1400 ) VIA34
      NEW M4 ( 4000 1400 ) ( 6100 * )
      NEW M3 ( 6100 1400 ) VIA34
      NEW M2 ( 6100 1200 ) RECT ( -20 -9 20 9 )
      NEW M3 ( 6100 1200 ) ( * 1400 )
      NEW M2 ( 6100 1200 ) VIA23
      NEW M1 ( 6100 1200 ) VIA12
      NEW M1 ( 3100 1200 ) VIA12
      NEW M1 ( 1100 1200 ) VIA12 ;"""
NET_B = """    - b ( u4 Y ) ( u5 A ) + USE CLOCK
      + ROUTED M2 ( 1100 2300 ) ( 3100 * 0 )
      NEW M2 ( 2000 2300 ) RECT ( -5 -9 13 9 )
      NEW M1 ( 1100 2300 ) VIA12
      NEW M1 ( 3100 2300 ) VIA12 ;"""


def design(nets, special=""):
    return ("VERSION 5.8 ;\nDIVIDERCHAR \"/\" ;\nBUSBITCHARS \"[]\" ;\nDESIGN t ;\nUNITS DISTANCE MICRONS 1000 ;\n"
            "DIEAREA ( 0 0 ) ( 10000 4000 ) ;\n" + COMPONENTS
            + f"SPECIALNETS {special.count(' - ')} ;\n{special}END SPECIALNETS\n"
            + f"NETS {len(nets)} ;\n" + "\n".join(nets) + "\nEND NETS\nEND DESIGN\n")


@pytest.fixture
def folder(tmp_path):
    (tmp_path / "settings.tcl").write_text(SETTINGS)
    return tmp_path


def run(*arguments):
    return subprocess.run([sys.executable, str(ROOT / "flow" / "revision_def.py"), *arguments],
                          cwd=ROOT, capture_output=True, text=True)


def technology(path):
    parsed = revision_def.Design(str(path))
    found = revision_def.Technology([str(pathlib.Path(physical.platform_dir()) / revision_def.TECH_LEF)], parsed.units)
    found.add_design_vias(parsed)
    return parsed, found


def special_rectangles(net):
    """The rectangles that a held net's special wires draw: no extension past their points."""
    rectangles = []
    for words in net.wiring:
        for path in " ".join(words[1:]).split(" NEW "):
            tokens = path.split()
            if tokens[1] == "0":
                continue
            layer, width = tokens[0], int(tokens[1])
            x0, y0, x1, y1 = int(tokens[3]), int(tokens[4]), int(tokens[7]), int(tokens[8])
            if y0 == y1:
                rectangles.append((layer, min(x0, x1), y0 - width // 2, max(x0, x1), y0 + width // 2))
            else:
                rectangles.append((layer, x0 - width // 2, min(y0, y1), x0 + width // 2, max(y0, y1)))
    return sorted(rectangles)


def patched(folder):
    """The layout after the change, with the pin shapes that the change session writes."""
    moved = NET_A.replace("( u3 A )", "( s1 A )")
    new = "    - n ( s1 Y ) ( u3 A ) + USE SIGNAL ;"
    (folder / "patched.def").write_text(design([moved, NET_B, new]))
    (folder / "changed.txt").write_text("a\nn\n")
    pins = ["a\tu1\tY\tM1\t1090\t1150\t1110\t1250", "a\tu2\tA\tM1\t3090\t1150\t3110\t1250",
            "a\ts1\tA\tM1\t8090\t1150\t8110\t1250", "n\tu3\tA\tM1\t6090\t1150\t6110\t1250",
            "n\ts1\tY\tM1\t8290\t1150\t8310\t1250"]
    (folder / "pins.tsv").write_text("\n".join(pins) + "\n")


def test_held_nets_draw_exactly_their_wires(folder):
    patched(folder)
    result = run("hold", "--def", str(folder / "patched.def"), "--changed", str(folder / "changed.txt"),
                 "--pins", str(folder / "pins.tsv"), "--settings", str(folder / "settings.tcl"),
                 "--out", str(folder / "held.def"))
    assert result.returncode == 0, result.stdout + result.stderr
    before, found = technology(folder / "patched.def")
    held = revision_def.Design(str(folder / "held.def"))
    special = [net for net in held.special if net.name == "b"]
    assert len(special) == 1 and "b" not in held.by_name
    rectangles, vias = revision_def.net_shapes(before, before.by_name["b"], found)
    assert special_rectangles(special[0]) == sorted((layer, *(int(value) for value in box)) for layer, *box in rectangles)
    assert " ".join(special[0].wiring[0]).count("VIA12") == len(vias) == 2


def test_branch_to_a_lost_pin_is_cut_back(folder):
    patched(folder)
    before, found = technology(folder / "patched.def")
    keep, removed = revision_def.prune(before, before.by_name["a"], found, revision_def.read_pins(folder / "pins.tsv"))
    kinds = sorted((shape.kind, shape.layers) for shape in removed)
    assert kinds == [("patch", ("M2",)), ("via", ("M1", "M2")), ("via", ("M2", "M3")), ("via", ("M2", "M3")),
                     ("via", ("M3", "M4")), ("via", ("M3", "M4")), ("wire", ("M2",)), ("wire", ("M3",)),
                     ("wire", ("M3",)), ("wire", ("M4",))]
    kept = revision_def.Net("- a ( u1 Y ) ( u2 A ) ( s1 A ) + USE SIGNAL ;")
    kept.wiring = revision_def.kept_wiring(before.by_name["a"], keep, found)
    rectangles, vias = revision_def.net_shapes(before, kept, found)
    assert {layer for layer, *_ in rectangles} == {"M2"}
    assert sorted(x for _, x, _ in vias) == [1100, 3100]


def spliced_layout(folder):
    patched(folder)
    route = [NET_A.replace("( u3 A )", "( s1 A )").replace("NEW M1 ( 6100 1200 ) VIA12", "NEW M1 ( 8100 1200 ) VIA12"),
             NET_B, "    - n ( s1 Y ) ( u3 A ) + USE SIGNAL\n      + ROUTED M2 ( 6100 1200 ) ( 8300 * )\n"
                    "      NEW M1 ( 6100 1200 ) VIA12\n      NEW M1 ( 8300 1200 ) VIA12 ;"]
    (folder / "routed.def").write_text(design(route))
    (folder / "base.def").write_text(design([NET_A, NET_B]))
    return run("splice", "--patched", str(folder / "patched.def"), "--routed", str(folder / "routed.def"),
               "--changed", str(folder / "changed.txt"), "--out", str(folder / "final.def"))


def compare(folder, final="final.def"):
    return run("compare", "--base", str(folder / "base.def"), "--final", str(folder / final),
               "--routed", str(folder / "routed.def"), "--changed", str(folder / "changed.txt"),
               "--settings", str(folder / "settings.tcl"))


def test_splice_takes_the_routed_wiring(folder):
    result = spliced_layout(folder)
    assert result.returncode == 0, result.stdout
    final = revision_def.Design(str(folder / "final.def"))
    assert "VIA12" in " ".join(final.by_name["n"].wiring[0])
    assert final.by_name["b"].text == revision_def.Design(str(folder / "patched.def")).by_name["b"].text
    result = compare(folder)
    assert result.returncode == 0, result.stdout
    assert "revision compare: PASS" in result.stdout


def test_splice_that_drops_a_via_fails(folder):
    assert spliced_layout(folder).returncode == 0
    text = (folder / "final.def").read_text()
    (folder / "dropped.def").write_text(text.replace("\n      NEW M1 ( 8300 1200 ) VIA12", "", 1))
    result = compare(folder, "dropped.def")
    assert result.returncode == 1
    assert "changed net n: V1 differs from the route" in result.stdout


def test_splice_without_a_routed_net_fails(folder):
    spliced_layout(folder)
    routed = (folder / "routed.def").read_text()
    start = routed.index("    - n ")
    (folder / "routed.def").write_text(routed[:start].rstrip("\n") + "\nEND NETS\nEND DESIGN\n")
    (folder / "routed.def").write_text((folder / "routed.def").read_text().replace("NETS 3 ;", "NETS 2 ;"))
    result = run("splice", "--patched", str(folder / "patched.def"), "--routed", str(folder / "routed.def"),
                 "--changed", str(folder / "changed.txt"), "--out", str(folder / "final.def"))
    assert result.returncode == 2
    assert "has no net n" in result.stdout


def test_held_wire_that_moved_fails(folder):
    assert spliced_layout(folder).returncode == 0
    text = (folder / "final.def").read_text()
    (folder / "moved.def").write_text(text.replace("( 1100 2300 ) ( 3100 * 0 )", "( 1100 2336 ) ( 3100 * 0 )", 1))
    result = compare(folder, "moved.def")
    assert result.returncode == 1
    assert "net b is not listed as changed, and its wiring differs from the base" in result.stdout


def test_new_wiring_above_the_revision_layers_fails(folder):
    assert spliced_layout(folder).returncode == 0
    for name in ("final.def", "routed.def"):
        text = (folder / name).read_text()
        (folder / name).write_text(text.replace("+ ROUTED M2 ( 6100 1200 ) ( 8300 * )",
                                                "+ ROUTED M2 ( 6100 1200 ) ( 8300 * )\n      NEW M4 ( 6100 1400 ) ( 8300 * )"))
    result = compare(folder)
    assert result.returncode == 1
    assert "changed net n: new wiring on M4" in result.stdout

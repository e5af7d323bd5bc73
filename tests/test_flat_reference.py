"""Flat timing takes the reference register of the port budgets as the top's sign-off does."""

import pathlib
import subprocess
import tempfile

import pytest

ROOT = pathlib.Path(__file__).resolve().parents[1]
BLOCKS = ["u_slice0", "u_slice1"]
MEMORY = "u_col0.u_buf0.u_macro"

# Clock arrivals (ps) at SS. The top's own registers have a mean of 102 ps and
# u_east.amp_llr[410] lies on it. The slices' registers arrive about 10 ps
# earlier, so the mean over every register (96 ps) lies nearest a slice
# register. A memory arriving at 130 ps would pull the top's mean to 109 ps.
ARRIVALS = {
    "u_east.amp_llr[409]$_DFF_P_/CLK": 100.0,
    "u_east.amp_llr[410]$_DFF_P_/CLK": 102.0,
    "u_config.pending_stride[1]$_DFFE_PP_/CLK": 104.0,
    "u_slice0/post_beat_q[2]$_DFF_P_/CLK": 90.0,
    "u_slice0/post_beat_q[3]$_DFF_P_/CLK": 91.0,
    "u_slice1/post_beat_q[2]$_DFF_P_/CLK": 92.0,
    "u_slice1/post_beat_q[3]$_DFF_P_/CLK": 93.0,
}


def tcl_dict(pairs):
    return "[dict create " + " ".join(f"{{{key}}} {value}" for key, value in pairs) + "]"


def pick(arrivals, outside, shift=0):
    """Runs the selection of flow/flat_reference.tcl in plain Tcl and returns its result."""
    corners = tcl_dict((corner, tcl_dict(pins.items())) for corner, pins in arrivals.items())
    script = (f"source {{{ROOT / 'flow' / 'flat_reference.tcl'}}}\n"
              f"set chosen [reference_register {corners} {{{' '.join(outside)}}} {shift}]\n"
              "dict with chosen {\n"
              "  puts [join [list $pin $rule_pin $registers $distance] \\t]\n"
              "  dict for {corner mean} $means { puts [join [list $corner $mean] \\t] }\n"
              "}\n")
    # tclsh reading its standard input goes on after an error, so the script goes in a file
    with tempfile.TemporaryDirectory() as folder:
        path = pathlib.Path(folder) / "pick.tcl"
        path.write_text(script)
        result = subprocess.run(["tclsh", str(path)], capture_output=True, text=True)
    if result.returncode != 0:
        raise RuntimeError(result.stderr.strip() or result.stdout.strip())
    lines = result.stdout.splitlines()
    pin, rule_pin, registers, distance = lines[0].split("\t")
    means = {corner: float(mean) for corner, mean in (line.split("\t") for line in lines[1:])}
    return {"pin": pin, "rule_pin": rule_pin, "registers": int(registers), "distance": float(distance),
            "means": means}


def with_memory(arrivals, time=130.0):
    return dict(arrivals, **{f"{MEMORY}/clk": time})


def test_takes_the_top_register_nearest_the_top_mean():
    chosen = pick({"SS": ARRIVALS}, BLOCKS)
    assert chosen["pin"] == "u_east.amp_llr[410]$_DFF_P_/CLK"
    assert chosen["registers"] == 3
    assert chosen["means"] == {"SS": pytest.approx(102.0)}
    assert chosen["distance"] == pytest.approx(0.0)


def test_the_mean_over_every_register_would_take_a_slice_register():
    # The rule of the constraints' helper in a flat session, which the
    # case above must not follow.
    chosen = pick({"SS": ARRIVALS}, [])
    assert chosen["pin"] == "u_slice1/post_beat_q[3]$_DFF_P_/CLK"
    assert chosen["means"] == {"SS": pytest.approx(96.0)}


def test_a_memory_counts_neither_as_reference_nor_for_the_mean():
    chosen = pick({"SS": with_memory(ARRIVALS)}, BLOCKS + [MEMORY])
    assert chosen["pin"] == "u_east.amp_llr[410]$_DFF_P_/CLK"
    assert chosen["means"] == {"SS": pytest.approx(102.0)}
    counted = pick({"SS": with_memory(ARRIVALS)}, BLOCKS)
    assert counted["pin"] == "u_config.pending_stride[1]$_DFFE_PP_/CLK"
    assert counted["means"] == {"SS": pytest.approx(109.0)}


def test_a_shift_walks_down_the_ranking_with_ties_by_name():
    first = pick({"SS": ARRIVALS}, BLOCKS, shift=1)
    second = pick({"SS": ARRIVALS}, BLOCKS, shift=2)
    assert first["pin"] == "u_config.pending_stride[1]$_DFFE_PP_/CLK"
    assert second["pin"] == "u_east.amp_llr[409]$_DFF_P_/CLK"
    assert first["rule_pin"] == second["rule_pin"] == "u_east.amp_llr[410]$_DFF_P_/CLK"
    assert first["distance"] == second["distance"] == pytest.approx(2.0)


def test_a_shift_past_the_last_register_fails():
    with pytest.raises(RuntimeError, match="passes the last of 3 registers"):
        pick({"SS": ARRIVALS}, BLOCKS, shift=3)


def test_a_shift_that_is_no_whole_number_fails():
    with pytest.raises(RuntimeError, match="whole number"):
        pick({"SS": ARRIVALS}, BLOCKS, shift="-1")


def test_no_register_of_the_top_fails():
    with pytest.raises(RuntimeError, match="no register of the top's own"):
        pick({"SS": ARRIVALS}, BLOCKS + [name.split("/")[0] for name in ARRIVALS])


def test_with_several_corners_the_largest_distance_counts():
    # Means of 100 ps at SS and 50 ps at FF. amp_llr[410] and amp_llr[408] lie
    # on the mean at SS only, and pending_stride[1] is 1 ps off at both.
    slow = {"u_east.amp_llr[410]$_DFF_P_/CLK": 100.0, "u_config.pending_stride[1]$_DFFE_PP_/CLK": 101.0,
            "u_east.amp_llr[409]$_DFF_P_/CLK": 99.0, "u_east.amp_llr[408]$_DFF_P_/CLK": 100.0}
    fast = {"u_east.amp_llr[410]$_DFF_P_/CLK": 52.5, "u_config.pending_stride[1]$_DFFE_PP_/CLK": 51.0,
            "u_east.amp_llr[409]$_DFF_P_/CLK": 48.0, "u_east.amp_llr[408]$_DFF_P_/CLK": 48.5}
    chosen = pick({"SS": slow, "FF": fast}, [])
    assert chosen["means"] == {"SS": pytest.approx(100.0), "FF": pytest.approx(50.0)}
    assert chosen["pin"] == "u_config.pending_stride[1]$_DFFE_PP_/CLK"
    assert chosen["distance"] == pytest.approx(1.0)
    assert pick({"SS": slow, "FF": fast}, [], shift=1)["pin"] == "u_east.amp_llr[408]$_DFF_P_/CLK"

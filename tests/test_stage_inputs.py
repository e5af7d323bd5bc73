"""Each layout stage's input list must read the same whether make runs from the
shell or under another make, else a stage whose inputs did not change is redone.

The stamp of a stage holds the checksum and path of every input, so a list that
gains or loses a file (such as the layout hooks, whose variable only a parent
make exports) rewrites the stamp and reruns every stage from there on.
"""

import os
import pathlib
import subprocess

import pytest

ROOT = pathlib.Path(__file__).resolve().parent.parent
HOOKS = "tools/pnr_hooks.tcl"
STAGES = ["1_floorplan", "2_pins", "3_pdn", "4_place", "5_cts", "6_route", "6_eco", "7_finish"]
# The slice mends hold at FF, and the top sets its port registers' clocks,
# balances its ports and mends slew limits, on sign-off's extraction between
# the ECO and the finish
LEVEL_STAGES = {"dmap_slice": STAGES[:7] + ["6_hold"] + STAGES[7:],
                "dmap": STAGES[:7] + ["6_clock", "6_balance", "6_slew"] + STAGES[7:]}


def stage_inputs(level, env_update, makefile_dir=ROOT):
    """Stage name to its input list, as `make stage-inputs` prints them."""
    env = {key: value for key, value in os.environ.items()
           if key not in ("PNR_HOOKS", "MAKEFLAGS", "MFLAGS", "MAKELEVEL", "MAKEOVERRIDES")}
    env.update(env_update)
    result = subprocess.run(["make", "-s", "--no-print-directory", "stage-inputs", f"LEVEL={level}"],
                            cwd=makefile_dir, env=env, capture_output=True, text=True, check=True)
    lists = {}
    for line in result.stdout.splitlines():
        name, _, paths = line.partition(":")
        if name not in LEVEL_STAGES[level]:
            raise AssertionError(f"unparsed line from make stage-inputs: {line!r}")
        lists[name] = paths.split()
    missing = [stage for stage in LEVEL_STAGES[level] if stage not in lists]
    if missing:
        raise AssertionError(f"make stage-inputs printed no list for {missing}")
    return lists


@pytest.mark.parametrize("level", ["dmap_slice", "dmap"])
def test_shell_and_nested_make_agree(level):
    from_shell = stage_inputs(level, {})
    nested = stage_inputs(level, {"PNR_HOOKS": HOOKS, "MAKELEVEL": "1"})
    assert from_shell == nested


@pytest.mark.parametrize("level", ["dmap_slice", "dmap"])
def test_every_stage_reads_the_hooks(level):
    for stage, paths in stage_inputs(level, {}).items():
        assert HOOKS in paths, f"{stage} of {level} does not list {HOOKS}"


@pytest.mark.parametrize("level,start", [("dmap_slice", "6_hold"), ("dmap", "6_slew")])
def test_finish_starts_from_the_stage_before_it(level, start):
    lists = stage_inputs(level, {})
    assert lists["7_finish"][0] == f"build/{level}/pnr/{start}.odb"

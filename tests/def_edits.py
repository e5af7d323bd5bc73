"""Broken copies of a laid-out level's DEF, chiefly of its spare cells, and a check's verdict on each."""

import os
import re
import tempfile


def split_nets(text):
    start = text.index("\nNETS ")
    return text[:start], text[start:]


def first_spare(text, kind):
    head, _ = split_nets(text)
    match = re.search(rf"^\s*- (spare_[a-z]\d+_{kind}(?:_\d+)?) ", head, re.M)
    return match.group(1) if match else None


def recount(text, section, change):
    return re.sub(rf"^{section} (\d+) ;", lambda match: f"{section} {int(match.group(1)) + change} ;", text,
                  count=1, flags=re.M)


def move_pin(text, instance, pin, net):
    """Takes a pin off its net, if any, and puts it on another; a net of a new name is added."""
    head, tail = split_nets(text)
    tail = re.sub(rf"\( {re.escape(instance)} {pin} \) ?", "", tail, count=1)
    entry = re.search(rf"^(\s*- {re.escape(net)} )", tail, re.M)
    if entry:
        tail = tail[:entry.end()] + f"( {instance} {pin} ) " + tail[entry.end():]
        return head + tail
    tail = tail.replace("\nEND NETS", f"\n    - {net} ( {instance} {pin} ) + USE SIGNAL ;\nEND NETS", 1)
    return head + recount(tail, "NETS", 1)


def remove_group(text, group):
    """Deletes every cell of a spare group, its tie cell and its tie net."""
    head, tail = split_nets(text)
    head, cells = re.subn(rf"^\s*- spare_{group}_\S+ [^;]*;\n", "", head, flags=re.M)
    tail, nets = re.subn(rf"^\s*- spare_{group}_low .*?;\n", "", tail, count=1, flags=re.M | re.S)
    tail = re.sub(rf"\( spare_{group}_\S+ \S+ \) ?", "", tail)
    return recount(head, "COMPONENTS", -cells) + recount(tail, "NETS", -nets)


def move_cell(text, instance, x, y):
    """Places a cell with its origin at (x, y) um."""
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    pattern = re.compile(rf"(^\s*- {re.escape(instance)} \S+ .*?\+ (?:PLACED|FIXED) \( )-?\d+ -?\d+( \))", re.M)
    return pattern.sub(lambda match: f"{match.group(1)}{round(x * units)} {round(y * units)}{match.group(2)}",
                       text, count=1)


def untie_spare_flop(text):
    flop = first_spare(text, "dff")
    return move_pin(text, flop, "D", "spare_loose_d") if flop else text


def use_spare_flop(text):
    """A revision's use of a spare flop: D and QN on nets of their own, the flop left off the chains."""
    flop = first_spare(text, "dff")
    if flop is None:
        return text
    return move_pin(move_pin(text, flop, "D", "spare_revision_d"), flop, "QN", "spare_revision_q")


def try_breaks(text, breaks, run):
    """Runs a check on a copy of the DEF per break, [(name, edit, words)], and returns how many it missed.

    A break counts as caught when the check fails with a FAIL line that holds its words.
    """
    missed = 0
    with tempfile.TemporaryDirectory() as folder:
        for name, breaker, words in breaks:
            broken = breaker(text)
            if broken == text:
                print(f"{name}: the DEF could not be broken this way")
                missed += 1
                continue
            path = os.path.join(folder, "broken.def")
            with open(path, "w") as handle:
                handle.write(broken)
            status, output = run(path)
            caught = [line.strip() for line in output.splitlines() if line.strip().startswith("FAIL") and words in line]
            if status != 0 and caught:
                print(f"{name}: caught ({caught[0]})")
            else:
                print(f"{name}: NOT caught (exit {status})")
                missed += 1
    return missed

#!/usr/bin/env python3
"""Writes the hand-off's manifest: the commit it was built from and the SHA-256 of each file."""

import argparse
import hashlib
import pathlib
import subprocess
import sys


def git(*arguments):
    result = subprocess.run(["git", *arguments], capture_output=True, text=True)
    if result.returncode != 0:
        sys.exit(f"handoff_manifest: git {' '.join(arguments)} failed: {result.stderr.strip()}")
    return result.stdout


def digest(path):
    hasher = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            hasher.update(block)
    return hasher.hexdigest()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--dir", required=True, type=pathlib.Path, help="hand-off folder")
    parser.add_argument("--out", required=True, type=pathlib.Path)
    parser.add_argument("--insertion", required=True, type=pathlib.Path, help="clock arrival table of the hand-off")
    parser.add_argument("files", nargs="+", type=pathlib.Path, help="the hand-off's files")
    args = parser.parse_args()

    commit = git("rev-parse", "HEAD").strip()
    if git("status", "--porcelain", "--untracked-files=no").strip():
        commit += "-dirty"
    names = sorted(str(path.relative_to(args.dir)) for path in args.files)
    missing = [name for name in names if not (args.dir / name).is_file()]
    if missing:
        sys.exit(f"handoff_manifest: missing {' '.join(missing)}")

    rows = [line for line in args.insertion.read_text().splitlines() if line and not line.startswith("#")]
    if len(rows) < 2:
        sys.exit(f"handoff_manifest: no clock arrivals in {args.insertion}")
    lines = [
        "# Hand-off of dmap for chip integration",
        f"commit {commit}",
        "# The kit has one set of extraction rules, so each level has one SPEF file",
        "# (dmap.spef, dmap_slice.spef), from the extraction that sign-off runs, for",
        "# every corner. The timing models were written from the same parasitics.",
        "# Clock insertion delay, as clock_insertion.txt gives it: arrival in ps at",
        "# the sinks behind each clock pin, the registers' mean being what the port",
        "# budgets count from.",
    ]
    lines += [f"#   {row}" for row in rows]
    lines += ["# SHA-256 and file, as sha256sum -c reads them"]
    lines += [f"{digest(args.dir / name)}  {name}" for name in names]
    args.out.write_text("\n".join(lines) + "\n")
    print(f"handoff_manifest: {len(names)} files, commit {commit}")


if __name__ == "__main__":
    main()

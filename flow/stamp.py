#!/usr/bin/env python3
"""Rewrites a stamp file only when the content of its inputs changed, so make reruns a stage only then."""

import hashlib
import os
import sys


def main():
    if len(sys.argv) < 3:
        sys.exit("usage: stamp.py STAMP INPUT...")
    stamp, inputs = sys.argv[1], sys.argv[2:]
    lines = []
    for path in inputs:
        if not os.path.isfile(path):
            sys.exit(f"stamp: input {path} is missing")
        digest = hashlib.md5()
        with open(path, "rb") as handle:
            for block in iter(lambda: handle.read(1 << 20), b""):
                digest.update(block)
        lines.append(f"{digest.hexdigest()}  {path}\n")
    text = "".join(lines)
    if os.path.isfile(stamp) and open(stamp).read() == text:
        return
    with open(stamp, "w") as handle:
        handle.write(text)


if __name__ == "__main__":
    main()

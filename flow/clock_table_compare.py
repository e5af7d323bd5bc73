#!/usr/bin/env python3
"""Compares the top's clock arrival tables of one routed database on other parasitics."""

import argparse
import json
import sys


def load(folder, corner):
    with open(f"{folder}/{corner}.json") as handle:
        return json.load(handle)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--reference", required=True, help="folder of the tables on sign-off's extraction")
    parser.add_argument("others", nargs="+", help="LABEL=FOLDER of tables on other parasitics")
    parser.add_argument("--corners", nargs="+", default=["SS", "FF"])
    args = parser.parse_args()

    try:
        others = [item.split("=", 1) for item in args.others]
        for corner in args.corners:
            reference = load(args.reference, corner)
            tables = [(label, load(folder, corner)) for label, folder in others]
            print(f"{corner}: register mean arrival in ps, and the other readings less sign-off's")
            header = f"  {'tap':32s} {'sign-off':>9s}" + "".join(f" {label:>10s}" for label, _ in tables)
            print(header)
            for tap in reference["taps"]:
                if not tap["registers"].get("count"):
                    continue
                line = f"  {tap['name']:32s} {tap['registers']['mean']:9.1f}"
                for _, table in tables:
                    match = [other for other in table["taps"] if other["name"] == tap["name"]]
                    if not match:
                        raise ValueError(f"no tap {tap['name']} in a table at {corner}")
                    line += f" {match[0]['registers']['mean'] - tap['registers']['mean']:+10.1f}"
                print(line)
            line = f"  {'mean of the top':32s} {reference['means']['clk']:9.1f}"
            for _, table in tables:
                line += f" {table['means']['clk'] - reference['means']['clk']:+10.1f}"
            print(line)
    except (OSError, ValueError, KeyError, json.JSONDecodeError) as error:
        print(f"clock_table_compare: {error}")
        return 2
    return 0


if __name__ == "__main__":
    sys.exit(main())

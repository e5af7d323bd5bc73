#!/usr/bin/env python3
"""Shows that the latency check fails under a tighter limit, on a copy of the RTL with one more output register and
on a copy of the bench that holds rst_n one clk edge too long."""

import argparse
import json
import pathlib
import re
import shlex
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[1]
BENCH = "tb/dmap_latency_tb.sv"
CLK_HOLD = "repeat (CLK_RESET_EDGES) @(posedge clk);"
OUTPUTS = ("amp_llr", "amp_valid", "amp_frame_start", "sign_llr", "sign_valid", "sign_frame_start")
WIDTHS = {"amp_llr": "[AMP_BITS-1:0] ", "sign_llr": "[SIGN_BITS-1:0] "}


def add_output_register(text):
    """The east port drives new pin_* nets, and one register per output sits between them and the pins."""
    for name in OUTPUTS:
        text, count = re.subn(rf"(\.{name}\s*\(){name}\)", rf"\1pin_{name})", text)
        if count != 1:
            raise SystemExit(f"dmap.sv: expected one connection of {name} to its pin, found {count}")

    declarations = "".join(f"  logic {WIDTHS.get(name, '')}pin_{name};\n" for name in OUTPUTS)
    anchor = "  // Resets\n"
    if anchor not in text:
        raise SystemExit("dmap.sv: no '// Resets' group to put the new nets ahead of")
    text = text.replace(anchor, "  // Extra output register\n" + declarations + "\n" + anchor, 1)

    loads = "".join(f"    {name} <= pin_{name};\n" for name in OUTPUTS)
    block = f"  always_ff @(posedge clk) begin\n{loads}  end\n\nendmodule"
    head, tail = text.rsplit("endmodule", 1)
    return head + block + tail


def measure(make, name, limit, rtl_files=None, bench=None):
    command = shlex.split(make) + ["latency", f"LATENCY_NAME={name}", f"LATENCY_LIMIT={limit}"]
    if rtl_files:
        command.append("LATENCY_RTL_FILES=" + " ".join(rtl_files))
    if bench:
        command.append(f"LATENCY_TB={bench}")
    result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True)
    output = result.stdout + result.stderr
    figures = dict(re.findall(r"^LATENCY (amp|sign) (\d+)$", output, re.M))
    passed = result.returncode == 0 and re.search(r"^LATENCY PASS", output, re.M) is not None
    return passed, {key: int(value) for key, value in figures.items()}, output


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--make", default="make --no-print-directory -f tools/latency.mk",
                        help="make command that provides the latency target")
    parser.add_argument("--design", default="designs/dmap.json")
    parser.add_argument("--out", default="build/latency/extra_register")
    args = parser.parse_args()

    rtl_files = json.loads((ROOT / args.design).read_text())["files"]
    if "rtl/dmap.sv" not in rtl_files:
        raise SystemExit(f"{args.design} does not list rtl/dmap.sv")
    folder = ROOT / args.out
    folder.mkdir(parents=True, exist_ok=True)
    copy = folder / "dmap.sv"
    copy.write_text(add_output_register((ROOT / "rtl/dmap.sv").read_text()))
    copied_files = [str(copy.relative_to(ROOT)) if path == "rtl/dmap.sv" else path for path in rtl_files]

    bench_text = (ROOT / BENCH).read_text()
    if bench_text.count(CLK_HOLD) != 1:
        raise SystemExit(f"{BENCH}: expected {CLK_HOLD!r} once, found it {bench_text.count(CLK_HOLD)} times")
    long_bench = folder / "dmap_latency_tb.sv"
    long_bench.write_text(bench_text.replace(CLK_HOLD, CLK_HOLD.replace("CLK_RESET_EDGES", "CLK_RESET_EDGES + 1")))

    # Reference run
    passed, reference, output = measure(args.make, "reference", 11)
    if not passed or set(reference) != {"amp", "sign"}:
        print(output)
        sys.exit("the RTL itself does not pass the latency check at 11 cycles")
    print(f"RTL, limit 11: passes with amp {reference['amp']}, sign {reference['sign']}")

    # Broken runs
    tight = max(reference.values())
    later = {key: value + 1 for key, value in reference.items()}
    cases = [
        ("limit_6", "RTL, limit 6", 6, None, None, reference, max(reference.values()) <= 6, None),
        ("extra_register", "RTL with an extra output register, limit 11", 11, copied_files, None, later,
         max(later.values()) <= 11, None),
        ("extra_register_tight", f"RTL with an extra output register, limit {tight}", tight, copied_files, None,
         later, max(later.values()) <= tight, None),
        ("reset_long", "RTL, bench holding rst_n one clk edge too long, limit 11", 11, None,
         str(long_bench.relative_to(ROOT)), reference, False, "rst_n low at 96 clk edges, not 95"),
    ]
    wrong = 0
    for name, title, limit, files, bench, expected, should_pass, reason in cases:
        passed, figures, output = measure(args.make, name, limit, files, bench)
        if figures != expected or passed != should_pass or (reason and reason not in output):
            wrong += 1
            print(output)
        verdict = "passes" if passed else "fails"
        print(f"{title}: {verdict} with amp {figures.get('amp', 'unmeasured')}, sign {figures.get('sign', 'unmeasured')}"
              f" (expected to {'pass' if should_pass else 'fail'} with amp {expected['amp']}, sign {expected['sign']})")

    if wrong:
        sys.exit(f"{wrong} of {len(cases)} cases did not end as expected")
    print("every case ended as expected")


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
"""Clock sinks per level from flat timing's clock arrival reports.

Reads BUILD/flat_timing/func_slow/clock_arrivals.rpt and func_fast (or the
folders given) and prints, for each level, the number of sinks and the
range of their late arrivals at SS and FF. An SRAM's clock pin is named
clk, rclk or wclk; a flip-flop's is CLK. A report that is missing, empty
or holds a line that does not parse fails the script.
"""
import argparse
import os
import re
import sys

GROUPS = [
    ("``samfya_pf`` flops", lambda level, kind: level == "samfya_pf" and kind == "flop"),
    ("``u_bank0`` to ``u_bank3`` SRAMs", lambda level, kind: level.startswith("u_bank") and kind == "sram"),
    ("``u_bank0`` to ``u_bank3`` flops", lambda level, kind: level.startswith("u_bank") and kind == "flop"),
    ("``u_builder`` SRAMs", lambda level, kind: level == "u_builder" and kind == "sram"),
    ("``u_builder`` flops", lambda level, kind: level == "u_builder" and kind == "flop"),
]
PARTITIONS = {"u_bank0", "u_bank1", "u_bank2", "u_bank3", "u_builder"}


def read_arrivals(path):
    if not os.path.isfile(path):
        sys.exit(f"sink_table: FAIL no report {path}")
    sinks = []
    with open(path) as stream:
        lines = stream.read().splitlines()
    if not lines or not lines[0].split() == ["late", "early", "sink", "(ps)"]:
        sys.exit(f"sink_table: FAIL {path} does not start with the arrival header")
    for number, line in enumerate(lines[1:], start=2):
        match = re.fullmatch(r"\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+(\S+)", line)
        if not match:
            sys.exit(f"sink_table: FAIL {path} line {number} does not parse: {line!r}")
        late, name = float(match.group(1)), match.group(3)
        parts = name.split("/")
        level = parts[0] if len(parts) > 2 and parts[0] in PARTITIONS else "samfya_pf"
        kind = "sram" if parts[-1] in ("clk", "rclk", "wclk") else "flop" if parts[-1] == "CLK" else None
        if kind is None:
            sys.exit(f"sink_table: FAIL {path} line {number}: unknown clock pin {parts[-1]}")
        sinks.append((level, kind, late))
    if not sinks:
        sys.exit(f"sink_table: FAIL {path} lists no sink")
    return sinks


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--build", default="build")
    parser.add_argument("--slow", help="clock_arrivals.rpt at SS")
    parser.add_argument("--fast", help="clock_arrivals.rpt at FF")
    arguments = parser.parse_args()
    slow = read_arrivals(arguments.slow or os.path.join(arguments.build, "flat_timing/func_slow/clock_arrivals.rpt"))
    fast = read_arrivals(arguments.fast or os.path.join(arguments.build, "flat_timing/func_fast/clock_arrivals.rpt"))
    rows = []
    for label, member in GROUPS:
        ss = [late for level, kind, late in slow if member(level, kind)]
        ff = [late for level, kind, late in fast if member(level, kind)]
        if not ss or len(ss) != len(ff):
            sys.exit(f"sink_table: FAIL {label}: {len(ss)} sinks at SS and {len(ff)} at FF")
        rows.append((label, f"{len(ss):,}", f"{min(ss):.1f} to {max(ss):.1f}", f"{min(ff):.1f} to {max(ff):.1f}"))
    every_ss = [late for _, _, late in slow]
    every_ff = [late for _, _, late in fast]
    rows.append(("every sink", f"{len(every_ss):,}",
                 f"{min(every_ss):.1f} to {max(every_ss):.1f} (skew {max(every_ss) - min(every_ss):.1f})",
                 f"{min(every_ff):.1f} to {max(every_ff):.1f} (skew {max(every_ff) - min(every_ff):.1f})"))
    widths = [max(len(row[column]) for row in rows + [("Sinks", "Count", "SS (ps)", "FF (ps)")]) for column in range(4)]
    rule = " ".join("=" * width for width in widths)
    print(rule)
    print(" ".join(text.ljust(width) for text, width in zip(("Sinks", "Count", "SS (ps)", "FF (ps)"), widths)).rstrip())
    print(rule)
    for row in rows:
        print(" ".join(text.ljust(width) for text, width in zip(row, widths)).rstrip())
    print(rule)


if __name__ == "__main__":
    main()

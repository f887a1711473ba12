#!/usr/bin/env python3
"""Compare a partition's views with those of its release."""

import argparse
import re
import sys
from pathlib import Path

NUMBER = re.compile(r"-?\d+\.?\d*(?:[eE][-+]?\d+)?")


def say(text):
    print(f"compare_views: {text}", flush=True)


def tokens(path):
    text = path.read_text()
    words = NUMBER.split(text)
    numbers = [float(value) for value in NUMBER.findall(text)]
    return words, numbers


def compare_liberty(released, new, limit_abs, limit_rel):
    """Return (faults, worst difference, area before, area after)."""
    words_released, numbers_released = tokens(released)
    words_new, numbers_new = tokens(new)
    if words_released != words_new or len(numbers_released) != len(numbers_new):
        return [f"{new.name}: the text differs from {released} beyond its numbers"], 0.0, None, None

    # The cell area grows by the spares and is reported, not judged.
    text = released.read_text()
    positions = [m.start() for m in NUMBER.finditer(text)]
    faults = []
    worst = 0.0
    area = (None, None)
    for position, before, after in zip(positions, numbers_released, numbers_new):
        preceding = text[max(0, position - 12):position]
        if re.search(r"area\s*:\s*$", preceding):
            area = (before, after)
            continue
        difference = abs(after - before)
        worst = max(worst, difference)
        if difference > max(limit_abs, limit_rel * abs(before)):
            line = text.count("\n", 0, position) + 1
            faults.append(f"{new.name} line {line}: {before} became {after}")
    return faults, worst, area[0], area[1]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("released", help="folder of the release's views")
    parser.add_argument("new", help="folder of the new views")
    parser.add_argument("level", help="partition name, such as pf_bank")
    parser.add_argument("--abs", type=float, default=0.5, help="allowed difference in the views' units (ps, fF)")
    parser.add_argument("--rel", type=float, default=0.01, help="allowed relative difference")
    parser.add_argument("--report", action="store_true", help="print the differences and fail only on a missing view")
    arguments = parser.parse_args()

    released = Path(arguments.released)
    new = Path(arguments.new)
    faults = []
    missing = []

    # the abstract must be the same, byte for byte
    lef = f"{arguments.level}.lef"
    if not (released / lef).is_file() or not (new / lef).is_file():
        missing.append(f"{lef} missing")
    elif (released / lef).read_bytes() != (new / lef).read_bytes():
        faults.append(f"{lef} differs from the release's")
    else:
        say(f"{lef} equals the release's")

    # timing views within the tolerance
    for corner in ("slow", "typical", "fast"):
        name = f"{arguments.level}_{corner}.lib"
        if not (released / name).is_file() or not (new / name).is_file():
            missing.append(f"{name} missing")
            continue
        found, worst, area_before, area_after = compare_liberty(released / name, new / name, arguments.abs, arguments.rel)
        faults += found
        if area_before is None:
            area_text = "no area"
        else:
            area_text = f"area {area_before:.3f} to {area_after:.3f} um2"
        say(f"{name}: largest difference {worst:.4f}, {len(found)} over the tolerance, {area_text}")

    for fault in missing + faults[:20]:
        say(f"fault, {fault}")
    if missing:
        say(f"FAIL {len(missing)} views missing")
        sys.exit(1)
    if faults and arguments.report:
        say(f"REPORT {len(faults)} differences over the tolerance")
    elif faults:
        say(f"FAIL {len(faults)} differences over the tolerance")
        sys.exit(1)
    else:
        say("PASS")


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
"""ECO round judge"""

import re
import sys

FIGURES = re.compile(
    r"^eco: (?:repairing|judged only,) setup (-?[\d.]+) ps, hold (-?[\d.]+) ps, "
    r"(\d+) slew and (\d+) capacitance violations")
CLEAN = re.compile(r"^eco: no violation \(setup (-?[\d.]+) ps, hold (-?[\d.]+) ps\)")
LEFT = re.compile(r"^eco: detailed routing left (\d+) violations")


def read(path):
    figures = None
    left = None
    with open(path) as stream:
        for line in stream:
            match = FIGURES.match(line)
            if match and figures is None:
                figures = [float(match[1]), float(match[2]), int(match[3]), int(match[4])]
            match = CLEAN.match(line)
            if match and figures is None:
                figures = [float(match[1]), float(match[2]), 0, 0]
            match = LEFT.match(line)
            if match:
                left = int(match[1])
    return figures, left


def main():
    # --setup-floor PS: a round that loses setup is kept while its setup
    # stays at or above the floor. A round made for another figure (flat
    # hold, clock slew) moves setup a little either way when it routes the
    # whole level again; without the option any loss undoes the round.
    args = sys.argv[1:]
    floor = None
    if len(args) == 4 and args[0] == "--setup-floor":
        try:
            floor = float(args[1])
        except ValueError:
            print(f"eco_judge: setup floor {args[1]} is no number")
            return 2
        args = args[2:]
    if len(args) != 2:
        print("usage: eco_judge.py [--setup-floor PS] ROUND_LOG NEXT_ROUND_LOG")
        return 2
    before, left = read(args[0])
    after, _ = read(args[1])
    if before is None or after is None:
        print(f"eco_judge: no figures in {args[0] if before is None else args[1]}, round not kept")
        return 1
    if left is None:
        print(f"eco_judge: no routing count in {args[0]}, round not kept")
        return 1
    reasons = []
    if after[0] < before[0] and (floor is None or after[0] < floor):
        reasons.append(f"setup {before[0]:.1f} to {after[0]:.1f} ps"
                       + ("" if floor is None else f", under the floor of {floor:.1f} ps"))
    if after[1] < min(before[1], 0.0):
        reasons.append(f"hold {before[1]:.1f} to {after[1]:.1f} ps")
    if after[2] > before[2]:
        reasons.append(f"slew violations {before[2]} to {after[2]}")
    if after[3] > before[3]:
        reasons.append(f"capacitance violations {before[3]} to {after[3]}")
    if left:
        reasons.append(f"{left} routing violations left")
    if reasons:
        print("eco_judge: round not kept, " + ", ".join(reasons))
        return 1
    print(f"eco_judge: round kept, setup {before[0]:.1f} to {after[0]:.1f} ps, "
          f"hold {before[1]:.1f} to {after[1]:.1f} ps, slew violations {before[2]} to {after[2]}")
    return 0


if __name__ == "__main__":
    sys.exit(main())

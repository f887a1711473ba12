#!/usr/bin/env python3
# Broken scan chain for the shift check

import argparse
import json
import os
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--fault", choices=("cut", "enable"), required=True,
                        help="cut: open the SI of one flop; enable: tie its SE low")
    parser.add_argument("--chain", type=int, default=1)
    parser.add_argument("good", help="folder of a passing scan_shift run of the level")
    parser.add_argument("out", help="folder for the broken netlist")
    arguments = parser.parse_args()

    # pick the flop in the middle of the chain
    trace = json.load(open(os.path.join(arguments.good, "chains.json")))
    level = trace["top"]
    flops = [name for name in trace["chains"][arguments.chain]["flops"] if "/" not in name]
    if not flops:
        sys.exit(f"scan_break_chain: chain {arguments.chain} has no flop of {level} itself")
    victim = flops[len(flops) // 2]

    # rewrite the one pin in that flop's instance
    text = open(os.path.join(arguments.good, f"{level}.v")).read()
    name = re.escape(victim)
    instance = re.compile(rf"^ SDF\w+ (?:\\{name} |{name}) \(.*?\);$", re.S | re.M)
    match = instance.search(text)
    if match is None:
        sys.exit(f"scan_break_chain: instance {victim} not found")
    pin, value = ("SI", "") if arguments.fault == "cut" else ("SE", "1'b0")
    block, count = re.subn(rf"\.{pin}\([^)]*\)", f".{pin}({value})", match.group(0))
    if count != 1:
        sys.exit(f"scan_break_chain: pin {pin} of {victim} not found")
    os.makedirs(arguments.out, exist_ok=True)
    with open(os.path.join(arguments.out, f"{level}.v"), "w") as out:
        out.write(text[:match.start()] + block + text[match.end():])
    position = trace["chains"][arguments.chain]["flops"].index(victim) + 1
    print(f"scan_break_chain: {pin} of {victim} set to ({value}), "
          f"flop {position} of {len(trace['chains'][arguments.chain]['flops'])} on chain {arguments.chain}")


if __name__ == "__main__":
    main()

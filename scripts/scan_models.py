#!/usr/bin/env python3
# Cell models for gate-level scan simulation

import argparse
import glob
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from scan_trace import parse_netlist  # noqa: E402

CELL = re.compile(r"^(\w+)_ASAP7_75t_(R|L|SL)$")
MODULE = re.compile(r"^module\s+(\w+)\b.*?^endmodule", re.S | re.M)
PRIMITIVE = re.compile(r"^`ifdef\s+_udp_def_\w+\s*\n`else.*?^`endif", re.S | re.M)


def declare(line, ports):
    # Drop the delayed copy of a port from a wire declaration.
    names = [name.strip() for name in line.group(2).split(",")]
    kept = [name for name in names if not (name.startswith("delayed_") and name[8:] in ports)]
    return f"{line.group(1)}{', '.join(kept)};" if kept else ""


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--cells", required=True, help="folder of the kit's RVT cell models")
    parser.add_argument("--macros", nargs="*", default=[], help="model files of the macros")
    parser.add_argument("--clock-to-q", default="0.05", help="flop output delay in ns")
    parser.add_argument("--out", required=True)
    parser.add_argument("netlists", nargs="+")
    arguments = parser.parse_args()

    # list the cells that the netlists use
    modules = {}
    for path in arguments.netlists:
        parse_netlist(path, modules)
    defined = set(modules)
    for path in arguments.macros:
        defined.update(re.findall(r"^\s*module\s+(\w+)", open(path).read(), re.M))
    used = set()
    for module in modules.values():
        for cell, _ in module.instances.values():
            if cell not in defined:
                used.add(cell)

    # read the kit's models once
    library = {}
    primitives = []
    for path in sorted(glob.glob(os.path.join(arguments.cells, "asap7sc7p5t_*_RVT_*.v"))) + \
            [os.path.join(arguments.cells, "empty.v")]:
        text = open(path).read()
        primitives.extend(block.group(0) for block in PRIMITIVE.finditer(text))
        for block in MODULE.finditer(text):
            library.setdefault(block.group(1), block.group(0))

    # Make each used cell from its RVT model under its own name. The timing
    # part goes, and with it the delayed copies of the inputs that only
    # $setuphold drives, so that the cells read their inputs directly. Flop
    # and latch outputs get a small delay, because with zero delay a flop
    # behind a clock gate or a clock buffer can take its neighbour's new
    # value at the same edge.
    missing = []
    models = []
    for cell in sorted(used):
        match = CELL.match(cell)
        source = f"{match.group(1)}_ASAP7_75t_R" if match else None
        if source not in library:
            missing.append(cell)
            continue
        text = library[source].replace(source, cell, 1)
        text = re.sub(r"^\s*// Timing\b.*?(?=^endmodule)", "", text, flags=re.S | re.M)
        header = re.match(r"module\s+\w+\s*\(([^)]*)\)", text)
        ports = set(header.group(1).replace(" ", "").split(",")) if header else set()
        text = re.sub(r"^(\s*wire\s+)([^;]*);", lambda line: declare(line, ports), text, flags=re.M)
        text = re.sub(r"\bdelayed_(\w+)", r"\1", text)
        if re.match(r"^(DFF|SDF|DHL|DLL)", cell):
            text = re.sub(r"\bbuf \((QN?),", rf"buf #({arguments.clock_to_q}) (\1,", text)
        models.append(text)
    if missing:
        sys.exit(f"scan_models: FAIL no model for {', '.join(sorted(missing))}")

    with open(arguments.out, "w") as out:
        out.write("`timescale 1ns/10ps\n\n")
        out.write("\n\n".join(primitives) + "\n\n")
        out.write("\n\n".join(models) + "\n")
    print(f"scan_models: {len(models)} cell models written to {arguments.out}")


if __name__ == "__main__":
    main()

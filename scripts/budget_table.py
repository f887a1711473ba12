#!/usr/bin/env python3
# Partition budget tables

import argparse
import math
import re
import sys

# terms of every budget, in ps
TOP_OFFSET = 40
CLOCK_TO_OUTPUT = 80
REPEATER = 40
WIRE_PER_UM = 0.55
REPEATER_REACH = 125
FLOP_SETUP = 25
GATE_SETUP = 85
SCAN_OUTSIDE = 300
MERGE = 235

# interfaces of each partition
# (interface, ports, direction, edge groups, distance in um, gate advance
# in ps or None, extra term)
INTERFACES = {
    "pf_bank": [
        ("requests", "lkp, wr, upd", "in", ["lkp", "wr", "upd"], 112, None, "register"),
        ("requests into write buffer gates", "lkp_valid, wr_valid, wr_index", "in", ["lkp_gate", "wr_gate"], 112, 180, "register"),
        ("updates into update gates", "upd_valid", "in", ["upd_gate"], 112, 110, "register"),
        ("threshold", "cfg_threshold", "in", ["cfg"], 183, None, "register"),
        ("reset", "rst_n", "in", ["rst"], 211, None, "register"),
        ("scan inputs", "scan_en, scan_in", "in", ["scan"], 281, None, "scan"),
        ("responses", "rsp except rsp_valid", "out", ["rsp"], 47, None, "register"),
        ("response valid into station gate", "rsp_valid", "out", ["rsp_gate"], 47, 190, "register"),
        ("counter pulses into counter gates", "ev", "out", ["ev", "ev_gate"], 251, 120, "register"),
        ("scan outputs", "scan_out", "out", ["scan"], 281, None, "scan"),
    ],
    "pf_builder": [
        ("events", "evt_data", "in", ["evt"], 12, None, "register"),
        ("event valid into event gate", "evt_valid", "in", ["evt_gate"], 12, 120, "register"),
        ("configuration", "cfg", "in", ["cfg"], 117, None, "register"),
        ("merged responses", "rsp except below", "in", ["rsp"], 90, None, "merge"),
        ("responses into issue gates", "rsp_valid, rsp_burst", "in", ["rsp_gate"], 90, 160, "merge"),
        ("responses into core gates", "rsp_core", "in", ["rsp_gate"], 90, 100, "merge"),
        ("burst ready into issue gates", "bst_ready", "in", ["bst", "bst_gate"], 57, 160, "register"),
        ("reset", "rst_n", "in", ["rst"], 40, None, "register"),
        ("scan inputs", "scan_en, scan_in", "in", ["scan"], 206, None, "scan"),
        ("requests", "lkp, wr, upd except below", "out", ["lkp", "wr", "upd"], 72, None, "register"),
        ("lookup and update selects into station gates", "lkp_valid, lkp_bank, upd_valid, upd_bank", "out", ["lkp_gate", "upd_gate"], 72, 120, "register"),
        ("write selects into station gates", "wr_valid, wr_bank", "out", ["wr_gate"], 72, 190, "register"),
        ("bursts", "bst_data", "out", ["bst"], 58, None, "register"),
        ("burst valid into burst buffer gates", "bst_valid", "out", ["bst_gate"], 58, 160, "register"),
        ("counter pulses into counter gates", "ev", "out", ["ev", "ev_gate"], 17, 120, "register"),
        ("scan outputs", "scan_out", "out", ["scan"], 206, None, "scan"),
    ],
}
INSTANCES = {
    "pf_bank": ["u_bank0", "u_bank1", "u_bank2", "u_bank3"],
    "pf_builder": ["u_builder"],
}
TITLES = {"pf_bank": "Metadata bank", "pf_builder": "Epoch builder"}


def wire(distance):
    return REPEATER * math.ceil(distance / REPEATER_REACH) + WIRE_PER_UM * distance


def round_up(value):
    return int(math.ceil(value / 10.0) * 10)


def derive(direction, distance, advance, source):
    """Budget, the figure before the clock tree, and the terms behind them."""
    delay = wire(distance)
    setup = GATE_SETUP if advance is not None else FLOP_SETUP
    if source == "scan":
        total = SCAN_OUTSIDE + TOP_OFFSET + delay
        return round_up(total), None, delay, "-", "-"
    if direction == "in":
        total = TOP_OFFSET + CLOCK_TO_OUTPUT + delay + (MERGE if source == "merge" else 0)
        budget = round_up(total)
        early = budget + advance if advance is not None else None
        return budget, early, delay, CLOCK_TO_OUTPUT, "-"
    total = delay + setup + TOP_OFFSET + (advance or 0)
    return round_up(total), None, delay, "-", setup


def read_edges(path):
    """{(instance, direction, group): row} from a partition_edges.rpt."""
    edges = {}
    with open(path) as stream:
        for line in stream:
            fields = line.split()
            if len(fields) < 11 or fields[0] == "instance":
                continue
            edges[(fields[0], fields[1], fields[2])] = {
                "setup": fields[4], "hold": fields[5], "mean": fields[6],
                "launch": fields[7], "capture": fields[8],
            }
    return edges


def sdc_budgets(path):
    """Every -max figure that the SDC sets, the ideal-clock ones included."""
    with open(path) as stream:
        text = stream.read()
    figures = set()
    for match in re.finditer(r"-max (\d+|\[expr \{\$ideal \? (\d+) : (\d+)\}\])", text):
        for group in match.groups():
            if group and group.isdigit():
                figures.add(int(group))
    return figures


def worst(values):
    numbers = [float(value) for value in values if value not in ("-", None)]
    return "%.1f" % min(numbers) if numbers else "-"


def span(values):
    numbers = [float(value) for value in values if value not in ("-", None)]
    if not numbers:
        return "-"
    low, high = min(numbers), max(numbers)
    return "%.0f" % low if round(low) == round(high) else "%.0f to %.0f" % (low, high)


def table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = " ".join("=" * width for width in widths)
    lines = [rule, " ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append(" ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description="Write the partition budget tables from the flat runs' edge reports.")
    parser.add_argument("--setup", required=True, help="partition_edges.rpt of the functional run at the slow corner")
    parser.add_argument("--hold", required=True, help="partition_edges.rpt of the functional run at the fast corner")
    parser.add_argument("--run", required=True, help="name of the flat runs, as the tables give it")
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    print("budget_table: reading %s and %s" % (arguments.setup, arguments.hold))
    setup_edges = read_edges(arguments.setup)
    hold_edges = read_edges(arguments.hold)
    failures = []
    text = [
        ".. Generated by scripts/budget_table.py from the flat runs' partition_edges.rpt. Do not edit.",
        "",
    ]
    for design, interfaces in INTERFACES.items():
        instances = INSTANCES[design]
        sdc = "constraints/%s.sdc" % design
        figures = sdc_budgets(sdc)
        print("budget_table: %s, %d interfaces, budgets checked against %s" % (design, len(interfaces), sdc))
        derivation = []
        slacks = []
        for name, ports, direction, groups, distance, advance, source in interfaces:
            budget, early, delay, output_delay, setup = derive(direction, distance, advance, source)
            for figure in (budget, early):
                if figure is not None and figure not in figures:
                    failures.append("%s %s: derived %d ps, not set in %s" % (design, name, figure, sdc))
            derivation.append([
                name, ports, "in" if direction == "in" else "out", "%d" % distance, "%.0f" % delay,
                output_delay, setup, "-" if advance is None else advance,
                "%d" % budget if early is None else "%d (%d before the tree)" % (budget, early),
            ])
            keys = [(instance, direction, group) for instance in instances for group in groups]
            found = [key for key in keys if key in setup_edges]
            if not found:
                failures.append("%s %s: no paths in the setup run's report" % (design, name))
            top_end = "launch" if direction == "in" else "capture"
            own_end = "capture" if advance is not None and direction == "in" else "mean"
            row = [name, span([setup_edges[key][top_end] for key in found]),
                   span([setup_edges[key][own_end] for key in found])]
            for instance in instances:
                row.append(worst([setup_edges.get((instance, direction, group), {}).get("setup") for group in groups]))
            for instance in instances:
                row.append(worst([hold_edges.get((instance, direction, group), {}).get("hold") for group in groups]))
            slacks.append(row)

        title = "%s (``%s``)" % (TITLES[design], design)
        text += [title, "-" * len(title), ""]
        text.append(table(
            ["Interface", "Ports", "Dir", "Distance (um)", "Wire (ps)", "Clock to output (ps)", "Setup (ps)",
             "Gate advance (ps)", "Budget (ps)"], derivation))
        text += ["", "Flat timing of %s against these budgets. Clock arrivals are late, at SS, at the top's"
                 " register and at the partition (its flops' mean, or the gate for gate rows)." % arguments.run, ""]
        names = ["Interface", "Top clock (ps)", "Partition clock (ps)"]
        names += ["Setup %s" % instance for instance in instances] + ["Hold %s" % instance for instance in instances]
        text.append(table(names, slacks))
        text.append("")

    if failures:
        for failure in failures:
            print("budget_table: FAIL %s" % failure)
        sys.exit(1)
    with open(arguments.output, "w") as stream:
        stream.write("\n".join(text))
    print("budget_table: wrote %s" % arguments.output)


if __name__ == "__main__":
    main()

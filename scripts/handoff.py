#!/usr/bin/env python3
# Hand-off views of every level

import argparse
import datetime
import filecmp
import hashlib
import json
import mmap
import re
import shutil
import struct
import subprocess
import sys
from pathlib import Path

LEVELS = ("pf_bank", "pf_builder", "samfya_pf")
PARTITIONS = ("pf_bank", "pf_builder")
CORNERS = ("slow", "typical", "fast")
MODES = ("func", "shift")
ROOT = Path(__file__).resolve().parent.parent


def say(line):
    print(f"handoff: {line}", flush=True)


def stamp(path):
    moment = datetime.datetime.fromtimestamp(path.stat().st_mtime, datetime.timezone.utc)
    return moment.strftime("%Y-%m-%d %H:%M:%S")


def checksum(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def views_of(build, out, level):
    """The hand-off files of a level: (kind, source, name in the folder)."""
    results = build / level / "results"
    views = build / level / ("handoff" if level == "samfya_pf" else "views")
    # A partition's LEVEL.lef is the top's copy, without the obstructions of
    # the partition's top routing layer, so the full abstract is delivered.
    abstract = views / (f"{level}_handoff.lef" if level in PARTITIONS else f"{level}.lef")
    files = [
        ("GDS", results / "6_final.gds", f"{level}.gds"),
        ("abstract", abstract, f"{level}.lef"),
        ("netlist", views / f"{level}.v", f"{level}.v"),
    ]
    files += [(f"Liberty {corner}", views / f"{level}_{corner}.lib", f"{level}_{corner}.lib") for corner in CORNERS]
    files += [(f"parasitics {corner}", views / f"{level}_{corner}.spef", f"{level}_{corner}.spef") for corner in CORNERS]
    files += [(f"constraints {mode}", out / f"{level}_{mode}.sdc", f"{level}_{mode}.sdc") for mode in MODES]
    return files


def head(path, size=4096):
    with open(path, "rb") as stream:
        return stream.read(size).decode("latin-1")


def without_date(path):
    """A SPEF file's text without its *DATE line."""
    with open(path, "rb") as stream:
        text = stream.read()
    return re.sub(rb"^\*DATE [^\n]*\n", b"", text, count=1, flags=re.M)


def gds_has_structure(path, name):
    text = name.encode()
    if len(text) % 2:
        text += b"\0"
    record = struct.pack(">HBB", 4 + len(text), 0x06, 0x06) + text
    with open(path, "rb") as stream, mmap.mmap(stream.fileno(), 0, access=mmap.ACCESS_READ) as data:
        return data.find(record) >= 0


def expected_period(level, mode):
    text = (ROOT / "constraints" / f"{level}_{mode}.sdc").read_text()
    found = re.search(r"^set clock_period (\S+)", text, re.M)
    return float(found.group(1)) if found else None


def top_routing_layer(config):
    """The last MAX_ROUTING_LAYER that a flow configuration sets, with its includes read in place."""
    layer = None
    for line in config.read_text().splitlines():
        included = re.match(r"\s*-?include\s+\$\(PROJECT_ROOT\)/(\S+)", line)
        if included:
            layer = top_routing_layer(ROOT / included.group(1)) or layer
        found = re.match(r"\s*(?:export\s+)?MAX_ROUTING_LAYER\s*:?=\s*M(\d+)\s*$", line)
        if found:
            layer = int(found.group(1))
    return layer


def obstruction_layers(path):
    """The layers named in the OBS sections of an abstract."""
    layers = set()
    inside = False
    with open(path, encoding="latin-1") as stream:
        for line in stream:
            words = line.split()
            if words == ["OBS"]:
                inside = True
            elif inside and words == ["END"]:
                inside = False
            elif inside and len(words) > 1 and words[0] == "LAYER":
                layers.add(words[1])
    return layers


def check_content(level, kind, path):
    """The problem with a view's content, or None."""
    if kind == "GDS":
        return None if gds_has_structure(path, level) else f"has no structure {level}"
    text = head(path, 1 << 16)
    if kind == "abstract":
        if not re.search(rf"^MACRO {level}\s*$", text, re.M):
            return f"describes no MACRO {level}"

        # Every routing layer of the level must be obstructed, or a tool
        # that reads the abstract routes over the level's own wires.
        top = top_routing_layer(ROOT / "flow" / level / "config.mk")
        if top is None:
            return f"cannot be checked, flow/{level}/config.mk sets no MAX_ROUTING_LAYER"
        present = obstruction_layers(path)
        missing = [f"M{index}" for index in range(1, top + 1) if f"M{index}" not in present]
        if missing:
            return f"has no obstruction on {' '.join(missing)}, where the level routes M1 to M{top}"
        return None
    if kind == "netlist":
        return None if re.search(rf"^module {level}\s*\(", text, re.M) else f"has no module {level}"
    if kind.startswith("Liberty"):
        corner = kind.split()[1]
        if not re.search(rf"^library \({level}_{corner}\)", text, re.M):
            return f"is not the library {level}_{corner}"
        return None
    if kind.startswith("parasitics"):
        found = re.search(r'^\*DESIGN "([^"]*)"', text, re.M)
        if not found or found.group(1) != level:
            return f"is for design {found.group(1) if found else 'none'}, not {level}"
        return None
    if kind.startswith("constraints"):
        mode = kind.split()[1]
        period = expected_period(level, mode)
        found = re.search(r"^create_clock -name clk -period (\S+)", text, re.M)
        if not found or period is None or abs(float(found.group(1)) - period) > 0.01:
            seen = found.group(1) if found else "none"
            return f"has a clock period of {seen}, where the {mode} mode sets {period}"
        return None
    return None


def check_level(build, out, level):
    """Every problem of one level's views, as text."""
    problems = []
    work = build / level
    database = work / "results" / "6_final.odb"
    # The last stage's record: eco.txt of the timing rounds, or
    # eco_release.txt of a release's ECO stage, whichever is newer.
    records = [path for path in (work / "reports" / "eco.txt", work / "reports" / "eco_release.txt")
               if path.is_file()]
    record = max(records, key=lambda path: path.stat().st_mtime) if records else work / "reports" / "eco.txt"
    files = views_of(build, out, level)

    # the final database and its ECO record
    if not database.is_file():
        return [f"{level}: final database {database} missing"] + [
            f"{level}: {kind} {source} missing" for kind, source, _ in files if not source.is_file()]
    final = database.stat().st_mtime
    if not record.is_file():
        problems.append(f"{level}: ECO record {record} missing, so the final database is not known to be final")
    elif record.stat().st_mtime < final:
        problems.append(f"{level}: final database ({stamp(database)}) is newer than its ECO record ({stamp(record)})")

    # each view present, written after the final database, and of this level
    for kind, source, _ in files:
        if not source.is_file():
            written = f", see logs/sdc_{level}_{kind.split()[1]}.log" if kind.startswith("constraints") else ""
            problems.append(f"{level}: {kind} {source} missing{written}")
            continue
        if source.stat().st_mtime < final:
            problems.append(f"{level}: {kind} {source} ({stamp(source)}) is older than the final database ({stamp(database)})")
        problem = check_content(level, kind, source)
        if problem:
            problems.append(f"{level}: {kind} {source} {problem}")

    # The final report writes the netlist and parasitics from the final
    # database, so the views must match them. The kit's extraction rules
    # have one corner, so every corner's parasitics must equal them too.
    reference = {"netlist": work / "results" / "6_final.v", "parasitics": work / "results" / "6_final.spef"}
    for name, path in reference.items():
        if not path.is_file():
            problems.append(f"{level}: the final report's {path} missing")
        elif path.stat().st_mtime < final:
            problems.append(f"{level}: the final report's {path} is older than the final database")
    for kind, source, _ in files:
        if not source.is_file():
            continue
        if kind == "netlist" and reference["netlist"].is_file():
            if not filecmp.cmp(source, reference["netlist"], shallow=False):
                problems.append(f"{level}: netlist {source} differs from the final report's {reference['netlist']}")
        if kind.startswith("parasitics") and reference["parasitics"].is_file():
            if without_date(source) != without_date(reference["parasitics"]):
                problems.append(f"{level}: {kind} {source} differs from the final report's {reference['parasitics']}")

    # The top must be built on the partitions' own views and layouts.
    if level == "samfya_pf":
        top_gds = work / "results" / "6_final.gds"
        for partition in PARTITIONS:
            names = [f"{partition}.lef"] + [f"{partition}_{corner}.lib" for corner in CORNERS]
            for name in names:
                used = work / "views" / name
                own = build / partition / "views" / name
                if not used.is_file() or not own.is_file():
                    problems.append(f"{level}: cannot compare {used} with {own}, one is missing")
                elif not filecmp.cmp(used, own, shallow=False):
                    problems.append(f"{level}: the top was built on a {name} other than {partition}'s own ({own})")
            layout = build / partition / "results" / "6_final.gds"
            if top_gds.is_file() and layout.is_file() and top_gds.stat().st_mtime < layout.stat().st_mtime:
                problems.append(f"{level}: GDS {top_gds} is older than {layout}, which it merges")
    return problems


def signoff_state(build, level, database_sum):
    """What the level's sign-off record says about this final database."""
    report = build / "signoff" / level / "report.json"
    if not report.is_file():
        return "no sign-off record"
    data = json.loads(report.read_text())
    sums = [value for key, value in data.get("inputs", {}).items() if key.endswith(f"{level}/results/6_final.odb")]
    if database_sum not in sums:
        return "the sign-off record is of another database"
    return f"SIGNOFF {data.get('verdict', 'unknown')} on this database"


def commit_of(root):
    try:
        commit = subprocess.run(["git", "-C", str(root), "rev-parse", "HEAD"], capture_output=True, text=True,
                                check=True).stdout.strip()
        changes = subprocess.run(["git", "-C", str(root), "status", "--porcelain", "--untracked-files=no"],
                                 capture_output=True, text=True, check=True).stdout.strip()
    except (OSError, subprocess.CalledProcessError):
        return "unknown (no git checkout)"
    return f"{commit} ({'with local changes' if changes else 'clean'})"


def main():
    parser = argparse.ArgumentParser(description="Collect and check the hand-off views of every level.")
    parser.add_argument("--build", default="build", help="build folder")
    parser.add_argument("--out", help="hand-off folder, holding the constraints of each mode (default BUILD/handoff)")
    parser.add_argument("--check", action="store_true", help="check the views only, copy and write nothing")
    arguments = parser.parse_args()
    build = Path(arguments.build).resolve()
    out = Path(arguments.out).resolve() if arguments.out else build / "handoff"

    # check every level before anything is copied
    problems = []
    for level in LEVELS:
        say(f"checking {level}")
        problems += check_level(build, out, level)
    if problems:
        for problem in problems:
            say(f"FAIL {problem}")
        say(f"FAIL {len(problems)} problems, no manifest written")
        return 1
    if arguments.check:
        say("PASS every view present and written from its level's final database, nothing copied")
        return 0

    # copy the views and record each one
    out.mkdir(parents=True, exist_ok=True)
    rows = []
    databases = []
    for level in LEVELS:
        for kind, source, name in views_of(build, out, level):
            target = out / name
            if source != target:
                say(f"copying {source}")
                shutil.copy2(source, target)
            rows.append((level, name, target.stat().st_size, checksum(target), stamp(source)))
        database = build / level / "results" / "6_final.odb"
        database_sum = checksum(database)
        databases.append((level, database.stat().st_size, database_sum, stamp(database),
                          signoff_state(build, level, database_sum)))

    # write the manifest
    manifest = out / "manifest.txt"
    now = datetime.datetime.now(datetime.timezone.utc).strftime("%Y-%m-%d %H:%M:%S UTC")
    lines = [
        "Samfya-PF hand-off views",
        "",
        f"commit   {commit_of(ROOT)}",
        f"written  {now}",
        f"build    {build}",
        "",
        f"{'level':<11} {'file':<24} {'bytes':>11}  {'sha256':<64}  written (UTC)",
    ]
    lines += [f"{level:<11} {name:<24} {size:>11}  {digest:<64}  {when}" for level, name, size, digest, when in rows]
    lines += ["", "final databases", ""]
    lines += [f"{level:<11} {'6_final.odb':<24} {size:>11}  {digest:<64}  {when}  {state}"
              for level, size, digest, when, state in databases]
    manifest.write_text("\n".join(lines) + "\n")
    say(f"manifest {manifest}, {len(rows)} files")
    say("PASS every view present and written from its level's final database")
    return 0


if __name__ == "__main__":
    sys.exit(main())

# Power per bump tile

import argparse
import hashlib
import json
import math
import os
import sys
import tomllib

import odb

TOP = "samfya_pf"
PARTITIONS = ("pf_bank", "pf_builder")
BUMP_PITCH_UM = 50.0
PAD_UM = 16.0
RECORD_ARRAY = "fakeram_256x64"
REGISTER_FILE = "fakeregfile_"
ODB_MAGIC = b"EHTABDAN"
ROUNDING_MW = 1e-3

failures = []


def log(text):
    print(f"tile_power: {text}", flush=True)


def fail(text):
    failures.append(text)
    log(f"FAIL {text}")


def options():
    parser = argparse.ArgumentParser(prog="tile_power.py")
    parser.add_argument("--build", default="build", help="build folder of every level")
    parser.add_argument("--top-odb", help="top database (default BUILD/samfya_pf/results/6_final.odb)")
    parser.add_argument("--bank-odb", help="bank database (default BUILD/pf_bank/results/6_final.odb)")
    parser.add_argument("--builder-odb", help="builder database (default BUILD/pf_builder/results/6_final.odb)")
    parser.add_argument("--signoff", help="sign-off runs, one folder per level (default BUILD/signoff)")
    parser.add_argument("--bumps", default="signoff/samfya_pf.bumps.toml")
    arguments = parser.parse_args()
    final = os.path.join(arguments.build, "{}", "results", "6_final.odb")
    arguments.odb = {
        TOP: arguments.top_odb or final.format(TOP),
        "pf_bank": arguments.bank_odb or final.format("pf_bank"),
        "pf_builder": arguments.builder_odb or final.format("pf_builder"),
    }
    arguments.signoff = arguments.signoff or os.path.join(arguments.build, "signoff")
    return arguments


# Return the file's path, or None after a failure if it is not there.
def present(path, what):
    if not os.path.isfile(path):
        fail(f"{what} missing: {path}")
        return None
    return path


def read_block(path):
    with open(path, "rb") as stream:
        if stream.read(len(ODB_MAGIC)) != ODB_MAGIC:
            raise ValueError("not an OpenDB database")
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    chip = database.getChip()
    if chip is None or chip.getBlock() is None:
        raise ValueError("no block")
    return chip.getBlock()


def file_hash(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for chunk in iter(lambda: stream.read(1 << 20), b""):
            digest.update(chunk)
    return digest.hexdigest()


# Sign-off writes instance names without the escapes that OpenDB keeps.
def plain(name):
    return name.replace("\\", "")


def read_instances(path):
    rows = {}
    with open(path) as stream:
        header = stream.readline().rstrip("\n").split("\t")
        for column in ("instance", "cell", "total_w"):
            if column not in header:
                raise ValueError(f"no column {column}")
        name_at = header.index("instance")
        cell_at = header.index("cell")
        total_at = header.index("total_w")
        for number, line in enumerate(stream, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(header):
                raise ValueError(f"line {number} has {len(fields)} fields")
            total = float(fields[total_at])
            if not math.isfinite(total):
                raise ValueError(f"line {number}: power {fields[total_at]}")
            if fields[name_at] in rows:
                raise ValueError(f"line {number}: {fields[name_at]} twice")
            rows[fields[name_at]] = (fields[cell_at], total)
    if not rows:
        raise ValueError("no instances")
    return rows


# Collect power.macro_mw over a configuration and the files it includes.
def macro_mw(path):
    with open(path, "rb") as stream:
        config = tomllib.load(stream)
    table = dict(config.get("power", {}).get("macro_mw", {}))
    included = config.get("include", [])
    for name in [included] if isinstance(included, str) else included:
        table.update(macro_mw(name))
    return table


def read_level(name, arguments):
    level = {"name": name, "ready": False}
    folder = os.path.join(arguments.signoff, name)
    instances = present(os.path.join(folder, "power", "instances.tsv"), f"{name} instance power")
    report = present(os.path.join(folder, "report.json"), f"{name} sign-off report")
    config = present(os.path.join("signoff", f"{name}.toml"), f"{name} sign-off configuration")
    if not (instances and report and config):
        return level
    try:
        level["rows"] = read_instances(instances)
    except (OSError, ValueError) as error:
        fail(f"{name} instance power unreadable: {instances}: {error}")
        return level
    try:
        with open(report) as stream:
            result = json.load(stream)
        figures = result["figures"]
        level["power_mw"] = float(figures["power_mw"])
        level["ir_drop_pct"] = figures.get("ir_drop_pct")
        level["verdict"] = result.get("verdict", "?")
        level["ir_status"] = result.get("checks", {}).get("ir", {}).get("status", "not run")
        level["hashes"] = {value for key, value in result.get("inputs", {}).items() if key.endswith(".odb")}
    except (OSError, ValueError, KeyError, TypeError) as error:
        fail(f"{name} sign-off report unreadable: {report}: {error}")
        return level
    try:
        level["macro_mw"] = macro_mw(config)
    except (OSError, ValueError) as error:
        fail(f"{name} sign-off configuration unreadable: {config}: {error}")
        return level
    log(f"{name}: {len(level['rows'])} instances from {instances}, sign-off {level['verdict']}, "
        f"{level['power_mw']:.3f} mW")
    level["ready"] = True
    return level


def read_database(level, path):
    if not present(path, f"{level['name']} database"):
        return None
    log(f"{level['name']}: reading {path}")
    try:
        block = read_block(path)
    except (OSError, ValueError) as error:
        fail(f"{level['name']} database unreadable: {path}: {error}")
        return None
    if level["ready"] and file_hash(path) not in level["hashes"]:
        fail(f"{level['name']}: {path} is not the database that its sign-off run measured")
    return block


# Group coordinates that lie within one pad of each other.
def clusters(values):
    groups = []
    for value in sorted(values):
        if groups and value - groups[-1][0] <= PAD_UM:
            groups[-1].append(value)
        else:
            groups.append([value])
    return groups


def pitch_offset(value):
    return value - BUMP_PITCH_UM * math.floor(value / BUMP_PITCH_UM)


# The feed points of a pad stand on its centre line and 6 um to either side,
# which gives the pads' y exactly, but in x they are the straps under the pad
# and only bound its centre to within half a pad of each strap. The x offset
# is taken equal to the y offset, as the pad array is square, and must lie
# within those bounds. Tiles are centred on the VDD pads, so every tile holds
# exactly one VDD pad and the VSS pads lie on the tile corners.
def tile_origin(path):
    with open(path, "rb") as stream:
        points = tomllib.load(stream)["power"]["sources"]["VDD"]
    if not points:
        raise ValueError("no VDD feed points")
    centres_y = [(group[0] + group[-1]) / 2 for group in clusters(point[2] for point in points)]
    offsets_y = [pitch_offset(centre) for centre in centres_y]
    offset = offsets_y[0]
    if max(offsets_y) - min(offsets_y) > 1e-3:
        raise ValueError(f"VDD pad rows off one {BUMP_PITCH_UM} um grid: {centres_y}")
    for group in clusters(point[1] for point in points):
        low = group[-1] - PAD_UM / 2
        high = group[0] + PAD_UM / 2
        nearest = low + pitch_offset(offset - low + BUMP_PITCH_UM / 2) - BUMP_PITCH_UM / 2
        if not low - 1e-3 <= nearest <= high + 1e-3:
            raise ValueError(f"no VDD pad centre at offset {offset:.3f} um over the straps at x {group}")
    origin = offset - BUMP_PITCH_UM / 2
    log(f"bumps: {len(points)} VDD feed points, pads at {offset:.3f} + {BUMP_PITCH_UM:g} n um, "
        f"tiles from {origin:.3f} um")
    return origin


# Map a point of a partition, counted from its lower-left corner, into a copy
# placed with the given orientation, counted from the copy's lower-left corner.
def orient_point(orient, width, height, x, y):
    return {
        "R0": (x, y),
        "MX": (x, height - y),
        "MY": (width - x, y),
        "R180": (width - x, height - y),
        "R90": (height - y, x),
        "R270": (y, width - x),
        "MXR90": (y, x),
        "MYR90": (height - y, width - x),
    }[orient]


def centre(box):
    return ((box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2)


# Check every signal pin of a copy against the top's own view of that pin.
def check_pins(copy, block):
    die = block.getDieArea()
    width = die.xMax() - die.xMin()
    height = die.yMax() - die.yMin()
    place = copy.getBBox()
    orient = copy.getOrient()
    checked = 0
    for iterm in copy.getITerms():
        if iterm.getSigType() in ("POWER", "GROUND"):
            continue
        bterm = block.findBTerm(iterm.getMTerm().getName())
        if bterm is None:
            fail(f"{copy.getName()}: pin {iterm.getMTerm().getName()} is not in the partition's database")
            continue
        x, y = centre(bterm.getBBox())
        x, y = orient_point(orient, width, height, x - die.xMin(), y - die.yMin())
        expected = centre(iterm.getBBox())
        if abs(place.xMin() + x - expected[0]) > 1 or abs(place.yMin() + y - expected[1]) > 1:
            fail(f"{copy.getName()}: pin {bterm.getName()} maps to ({place.xMin() + x:.0f}, "
                 f"{place.yMin() + y:.0f}) dbu, the top has it at ({expected[0]:.0f}, {expected[1]:.0f})")
            return checked
        checked += 1
    return checked


class Tiles:
    def __init__(self, block, origin_um):
        self.dbu = block.getDbUnitsPerMicron()
        die = block.getDieArea()
        self.die = [value / self.dbu for value in (die.xMin(), die.yMin(), die.xMax(), die.yMax())]
        self.origin = origin_um
        self.first = [math.floor((self.die[axis] - origin_um) / BUMP_PITCH_UM) for axis in (0, 1)]
        self.last = [math.ceil((self.die[axis + 2] - origin_um) / BUMP_PITCH_UM) - 1 for axis in (0, 1)]
        self.power = {}
        self.macro_power = {}
        self.records = {}
        self.register_files = {}
        self.lost_mw = 0.0
        self.lost = []

    def index(self, x_um, y_um):
        if not (self.die[0] <= x_um <= self.die[2] and self.die[1] <= y_um <= self.die[3]):
            return None
        column = min(math.floor((x_um - self.origin) / BUMP_PITCH_UM), self.last[0])
        row = min(math.floor((y_um - self.origin) / BUMP_PITCH_UM), self.last[1])
        return column, row

    def add(self, name, x_dbu, y_dbu, power_w, macro=False):
        tile = self.index(x_dbu / self.dbu, y_dbu / self.dbu)
        if tile is None:
            self.lost.append(name)
            self.lost_mw += power_w * 1e3
            return None
        self.power[tile] = self.power.get(tile, 0.0) + power_w
        if macro:
            self.macro_power[tile] = self.macro_power.get(tile, 0.0) + power_w
        return tile

    def count(self, table, tile):
        table[tile] = table.get(tile, 0) + 1

    def span(self, axis, index):
        low = max(self.origin + index * BUMP_PITCH_UM, self.die[axis])
        high = min(self.origin + (index + 1) * BUMP_PITCH_UM, self.die[axis + 2])
        return low, high

    def all(self):
        for row in range(self.first[1], self.last[1] + 1):
            for column in range(self.first[0], self.last[0] + 1):
                yield column, row


# Count the arrays of one level by the tile that holds their centre.
def place_macros(block, tiles, where, prefix="", skip=()):
    for inst in block.getInsts():
        master = inst.getMaster()
        if not master.isBlock() or master.getName() in skip:
            continue
        x, y = where(centre(inst.getBBox()))
        tile = tiles.index(x / tiles.dbu, y / tiles.dbu)
        if tile is None:
            fail(f"{prefix}{plain(inst.getName())} lies outside the die")
            continue
        if master.getName() == RECORD_ARRAY:
            tiles.count(tiles.records, tile)
        if master.getName().startswith(REGISTER_FILE):
            tiles.count(tiles.register_files, tile)
        log(f"  {prefix}{plain(inst.getName())} {master.getName()} at ({x / tiles.dbu:.3f}, "
            f"{y / tiles.dbu:.3f}), tile {tile[0]},{tile[1]}")


# Place one level's instance power: its cells at their centres, each macro
# with the level's macro_mw added as sign-off adds it.
def place_level(level, block, tiles, where, prefix="", skip=()):
    placed_w = 0.0
    names = {plain(inst.getName()): inst for inst in block.getInsts()}
    missing = [name for name in level["rows"] if name not in names]
    if missing:
        fail(f"{level['name']}: {len(missing)} instances with power are not in the database, "
             f"first {missing[:3]}")
    unplaced = 0
    for name, (cell, power_w) in level["rows"].items():
        inst = names.get(name)
        if inst is None or cell in skip:
            continue
        if not inst.isPlaced():
            unplaced += 1
        master = inst.getMaster()
        power_w += level["macro_mw"].get(master.getName(), 0.0) * 1e-3
        x, y = where(centre(inst.getBBox()))
        tile = tiles.add(prefix + name, x, y, power_w, master.isBlock())
        placed_w += power_w if tile is not None else 0.0
    if unplaced:
        fail(f"{level['name']}: {unplaced} instances with power are not placed")
    return placed_w * 1e3


def main():
    arguments = options()
    # sign-off power of every level
    levels = {name: read_level(name, arguments) for name in (TOP,) + PARTITIONS}
    top = levels[TOP]
    if top["ready"]:
        for name in PARTITIONS:
            if name in top["macro_mw"]:
                fail(f"the top's configuration sets macro_mw for {name}, so its run does not "
                     f"count the partition's own power")

    # tile grid from the bump feed points
    try:
        origin = tile_origin(arguments.bumps)
    except (OSError, ValueError, KeyError, TypeError, IndexError) as error:
        fail(f"bump feed points in {arguments.bumps}: {error}")
        origin = None

    # databases
    blocks = {name: read_database(levels[name], arguments.odb[name]) for name in (TOP,) + PARTITIONS}
    top_block = blocks[TOP]
    if top_block is None or origin is None:
        log("FAIL")
        return 1
    tiles = Tiles(top_block, origin)

    # top cells
    place_macros(top_block, tiles, lambda point: point, skip=PARTITIONS)
    top_mw = 0.0
    view_mw = 0.0
    if top["ready"]:
        view_mw = sum(power for cell, power in top["rows"].values() if cell in PARTITIONS) * 1e3
        top_mw = place_level(top, top_block, tiles, lambda point: point, skip=PARTITIONS)
        log(f"{TOP}: own cells {top_mw:.3f} mW, partition instances {view_mw:.3f} mW in its table, "
            f"replaced by their own runs")
    else:
        log(f"{TOP}: own cells not counted, their power is missing")

    # partition copies
    copies = {name: [] for name in PARTITIONS}
    for inst in top_block.getInsts():
        if inst.getMaster().getName() in copies:
            copies[inst.getMaster().getName()].append(inst)
    partition_mw = {}
    for name in PARTITIONS:
        block = blocks[name]
        if not copies[name]:
            fail(f"the top has no instance of {name}")
        if block is None:
            continue
        die = block.getDieArea()
        for copy in sorted(copies[name], key=lambda inst: inst.getName()):
            master = copy.getMaster()
            place = copy.getBBox()
            if (master.getWidth(), master.getHeight()) != (die.xMax() - die.xMin(), die.yMax() - die.yMin()):
                fail(f"{copy.getName()}: the top's {name} is {master.getWidth()} x {master.getHeight()} dbu, "
                     f"its database {die.xMax() - die.xMin()} x {die.yMax() - die.yMin()}")
                continue
            if not copy.isPlaced():
                fail(f"{copy.getName()} is not placed")
            pins = check_pins(copy, block)
            corner = orient_point(copy.getOrient(), master.getWidth(), master.getHeight(), 0, 0)
            log(f"{copy.getName()}: {name} {copy.getOrient()} at ({place.xMin() / tiles.dbu:.3f}, "
                f"{place.yMin() / tiles.dbu:.3f}), {pins} pins where the top has them, its lower-left "
                f"corner at ({(place.xMin() + corner[0]) / tiles.dbu:.3f}, {(place.yMin() + corner[1]) / tiles.dbu:.3f})")

            def where(point, copy=copy, place=place, die=die, master=master):
                x, y = orient_point(copy.getOrient(), master.getWidth(), master.getHeight(),
                                    point[0] - die.xMin(), point[1] - die.yMin())
                return place.xMin() + x, place.yMin() + y

            place_macros(block, tiles, where, prefix=copy.getName() + "/")
            if not levels[name]["ready"]:
                continue
            partition_mw[copy.getName()] = place_level(levels[name], block, tiles, where,
                                                       prefix=copy.getName() + "/")

    # tile table
    print()
    print(f"{'col':>4} {'row':>4} {'x from':>9} {'x to':>9} {'y from':>9} {'y to':>9} "
          f"{'power mW':>9} {'SRAM mW':>9} {RECORD_ARRAY:>15} {'register files':>15}")
    total_mw = 0.0
    for tile in tiles.all():
        x_low, x_high = tiles.span(0, tile[0])
        y_low, y_high = tiles.span(1, tile[1])
        power_mw = tiles.power.get(tile, 0.0) * 1e3
        total_mw += power_mw
        print(f"{tile[0]:>4} {tile[1]:>4} {x_low:9.3f} {x_high:9.3f} {y_low:9.3f} {y_high:9.3f} "
              f"{power_mw:9.3f} {tiles.macro_power.get(tile, 0.0) * 1e3:9.3f} "
              f"{tiles.records.get(tile, 0):>15} {tiles.register_files.get(tile, 0):>15}")
    print(f"{'total':>9} {'':>39} {total_mw:9.3f}")
    print()

    # levels against their sign-off figures
    if tiles.lost:
        fail(f"{len(tiles.lost)} instances ({tiles.lost_mw:.3f} mW) lie outside the die, first {tiles.lost[:3]}")
    print(f"{'level':<12} {'instance':<12} {'sign-off':>8} {'power mW':>9} {'placed mW':>10} "
          f"{'IR drop %':>9} {'ir':>8}")
    for name in (TOP,) + PARTITIONS:
        level = levels[name]
        if name == TOP:
            placed = {"(own cells)": top_mw if level["ready"] else None}
        else:
            placed = {copy.getName(): partition_mw.get(copy.getName()) for copy in copies[name]}
        for instance, value in placed.items():
            if not level["ready"]:
                print(f"{name:<12} {instance:<12} {'missing':>8}")
                continue
            drop = level["ir_drop_pct"]
            print(f"{name:<12} {instance:<12} {level['verdict']:>8} {level['power_mw']:9.3f} "
                  f"{'-' if value is None else f'{value:.3f}':>10} "
                  f"{'-' if drop is None else f'{drop:.3f}':>9} {level['ir_status']:>8}")
            if name != TOP and value is not None and abs(value - level["power_mw"]) > ROUNDING_MW:
                fail(f"{instance}: {value:.4f} mW placed, the {name} sign-off run gives "
                     f"{level['power_mw']:.4f} mW")
    print()

    # total against the sign-off figures
    partitions_mw = sum(levels[name]["power_mw"] * len(copies[name]) for name in PARTITIONS
                        if levels[name]["ready"])
    if top["ready"] and all(levels[name]["ready"] for name in PARTITIONS):
        expected_mw = top["power_mw"] - view_mw
        log(f"total {total_mw:.3f} mW in the tiles, {expected_mw:.3f} mW by sign-off "
            f"(the top's {top['power_mw']:.3f} mW less {view_mw:.3f} mW of partition instances in its table)")
        if abs(total_mw - expected_mw) > ROUNDING_MW:
            fail(f"the tiles hold {total_mw:.3f} mW, sign-off counts {expected_mw:.3f} mW")
    else:
        log(f"total {total_mw:.3f} mW in the tiles, of them {partitions_mw:.3f} mW of partition copies "
            f"by their sign-off runs")
        fail("the total is not checked against sign-off, since a level's power is missing")

    # placement rules
    # The power per tile is reported only. The static drop that it stood for
    # is measured by sign-off at every level.
    worst = max(tiles.all(), key=lambda tile: tiles.power.get(tile, 0.0))
    log(f"most power in one tile: {tiles.power.get(worst, 0.0) * 1e3:.3f} mW, tile {worst[0]},{worst[1]}")
    for tile in tiles.all():
        if tiles.records.get(tile, 0) > 2:
            fail(f"tile {tile[0]},{tile[1]} holds {tiles.records[tile]} {RECORD_ARRAY}")
    if blocks["pf_builder"] is not None:
        if len(tiles.register_files) < 2:
            fail(f"the builder's register files lie in {len(tiles.register_files)} tile(s)")

    if failures:
        log(f"FAIL, {len(failures)} problem(s)")
        return 1
    log("PASS")
    return 0


sys.exit(main())

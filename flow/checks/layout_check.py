# ============================================================================
# layout_check.py: routed layout against the floorplan targets
# ============================================================================
#
# Run as: openroad -python -exit -no_init layout_check.py [--tile TILE_ODB
#         --slices SLICE_SITES] [--top TOP_ODB --power SIGNOFF_CONFIG]

import argparse
import os
import sys
import tomllib

import odb

from verdict import failures, fail, judge, note, passed, finish

SLVT_SHARE_LIMIT = 0.25
TILE_UTILIZATION = 0.58
UTILIZATION_TOLERANCE = 0.025
ASPECT_TOLERANCE = 0.05
CHANNEL_LIMIT_UM = 12.0
TILE_MASTER = "mlse_tile"
TILE_ROWS = {"south": [f"u_tile_{index}" for index in range(4)],
             "north": [f"u_tile_{index}" for index in range(4, 8)]}
SLICE_ENGINES = 4
SLICE_REGISTERS = 4 * 10 + 4 * 16 * 2
SLICE_NAMES = ("path_metric", "survivor")
FIXED_STATUSES = {"FIRM", "LOCKED"}
BUMP_PITCH_UM = 50.0
BUMP_PAD_UM = 16.0
BUMP_LAYER = "M9"


# ----------------------------------------------------------------------------
# Database helpers
# ----------------------------------------------------------------------------

def read_block(path):
    if not os.path.isfile(path):
        sys.exit(f"layout_check: {path} does not exist")
    db = odb.dbDatabase.create()
    if odb.read_db(db, path) is None or db.getChip() is None:
        sys.exit(f"layout_check: cannot read {path}")
    return db, db.getChip().getBlock()


def microns(block, value):
    return value / block.getDbUnitsPerMicron()


def area(block, width, height):
    return microns(block, width) * microns(block, height)


# Fill, decap and tap cells carry no logic, so they are counted apart
def cell_kind(master):
    if master.isBlock():
        return "macro"
    kind = master.getType()
    if kind == "CORE_SPACER":
        return "decap" if master.getName().startswith("DECAP") else "fill"
    if kind == "CORE_WELLTAP" or kind.startswith("ENDCAP"):
        return "tap"
    return "logic"


# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

def check_threshold_share(block):
    counts = {}
    slvt = {}
    for inst in block.getInsts():
        master = inst.getMaster()
        kind = cell_kind(master)
        counts[kind] = counts.get(kind, 0) + 1
        if master.getName().endswith("_SL"):
            slvt[kind] = slvt.get(kind, 0) + 1
    cells = counts.get("logic", 0)
    share = slvt.get("logic", 0) / cells if cells else 1.0
    judge(cells > 0 and share <= SLVT_SHARE_LIMIT,
          f"SLVT {slvt.get('logic', 0)} of {cells} standard cells, {100 * share:.1f}%, "
          f"limit {100 * SLVT_SHARE_LIMIT:.0f}% (logic, flops, buffers and ties counted)")
    others = ("fill", "decap", "tap", "macro")
    listed = [f"{counts.get(kind, 0)} {kind}" for kind in others]
    note(f"not counted: {', '.join(listed[:-1])} and {listed[-1]} cells, "
         f"{sum(slvt.get(kind, 0) for kind in others)} of them SLVT")


def check_tile_outline(block):
    core = block.getCoreArea()
    die = block.getDieArea()
    used = 0.0
    for inst in block.getInsts():
        master = inst.getMaster()
        if cell_kind(master) in ("logic", "tap", "macro"):
            used += area(block, master.getWidth(), master.getHeight())
    utilization = used / area(block, core.dx(), core.dy())
    judge(abs(utilization - TILE_UTILIZATION) <= UTILIZATION_TOLERANCE,
          f"utilization {100 * utilization:.1f}% against {100 * TILE_UTILIZATION:.0f}% "
          f"+/- {100 * UTILIZATION_TOLERANCE:.1f} (standard cells, taps and the SRAM over the core, "
          f"fill and decap left out)")
    aspect = die.dy() / die.dx()
    judge(abs(aspect - 1.0) <= ASPECT_TOLERANCE,
          f"die {microns(block, die.dx()):.3f} x {microns(block, die.dy()):.3f} um, "
          f"aspect {aspect:.3f}, square within {100 * ASPECT_TOLERANCE:.0f}%")


def read_slice_sites(path):
    sites = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if len(words) != 4:
                fail(f"{path} line {number} is not 'name x y orientation'")
                continue
            name, x, y, orientation = words
            sites.append((name, float(x), float(y), orientation))
    return sites


def slice_register(name):
    engine, _, register = name.partition("/")
    return engine.startswith("u_engine_") and register.split("\\[")[0] in SLICE_NAMES


def check_slices(block, path):
    sites = read_slice_sites(path)
    expected = SLICE_ENGINES * SLICE_REGISTERS
    judge(len(sites) == expected,
          f"{len(sites)} slice sites in {path}, {SLICE_ENGINES} engines x {SLICE_REGISTERS} registers "
          f"make {expected}")

    dbu = block.getDbUnitsPerMicron()
    missing = []
    moved = []
    turned = []
    loose = []
    for name, x, y, orientation in sites:
        inst = block.findInst(name)
        if inst is None:
            missing.append(name)
            continue
        location_x, location_y = inst.getLocation()
        if location_x != round(x * dbu) or location_y != round(y * dbu):
            moved.append(f"{name} at {location_x / dbu:.3f} {location_y / dbu:.3f}, scripted {x:.3f} {y:.3f}")
        if inst.getOrient() != orientation:
            turned.append(f"{name} {inst.getOrient()}, scripted {orientation}")
        if inst.getPlacementStatus() not in FIXED_STATUSES:
            loose.append(f"{name} {inst.getPlacementStatus()}")

    found = len(sites) - len(missing)
    judge(not missing, f"{found} of {len(sites)} slice registers in the routed tile"
          + (f" (first missing: {missing[0]})" if missing else ""))
    judge(not moved, f"{found - len(moved)} of {found} at their scripted location"
          + (f" (first moved: {moved[0]})" if moved else ""))
    judge(not turned, f"{found - len(turned)} of {found} in their scripted orientation"
          + (f" (first turned: {turned[0]})" if turned else ""))
    judge(not loose, f"{found - len(loose)} of {found} fixed"
          + (f" (first loose: {loose[0]})" if loose else ""))

    # Every metric and survivor register of the routed tile is in the list
    listed = {name for name, *_ in sites}
    extra = sorted(inst.getName() for inst in block.getInsts()
                   if slice_register(inst.getName()) and inst.getName() not in listed)
    judge(not extra, f"no metric or survivor register outside the list"
          + (f" ({len(extra)} are, first {extra[0]})" if extra else ""))


def check_tile_array(block, tile_block):
    tiles = {inst.getName(): inst for inst in block.getInsts() if inst.getMaster().getName() == TILE_MASTER}
    wanted = [name for row in TILE_ROWS.values() for name in row]
    judge(sorted(tiles) == sorted(wanted), f"{len(tiles)} tiles of {TILE_MASTER} ({', '.join(sorted(tiles))})")
    if sorted(tiles) != sorted(wanted):
        return

    turned = [f"{name} {inst.getOrient()}" for name, inst in tiles.items() if inst.getOrient() != "R0"]
    judge(not turned, "every tile in R0" + (f" ({', '.join(turned)} not)" if turned else ""))
    loose = [name for name, inst in tiles.items() if not inst.isFixed()]
    judge(not loose, "every tile fixed" + (f" ({', '.join(loose)} not)" if loose else ""))

    if tile_block is not None:
        master = tiles[wanted[0]].getMaster()
        die = tile_block.getDieArea()
        judge(master.getWidth() == die.dx() and master.getHeight() == die.dy(),
              f"tile view {microns(block, master.getWidth()):.3f} x {microns(block, master.getHeight()):.3f} um "
              f"matches the routed tile's die")

    # Rows by their lower edge, south first
    rows = {}
    for name, inst in tiles.items():
        rows.setdefault(inst.getBBox().yMin(), []).append(name)
    bottoms = sorted(rows)
    judge(len(bottoms) == 2 and all(len(rows[bottom]) == 4 for bottom in bottoms),
          f"{len(bottoms)} rows, of {' and '.join(str(len(rows[bottom])) for bottom in bottoms)} tiles")
    if len(bottoms) != 2:
        return
    for edge, bottom in zip(("south", "north"), bottoms):
        judge(sorted(rows[bottom]) == TILE_ROWS[edge],
              f"{edge} row holds {', '.join(sorted(rows[bottom]))}")

    # Channels between neighbours in a row, and between the rows by column
    widths = []
    ordered = []
    for bottom in bottoms:
        row = sorted((tiles[name] for name in rows[bottom]), key=lambda inst: inst.getBBox().xMin())
        ordered.append(row)
        for west, east in zip(row, row[1:]):
            widths.append((f"{west.getName()} to {east.getName()}",
                           microns(block, east.getBBox().xMin() - west.getBBox().xMax())))
    for south, north in zip(*ordered):
        widths.append((f"{south.getName()} to {north.getName()}",
                       microns(block, north.getBBox().yMin() - south.getBBox().yMax())))
        note(f"{south.getName()} and {north.getName()} offset by "
             f"{microns(block, north.getBBox().xMin() - south.getBBox().xMin()):.3f} um in x")
    for label, width in widths:
        judge(0 < width <= CHANNEL_LIMIT_UM, f"channel {label} {width:.3f} um, limit {CHANNEL_LIMIT_UM:.0f} um")


# Each rail's power sources in the sign-off configuration must lie on its own
# M9 straps and form bumps: groups of sources on one strap, no longer than a
# pad, whose centres make a grid of the bump pitch that leaves no part of
# the die farther from a bump than the pitch
def group_bumps(points):
    bumps = []
    for x, y in sorted(points):
        if bumps and abs(bumps[-1][0][0] - x) < 1e-6 and y - bumps[-1][-1][1] <= BUMP_PAD_UM / 2:
            bumps[-1].append((x, y))
        else:
            bumps.append([(x, y)])
    return bumps


def check_bumps(block, path):
    try:
        with open(path, "rb") as handle:
            sources = tomllib.load(handle)["power"]["sources"]
    except (OSError, KeyError, tomllib.TOMLDecodeError) as error:
        fail(f"power sources readable from {path} ({error})")
        return
    die = block.getDieArea()
    width = microns(block, die.dx())
    height = microns(block, die.dy())
    dbu = block.getDbUnitsPerMicron()
    for rail in ("VDD", "VSS"):
        points = sources.get(rail, [])
        net = block.findNet(rail)
        straps = []
        if net is not None:
            for swire in net.getSWires():
                for box in swire.getWires():
                    if not box.isVia() and box.getTechLayer().getName() == BUMP_LAYER:
                        straps.append(box)
        judge(bool(points) and bool(straps), f"{rail}: {len(points)} power sources, {len(straps)} {BUMP_LAYER} straps")
        if not points or not straps:
            continue

        off = []
        for layer, x, y in points:
            inside = any(box.xMin() <= round(x * dbu) <= box.xMax() and box.yMin() <= round(y * dbu) <= box.yMax()
                         for box in straps)
            if layer != BUMP_LAYER or not inside:
                off.append(f"({x:.3f}, {y:.3f}) on {layer}")
        judge(not off, f"{rail}: every source on a {BUMP_LAYER} strap of its rail"
              + (f" ({len(off)} not, first {off[0]})" if off else ""))

        bumps = group_bumps([(x, y) for _, x, y in points])
        lengths = [bump[-1][1] - bump[0][1] for bump in bumps]
        judge(max(lengths) <= BUMP_PAD_UM + 0.01,
              f"{rail}: {len(bumps)} bumps, longest row of sources {max(lengths):.1f} um, pad {BUMP_PAD_UM:.0f} um")
        centres = [(bump[0][0], round((bump[0][1] + bump[-1][1]) / 2, 3)) for bump in bumps]
        columns = sorted({x for x, _ in centres})
        rows = sorted({y for _, y in centres})
        steps = [b - a for a, b in zip(columns, columns[1:])] + [b - a for a, b in zip(rows, rows[1:])]
        judge(len(centres) == len(columns) * len(rows) and all(abs(step - BUMP_PITCH_UM) < 0.01 for step in steps),
              f"{rail}: bumps in {len(columns)} x {len(rows)}, pitch {BUMP_PITCH_UM:.0f} um")
        margins = [columns[0], width - columns[-1], rows[0], height - rows[-1]]
        judge(all(0 <= margin <= BUMP_PITCH_UM for margin in margins),
              f"{rail}: bumps within {BUMP_PITCH_UM:.0f} um of every die edge "
              f"({', '.join(f'{margin:.1f}' for margin in margins)} um from west, east, south, north)")


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="routed layout against the floorplan targets")
    parser.add_argument("--tile", help="routed tile database")
    parser.add_argument("--slices", help="slice sites that the slicing script wrote")
    parser.add_argument("--top", help="routed top database")
    parser.add_argument("--power", help="sign-off configuration whose power sources the top's bumps give")
    arguments = parser.parse_args()
    if not arguments.tile and not arguments.top:
        sys.exit("layout_check: give --tile, --top or both")
    if arguments.tile and not arguments.slices:
        sys.exit("layout_check: the tile needs --slices")
    if arguments.top and not arguments.power:
        sys.exit("layout_check: the top needs --power")

    tile_block = None
    databases = []
    if arguments.tile:
        db, tile_block = read_block(arguments.tile)
        databases.append(db)
        print(f"layout check of {tile_block.getName()} in {arguments.tile}")
        check_threshold_share(tile_block)
        check_tile_outline(tile_block)
        check_slices(tile_block, arguments.slices)

    if arguments.top:
        db, top_block = read_block(arguments.top)
        databases.append(db)
        print(f"layout check of {top_block.getName()} in {arguments.top}")
        check_threshold_share(top_block)
        check_tile_array(top_block, tile_block)
        check_bumps(top_block, arguments.power)

    finish("layout check")


main()

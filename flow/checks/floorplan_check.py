# ============================================================================
# floorplan_check.py: placed tile against its floorplan and scan targets
# ============================================================================
#
# Run as: openroad -python -exit -no_init floorplan_check.py PLACED_ODB SETTINGS_TCL

import fnmatch
import subprocess
import sys

import odb

from verdict import failures, fail, judge, passed, finish

UTILIZATION_TOLERANCE = 0.025
ASPECT_TOLERANCE = 0.05
LEGAL_ORIENTATIONS = {"R0", "R180", "MX", "MY"}
ROUTING_LAYERS = ["M1", "M2", "M3", "M4", "M5"]
SETTINGS = [
    "core_utilization", "core_aspect_ratio", "macro_orientation", "macro_halo_um", "macro_edge_gap_um",
    "min_routing_layer", "max_routing_layer", "clock_min_layer", "pin_layer_horizontal", "pin_layer_vertical",
    "strap_layer", "scan_chain_count", "scan_in_port", "scan_out_port", "scan_enable_port", "clock_port",
]


# ----------------------------------------------------------------------------
# Settings
# ----------------------------------------------------------------------------

def read_settings(path):
    script = f"source {{{path}}}\n"
    script += "foreach name {%s} { puts \"$name\\t[set $name]\" }\n" % " ".join(SETTINGS)
    script += "foreach {edge from to patterns} $pin_groups { puts \"group\\t$edge $from $to $patterns\" }\n"
    script += "puts \"twins\\t[dict values $scan_flop_twins]\"\n"
    script += "foreach {engine quadrant} $engine_quadrants { puts \"engine\\t$engine $quadrant\" }\n"
    result = subprocess.run(["tclsh"], input=script, capture_output=True, text=True)
    if result.returncode:
        sys.exit(f"floorplan_check: cannot read {path}: {result.stderr.strip()}")
    settings = {"groups": [], "engines": []}
    for line in result.stdout.splitlines():
        name, value = line.split("\t", 1)
        if name == "engine":
            settings["engines"].append(tuple(value.split()))
        elif name == "group":
            edge, start, end, *patterns = value.split()
            settings["groups"].append((edge, float(start), float(end), patterns))
        else:
            settings[name] = value
    return settings


# ----------------------------------------------------------------------------
# Database helpers
# ----------------------------------------------------------------------------

def microns(block, value):
    return value / block.getDbUnitsPerMicron()


def rect(box):
    return odb.Rect(box.xMin(), box.yMin(), box.xMax(), box.yMax())


def overlap(first, second):
    return first.xMin() < second.xMax() and first.xMax() > second.xMin() \
        and first.yMin() < second.yMax() and first.yMax() > second.yMin()


def box_area(block, box):
    return microns(block, box.dx()) * microns(block, box.dy())


def layer_index(name):
    return ROUTING_LAYERS.index(name) if name in ROUTING_LAYERS else len(ROUTING_LAYERS) + 1


def pin_edge(block, bterm):
    die = block.getDieArea()
    for pin in bterm.getBPins():
        for box in pin.getBoxes():
            if box.xMin() <= die.xMin():
                return "west", box.yMin(), box.getTechLayer().getName()
            if box.xMax() >= die.xMax():
                return "east", box.yMin(), box.getTechLayer().getName()
            if box.yMin() <= die.yMin():
                return "south", box.xMin(), box.getTechLayer().getName()
            if box.yMax() >= die.yMax():
                return "north", box.xMin(), box.getTechLayer().getName()
    return None, None, None


# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

def check_outline(block, settings):
    core = block.getCoreArea()
    placed = 0.0
    for inst in block.getInsts():
        if inst.isPlaced():
            placed += box_area(block, rect(inst.getBBox()))
    utilization = placed / box_area(block, core)
    target = float(settings["core_utilization"])
    judge(abs(utilization - target) <= UTILIZATION_TOLERANCE,
          f"utilization {100 * utilization:.1f}% against {100 * target:.0f}% +/- {100 * UTILIZATION_TOLERANCE:.1f}")
    aspect = core.dy() / core.dx()
    judge(abs(aspect - float(settings["core_aspect_ratio"])) <= ASPECT_TOLERANCE,
          f"core {microns(block, core.dx()):.2f} x {microns(block, core.dy()):.2f} um, aspect {aspect:.3f}")


def check_macro(block, settings):
    macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
    judge(len(macros) == 1, f"{len(macros)} macro in the tile")
    core = block.getCoreArea()
    halo = round(float(settings["macro_halo_um"]) * block.getDbUnitsPerMicron())
    gap = round(float(settings["macro_edge_gap_um"]) * block.getDbUnitsPerMicron())
    for macro in macros:
        name = macro.getName()
        orientation = macro.getOrient()
        box = rect(macro.getBBox())
        judge(orientation in LEGAL_ORIENTATIONS and orientation == settings["macro_orientation"],
              f"{name} orientation {orientation}, set to {settings['macro_orientation']}")
        judge(macro.getPlacementStatus() in ("FIRM", "LOCKED", "COVER"),
              f"{name} placement status {macro.getPlacementStatus()}")
        judge(box.xMin() == core.xMin() + gap, f"{name} on the west edge of the core")
        centre_offset = abs((box.yMin() + box.yMax()) - (core.yMin() + core.yMax())) / 2
        judge(centre_offset <= block.getRows()[0].getSite().getHeight(),
              f"{name} centred on the west edge, {microns(block, centre_offset):.2f} um off")

        # Signal pins face east, towards the engines
        east = 0
        west = 0
        for iterm in macro.getITerms():
            if iterm.getSigType() in ("POWER", "GROUND"):
                continue
            if rect(iterm.getBBox()).xMax() >= box.xMax():
                east += 1
            else:
                west += 1
        judge(west == 0 and east > 0, f"{name} pins face east ({east} east, {west} elsewhere)")

        keep_out = odb.Rect(box.xMin() - halo, box.yMin() - halo, box.xMax() + halo, box.yMax() + halo)
        intruders = []
        for inst in block.getInsts():
            if inst == macro or not inst.isPlaced():
                continue
            other = rect(inst.getBBox())
            if other.xMin() < keep_out.xMax() and other.xMax() > keep_out.xMin() \
                    and other.yMin() < keep_out.yMax() and other.yMax() > keep_out.yMin():
                intruders.append(inst.getName())
        judge(not intruders, f"{name} keep-out of {settings['macro_halo_um']} um holds no cell"
              + (f" ({len(intruders)} do, {intruders[0]} first)" if intruders else ""))


def check_engines(block, settings):
    core = block.getCoreArea()
    macro_east = max(rect(inst.getBBox()).xMax() for inst in block.getInsts() if inst.getMaster().isBlock())
    halo = round(float(settings["macro_halo_um"]) * block.getDbUnitsPerMicron())
    middle_x = (macro_east + halo + core.xMax()) / 2
    middle_y = (core.yMin() + core.yMax()) / 2
    for engine, quadrant in settings["engines"]:
        inside = 0
        total = 0
        for inst in block.getInsts():
            if not inst.getName().startswith(engine + "/"):
                continue
            box = rect(inst.getBBox())
            x = (box.xMin() + box.xMax()) / 2
            y = (box.yMin() + box.yMax()) / 2
            north = y >= middle_y
            east = x >= middle_x
            total += 1
            inside += quadrant == f"{'north' if north else 'south'}_{'east' if east else 'west'}"
        share = inside / total if total else 0.0
        judge(share >= 0.9, f"{engine}: {100 * share:.1f}% of {total} cells in the {quadrant} quadrant")


def supply_shapes(block):
    shapes = []
    for net in block.getNets():
        if not net.isSpecial():
            continue
        for swire in net.getSWires():
            for shape in swire.getWires():
                if not shape.isVia():
                    shapes.append((shape.getTechLayer().getName(), rect(shape)))
    return shapes


def check_pins(block, settings):
    die = block.getDieArea()
    straps = supply_shapes(block)
    wrong = []
    placed = 0
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        name = bterm.getName()
        edge, position, layer = pin_edge(block, bterm)
        if edge is None:
            wrong.append(f"{name} not on the die edge")
            continue
        placed += 1
        if layer_index(layer) >= len(ROUTING_LAYERS):
            wrong.append(f"{name} on {layer}")
        for pin in bterm.getBPins():
            for box in pin.getBoxes():
                shape = rect(box)
                if any(strap_layer == box.getTechLayer().getName() and overlap(shape, strap)
                       for strap_layer, strap in straps):
                    wrong.append(f"{name} overlaps a supply strap")
        if name == settings["clock_port"]:
            middle = (die.xMin() + die.xMax()) / 2
            if edge != "south" or abs(position - middle) > block.getDbUnitsPerMicron():
                wrong.append(f"{name} not at the centre of the south edge")
            continue
        group = next((group for group in settings["groups"]
                      if any(fnmatch.fnmatchcase(name, pattern) for pattern in group[3])), None)
        if group is None:
            wrong.append(f"{name} in no pin group")
            continue
        side, start, end, _ = group
        length = die.dy() if side in ("west", "east") else die.dx()
        if edge != side or not start * length <= position <= end * length:
            wrong.append(f"{name} on {edge} at {microns(block, position):.2f} um, set to {side} {start}-{end}")
    judge(not wrong, f"{placed} pins on their edges, in their groups and clear of the straps"
          + (f" ({len(wrong)} not, {wrong[0]} first)" if wrong else ""))


def trace_chain(block, start_net, flop_masters):
    chain = []
    net = start_net
    last_net = start_net
    seen = set()
    while net is not None and net.getName() not in seen:
        seen.add(net.getName())
        last_net = net
        next_net = None
        loads = list(net.getITerms())
        while loads:
            iterm = loads.pop()
            inst = iterm.getInst()
            pin = iterm.getMTerm().getName()
            master = inst.getMaster()
            if master.getName() in flop_masters and pin == "SI":
                chain.append(inst)
                next_net = inst.findITerm("QN").getNet()
                break
            if master.getName().startswith(("BUF", "HB")) and iterm.isInputSignal():
                for output in inst.getITerms():
                    if output.isOutputSignal() and output.getNet() is not None:
                        loads.extend(output.getNet().getITerms())
        net = next_net
    return chain, last_net


def check_scan(block, settings):
    flop_masters = set(settings["twins"].split())
    flops = [inst for inst in block.getInsts() if inst.getMaster().getName() in flop_masters]
    plain = [inst.getName() for inst in block.getInsts()
             if inst.getMaster().isSequential() and not inst.getMaster().isBlock()
             and inst.getMaster().getName() not in flop_masters and not inst.getMaster().getName().startswith("ICG")]
    judge(not plain, f"{len(flops)} scan flops and no plain flop" + (f" ({plain[0]} is one)" if plain else ""))

    count = int(settings["scan_chain_count"])
    lengths = []
    covered = set()
    for chain in range(count):
        scan_in = block.findBTerm(f"{settings['scan_in_port']}[{chain}]")
        scan_out = block.findBTerm(f"{settings['scan_out_port']}[{chain}]")
        if scan_in is None or scan_out is None or scan_in.getNet() is None:
            fail(f"chain {chain} has no scan ports")
            continue
        members, last_net = trace_chain(block, scan_in.getNet(), flop_masters)
        lengths.append(len(members))
        covered.update(inst.getName() for inst in members)

        # The last QN reaches scan_out, perhaps through port buffers
        reached = False
        nets = [last_net] if last_net is not None else []
        while nets and not reached:
            net = nets.pop()
            reached = any(bterm.getName() == scan_out.getName() for bterm in net.getBTerms())
            for iterm in net.getITerms():
                if iterm.isInputSignal() and iterm.getInst().getMaster().getName().startswith(("BUF", "HB")):
                    nets += [out.getNet() for out in iterm.getInst().getITerms()
                             if out.isOutputSignal() and out.getNet() is not None]
        judge(reached, f"chain {chain} of {len(members)} flops ends on {scan_out.getName()}")

    judge(len(lengths) == count, f"{len(lengths)} chains, set to {count}")
    judge(len(covered) == len(flops), f"chains hold {len(covered)} of {len(flops)} scan flops")
    if lengths:
        judge(max(lengths) - min(lengths) <= max(2, 0.01 * max(lengths)),
              f"chain lengths {', '.join(str(length) for length in lengths)}")

    enable = block.findBTerm(settings["scan_enable_port"])
    judge(enable is not None and enable.getNet() is not None, f"{settings['scan_enable_port']} drives the scan enables")


def check_layers(block, settings):
    judge(settings["max_routing_layer"] == "M5", f"top routing layer set to {settings['max_routing_layer']}")
    used = {settings[name] for name in ("min_routing_layer", "max_routing_layer", "clock_min_layer",
                                        "pin_layer_horizontal", "pin_layer_vertical", "strap_layer")}
    judge(all(layer in ROUTING_LAYERS for layer in used), f"flow layers {', '.join(sorted(used))} within M1-M5")
    high = set()
    for net in block.getNets():
        for swire in net.getSWires():
            for shape in swire.getWires():
                layer = shape.getTechLayer() if not shape.isVia() else None
                if layer is not None and layer_index(layer.getName()) >= len(ROUTING_LAYERS):
                    high.add(layer.getName())
        wire = net.getWire()
        if wire is not None:
            decoder = odb.dbWireDecoder()
            decoder.begin(wire)
            while decoder.next() != odb.dbWireDecoder.END_DECODE:
                layer = decoder.getLayer()
                if layer is not None and layer_index(layer.getName()) >= len(ROUTING_LAYERS):
                    high.add(layer.getName())
    judge(not high, "no wire above M5" + (f" ({', '.join(sorted(high))} used)" if high else ""))


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    if len(sys.argv) != 3:
        sys.exit("usage: openroad -python -exit floorplan_check.py PLACED_ODB SETTINGS_TCL")
    settings = read_settings(sys.argv[2])
    db = odb.dbDatabase.create()
    odb.read_db(db, sys.argv[1])
    block = db.getChip().getBlock()
    print(f"floorplan check of {block.getName()} in {sys.argv[1]} against {sys.argv[2]}")

    check_outline(block, settings)
    check_macro(block, settings)
    check_engines(block, settings)
    check_pins(block, settings)
    check_scan(block, settings)
    check_layers(block, settings)

    finish("floorplan check")


main()

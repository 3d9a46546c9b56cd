"""Floorplan check of a placed level."""

import argparse
import os
import re
import sys

import odb

# Outlines and places in um
TILE = (233.28, 174.15)
SPINE = (TILE[0], TILE[0] + 44.0)
DIE_WIDTH = 2 * TILE[0] + 44.0
NORTH_ROW = TILE[1] + 12.0
BAND_BOTTOM = 2 * TILE[1] + 12.0
CHANNELS = [(0.0, TILE[1], SPINE[0], NORTH_ROW), (SPINE[1], TILE[1], DIE_WIDTH, NORTH_ROW)]
TILE_PLACES = {
    "u_tile0": (0.0, NORTH_ROW, "R0"),
    "u_tile1": (SPINE[1], NORTH_ROW, "MY"),
    "u_tile2": (0.0, 0.0, "MX"),
    "u_tile3": (SPINE[1], 0.0, "R180"),
}

# Targets
UTILIZATION_TARGET = 53.0
UTILIZATION_LIMIT = 60.0
UTILIZATION_FROZEN = 53.5
MAX_CHANNEL = 12.0
PAIR_CHANNEL = (18.5, 19.5)
KEEP_OUT = 1.0
FLUSH = 0.1
PLACE_TOLERANCE = 0.1
TOP_LAYER = {"bank_tile": "M6", "attn_engine": "M7"}
PENDING = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "signoff", "pending")
CROSSBAR_GROUP = re.compile(r"^(addr|slot|bank|xin)_")


class Check:
    """Collects failures and prints each result as it goes."""

    def __init__(self, pending):
        self.failures = 0
        self.open = 0
        self.pending = pending

    def expect(self, condition, text, key=None):
        if condition:
            print("pass  " + text)
        elif key in self.pending:
            print(f"OPEN  {text} (listed as {key} in signoff/pending)")
            self.open += 1
        else:
            print("FAIL  " + text)
            self.failures += 1


def pending_keys(path):
    """The project's own keys in the pending list: those without a colon."""
    keys = set()
    if os.path.exists(path):
        for line in open(path):
            fields = line.split()
            if fields and ":" not in fields[0] and not fields[0].startswith("#"):
                keys.add(fields[0])
    return keys


def microns(block, value):
    return value / block.getDbUnitsPerMicron()


def box_um(block, box):
    return tuple(microns(block, value) for value in (box.xMin(), box.yMin(), box.xMax(), box.yMax()))


def macros_of(block, master):
    found = [inst for inst in block.getInsts() if inst.getMaster().getName() == master]
    return sorted(found, key=lambda inst: inst.getName())


def pin_boxes(block, bterm):
    boxes = []
    for bpin in bterm.getBPins():
        for box in bpin.getBoxes():
            boxes.append((box.getTechLayer(), box_um(block, box)))
    return boxes


def pin_side(block, box):
    die = box_um(block, block.getDieArea())
    x1, y1, x2, y2 = box
    if abs(x2 - die[2]) < 0.01:
        return "east"
    if abs(x1 - die[0]) < 0.01:
        return "west"
    if abs(y2 - die[3]) < 0.01:
        return "north"
    if abs(y1 - die[1]) < 0.01:
        return "south"
    return "inside"


def signal_pins(block):
    pins = {}
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        boxes = pin_boxes(block, bterm)
        pins[bterm.getName()] = boxes[0] if boxes else None
    return pins


def utilization(block):
    """Cells, taps and macros over the core, as the sign-off figure counts them."""
    core = box_um(block, block.getCoreArea())
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    used = 0.0
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.getType() in ("CORE_SPACER",) or master.getName().startswith(("FILLER", "DECAP")):
            continue
        used += microns(block, master.getWidth()) * microns(block, master.getHeight())
    return 100.0 * used / core_area


def top_cell_density(block):
    """The top's own cells over the core left beside the macros and the plain channels."""
    core = box_um(block, block.getCoreArea())
    free = (core[2] - core[0]) * (core[3] - core[1])
    used = 0.0
    for inst in block.getInsts():
        master = inst.getMaster()
        width, height = microns(block, master.getWidth()), microns(block, master.getHeight())
        if master.isBlock():
            free -= width * height
        else:
            used += width * height
    free -= sum((x2 - x1) * (y2 - y1) for x1, y1, x2, y2 in CHANNELS)
    return 100.0 * used / free


def gaps(boxes, skip):
    """Gaps between neighbouring macros that face each other across empty space."""
    found = []
    for index, first in enumerate(boxes):
        for second in boxes[index + 1:]:
            a, b = first[1], second[1]
            overlap_y = min(a[3], b[3]) - max(a[1], b[1])
            overlap_x = min(a[2], b[2]) - max(a[0], b[0])
            if overlap_y > 0:
                left, right = (a, b) if a[0] < b[0] else (b, a)
                gap = right[0] - left[2]
                region = (left[2], max(a[1], b[1]), right[0], min(a[3], b[3]))
            elif overlap_x > 0:
                low, high = (a, b) if a[1] < b[1] else (b, a)
                gap = high[1] - low[3]
                region = (max(a[0], b[0]), low[3], min(a[2], b[2]), high[1])
            else:
                continue
            if gap <= 0 or skip(region):
                continue
            blocked = any(
                min(region[2], other[1][2]) > max(region[0], other[1][0])
                and min(region[3], other[1][3]) > max(region[1], other[1][1])
                for other in boxes
                if other is not first and other is not second
            )
            if not blocked:
                found.append((first[0], second[0], gap))
    return found


def check_common(block, level, check, macros, frozen, legalized):
    """Utilization, placement status, keep-outs, channels and layers."""
    figure = utilization(block)
    if level == "bank_tile":
        print(f"info  utilization {figure:.1f}% (target {UTILIZATION_TARGET:.0f}% at RTL freeze)")
        if frozen:
            check.expect(figure <= UTILIZATION_FROZEN, f"utilization {figure:.1f}% at most {UTILIZATION_TARGET:.0f}% at RTL freeze",
                         "bank_tile_utilization")
        else:
            check.expect(figure <= UTILIZATION_LIMIT, f"utilization {figure:.1f}% at most {UTILIZATION_LIMIT:.0f}% before freeze",
                         "bank_tile_utilization")
    else:
        print(f"info  utilization {figure:.1f}% with the tiles, {top_cell_density(block):.1f}% of the area beside the macros and channels")

    unplaced = [inst.getName() for inst in block.getInsts() if not inst.isPlaced()]
    check.expect(not unplaced, f"every instance placed ({len(unplaced)} unplaced)")

    # Keep-outs around the macros: no row within them, and once legalized, no cell
    boxes = [(inst.getName(), box_um(block, inst.getBBox())) for inst in macros]
    near = lambda x1, y1, x2, y2, m: x2 > m[0] - KEEP_OUT + 0.01 and x1 < m[2] + KEEP_OUT - 0.01 and y2 > m[1] - KEEP_OUT + 0.01 and y1 < m[3] + KEEP_OUT - 0.01
    rows = [row.getName() for row in block.getRows() if any(near(*box_um(block, row.getBBox()), box) for _, box in boxes)]
    check.expect(not rows, f"no row within {KEEP_OUT} um of a macro ({len(rows)} found)")
    if legalized:
        intruders = []
        for inst in block.getInsts():
            if inst.getMaster().isBlock() or not inst.isPlaced():
                continue
            cell = box_um(block, inst.getBBox())
            intruders += [(inst.getName(), name) for name, box in boxes if near(*cell, box)]
        check.expect(not intruders, f"no cell within {KEEP_OUT} um of a macro ({len(intruders)} found{': ' + str(intruders[:3]) if intruders else ''})")
    else:
        print("info  cells not checked against the keep-outs before legalization")

    # Plain channels between tiles; a tile's pin channels are checked with its pairs
    in_spine = lambda region: level == "attn_engine" and region[0] >= SPINE[0] - 0.01 and region[2] <= SPINE[1] + 0.01
    if level == "attn_engine":
        wide = [item for item in gaps(boxes, in_spine) if item[2] > MAX_CHANNEL + 0.01]
        check.expect(not wide, f"channels between macros at most {MAX_CHANNEL:.0f} um ({', '.join(f'{a}/{b} {g:.2f} um' for a, b, g in wide) or 'none wider'})")

    # Routing layers
    tech = block.getTech()
    top = tech.findLayer(TOP_LAYER[level])
    setting = block.getMaxRoutingLayer()
    check.expect(setting == top.getRoutingLevel(), f"routing layers end at {TOP_LAYER[level]} (routing level {setting})")
    high = [name for name, box in signal_pins(block).items() if box and box[0].getRoutingLevel() > top.getRoutingLevel()]
    check.expect(not high, f"no signal pin above {TOP_LAYER[level]} ({len(high)} found)")


def check_tile(block, check):
    banks = macros_of(block, "fakeram_256x128")
    scores = macros_of(block, "fakeregfile_128x64")
    check.expect(len(banks) == 8 and len(scores) == 1, f"8 bank macros and 1 score buffer ({len(banks)}, {len(scores)})")
    if len(banks) != 8 or len(scores) != 1:
        return banks + scores
    die = box_um(block, block.getDieArea())
    row = sorted(banks, key=lambda inst: inst.getBBox().xMin())

    # One row flush with the north and west edges
    tops = [box_um(block, inst.getBBox())[3] for inst in banks + scores]
    check.expect(all(abs(die[3] - top) <= FLUSH for top in tops), f"macro row flush with the north edge (tops {min(tops):.3f} to {max(tops):.3f} um)")
    west = box_um(block, row[0].getBBox())[0]
    check.expect(abs(west - die[0]) <= FLUSH, f"macro row flush with the west edge ({west:.3f} um)")

    # Facing pairs, R180 beside MX, with a shared pin channel
    for index in range(0, 8, 2):
        first, second = row[index], row[index + 1]
        orients = (first.getOrient(), second.getOrient())
        channel = box_um(block, second.getBBox())[0] - box_um(block, first.getBBox())[2]
        check.expect(orients == ("R180", "MX"), f"pair {index // 2}: {first.getName()} {orients[0]}, {second.getName()} {orients[1]}, R180 beside MX")
        check.expect(PAIR_CHANNEL[0] <= channel <= PAIR_CHANNEL[1], f"pair {index // 2}: pin channel {channel:.2f} um")

    # Score buffer at the east end of the row
    east_end = box_um(block, row[-1].getBBox())[2]
    score_west = box_um(block, scores[0].getBBox())[0]
    check.expect(score_west >= east_end - 0.01, f"score buffer at the east end of the row ({score_west:.2f} um)")

    # Signal pins on the east edge, the crossbar group in the southern third
    pins = signal_pins(block)
    off_east = [name for name, box in pins.items() if not box or pin_side(block, box[1]) != "east"]
    check.expect(not off_east, f"every signal pin on the east edge ({len(off_east)} elsewhere{': ' + str(off_east[:3]) if off_east else ''})")
    third = die[1] + (die[3] - die[1]) / 3.0
    crossbar = {name: box for name, box in pins.items() if CROSSBAR_GROUP.match(name)}
    north = [name for name, box in crossbar.items() if box and box[1][3] > third]
    check.expect(crossbar and not north, f"{len(crossbar)} crossbar pins in the southern third, below {third:.1f} um ({len(north)} above{': ' + str(north[:3]) if north else ''})")
    return banks + scores


def check_top(block, check):
    tiles = macros_of(block, "bank_tile")
    sinks = macros_of(block, "fakeram_256x64")
    check.expect(len(tiles) == 4 and len(sinks) == 2, f"4 tiles and 2 sink macros ({len(tiles)}, {len(sinks)})")

    # Tiles at their places and mirrors
    for inst in tiles:
        want = TILE_PLACES.get(inst.getName())
        x1, y1, _, _ = box_um(block, inst.getBBox())
        good = want and abs(x1 - want[0]) <= PLACE_TOLERANCE and abs(y1 - want[1]) <= PLACE_TOLERANCE and inst.getOrient() == want[2]
        check.expect(good, f"{inst.getName()} at ({x1:.3f}, {y1:.3f}) {inst.getOrient()}, planned {want}")

    # Sink macros against the spine's east side, pins facing west, one at the south end and neither beside a tile's pins
    east_pins = []
    for inst in tiles:
        for iterm in inst.getITerms():
            if iterm.getNet() is not None and iterm.getMTerm().getSigType() == "SIGNAL":
                px1, py1, px2, py2 = box_um(block, iterm.getBBox())
                if abs(px1 - SPINE[1]) <= FLUSH:
                    east_pins.append((py1, py2))
    for index, inst in enumerate(sorted(sinks, key=lambda inst: inst.getBBox().yMin())):
        x1, y1, x2, y2 = box_um(block, inst.getBBox())
        good = abs(x2 - SPINE[1]) <= FLUSH and inst.getOrient() == "R0" and (index > 0 or y1 <= FLUSH)
        check.expect(good, f"{inst.getName()} at ({x1:.2f}, {y1:.2f}) {inst.getOrient()} against the spine's east side, pins west")
        check.expect(x1 - SPINE[0] >= 27.0, f"{inst.getName()} leaves {x1 - SPINE[0]:.2f} um of the spine open")
        covered = [pin for pin in east_pins if pin[1] > y1 and pin[0] < y2]
        check.expect(not covered, f"{inst.getName()} beside no tile pin ({len(covered)} covered)")

    # No top cell in the plain channels
    inside = []
    for inst in block.getInsts():
        if inst.getMaster().isBlock() or not inst.isPlaced():
            continue
        x1, y1, x2, y2 = box_um(block, inst.getBBox())
        if any(x2 > cx1 and x1 < cx2 and y2 > cy1 and y1 < cy2 for cx1, cy1, cx2, cy2 in CHANNELS):
            inside.append(inst.getName())
    check.expect(not inside, f"no top cell in the plain channels ({len(inside)} found)")

    # Interfaces on the north edge in pin-file order, the clock at the centre
    pins = signal_pins(block)
    north = {name: box for name, box in pins.items() if re.match(r"^(kv|q|res)_", name)}
    sides = {pin_side(block, box[1]) for box in north.values() if box}
    check.expect(sides == {"north"} and all(north.values()), f"{len(north)} interface pins on the north edge")
    spans = {}
    for prefix in ("kv", "q", "res"):
        xs = [box[1][0] for name, box in north.items() if box and name.startswith(prefix + "_")]
        spans[prefix] = (min(xs), max(xs)) if xs else (0.0, 0.0)
    order = spans["kv"][1] < spans["q"][0] and spans["q"][1] < spans["res"][0]
    check.expect(order, "append, query and result from west to east")
    clock = pins.get("clk")
    centre = clock and pin_side(block, clock[1]) == "north" and abs((clock[1][0] + clock[1][2]) / 2 - DIE_WIDTH / 2) <= 1.0
    check.expect(bool(centre), "clk on the north edge at the centre")

    # Register port, reset and top test pins on the west edge, in the band
    tile_chain = re.compile(r"^scan_(in|out)\[(\d|1[0-5])\]$")
    west = {name: box for name, box in pins.items() if re.match(r"^(reg_|scan_|rst_n$)", name) and not tile_chain.match(name)}
    wrong = [name for name, box in west.items() if not box or pin_side(block, box[1]) != "west" or box[1][1] < BAND_BOTTOM]
    check.expect(west and not wrong, f"{len(west)} register, reset and top test pins on the west edge of the band ({len(wrong)} elsewhere)")

    # Tile chains' test pins on the south edge, in the spine
    south = {name: box for name, box in pins.items() if tile_chain.match(name)}
    wrong = [name for name, box in south.items()
             if not box or pin_side(block, box[1]) != "south" or box[1][0] < SPINE[0] or box[1][2] > SPINE[1]]
    check.expect(len(south) == 32 and not wrong, f"{len(south)} tile chain pins on the south edge of the spine ({len(wrong)} elsewhere)")
    return tiles + sinks


def inject(block, fault):
    """Apply a deliberate fault to the loaded database."""
    units = block.getDbUnitsPerMicron()
    if fault == "moved-macro":
        macros = sorted((inst for inst in block.getInsts() if inst.getMaster().isBlock()), key=lambda inst: inst.getName())
        victim = macros[0]
        location = victim.getLocation()
        victim.setPlacementStatus("PLACED")
        victim.setOrient("R0")
        victim.setLocation(location[0] + 20 * units, location[1] - 20 * units)
        print(f"inject: {victim.getName()} turned to R0 and moved 20 um east and 20 um south")
    elif fault == "moved-pin":
        names = ("xin_data[0]", "q_data[0]")
        bterm = next(block.findBTerm(name) for name in names if block.findBTerm(name))
        for bpin in bterm.getBPins():
            box = bpin.getBoxes()[0]
            layer = box.getTechLayer()
            odb.dbBox_destroy(box)
            odb.dbBox_create(bpin, layer, 0, 100 * units, 240, 100 * units + 24)
        print(f"inject: {bterm.getName()} moved to the west edge at y = 100 um")
    elif fault == "stacked-sink":
        sinks = sorted((inst for inst in block.getInsts() if inst.getMaster().getName() == "fakeram_256x64"),
                       key=lambda inst: inst.getBBox().yMin())
        victim = sinks[-1]
        below = sinks[0].getBBox()
        victim.setPlacementStatus("PLACED")
        victim.setLocation(victim.getLocation()[0], below.yMax())
        print(f"inject: {victim.getName()} stacked on {sinks[0].getName()} at the spine's south end")


def main():
    parser = argparse.ArgumentParser(
        description=__doc__,
        epilog="Run it in OpenROAD's Python: openroad -python -exit scripts/check_floorplan.py --level bank_tile DATABASE",
    )
    parser.add_argument("database")
    parser.add_argument("--level", choices=["bank_tile", "attn_engine"], required=True)
    parser.add_argument("--inject", choices=["moved-macro", "moved-pin", "stacked-sink"], help="deliberate fault, to see the check fail")
    parser.add_argument("--frozen", action="store_true", help="hold the tile to the utilization target of RTL freeze")
    parser.add_argument("--global", dest="global_placement", action="store_true", help="a global placement, not yet legalized")
    options = parser.parse_args()

    db = odb.dbDatabase.create()
    odb.read_db(db, options.database)
    block = db.getChip().getBlock()
    print(f"checking {options.level} floorplan in {options.database}")
    if options.inject:
        inject(block, options.inject)

    check = Check(set() if options.inject else pending_keys(PENDING))
    macros = check_tile(block, check) if options.level == "bank_tile" else check_top(block, check)
    check_common(block, options.level, check, macros, options.frozen, not options.global_placement)

    verdict = "FAIL" if check.failures else "OPEN" if check.open else "PASS"
    print(f"floorplan check: {verdict} ({check.failures} failed, {check.open} open)")
    sys.exit(1 if check.failures else 0)


if __name__ == "__main__":
    main()

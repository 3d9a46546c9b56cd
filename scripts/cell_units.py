"""Cells by unit of a final database, for the plan's size tables (openroad -python -exit scripts/cell_units.py LEVEL ODB)."""

import collections
import re
import sys

import odb

# Units by the first instance of the path (the second under u_compute), in the plan's order
UNITS = {
    "bank_tile": [
        ("bank port", ["u_bank_port"]),
        ("query registers and alignment", ["u_query_regs"]),
        ("lane operand and crossbar input registers", ["u_operand"]),
        ("score lanes", ["u_score_lanes"]),
        ("online softmax", ["u_compute/u_softmax"]),
        ("score store and reciprocal", ["u_compute/u_score_store", "u_compute/u_reciprocal"]),
        ("value lanes", ["u_compute/u_value_lanes"]),
        ("result drain", ["u_compute/u_result_drain"]),
        ("control, clock gates and glue", ["u_compute", ""]),
    ],
    "attn_engine": [
        ("query intake", ["u_query_intake"]),
        ("append path and write bus", ["u_append_path"]),
        ("sink store port", ["u_sink_store"]),
        ("sequencer, step control and append arbiter", ["u_sequencer", "u_step_control"]),
        ("crossbar", ["u_crossbar"]),
        ("result gather", ["u_result_gather"]),
        ("register port and registers", ["u_reg_port", "u_reg_core"]),
        ("reset synchronizer and glue", ["u_reset_sync", ""]),
    ],
}
CLOCK = re.compile(r"(clkbuf|clkload|clock_|delaybuf|tile_clock)")
HOLD = re.compile(r"hold\d")
REPAIR = re.compile(r"(input|output|wire|load_slew|fanout|rebuffer|split|max_length)\d")


def unit_key(name):
    parts = name.replace("\\", "").split("/")
    if len(parts) == 1 or not parts[0].startswith("u_"):
        return ""
    if parts[0] == "u_compute" and len(parts) > 2:
        return "u_compute/" + parts[1]
    return parts[0]


def main():
    level, path = sys.argv[1], sys.argv[2]
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    block = db.getChip().getBlock()
    owner = {key: label for label, keys in UNITS[level] for key in keys}
    counts = collections.Counter()
    macros = collections.Counter()

    # Count each cell into the flow's rows or its unit; cells of the flow inside a unit count with the unit
    for inst in block.getInsts():
        master = inst.getMaster()
        name = inst.getName()
        if master.getName().startswith(("FILLER", "TAPCELL")):
            continue
        if master.isBlock():
            macros[master.getName()] += 1
            continue
        if CLOCK.match(name) or "ICG" in master.getName():
            counts["clock tree"] += 1
            continue
        key = unit_key(name)
        if key:
            if key not in owner:
                sys.exit(f"cell_units: {name} is in no unit of {level}")
            counts[owner[key]] += 1
        elif HOLD.match(name):
            counts["hold buffers"] += 1
        elif REPAIR.match(name):
            counts["repair buffers"] += 1
        else:
            counts[owner[""]] += 1

    # Print the rows in the plan's order
    print(f"cell_units: {level} from {path}")
    for label, _ in UNITS[level]:
        print(f"{label:50s} {counts[label]:8,d}")
    for label in ("clock tree", "hold buffers", "repair buffers"):
        print(f"{label:50s} {counts[label]:8,d}")
    print(f"{'total':50s} {sum(counts.values()):8,d}")
    for name, count in sorted(macros.items()):
        print(f"{'macro ' + name:50s} {count:8,d}")


main()

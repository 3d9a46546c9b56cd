#!/usr/bin/env python3
"""Power by unit from sign-off's per-instance power table."""

import argparse
import collections
import re
import sys
import tomllib

# Units of each level, first match wins: (label, pattern on the instance path, pattern on the master)
CLOCK = r"^(clkbuf|clkload|clock_|delaybuf|tile_clock)|/(clkbuf|clkload)"
REPAIR = r"(^|/)(hold|input|output|wire|load_slew|fanout|rebuffer|split|max_length)\d"
UNITS = {
    "bank_tile": [
        ("8 bank memories", None, r"fakeram_256x128$"),
        ("score buffer memory", None, r"fakeregfile_128x64$"),
        ("clock tree", CLOCK, r"ICG"),
        ("repair and hold buffers", REPAIR, None),
        ("value lanes", r"^u_compute/u_value_lanes/", None),
        ("bank port logic", r"^u_bank_port/", None),
        ("score lanes", r"^u_score_lanes/", None),
        ("online softmax", r"^u_compute/u_softmax/", None),
        ("lane operand and crossbar input registers", r"^u_operand/", None),
        ("score store and reciprocal", r"^u_compute/u_(score_store|reciprocal)/", None),
        ("result drain", r"^u_compute/u_result_drain/", None),
        ("query registers, port registers and glue", r"", None),
    ],
    "attn_engine": [
        ("4 bank tiles", None, r"bank_tile$"),
        ("2 sink memories", None, r"fakeram_256x64$"),
        ("clock tree", CLOCK, r"ICG"),
        ("repair and hold buffers", REPAIR, None),
        ("crossbar", r"^u_crossbar/", None),
        ("query intake", r"^u_query_intake/", None),
        ("sink store port", r"^u_sink_store/", None),
        ("result gather", r"^u_result_gather/", None),
        ("append path", r"^u_append_path/", None),
        ("register port and registers", r"^u_reg_(port|core)/", None),
        ("sequencer, step control, reset synchronizer and glue", r"", None),
    ],
}


def unit_of(rules, instance, cell):
    for label, path, master in rules:
        if (master is not None and re.match(master, cell)) or (path is not None and re.search(path, instance)):
            return label
    return None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True, choices=sorted(UNITS))
    parser.add_argument("--instances", required=True, help="sign-off's power/instances.tsv")
    parser.add_argument("--config", required=True, help="the level's sign-off configuration, for [power] macro_mw")
    parser.add_argument("--tile-mw", type=float, help="the tile's own sign-off power, counted for each tile instance")
    args = parser.parse_args()

    with open(args.config, "rb") as handle:
        macro_mw = tomllib.load(handle).get("power", {}).get("macro_mw", {})
    rules = UNITS[args.level]
    totals = collections.Counter()
    counted = 0

    # Sum each instance's power into its unit, with the active estimate of each macro
    with open(args.instances) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header[:2] != ["instance", "cell"] or "total_w" not in header:
            sys.exit(f"power_units: unexpected header in {args.instances}: {header}")
        total_column = header.index("total_w")
        for number, line in enumerate(handle, start=2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(header):
                sys.exit(f"power_units: unparsed line {number} of {args.instances}")
            instance, cell = fields[0], fields[1]
            if cell.startswith(("FILLER", "TAPCELL")):
                continue
            unit = unit_of(rules, instance, cell)
            power_mw = float(fields[total_column]) * 1e3 + macro_mw.get(cell, 0.0)
            if cell == "bank_tile":
                if args.tile_mw is None:
                    sys.exit("power_units: the level holds tiles, give --tile-mw")
                power_mw = args.tile_mw
            totals[unit] += power_mw
            counted += 1

    # Print the table in the order of the rules
    print(f"power_units: {args.level}, {counted} instances from {args.instances}")
    for label, _, _ in rules:
        print(f"{label:55s} {totals[label]:8.2f}")
    print(f"{'total':55s} {sum(totals.values()):8.2f}")


if __name__ == "__main__":
    main()

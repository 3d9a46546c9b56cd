#!/usr/bin/env python3
# Miter of the real and the mutated module

import argparse
import json
import sys
import threading

MACROS = {"fakeram_256x128", "fakeram_256x64", "fakeregfile_128x64"}
CLOCK_GATE = "ICGx1_ASAP7_75t_L"


exit_code = 0


def fail(message):
    global exit_code
    print(f"miter: {message}")
    exit_code = 1
    raise SystemExit(1)


def binary(value, width=32):
    return format(value, f"0{width}b")


class Miter:
    def __init__(self):
        self.next_bit = 2
        self.ports = {}
        self.cells = {}
        self.netnames = {}

    def new_bits(self, count):
        bits = list(range(self.next_bit, self.next_bit + count))
        self.next_bit += count
        return bits

    def add_port(self, name, direction, bits):
        self.ports[name] = {"direction": direction, "bits": bits}
        self.netnames[name] = {"hide_name": 0, "bits": bits, "attributes": {}}

    def add_cell(self, name, cell_type, parameters, directions, connections):
        self.cells[name] = {
            "hide_name": 1,
            "type": cell_type,
            "parameters": parameters,
            "attributes": {},
            "port_directions": directions,
            "connections": connections,
        }

    def add_or(self, name, a, b):
        y = self.new_bits(1)
        self.add_cell(name, "$or",
                      {"A_SIGNED": binary(0), "A_WIDTH": binary(1), "B_SIGNED": binary(0),
                       "B_WIDTH": binary(1), "Y_WIDTH": binary(1)},
                      {"A": "input", "B": "input", "Y": "output"},
                      {"A": a, "B": b, "Y": y})
        return y

    def add_mux(self, name, a, b, select):
        y = self.new_bits(len(a))
        self.add_cell(name, "$mux", {"WIDTH": binary(len(a))},
                      {"A": "input", "B": "input", "S": "input", "Y": "output"},
                      {"A": a, "B": b, "S": select, "Y": y})
        return y

    def add_eq(self, name, a, b):
        y = self.new_bits(1)
        self.add_cell(name, "$eq",
                      {"A_SIGNED": binary(0), "A_WIDTH": binary(len(a)), "B_SIGNED": binary(0),
                       "B_WIDTH": binary(len(b)), "Y_WIDTH": binary(1)},
                      {"A": "input", "B": "input", "Y": "output"},
                      {"A": a, "B": b, "Y": y})
        return y


class Copy:
    """One flattened netlist placed into the miter under a prefix."""

    def __init__(self, miter, module, prefix, clock):
        self.miter = miter
        self.module = module
        self.prefix = prefix
        self.clock = clock
        self.map = {}

    def bits(self, bits):
        out = []
        for bit in bits:
            if isinstance(bit, str):
                out.append(bit)
                continue
            if bit not in self.map:
                self.map[bit] = self.miter.new_bits(1)[0]
            out.append(self.map[bit])
        return out

    def share(self, old_bits, new_bits):
        for old, new in zip(old_bits, new_bits):
            if isinstance(old, str):
                continue
            if old in self.map and self.map[old] != new:
                fail(f"{self.prefix}: bit {old} is shared twice")
            self.map[old] = new

    def clock_bit(self):
        return self.module["ports"][self.clock]["bits"][0]

    def names(self):
        """Best name of every bit: public names first, then the shortest."""
        best = {}
        for name, net in self.module["netnames"].items():
            rank = (name.startswith("$"), len(name))
            for index, bit in enumerate(net["bits"]):
                if isinstance(bit, str):
                    continue
                if bit not in best or rank < best[bit][0]:
                    best[bit] = (rank, name, index)
        return {bit: (name, index) for bit, (_, name, index) in best.items()}


def is_cut(kind, cut):
    return kind in MACROS or kind.split("$")[0] in cut


def place(miter, copy, cut_outputs, cut):
    """Copy every cell, turn gated flops into enabled flops, and leave out the cut instances."""
    cells = copy.module["cells"]
    clock = copy.clock_bit()

    # Find the gated clocks
    gated = {}
    for name, cell in cells.items():
        if cell["type"] == CLOCK_GATE:
            connections = cell["connections"]
            if connections["CLK"] != [clock]:
                fail(f"{copy.prefix}: clock gate {name} is not on {copy.clock}")
            gated[connections["GCLK"][0]] = (name, connections["ENA"], connections["SE"])

    # Share the outputs of macros and cut modules between both copies
    for name, cell in sorted(cells.items()):
        if not is_cut(cell["type"], cut):
            continue
        for pin, bits in sorted(cell["connections"].items()):
            if cell["port_directions"][pin] == "output":
                key = (name, pin)
                if key not in cut_outputs:
                    cut_outputs[key] = miter.new_bits(len(bits))
                copy.share(bits, cut_outputs[key])

    flops = []
    gated_count = 0
    for name, cell in sorted(cells.items()):
        kind = cell["type"]
        connections = cell["connections"]
        label = f"{copy.prefix}.{name}"
        if kind == CLOCK_GATE:
            continue
        if is_cut(kind, cut):
            copy.cuts.append((name, cell))
            continue
        if not kind.startswith("$"):
            fail(f"{label}: unexpected cell type {kind}")
        if kind in ("$dlatch", "$adff", "$adffe", "$aldff", "$dffsr", "$sdff", "$dffe", "$ff"):
            fail(f"{label}: {kind} left after dffunmap")
        if kind == "$dff":
            d = copy.bits(connections["D"])
            q = copy.bits(connections["Q"])
            clk = connections["CLK"][0]
            if clk in gated:
                _, enable, test_enable = gated[clk]
                enable_bit = miter.add_or(f"{label}$gate_enable", copy.bits(enable), copy.bits(test_enable))
                d = miter.add_mux(f"{label}$gate_hold", q, d, enable_bit)
                gated_count += 1
            elif clk != clock:
                fail(f"{label}: flop clock is neither {copy.clock} nor a gated clock")
            new = dict(cell)
            new["connections"] = {"CLK": copy.bits([clock]), "D": d, "Q": q}
            miter.cells[label] = new
            flops.append((label, connections["Q"]))
            continue
        for pin, bits in connections.items():
            if cell["port_directions"][pin] == "input" and any(bit in gated for bit in bits if not isinstance(bit, str)):
                fail(f"{label}: a gated clock drives a {kind} cell")
        new = dict(cell)
        new["connections"] = {pin: copy.bits(bits) for pin, bits in connections.items()}
        miter.cells[label] = new

    # Keep the copy's names for traces
    for name, net in copy.module["netnames"].items():
        if not name.startswith("$"):
            miter.netnames[f"{copy.prefix}.{name}"] = {"hide_name": 0, "bits": copy.bits(net["bits"]),
                                                       "attributes": {}}
    return flops, gated_count


def merge_equal_flops(miter, pairs):
    """Merge flop pairs whose next state is built alike from merged signals.

    Start from every pair by name, and drop a pair whenever its D inputs differ
    in structure, until no pair drops. The pairs left start equal and stay equal
    under every input, so the mutated copy can read the real copy's flops.
    """
    driver = {}
    for name, cell in miter.cells.items():
        for pin, bits in cell["connections"].items():
            if cell["port_directions"][pin] == "output":
                for index, bit in enumerate(bits):
                    driver[bit] = (name, pin, index)

    candidates = dict(pairs)
    while True:
        table = {}
        cell_keys = {}
        bit_keys = {}

        def intern(key):
            return table.setdefault(key, len(table))

        def cell_key(name):
            if name in cell_keys:
                return cell_keys[name]
            cell = miter.cells[name]
            cell_keys[name] = None
            inputs = []
            for pin in sorted(cell["connections"]):
                if cell["port_directions"][pin] == "input":
                    inputs.append((pin, tuple(bit_key(bit) for bit in cell["connections"][pin])))
            key = intern((cell["type"], tuple(sorted(cell["parameters"].items())), tuple(inputs)))
            cell_keys[name] = key
            return key

        def bit_key(bit):
            if isinstance(bit, str):
                return intern(("constant", bit))
            if bit in bit_keys:
                return bit_keys[bit]
            source = driver.get(bit)
            if source is None:
                key = intern(("input", bit))
            else:
                name, pin, index = source
                if miter.cells[name]["type"] == "$dff":
                    key = intern(("flop", candidates.get(name, name), index))
                else:
                    key = intern(("output", cell_key(name), pin, index))
            bit_keys[bit] = key
            return key

        dropped = [gate for gate, gold in candidates.items()
                   if [bit_key(b) for b in miter.cells[gate]["connections"]["D"]]
                   != [bit_key(b) for b in miter.cells[gold]["connections"]["D"]]]
        for gate in dropped:
            del candidates[gate]
        if not dropped:
            break

    # Read the real copy's flop wherever the mutated copy's flop was read
    replace = {}
    for gate, gold in candidates.items():
        for old, new in zip(miter.cells[gate]["connections"]["Q"], miter.cells[gold]["connections"]["Q"]):
            replace[old] = new
        del miter.cells[gate]
    for cell in miter.cells.values():
        for pin, bits in cell["connections"].items():
            if cell["port_directions"][pin] == "input":
                cell["connections"][pin] = [replace.get(bit, bit) for bit in bits]
    for port in miter.ports.values():
        port["bits"] = [replace.get(bit, bit) for bit in port["bits"]]
    for net in miter.netnames.values():
        net["bits"] = [replace.get(bit, bit) for bit in net["bits"]]
    return len(candidates), len(pairs) - len(candidates)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--real", required=True)
    parser.add_argument("--mutant", required=True)
    parser.add_argument("--module", required=True)
    parser.add_argument("--clock", default="clk")
    parser.add_argument("--output", required=True)
    parser.add_argument("--ports", required=True, help="port list for the property wrapper")
    parser.add_argument("--cut", nargs="*", default=[], help="module types cut out like macros")
    parser.add_argument("--expose", nargs="*", default=[], help="real flops to show as outputs named start_NAME")
    args = parser.parse_args()

    real = json.load(open(args.real))["modules"].get(args.module)
    mutant = json.load(open(args.mutant))["modules"].get(args.module)
    if real is None or mutant is None:
        fail(f"module {args.module} missing from a netlist")
    if {n: p["direction"] for n, p in real["ports"].items()} != {n: p["direction"] for n, p in mutant["ports"].items()}:
        fail("the two netlists have different ports")

    miter = Miter()
    gold = Copy(miter, real, "gold", args.clock)
    gate = Copy(miter, mutant, "gate", args.clock)
    gold.cuts = []
    gate.cuts = []

    # Share the inputs
    port_list = []
    for name, port in real["ports"].items():
        width = len(port["bits"])
        if port["direction"] == "input":
            bits = miter.new_bits(width)
            gold.share(port["bits"], bits)
            gate.share(mutant["ports"][name]["bits"], bits)
            miter.add_port(name, "input", bits)
            port_list.append({"name": name, "direction": "input", "width": width})
        elif port["direction"] != "output":
            fail(f"port {name} is {port['direction']}")

    cut_outputs = {}
    gold_flops, gold_gated = place(miter, gold, cut_outputs, args.cut)
    gate_flops, gate_gated = place(miter, gate, cut_outputs, args.cut)
    print(f"miter: {len(gold_flops)} flop cells per copy, {gold_gated} of them behind clock gates")

    # Compare outputs
    for name, port in real["ports"].items():
        if port["direction"] == "output":
            miter.add_port(f"gold_{name}", "output", gold.bits(port["bits"]))
            miter.add_port(f"gate_{name}", "output", gate.bits(mutant["ports"][name]["bits"]))
            port_list.append({"name": name, "direction": "output", "width": len(port["bits"])})

    # Outputs of the cut instances come in as inputs shared by both copies
    cuts = []
    gate_cuts = dict(gate.cuts)
    for index, (name, cell) in enumerate(gold.cuts):
        other = gate_cuts.get(name)
        if other is None or other["type"] != cell["type"]:
            fail(f"cut instance {name} differs between the netlists")
        pins = {}
        for pin, bits in sorted(cell["connections"].items()):
            port = f"cut{index}_{pin}"
            if cell["port_directions"][pin] == "output":
                miter.add_port(port, "input", cut_outputs[(name, pin)])
                pins[pin] = {"direction": "output", "width": len(bits)}
            else:
                miter.add_port(f"gold_{port}", "output", gold.bits(bits))
                miter.add_port(f"gate_{port}", "output", gate.bits(other["connections"][pin]))
                pins[pin] = {"direction": "input", "width": len(bits)}
        kind = cell["type"] if cell["type"] in MACROS else "cut"
        cuts.append({"index": index, "instance": name, "type": kind, "pins": pins})

    # Pair the flops by name
    gold_names = gold.names()
    gate_names = {value: bit for bit, value in gate.names().items()}
    gate_owner = {bit: (label, index) for label, q in gate_flops for index, bit in enumerate(q)}
    pairs, unmatched = {}, 0
    for label, q in gold_flops:
        owners = [gate_owner.get(gate_names.get(gold_names.get(bit))) for bit in q]
        if None in owners or len({owner[0] for owner in owners}) != 1 or \
                [owner[1] for owner in owners] != list(range(len(q))) or \
                len(miter.cells[owners[0][0]]["connections"]["Q"]) != len(q):
            unmatched += len(q)
            continue
        pairs[owners[0][0]] = label
    # A flop that one copy optimized away keeps a free start, which only widens the proof
    total = sum(len(q) for _, q in gold_flops)
    print(f"miter: {total - unmatched} of {total} flop bits paired by name, {unmatched} unpaired with a free start")

    # Show the flops that the start conditions name
    for name in args.expose:
        net = real["netnames"].get(name)
        if net is None:
            fail(f"no signal {name} in {args.module}")
        miter.add_port(f"start_{name}", "output", gold.bits(net["bits"]))

    # Merge what the mutation cannot reach, and compare the rest
    merged, kept = merge_equal_flops(miter, pairs)
    kept_pairs = [(gold, gate) for gate, gold in pairs.items() if gate in miter.cells]
    a_bits = [bit for gold, _ in kept_pairs for bit in miter.cells[gold]["connections"]["Q"]]
    b_bits = [bit for _, gate in kept_pairs for bit in miter.cells[gate]["connections"]["Q"]]
    print(f"miter: {merged} flop pairs merged as equal by structure, {kept} left to the proof ({len(a_bits)} bits)")
    if a_bits:
        miter.add_port("state_equal", "output", miter.add_eq("$state_equal", a_bits, b_bits))
    else:
        miter.add_port("state_equal", "output", ["1"])

    module = {"attributes": {}, "ports": miter.ports, "cells": miter.cells, "netnames": miter.netnames}
    json.dump({"creator": "miter.py", "modules": {"miter": module}}, open(args.output, "w"))
    json.dump({"ports": port_list, "cuts": cuts, "flop_bits": total}, open(args.ports, "w"), indent=1)
    print(f"miter: wrote {args.output}")


def run_main():
    global exit_code
    try:
        main()
    except SystemExit:
        exit_code = exit_code or 1
    except Exception:
        import traceback
        traceback.print_exc()
        exit_code = 1


if __name__ == "__main__":
    # Follow deep logic cones without hitting the recursion limit
    sys.setrecursionlimit(200000)
    threading.stack_size(512 * 1024 * 1024)
    worker = threading.Thread(target=run_main)
    worker.start()
    worker.join()
    sys.exit(exit_code)

#!/usr/bin/env python3
"""Scan chains of a netlist, traced from each scan_out back to its scan_in."""

import argparse
import json
import re
import sys

SCAN_FLOP = re.compile(r"^SDF[HL]x\d+_ASAP7_75t_\w+$")
BUFFER = re.compile(r"^(BUFx\w+|HB\dx\w+)_ASAP7_75t_\w+$")
INVERTER = re.compile(r"^INVx\w+_ASAP7_75t_\w+$")
CLOCK_GATE = re.compile(r"^ICGx\w+_ASAP7_75t_\w+$")
SYNCHRONIZER = re.compile(r"_sync[./]")
SIMPLE_NAME = re.compile(r"^[A-Za-z_][A-Za-z0-9_$]*$")


def load_module(path, top):
    with open(path) as handle:
        design = json.load(handle)
    if top not in design["modules"]:
        sys.exit(f"chains: module {top} not in {path}")
    return design["modules"][top]


class Netlist:
    """Drivers, loads and names of every bit of one module."""

    def __init__(self, module):
        self.module = module
        self.cells = module["cells"]
        self.ports = module["ports"]
        self.drivers = {}
        self.names = {}

        # Name each bit after its shortest net name
        for name, net in module["netnames"].items():
            for bit in net["bits"]:
                if isinstance(bit, int):
                    known = self.names.get(bit)
                    if known is None or (net.get("hide_name", 0) == 0 and len(name) < len(known)):
                        self.names[bit] = name

        # Drive each bit from a cell output or an input port
        for name, port in self.ports.items():
            if port["direction"] == "input":
                for index, bit in enumerate(port["bits"]):
                    self.drivers[bit] = ("port", name, index)
        for name, cell in self.cells.items():
            directions = cell.get("port_directions", {})
            for pin, bits in cell["connections"].items():
                if directions.get(pin) == "output":
                    for index, bit in enumerate(bits):
                        if isinstance(bit, int):
                            self.drivers[bit] = ("cell", name, pin, index)

    def pin_bit(self, cell, pin, index=0):
        return self.cells[cell]["connections"][pin][index]

    def port_bit(self, name, index):
        return self.ports[name]["bits"][index]

    def clock_root(self, bit):
        """Input port that reaches a clock pin through buffers, inverters and clock gates."""
        for _ in range(64):
            driver = self.drivers.get(bit)
            if driver is None:
                return "undriven"
            if driver[0] == "port":
                return driver[1]
            cell_type = self.cells[driver[1]]["type"]
            if CLOCK_GATE.match(cell_type):
                bit = self.pin_bit(driver[1], "CLK")
            elif BUFFER.match(cell_type) or INVERTER.match(cell_type):
                bit = self.pin_bit(driver[1], "A")
            else:
                return f"cell {driver[1]} ({cell_type})"
        return "too deep"


def trace_chain(netlist, port, block_chains):
    """Walk one chain backwards from scan_out[port]; return its elements from scan_in on."""
    chain = {"port": port, "flops": [], "inverters": 0, "blocks": [], "clocks": set(), "error": None,
             "length": 0}
    bit = netlist.port_bit("scan_out", port)
    elements = []
    for _ in range(1000000):
        if not isinstance(bit, int):
            chain["error"] = f"reaches constant {bit}"
            break
        driver = netlist.drivers.get(bit)
        if driver is None:
            chain["error"] = f"net {netlist.names.get(bit, bit)} has no driver"
            break
        if driver[0] == "port":
            if driver[1] != "scan_in" or driver[2] != port:
                chain["error"] = f"starts at port {driver[1]}[{driver[2]}], not scan_in[{port}]"
            break
        cell_name, pin, index = driver[1], driver[2], driver[3]
        cell = netlist.cells[cell_name]
        cell_type = cell["type"]
        if SCAN_FLOP.match(cell_type) and pin == "QN":
            elements.append(("flop", cell_name))
            chain["clocks"].add(netlist.clock_root(netlist.pin_bit(cell_name, "CLK")))
            bit = netlist.pin_bit(cell_name, "SI")
        elif BUFFER.match(cell_type):
            bit = netlist.pin_bit(cell_name, "A")
        elif INVERTER.match(cell_type):
            chain["inverters"] += 1
            bit = netlist.pin_bit(cell_name, "A")
        elif cell_type in block_chains and pin == "scan_out":
            inner = block_chains[cell_type][index]
            elements.append(("block", cell_name, index, inner))
            chain["clocks"].add(netlist.clock_root(netlist.pin_bit(cell_name, "clk")))
            bit = netlist.pin_bit(cell_name, "scan_in", index)
        else:
            chain["error"] = f"passes through {cell_name} ({cell_type}) pin {pin}"
            break
    else:
        chain["error"] = "does not end"

    # Count from scan_in to scan_out
    elements.reverse()
    for element in elements:
        if element[0] == "flop":
            chain["flops"].append(element[1])
            chain["length"] += 1
        else:
            chain["blocks"].append(f"{element[1]} chain {element[2]} ({element[3]['length']} flops)")
            chain["length"] += element[3]["length"]
            chain["inverters"] += element[3]["inverters"]
    chain["clocks"] = sorted(chain["clocks"])
    return chain


def read_report(path):
    """Chain lengths from the flow's stitching log: 'chain N on CLOCK: L flops'."""
    lengths = {}
    if not path:
        return lengths
    try:
        with open(path) as handle:
            for line in handle:
                found = re.match(r"chain (\d+) on (\S+): (\d+) flops", line.strip())
                if found:
                    lengths[int(found.group(1))] = (int(found.group(3)), found.group(2))
    except OSError:
        pass
    return lengths


def verilog_name(name):
    return name if SIMPLE_NAME.match(name) else f"\\{name} "


def write_harness(netlist, top, chains, directory):
    """DUT instance and chain table for the shift bench."""
    lines = [f"  {top} dut ("]
    connections = []
    for name, port in netlist.ports.items():
        width = len(port["bits"])
        if port["direction"] == "input":
            if name in ("clk", "reg_clk"):
                value = "shift_clk"
            elif name in ("scan_en", "scan_mode"):
                value = "1'b1"
            elif name == "scan_in":
                value = f"scan_in[{width - 1}:0]"
            elif name.endswith("rst_n"):
                value = "1'b1"
            else:
                value = f"{width}'d0"
        elif name == "scan_out":
            value = f"scan_out[{width - 1}:0]"
        else:
            value = ""
        connections.append(f"    .{verilog_name(name)}({value})")
    lines.append(",\n".join(connections))
    lines.append("  );")
    with open(f"{directory}/dut.svh", "w") as handle:
        handle.write("\n".join(lines) + "\n")

    count = len(chains)
    ports = ", ".join(str(chain["port"]) for chain in chains)
    lengths = ", ".join(str(chain["expected_length"]) for chain in chains)
    inverts = ", ".join(str(chain["expected_invert"]) for chain in chains)
    with open(f"{directory}/chains.svh", "w") as handle:
        handle.write(f"  localparam int CHAINS = {count};\n")
        handle.write(f"  localparam int SCAN_WIDTH = {len(netlist.ports['scan_in']['bits'])};\n")
        handle.write(f"  localparam int CHAIN_PORT [CHAINS] = '{{{ports}}};\n")
        handle.write(f"  localparam int CHAIN_LENGTH [CHAINS] = '{{{lengths}}};\n")
        handle.write(f"  localparam bit CHAIN_INVERT [CHAINS] = '{{{inverts}}};\n")


def write_cell_types(netlist, directory, block_types):
    """List the kit cells to model; other masters are macros or blocks with models of their own."""
    types = sorted({cell["type"] for cell in netlist.cells.values()})
    kit_cells = [name for name in types if "_ASAP7_75t_" in name]
    others = [name for name in types if "_ASAP7_75t_" not in name and name not in block_types]
    with open(f"{directory}/cell_types.txt", "w") as handle:
        handle.write("\n".join(kit_cells) + "\n")
    return kit_cells, others


def break_link(netlist, chains, netlist_path, output_path):
    """Feed the SI of one flop in the middle of the second chain from two flops back."""
    chain = chains[1] if len(chains) > 1 else chains[0]
    flops = chain["flops"]
    if len(flops) < 3:
        sys.exit("chains: chain too short to break")
    middle = len(flops) // 2
    target = flops[middle]
    skipped = flops[middle - 1]
    source = flops[middle - 2]
    net = netlist.names[netlist.pin_bit(source, "QN")]
    with open(netlist_path) as handle:
        text = handle.read()

    # Find the instance statement and replace its SI connection
    start = text.find(f" {verilog_name(target)} (")
    if start < 0:
        start = text.find(f" {verilog_name(target)}(")
    if start < 0:
        sys.exit(f"chains: instance {target} not found in {netlist_path}")
    end = text.index(";", start)
    statement = text[start:end]
    replacement = f".SI({verilog_name(net)})"
    changed, count = re.subn(r"\.SI\((?:\\\S+ |[^()]+)\)", lambda match: replacement, statement)
    if count != 1:
        sys.exit(f"chains: no SI pin on {target}")
    with open(output_path, "w") as handle:
        handle.write(text[:start] + changed + text[end:])
    print(f"chains: broke chain {chain['port']}: {target}.SI now from {source}, so {skipped} drops out")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--json", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--report", help="the flow's stitching log")
    parser.add_argument("--block", action="append", default=[], help="TYPE=CHAINS_JSON of a hardened block")
    parser.add_argument("--out", required=True, help="folder for the chain table and bench includes")
    parser.add_argument("--break-link", nargs=2, metavar=("NETLIST", "OUTPUT"))
    args = parser.parse_args()

    netlist = Netlist(load_module(args.json, args.top))
    if "scan_in" not in netlist.ports or "scan_out" not in netlist.ports:
        sys.exit(f"chains: {args.top} has no scan ports")

    # Chains of hardened blocks, from their own runs
    block_chains = {}
    for entry in args.block:
        block_type, path = entry.split("=", 1)
        with open(path) as handle:
            block_chains[block_type] = {chain["port"]: chain for chain in json.load(handle)}

    # Trace every chain that has a scan_out
    report = read_report(args.report)
    width = len(netlist.ports["scan_out"]["bits"])
    chains = [trace_chain(netlist, port, block_chains) for port in range(width)]
    problems = []
    print(f"chains: {args.top}, {width} scan outputs, lengths from "
          f"{'the flow report ' + args.report if report else 'the netlist trace only'}")

    if args.break_link:
        break_link(netlist, chains, *args.break_link)
        return 0

    # Compare each chain with the flow's report and the scan rules
    for chain in chains:
        port = chain["port"]
        expected = chain["length"]
        if port in report:
            expected = report[port][0]
        elif chain["blocks"]:
            expected = chain["length"]
        elif report:
            problems.append(f"chain {port}: not in the flow report")
        chain["expected_length"] = expected
        chain["expected_invert"] = (expected + chain["inverters"]) % 2
        chain["first"] = chain["flops"][0] if chain["flops"] else ""
        chain["last"] = chain["flops"][-1] if chain["flops"] else ""
        where = f"{len(chain['flops'])} own flops" + (f", through {', '.join(chain['blocks'])}" if chain["blocks"] else "")
        print(f"  chain {port:2d}: {chain['length']:5d} flops traced ({where}), report {expected}, "
              f"{chain['inverters']} inverters, clocks {' '.join(chain['clocks']) or 'none'}")
        if chain["error"]:
            problems.append(f"chain {port}: {chain['error']}")
        if chain["length"] == 0:
            problems.append(f"chain {port}: no flops")
        if chain["length"] != expected:
            problems.append(f"chain {port}: {chain['length']} flops traced, {expected} reported by the flow")
        if len(chain["clocks"]) > 1:
            problems.append(f"chain {port}: mixes clock domains {', '.join(chain['clocks'])}")
        if port in report and chain["clocks"] and report[port][1] not in chain["clocks"]:
            problems.append(f"chain {port}: on {' '.join(chain['clocks'])}, reported on {report[port][1]}")
        for flop in chain["flops"]:
            if SYNCHRONIZER.search(flop):
                problems.append(f"chain {port}: holds synchronizer flop {flop}")
        if chain["last"] and SYNCHRONIZER.search(chain["last"]):
            problems.append(f"chain {port}: ends on synchronizer flop {chain['last']}")

    # Flag scan flops that no chain holds
    stitched = {flop for chain in chains for flop in chain["flops"]}
    loose = [name for name, cell in netlist.cells.items() if SCAN_FLOP.match(cell["type"]) and name not in stitched]
    if loose:
        problems.append(f"{len(loose)} scan flops on no chain, such as {loose[0]}")
    print(f"chains: {len(stitched)} scan flops on chains, {len(loose)} on none")

    # Write the chain table, the bench includes and the model lists
    with open(f"{args.out}/chains.json", "w") as handle:
        json.dump(chains, handle, indent=1)
    write_harness(netlist, args.top, chains, args.out)
    kit_cells, others = write_cell_types(netlist, args.out, block_chains)
    print(f"chains: {len(kit_cells)} kit cell types, other masters: {' '.join(others) or 'none'}")

    for problem in problems:
        print(f"  TRACE FAIL {problem}")
    return 2 if problems else 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
# Directed tile cases of surviving mutants

import argparse
import json
import os
import re
import shutil
import struct
import subprocess
import sys
import time

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.abspath(os.path.join(HERE, "..", ".."))
PATCHES = os.path.join(ROOT, "tests", "cases", "mutants")
sys.path.insert(0, HERE)

import stimulus  # noqa: E402

CASE_PATCHES = {
    "bank_tile_90": "bank_tile_90.patch",
    "attn_engine_20": "attn_engine_20.patch",
}

# Power-up states of the flops without reset, the same in both tiles
START_STATES = {"zero": "+verilator+rand+reset+0", "ones": "+verilator+rand+reset+1"}


def log(message):
    print(f"mutant_cases: {message}", flush=True)


def fail(message):
    log(message)
    print("MUTANT-CASES FAIL", flush=True)
    sys.exit(1)


def tile_sources(source_root):
    with open(os.path.join(ROOT, "designs", "bank_tile.json")) as handle:
        files = json.load(handle)["files"]
    models = sorted(os.path.join(source_root, "rtl", "sim", name)
                    for name in os.listdir(os.path.join(source_root, "rtl", "sim")) if name.endswith(".v"))
    return [os.path.join(source_root, name) for name in files] + models


def prepare(label, patch, build):
    """Copy rtl/ under the build folder and apply the patch, if one is given."""
    work = os.path.join(build, label)
    shutil.rmtree(work, ignore_errors=True)
    os.makedirs(work)
    shutil.copytree(os.path.join(ROOT, "rtl"), os.path.join(work, "rtl"))
    if patch:
        with open(patch) as handle:
            if subprocess.run(["patch", "-s", "-p1", "-d", work], stdin=handle).returncode != 0:
                fail(f"{os.path.basename(patch)} does not apply")
        log(f"RTL copy in {work}/rtl with {os.path.basename(patch)} applied")
    else:
        log(f"RTL copy in {work}/rtl without a patch")
    return work


def build_tile(label, source_root, build, threads):
    """Build the testbench around one copy of the tile with Verilator."""
    work = os.path.join(build, label)
    os.makedirs(work, exist_ok=True)
    build_log = os.path.join(work, "build.log")
    command = ["verilator", "--binary", "--timing", "--timescale", "1ns/1ps", "--x-initial", "unique",
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-TIMESCALEMOD", "-Wno-UNOPTFLAT", "-Wno-ZERODLY",
               "-O1", "-CFLAGS", "-O1", "-j", str(threads), "--top-module", "mutant_case_tb",
               "--Mdir", os.path.join(work, "obj"), "-o", "tile"]
    command += tile_sources(source_root) + [os.path.join(HERE, "mutant_case_tb.sv")]
    start = time.time()
    with open(build_log, "w") as handle:
        status = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT).returncode
    if status != 0:
        with open(build_log) as handle:
            print("".join(handle.readlines()[-20:]))
        fail(f"building the {label} tile failed, see {build_log}")
    log(f"built the {label} tile in {time.time() - start:.1f} s")
    return os.path.join(work, "obj", "tile")


def simulate(label, binary, folder, cycles, start_state, build):
    base = os.path.join(build, label, f"{os.path.basename(folder)}.{start_state}")
    trace = base + ".trace"
    command = [binary, f"+stimulus={folder}/stimulus.hex", f"+trace={trace}", f"+cycles={cycles}",
               START_STATES[start_state]]
    with open(base + ".log", "w") as handle:
        status = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT).returncode
    with open(base + ".log") as handle:
        text = handle.read()
    if status != 0 or "mutant_case_tb: done" not in text or re.search(r"%(Warning|Error)", text):
        print(text[-2000:])
        fail(f"simulating the {label} tile failed, see {base}.log")
    return trace


def read_trace(path, cycles):
    rows = []
    with open(path) as handle:
        for number, text in enumerate(handle):
            fields = text.split()
            if (len(fields) != len(stimulus.OUTPUTS) + 1 or fields[0] != str(number)
                    or not all(re.fullmatch(r"[0-9a-f]+", field) for field in fields[1:])):
                fail(f"{path} line {number + 1} cannot be read: {text.strip()}")
            rows.append([int(field, 16) for field in fields[1:]])
    if len(rows) != cycles:
        fail(f"{path} holds {len(rows)} cycles, {cycles} expected")
    return rows


def bf16(bits):
    return struct.unpack(">f", struct.pack(">I", bits << 16))[0]


def show(port, value):
    """Give a value in hexadecimal, and a result beat also as its four BF16 values."""
    width = (dict(stimulus.OUTPUTS)[port] + 3) // 4
    text = f"0x{value:0{width}x}"
    if port == "res_data":
        elements = [f"{bf16((value >> (16 * index)) & 0xFFFF):.6g}" for index in range(4)]
        text += " (" + ", ".join(elements) + ")"
    return text


def compare(real, mutant):
    """Return the first difference, the first that the top would take in, and the count per port.

    The top takes in res_data only in cycles in which res_valid is high.
    """
    ports = [port for port, _ in stimulus.OUTPUTS]
    valid = ports.index("res_valid")
    first = None
    taken = None
    counts = {}
    for cycle, (real_row, mutant_row) in enumerate(zip(real, mutant)):
        beat = real_row[valid] and mutant_row[valid]
        for port, real_value, mutant_value in zip(ports, real_row, mutant_row):
            if real_value == mutant_value:
                continue
            counts[port] = counts.get(port, 0) + 1
            found = (cycle, port, real_value, mutant_value)
            first = first or found
            if port != "res_data" or beat:
                taken = taken or found
    return first, taken, counts


def main():
    parser = argparse.ArgumentParser(description="Compare the real tile with a mutant on directed stimulus")
    parser.add_argument("--case", action="append", choices=sorted(CASE_PATCHES), help="case to run, all by default")
    variant = parser.add_mutually_exclusive_group()
    variant.add_argument("--patch", help="patch to compare in every case, instead of the case's own mutant")
    variant.add_argument("--unpatched", action="store_true", help="compare with an unpatched copy of the RTL")
    parser.add_argument("--build", default=os.path.join(ROOT, "build", "mutant_cases", "run"))
    parser.add_argument("--threads", type=int, default=3)
    arguments = parser.parse_args()

    for tool in ("verilator", "patch"):
        if shutil.which(tool) is None:
            fail(f"{tool} not found")

    # Check that the testbench unpacks a line as the generator packs it
    with open(os.path.join(HERE, "mutant_case_tb.sv")) as handle:
        match = re.search(r"localparam int LINE_BITS\s*=\s*(\d+);", handle.read())
    if not match or int(match.group(1)) != stimulus.LINE_BITS:
        fail(f"the testbench line width differs from the generator's {stimulus.LINE_BITS} bits")

    build = os.path.abspath(arguments.build)
    os.makedirs(build, exist_ok=True)
    start = time.time()
    names = arguments.case or list(CASE_PATCHES)
    real_binary = build_tile("real", ROOT, build, arguments.threads)
    binaries = {}
    found = 0
    runs = 0
    for name in names:
        if arguments.unpatched:
            label, patch = "copy", None
        else:
            patch = arguments.patch or os.path.join(PATCHES, CASE_PATCHES[name])
            if not os.path.isfile(patch):
                fail(f"patch {patch} not found")
            label = os.path.splitext(os.path.basename(patch))[0]
        if label not in binaries:
            binaries[label] = build_tile(label, prepare(label, patch, build), build, arguments.threads)

        # Write the stimulus
        folder = os.path.join(build, "stimulus", name)
        notes = stimulus.write(name, folder)
        log(f"{name}: {notes['cycles']} cycles of stimulus, second reset in cycles "
            f"{notes['reset_start']} to {notes['reset_end'] - 1}")

        # Run both tiles from each power-up state and compare every port in every cycle
        for start_state in START_STATES:
            runs += 1
            traces = [simulate(tile, binary, folder, notes["cycles"], start_state, build)
                      for tile, binary in (("real", real_binary), (label, binaries[label]))]
            real, mutant = (read_trace(trace, notes["cycles"]) for trace in traces)
            first, taken, counts = compare(real, mutant)
            differences = ", ".join(f"{port} in {count} cycles" for port, count in counts.items())
            if taken is None:
                extra = f", apart from res_data with res_valid low ({differences})" if first else ""
                log(f"{name}, {start_state} start: no difference at the tile ports in {notes['cycles']} "
                    f"cycles between the real and the {label} tile{extra}")
                continue
            found += 1
            cycle, port, real_value, mutant_value = taken
            log(f"{name}, {start_state} start: {port} differs in cycle {cycle}, "
                f"{cycle - notes['reset_end']} cycles after rst_n rose")
            log(f"  real           {show(port, real_value)}")
            log(f"  {label:<14} {show(port, mutant_value)}")
            log(f"  differences: {differences}")
            if first != taken:
                log(f"  earliest, with res_valid low: {first[1]} in cycle {first[0]}")

    log(f"{found} of {runs} runs show a difference at the tile ports ({time.time() - start:.1f} s)")
    if found != runs:
        print("MUTANT-CASES FAIL", flush=True)
        sys.exit(1)
    print("MUTANT-CASES PASS", flush=True)


if __name__ == "__main__":
    main()

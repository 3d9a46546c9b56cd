#!/usr/bin/env python3
# Equivalence proofs of surviving mutants

import argparse
import json
import os
import re
import shutil
import signal
import subprocess
import sys
import time

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))
HERE = os.path.join(ROOT, "tests", "mutant_proofs")
PATCHES = os.path.join(ROOT, "tests", "cases", "mutants")
MODELS = ["rtl/sim/fakeram_256x128.v", "rtl/sim/fakeram_256x64.v", "rtl/sim/fakeregfile_128x64.v",
          "rtl/sim/ICGx1_ASAP7_75t_L.v"]

# rst_n must stay low for three reg_clk periods (30 ns), which is 24 cycles of clk at 1.25 ns
RESET_CYCLES = 24


def read_proofs():
    with open(os.path.join(HERE, "proofs.json")) as handle:
        return json.load(handle)


def log(name, message):
    print(f"{name}: {message}", flush=True)


def run(command, log_path, timeout=None, cwd=None):
    with open(log_path, "w") as handle:
        process = subprocess.Popen(command, stdout=handle, stderr=subprocess.STDOUT, cwd=cwd,
                                   start_new_session=True)
        try:
            return process.wait(timeout=timeout)
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGTERM)
            process.wait()
            return None


def level_files(level):
    with open(os.path.join(ROOT, level)) as handle:
        return json.load(handle)["files"]


def synthesize(name, source_root, files, module, cut, work, label):
    """Read one copy of the RTL and flatten the chosen module to JSON."""
    netlist = os.path.join(work, f"{label}.json")
    script = os.path.join(work, f"{label}.ys")
    models = " ".join(os.path.join(ROOT, model) for model in MODELS)
    sources = " ".join(os.path.join(source_root, file) for file in files)
    hierarchy = "--keep-hierarchy " if cut else ""
    commands = [
        f"read_verilog -sv -lib {models}",
        f"read_slang {hierarchy}--top {module} -j 1 --ignore-assertions --compat vcs {sources}",
    ]
    if cut:
        commands.append("blackbox " + " ".join(f"{kind}$*" for kind in cut))
    commands += [f"hierarchy -top {module}", "proc", "flatten", "delete t:$scopeinfo"]

    # Resolve an x that only a mux selects the same way in both copies, as synthesis would
    commands += ["opt_expr -mux_undef", "opt_clean"]

    # Map memories to flops without merging read registers, which would rename flops by counters
    commands += ["memory -nordff -nomap", "memory_map", "opt_expr -mux_undef", "opt_clean", "dffunmap"]

    # Leave any other x free, and free in each copy on its own
    commands += ["setundef -undriven -anyseq", "setundef -anyseq", "opt_clean", f"write_json {netlist}"]
    with open(script, "w") as handle:
        handle.write("\n".join(commands) + "\n")
    if run(["yosys", "-q", "-s", script], os.path.join(work, f"{label}.log")) != 0:
        log(name, f"yosys failed on the {label} RTL, see {work}/{label}.log")
        return None
    return netlist


def wrapper(proof, ports, reset_cycles, path):
    """Write the property module around the miter."""
    module = proof["module"]
    reset = proof["reset"]
    active = f"!{reset}" if proof["reset_active_low"] else reset
    inputs = [p for p in ports["ports"] if p["direction"] == "input"]
    outputs = [p for p in ports["ports"] if p["direction"] == "output"]

    def width(count):
        return f"[{count - 1}:0] " if count > 1 else ""

    lines = [f"// Mutant miter of {module}", "", "module check ("]
    declarations = [f"  input logic {width(p['width'])}{p['name']}" for p in inputs]
    for cut in ports["cuts"]:
        for pin, info in cut["pins"].items():
            if info["direction"] == "output":
                declarations.append(f"  input logic {width(info['width'])}cut{cut['index']}_{pin}")
    lines.append(",\n".join(declarations))
    lines += [");", ""]

    # Outputs of both copies
    for p in outputs:
        lines.append(f"  logic {width(p['width'])}gold_{p['name']};")
        lines.append(f"  logic {width(p['width'])}gate_{p['name']};")
    for cut in ports["cuts"]:
        for pin, info in cut["pins"].items():
            if info["direction"] == "input":
                lines.append(f"  logic {width(info['width'])}gold_cut{cut['index']}_{pin};")
                lines.append(f"  logic {width(info['width'])}gate_cut{cut['index']}_{pin};")
    lines += ["  logic state_equal;"]
    for flop in proof.get("start", {}):
        lines.append(f"  logic start_{flop};")
    lines.append("")

    connections = [f"    .{p['name']}({p['name']})" for p in inputs]
    for cut in ports["cuts"]:
        for pin, info in cut["pins"].items():
            port = f"cut{cut['index']}_{pin}"
            if info["direction"] == "output":
                connections.append(f"    .{port}({port})")
            else:
                connections.append(f"    .gold_{port}(gold_{port})")
                connections.append(f"    .gate_{port}(gate_{port})")
    for p in outputs:
        connections.append(f"    .gold_{p['name']}(gold_{p['name']})")
        connections.append(f"    .gate_{p['name']}(gate_{p['name']})")
    connections.append("    .state_equal(state_equal)")
    for flop in proof.get("start", {}):
        connections.append(f"    .start_{flop}(start_{flop})")
    lines += ["  miter u_miter (", ",\n".join(connections), "  );", ""]

    # Reset length
    lines += [
        "  // Count the cycles of the present reset",
        f"  localparam int RESET_CYCLES = {reset_cycles};",
        "  logic reset_active;",
        "  logic [7:0] reset_count = 8'd0;",
        "  logic first_reset_done = 1'b0;",
        "",
        f"  assign reset_active = {active};",
        "",
        "  always @(posedge clk) begin",
        "    if (!reset_active) begin",
        "      reset_count <= 8'd0;",
        "    end",
        "    else if (reset_count != 8'(RESET_CYCLES)) begin",
        "      reset_count <= reset_count + 8'd1;",
        "    end",
        "    if (reset_count == 8'(RESET_CYCLES)) begin",
        "      first_reset_done <= 1'b1;",
        "    end",
        "  end",
        "",
    ]
    if proof.get("reset_rule", "every") == "every":
        lines += [
            "  // Hold reset from the first cycle, and every later reset, for RESET_CYCLES",
            "  initial assume (reset_active);",
            "  always @* begin",
            "    if (reset_count != 8'd0 && reset_count != 8'(RESET_CYCLES)) begin",
            "      assume (reset_active);",
            "    end",
            "  end",
            "",
        ]
    else:
        lines += [
            "  // Hold reset from the first cycle for RESET_CYCLES; later resets are free",
            "  initial assume (reset_active);",
            "  always @* begin",
            "    if (!first_reset_done && reset_count != 8'(RESET_CYCLES)) begin",
            "      assume (reset_active);",
            "    end",
            "  end",
            "",
        ]
    for assumption in proof.get("assume", []):
        lines += [f"  // {assumption['reason']}", f"  always @* assume ({assumption['expression']});", ""]

    # Start alike and compare
    lines += [
        "  // Start both copies in one arbitrary state",
        "  initial assume (state_equal);",
        "",
    ]
    for flop, value in proof.get("start", {}).items():
        lines += [
            "  // Start with the reset already in the reset register, since it was asserted before the first edge",
            f"  initial assume (start_{flop} == {value});",
            "",
        ]
    lines += [
        "  // Compare every output in every cycle",
        "  always @* begin",
    ]
    for p in outputs:
        lines.append(f"    assert (gold_{p['name']} == gate_{p['name']});")
    lines += ["  end", ""]

    # Pins of the cut instances
    for cut in ports["cuts"]:
        prefix = f"cut{cut['index']}_"
        if cut["type"] == "cut":
            lines.append(f"  // Drive the cut {cut['instance']} alike, so both copies may share its outputs")
        else:
            lines.append(f"  // Drive {cut['instance']} alike, so both copies may share its read data")
        lines.append("  always @* begin")
        if cut["type"] == "cut":
            for pin, info in cut["pins"].items():
                if info["direction"] == "input" and pin != "clk":
                    lines.append(f"    assert (gold_{prefix}{pin} == gate_{prefix}{pin});")
        elif cut["type"].startswith("fakeram"):
            g, b = f"gold_{prefix}", f"gate_{prefix}"
            lines += [
                f"    assert ({g}ce_in == {b}ce_in);",
                f"    if ({g}ce_in) assert ({g}we_in == {b}we_in && {g}addr_in == {b}addr_in);",
                f"    if ({g}ce_in && {g}we_in) assert ({g}wd_in == {b}wd_in);",
            ]
        else:
            g, b = f"gold_{prefix}", f"gate_{prefix}"
            lines += [
                f"    assert ({g}ren_in == {b}ren_in);",
                f"    if ({g}ren_in) assert ({g}raddr_in == {b}raddr_in);",
                f"    assert ({g}wen_in == {b}wen_in);",
                f"    if ({g}wen_in) assert ({g}waddr_in == {b}waddr_in && {g}wmask_in == {b}wmask_in);",
                f"    if ({g}wen_in) assert (({g}wdata_in & {g}wmask_in) == ({b}wdata_in & {b}wmask_in));",
            ]
        lines += ["  end", ""]

    if proof.get("lemma", True):
        lines += [
            "  // Both copies agree again once a reset has run its full length",
            "  always @* begin",
            "    if (reset_count == 8'd0 || reset_count == 8'(RESET_CYCLES)) begin",
            "      assert (state_equal);",
            "    end",
            "  end",
            "",
        ]
    lines.append("endmodule")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def sby_file(proof, work, path):
    method = proof["method"]
    depth = proof["depth"]
    lines = ["[options]"]
    if method == "bmc":
        lines.append("mode bmc")
    else:
        lines.append("mode prove")
    lines.append(f"depth {depth}")
    lines += ["", "[engines]"]
    if method == "pdr":
        lines.append("abc pdr")
    else:
        lines.append("smtbmc yices")
    lines += [
        "",
        "[script]",
        "read_json miter.json",
        "read_verilog -formal -sv check.sv",
        "prep -top check",
        "",
        "[files]",
        os.path.join(work, "miter.json"),
        os.path.join(work, "check.sv"),
    ]
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def failed_assertion(work, ports):
    """Say which comparison the counterexample breaks, and in which cycle."""
    pattern = re.compile(r"failed assertion \S+ at check\.sv:(\d+)\.\S+ step (\d+)")
    with open(os.path.join(work, "sby.log")) as handle:
        found = pattern.search(handle.read())
    if found is None:
        return "assertion not found in the log"
    with open(os.path.join(work, "check.sv")) as handle:
        text = handle.read().splitlines()[int(found.group(1)) - 1].strip()
    cycle = found.group(2)
    signal = re.search(r"gold_(\w+)", text)
    if "state_equal" in text:
        where = "the unmerged flops still differ when the reset has run its length"
    elif signal and signal.group(1).startswith("cut"):
        index, pin = re.match(r"cut(\d+)_(\w+)", signal.group(1)).groups()
        instance = ports["cuts"][int(index)]["instance"]
        where = f"input {pin} of the cut {instance} differs"
    elif signal:
        where = f"output {signal.group(1)} differs"
    else:
        where = text
    return f"{where} in cycle {cycle}, trace {work}/check/engine_0/trace.vcd"


def prove(proof, build, reset_cycles, timeout):
    """Run one proof and return sby's status: PASS, FAIL, TIMEOUT or ERROR."""
    name = proof["name"]
    reset_cycles = proof.get("reset_cycles", reset_cycles)
    work = os.path.join(build, name)
    shutil.rmtree(work, ignore_errors=True)
    os.makedirs(work)

    # Patch a copy of the RTL
    mutant_root = os.path.join(work, "mutant")
    shutil.copytree(os.path.join(ROOT, "rtl"), os.path.join(mutant_root, "rtl"))
    patch = os.path.join(PATCHES, proof["patch"])
    if not os.path.isfile(patch):
        log(name, f"patch {patch} not found")
        return "ERROR"
    with open(patch) as handle:
        if subprocess.run(["patch", "-s", "-p1", "-d", mutant_root], stdin=handle).returncode != 0:
            log(name, f"{proof['patch']} does not apply")
            return "ERROR"
    log(name, f"RTL copy in {mutant_root} with {proof['patch']} applied")

    # Flatten both copies
    files = level_files(proof["level"])
    cut = proof.get("cut", [])
    real = synthesize(name, ROOT, files, proof["module"], cut, work, "real")
    mutant = synthesize(name, mutant_root, files, proof["module"], cut, work, "mutated")
    if real is None or mutant is None:
        return "ERROR"

    # Build the miter and its properties
    ports_path = os.path.join(work, "ports.json")
    result = subprocess.run([sys.executable, os.path.join(HERE, "miter.py"), "--real", real, "--mutant", mutant,
                             "--module", proof["module"], "--output", os.path.join(work, "miter.json"),
                             "--ports", ports_path, "--cut", *cut, "--expose", *proof.get("start", {})],
                            capture_output=True, text=True)
    for line in result.stdout.splitlines():
        log(name, line)
    if result.returncode != 0:
        return "ERROR"
    with open(ports_path) as handle:
        ports = json.load(handle)
    wrapper(proof, ports, reset_cycles, os.path.join(work, "check.sv"))
    sby_file(proof, work, os.path.join(work, "check.sby"))

    # Prove
    method = {"kind": "k-induction", "pdr": "abc pdr", "bmc": "bounded"}[proof["method"]]
    log(name, f"{method} on {proof['module']}, depth {proof['depth']}, reset {reset_cycles} cycles, "
              f"time limit {timeout} s")
    start = time.time()
    code = run(["sby", "-f", "-j", "2", "check.sby"], os.path.join(work, "sby.log"), timeout=timeout, cwd=work)
    seconds = time.time() - start
    status = "TIMEOUT" if code is None else "ERROR"
    status_file = os.path.join(work, "check", "status")
    if code is not None and os.path.isfile(status_file):
        with open(status_file) as handle:
            status = handle.read().split()[0]
    summary = f"{proof['module']}, {method}, depth {proof['depth']}, reset {reset_cycles} cycles, {seconds:.0f} s"
    if status == "PASS":
        word = "PROVEN" if proof["method"] != "bmc" else "PROVEN (bounded)"
        print(f"MUTANT {name}: {word} ({summary})", flush=True)
        return status
    reason = {"TIMEOUT": "time limit reached, undecided",
              "UNKNOWN": "undecided, induction did not close at this depth"}.get(status, f"sby {status}")
    if status == "FAIL":
        reason = f"counterexample, {failed_assertion(work, ports)}"
    print(f"MUTANT {name}: FAILED, {reason} ({summary}; log {work}/sby.log)", flush=True)
    return status


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", default=os.path.join(ROOT, "build", "mutant_proofs"))
    parser.add_argument("--reset-cycles", type=int, default=RESET_CYCLES)
    parser.add_argument("--timeout", type=int, default=1800)
    parser.add_argument("--only", nargs="*")
    parser.add_argument("--fault", action="store_true", help="run the proofs that must end in a counterexample")
    parser.add_argument("--set", action="append", default=[], help="override a proof field, KEY=VALUE")
    args = parser.parse_args()

    for tool in ("yosys", "sby", "yices-smt2", "patch"):
        if shutil.which(tool) is None:
            print(f"mutant_proofs: {tool} not found")
            print("MUTANT PROOFS FAIL")
            sys.exit(1)

    build = os.path.abspath(args.build)
    proofs = [p for p in read_proofs() if p.get("fault", False) == args.fault]
    if args.only:
        proofs = [p for p in proofs if p["name"] in args.only]
        if len(proofs) != len(args.only):
            print("mutant_proofs: unknown proof name")
            sys.exit(1)
    for item in args.set:
        key, value = item.split("=", 1)
        try:
            value = json.loads(value)
        except json.JSONDecodeError:
            pass
        for proof in proofs:
            proof[key] = value

    # Expect a counterexample from every fault, and a proof from every mutant
    passed = 0
    start = time.time()
    for proof in proofs:
        status = prove(proof, build, args.reset_cycles, args.timeout)
        if args.fault:
            caught = status == "FAIL"
            word = "caught, counterexample found" if caught else "missed, no counterexample"
            print(f"FAULT {proof['name']}: {word} ({proof['reason']})", flush=True)
            passed += caught
        else:
            passed += status == "PASS"
    minutes = (time.time() - start) / 60
    if args.fault:
        print(f"mutant_proofs: {passed} of {len(proofs)} faults caught in {minutes:.1f} min")
        print("MUTANT PROOFS FAULT PASS" if passed == len(proofs) else "MUTANT PROOFS FAULT FAIL")
    else:
        print(f"mutant_proofs: {passed} of {len(proofs)} proven in {minutes:.1f} min")
        print("MUTANT PROOFS PASS" if passed == len(proofs) else "MUTANT PROOFS FAIL")
    sys.exit(0 if passed == len(proofs) else 1)


if __name__ == "__main__":
    main()

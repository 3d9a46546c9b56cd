#!/usr/bin/env python3
# Directed tile stimulus

import argparse
import json
import os
import re

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))

# Tile inputs in the order of a stimulus line, most significant first
INPUTS = [
    ("rst_n", 1), ("scan_en", 1), ("scan_mode", 1), ("scan_in", 4),
    ("addr_valid", 1), ("addr_kv", 1), ("addr_index", 7), ("addr_word", 3),
    ("slot_valid", 1), ("slot_pass", 1), ("slot_source", 3), ("slot_index", 7), ("slot_word", 3),
    ("slot_token_valid", 1), ("slot_pass_last", 1),
    ("xin_valid", 1), ("xin_data", 128), ("xin_exp", 4), ("xin_source", 3), ("xin_index", 7),
    ("xin_word", 3), ("xin_token_valid", 1),
    ("wr_valid", 1), ("wr_kv", 1), ("wr_beat", 2), ("wr_index", 7), ("wr_data", 256), ("wr_exp", 4),
    ("qry_valid", 1), ("qry_word", 3), ("qry_data", 128), ("qry_exp", 8),
    ("step_start", 1), ("cfg_scale", 32), ("drain_start", 1), ("drain_advance", 1),
]
LINE_BITS = sum(width for _, width in INPUTS)

# Tile outputs in the order of a trace line
OUTPUTS = [("scan_out", 4), ("bank_data", 128), ("bank_exp", 4), ("pass_done", 1), ("res_valid", 1),
           ("res_data", 64)]

# Ports that are high for one cycle where set; every other port keeps its last value
PULSES = {"slot_valid", "slot_token_valid", "slot_pass_last", "xin_valid", "xin_token_valid",
          "wr_valid", "addr_valid", "qry_valid", "step_start", "drain_start", "drain_advance"}

# rst_n must stay low for three reg_clk periods (30 ns), which is 24 cycles of clk at 1.25 ns
RESET_CYCLES = 24
SCALE_RESET = 0x3B0293EE

# The top's crossbar delivers a word six cycles after its slot control
CROSSBAR_DELAY = 6

WORDS = 8
DRAIN_BEATS = 32

# Cycles from the last word of a pass until its results are final, with margin
SCORE_WAIT = 80
VALUE_WAIT = 24


def word_cycles():
    with open(os.path.join(ROOT, "rtl", "attn_pkg.sv")) as handle:
        match = re.search(r"parameter int LANES = (\d+);", handle.read())
    if not match:
        raise SystemExit("stimulus: no LANES parameter in rtl/attn_pkg.sv")
    return 16 // int(match.group(1))


def pack(codes):
    """Pack 16 INT8 codes into a 128-bit word, element 0 in bits 7:0."""
    word = 0
    for element, code in enumerate(codes):
        word |= (code & 0xFF) << (8 * element)
    return word


class Timeline:
    """Input values by cycle, with resets that override the control ports."""

    def __init__(self):
        self.changes = {}
        self.resets = []
        self.end = 0

    def set(self, cycle, **ports):
        for port in ports:
            if port not in dict(INPUTS):
                raise ValueError(f"no tile input {port}")
        self.changes.setdefault(cycle, {}).update(ports)
        self.end = max(self.end, cycle + 1)

    def reset(self, start, cycles=RESET_CYCLES):
        self.resets.append((start, start + cycles))
        self.end = max(self.end, start + cycles)
        return start + cycles

    def in_reset(self, cycle):
        return any(start <= cycle < end for start, end in self.resets)

    def lines(self, length):
        held = {name: 0 for name, _ in INPUTS}
        held["cfg_scale"] = SCALE_RESET
        for cycle in range(length):
            values = dict(held)
            for port in PULSES:
                values[port] = 0
            values.update(self.changes.get(cycle, {}))

            # Hold the control ports idle in a reset, as the top's reset registers do
            if self.in_reset(cycle):
                values["rst_n"] = 0
                values["slot_pass"] = 0
                for port in PULSES:
                    values[port] = 0
            else:
                values["rst_n"] = 1

            for name, _ in INPUTS:
                if name not in PULSES:
                    held[name] = values[name]
            line = 0
            for name, width in INPUTS:
                line = (line << width) | (values[name] & ((1 << width) - 1))
            yield line


def load_query(timeline, start, words):
    """Send the eight query words in order, one a cycle."""
    for index, (codes, exponent) in enumerate(words):
        timeline.set(start + index, qry_valid=1, qry_word=index, qry_data=pack(codes), qry_exp=exponent)
    return start + len(words)


def run_pass(timeline, start, kind, tokens, lookup=True):
    """Issue every word of each token's slot, and its crossbar word six cycles later.

    Each token is (source, index, words, exponent) with eight lists of 16 codes.
    With lookup false, slot_valid stays low, so the value pass looks up no score.
    """
    period = word_cycles()
    cycle = start
    for slot, (source, index, words, exponent) in enumerate(tokens):
        for word in range(WORDS):
            last = slot == len(tokens) - 1 and word == WORDS - 1
            timeline.set(cycle, slot_valid=int(lookup), slot_pass=kind, slot_source=source,
                         slot_index=index, slot_word=word, slot_token_valid=1, slot_pass_last=int(last))
            timeline.set(cycle + CROSSBAR_DELAY, xin_valid=1, xin_data=pack(words[word]),
                         xin_exp=exponent, xin_source=source, xin_index=index, xin_word=word,
                         xin_token_valid=1)
            cycle += period
    return cycle


def drain(timeline, start):
    """Release all result beats, beat 0 with the start."""
    timeline.set(start, drain_start=1)
    for beat in range(DRAIN_BEATS):
        timeline.set(start + beat, drain_advance=1)
    return start + DRAIN_BEATS


def uniform(code, exponent):
    return [([code] * 16, exponent) for _ in range(WORDS)]


def token(source, index, codes, exponent=0):
    return (source, index, [[code] * 16 for code in codes], exponent)


def case_bank_tile_90():
    """Reset while a value-pass lookup is in the logit pipeline, then a value pass without lookup."""
    timeline = Timeline()
    cycle = timeline.reset(0) + 4

    # Load a query and run a score pass over two tokens
    # The scores are 1024 and 512, which puts token 1's quantized logit 17
    # units lower and gives it a weight code of 122 against token 0's 255.
    cycle = load_query(timeline, cycle, uniform(64, 127)) + 4
    timeline.set(cycle, step_start=1)
    keys = [token(0, 0, [32] * WORDS), token(1, 0, [16] * WORDS)]
    cycle = run_pass(timeline, cycle + 2, 0, keys) + SCORE_WAIT

    # Look up token 0, then reset three cycles after token 1's lookup
    # Token 1's lookup is then in the logit pipeline, which loads the weight
    # code seven cycles after slot_valid. A reset from two to five cycles
    # after slot_valid stops it in the real tile but not in the mutant.
    values = [token(0, 0, [40] * WORDS), token(1, 0, [-40] * WORDS)]
    lookup = run_pass(timeline, cycle, 1, values[:1])
    run_pass(timeline, lookup, 1, values[1:])
    reset_start = lookup + 3
    cycle = timeline.reset(reset_start)
    reset_end = cycle
    cycle += 4

    # Send a value pass whose words reach the lanes with no lookup, then drain
    cycle = run_pass(timeline, cycle, 1, [token(2, 5, [24, -24, 48, -48, 12, -12, 96, -96])],
                     lookup=False) + VALUE_WAIT
    cycle = drain(timeline, cycle) + 16
    return timeline, cycle, {"reset_start": reset_start, "reset_end": reset_end}


def case_attn_engine_20():
    """Reset after a query load with word 7 left on the bus, then a step with no query load."""
    timeline = Timeline()
    cycle = timeline.reset(0) + 4

    # Load a query whose word 6 differs from word 7, and leave word 7 on the bus
    words = uniform(32, 127)
    words[6] = ([-32] * 16, 127)
    cycle = load_query(timeline, cycle, words) + 4
    reset_start = cycle
    cycle = timeline.reset(reset_start)
    reset_end = cycle
    cycle += 4

    # Run a step on the query registers as the reset left them
    # With word 7 in every register the scores are 256 and 192, and with
    # word 6 kept they are 192 and 32.
    timeline.set(cycle, step_start=1)
    keys = [token(0, 0, [16] * WORDS), token(1, 0, [8, 8, 8, 8, 8, 8, 40, 8])]
    cycle = run_pass(timeline, cycle + 2, 0, keys) + SCORE_WAIT
    values = [token(0, 0, [20] * WORDS), token(1, 0, [-20] * WORDS)]
    cycle = run_pass(timeline, cycle, 1, values) + VALUE_WAIT
    cycle = drain(timeline, cycle) + 16
    return timeline, cycle, {"reset_start": reset_start, "reset_end": reset_end}


CASES = {
    "bank_tile_90": case_bank_tile_90,
    "attn_engine_20": case_attn_engine_20,
}


def write(name, folder):
    """Write a case's stimulus and its reset cycles, and return the cycle count."""
    timeline, length, notes = CASES[name]()
    os.makedirs(folder, exist_ok=True)
    digits = (LINE_BITS + 3) // 4
    with open(os.path.join(folder, "stimulus.hex"), "w") as handle:
        handle.write(f"// {name}: {length} cycles, fields " + " ".join(n for n, _ in INPUTS) + "\n")
        for line in timeline.lines(length):
            handle.write(f"{line:0{digits}x}\n")
    notes["cycles"] = length
    with open(os.path.join(folder, "case.json"), "w") as handle:
        json.dump(notes, handle, indent=2)
    return notes


def main():
    parser = argparse.ArgumentParser(description="Write the directed tile stimulus of each case")
    parser.add_argument("--out", default=os.path.join(ROOT, "build", "mutant_cases", "stimulus"))
    arguments = parser.parse_args()
    for name in CASES:
        notes = write(name, os.path.join(arguments.out, name))
        print(f"stimulus: {name}, {notes['cycles']} cycles in {arguments.out}/{name}")


if __name__ == "__main__":
    main()

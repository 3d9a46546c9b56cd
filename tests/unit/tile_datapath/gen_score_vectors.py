#!/usr/bin/env python3
"""Score lane vectors from the reference model."""

import argparse
import os
import random
import sys

WORDS = 8
ELEMENTS = 16
SLOT_CONTROL_LEAD = 5


def parse_args():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lanes", type=int, choices=(8, 16), required=True)
    parser.add_argument("--repeat", choices=("once", "twice"), default="once",
                        help="crossbar word sent once or in both cycles of its period at 8 lanes")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--model-dir", required=True)
    parser.add_argument("--out", required=True)
    return parser.parse_args()


def load_model(model_dir):
    sys.path.insert(0, os.path.abspath(model_dir))
    import attn_model
    return attn_model


# Query makers: eight words of sixteen codes and eight word exponents
def query_random(rng, low=118, high=136):
    codes = [[rng.randint(-127, 127) for _ in range(ELEMENTS)] for _ in range(WORDS)]
    exps = [rng.randint(low, high) for _ in range(WORDS)]
    return codes, exps


def query_constant(code, exp):
    return [[code] * ELEMENTS for _ in range(WORDS)], [exp] * WORDS


def query_gaps(rng):
    codes, _ = query_random(rng)
    exps = [200, 200 - 19, 200 - 20, 200 - 31, 200 - 32, 200 - 1, 200 - 100, 1]
    rng.shuffle(exps)
    return codes, exps


def query_extreme(rng):
    codes, _ = query_random(rng)
    exps = [254, 1, 2, 3, 0, 253, 5, 222]
    codes[exps.index(0)] = [0] * ELEMENTS
    return codes, exps


def query_single():
    codes = [[0] * ELEMENTS for _ in range(WORDS)]
    codes[0][0] = 1
    return codes, [130] * WORDS


# Token makers: eight words of sixteen K codes and the K exponent
def key_random(rng):
    return [[rng.randint(-128, 127) for _ in range(ELEMENTS)] for _ in range(WORDS)]


def key_exponent(rng):
    return rng.randint(0, 7) if rng.random() < 0.75 else rng.randint(8, 15)


def key_constant(code):
    return [[code] * ELEMENTS for _ in range(WORDS)]


def key_single(code):
    codes = [[0] * ELEMENTS for _ in range(WORDS)]
    codes[0][0] = code
    return codes


def make_cases(rng, model):
    cases = []

    # Typical queries against random keys, mostly at small K exponents
    for _ in range(6):
        tokens = [(key_random(rng), key_exponent(rng)) for _ in range(24)]
        cases.append((query_random(rng), tokens))

    # Queries converted from BF16 words by the model
    for _ in range(2):
        tokens = [(key_random(rng), key_exponent(rng)) for _ in range(24)]
        cases.append((query_from_bf16(rng, model), tokens))

    # Word alignment gaps around the shift limits
    for maker in (query_gaps, query_extreme):
        tokens = [(key_random(rng), exp) for exp in range(16)]
        tokens += [(key_constant(127), 15), (key_constant(-128), 15)]
        cases.append((maker(rng), tokens))

    # Saturation in both directions at every K exponent
    for code in (127, -127):
        tokens = []
        for exp in range(16):
            tokens.append((key_constant(127), exp))
            tokens.append((key_constant(-128), exp))
        cases.append((query_constant(code, 127), tokens))

    # Rounding of small sums, halves included
    tokens = []
    for code in (-128, -127, -65, -64, -63, -1, 0, 1, 63, 64, 65, 127):
        for exp in (0, 1, 6, 7, 8, 9):
            tokens.append((key_single(code), exp))
    cases.append((query_single(), tokens))

    # Zero query
    tokens = [(key_random(rng), rng.randint(0, 15)) for _ in range(8)]
    cases.append((query_constant(0, 0), tokens))
    return cases


def query_from_bf16(rng, model):
    codes = []
    exps = []
    for _ in range(WORDS):
        values = []
        base = rng.randint(100, 150)
        for _ in range(ELEMENTS):
            exponent = min(254, max(0, base + rng.randint(-12, 3)))
            values.append((rng.randint(0, 1) << 15) | (exponent << 7) | rng.randint(0, 127))
        word_codes, word_exp = model.bf16_word_to_int8(values)
        codes.append(list(word_codes))
        exps.append(word_exp)
    return codes, exps


def pack_word(codes):
    word = 0
    for element, code in enumerate(codes):
        word |= (code & 0xFF) << (8 * element)
    return word


class Timeline:
    """Pin values per cycle, with slot control leading the crossbar data."""

    def __init__(self):
        self.lines = []

    def line(self, cycle):
        while len(self.lines) <= cycle:
            self.lines.append({})
        return self.lines[cycle]

    def pack(self, fields):
        value = fields.get("xin_data", 0)
        value |= fields.get("qry_data", 0) << 128
        value |= fields.get("qry_exp", 0) << 256
        value |= fields.get("qry_word", 0) << 264
        value |= fields.get("qry_valid", 0) << 267
        value |= fields.get("xin_exp", 0) << 268
        value |= fields.get("xin_source", 0) << 272
        value |= fields.get("xin_index", 0) << 275
        value |= fields.get("xin_word", 0) << 282
        value |= fields.get("xin_token_valid", 0) << 285
        value |= fields.get("xin_valid", 0) << 286
        value |= fields.get("sc_pass", 0) << 287
        value |= fields.get("sc_pass_last", 0) << 288
        value |= fields.get("sc_valid", 0) << 289
        return value


def build(args, model):
    rng = random.Random(args.seed)
    word_cycles = 16 // args.lanes
    timeline = Timeline()
    expected = []
    cycle = 3

    for case_number, ((query_codes, query_exps), tokens) in enumerate(make_cases(rng, model)):
        # Write a partial stale query first, so the head exponent must restart
        if case_number % 2 == 1:
            for word in range(4):
                fields = timeline.line(cycle)
                fields.update(qry_valid=1, qry_word=word, qry_exp=255 - word,
                              qry_data=rng.getrandbits(128))
                cycle += 1

        # Load the query, one word a cycle
        for word in range(WORDS):
            fields = timeline.line(cycle)
            fields.update(qry_valid=1, qry_word=word, qry_exp=query_exps[word],
                          qry_data=pack_word(query_codes[word]))
            cycle += 1
        cycle += 3

        for number, (key_codes, key_exp) in enumerate(tokens):
            token_valid = 0 if rng.random() < 0.1 else 1
            source = rng.randint(0, 4)
            index = rng.randint(0, 127)
            pass_last = int(number == len(tokens) - 1)

            # Send the slot word by word
            for word in range(WORDS):
                for half in range(word_cycles):
                    fields = timeline.line(cycle)
                    if half == 0 or args.repeat == "twice":
                        fields.update(xin_valid=1, xin_data=pack_word(key_codes[word]),
                                      xin_exp=key_exp, xin_source=source, xin_index=index,
                                      xin_word=word, xin_token_valid=token_valid)
                    control = timeline.line(cycle - SLOT_CONTROL_LEAD)
                    control.update(sc_valid=1, sc_pass=0,
                                   sc_pass_last=int(pass_last and word == WORDS - 1))
                    cycle += 1

            score = model.token_score(query_codes, query_exps, key_codes, key_exp)
            expected.append((score & 0xFFFF) | (token_valid << 16) | (source << 17)
                            | (index << 20) | (pass_last << 27))

            # Insert idle cycles or a value pass slot now and then
            choice = rng.random()
            if choice < 0.15:
                cycle += rng.randint(1, 5)
            elif choice < 0.22:
                for word in range(WORDS):
                    for half in range(word_cycles):
                        fields = timeline.line(cycle)
                        if half == 0 or args.repeat == "twice":
                            fields.update(xin_valid=1, xin_data=rng.getrandbits(128),
                                          xin_exp=rng.randint(0, 15), xin_word=word,
                                          xin_token_valid=1, xin_source=rng.randint(0, 4),
                                          xin_index=rng.randint(0, 127))
                        control = timeline.line(cycle - SLOT_CONTROL_LEAD)
                        control.update(sc_valid=1, sc_pass=1, sc_pass_last=0)
                        cycle += 1
        cycle += 12

    timeline.line(cycle)
    return timeline, expected


def main():
    args = parse_args()
    model = load_model(args.model_dir)
    timeline, expected = build(args, model)
    os.makedirs(args.out, exist_ok=True)

    # Write the stimulus, one line of pins per cycle after the count
    with open(os.path.join(args.out, "stim.hex"), "w") as handle:
        handle.write(f"{len(timeline.lines):074x}\n")
        for fields in timeline.lines:
            handle.write(f"{timeline.pack(fields):074x}\n")

    # Write the expected score stream
    with open(os.path.join(args.out, "expect.hex"), "w") as handle:
        handle.write(f"{len(expected):07x}\n")
        for entry in expected:
            handle.write(f"{entry:07x}\n")

    saturated = sum(1 for entry in expected if entry & 0xFFFF in (0x7FFF, 0x8000))
    print(f"gen_score_vectors: {len(expected)} scores ({saturated} saturated), "
          f"{len(timeline.lines)} cycles, LANES={args.lanes}, words sent {args.repeat}")


if __name__ == "__main__":
    main()

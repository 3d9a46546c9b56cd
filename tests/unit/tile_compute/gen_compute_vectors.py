#!/usr/bin/env python3
"""Vectors for the tile compute unit benches, from the reference model."""

import argparse
import os
import random
import sys

SLOTS = 528
WORDS = 8
ELEMENTS = 16
ACC_BITS = 41


def parse_args():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("bench", choices=("logit", "softmax", "lanes", "drain", "tile"))
    parser.add_argument("--model-dir", required=True)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--count", type=int, default=0, help="cases, steps or passes; 0 for the default")
    parser.add_argument("--out", required=True)
    return parser.parse_args()


class Model:
    """The reference model's arithmetic in the terms of these benches."""

    def __init__(self, model_dir):
        sys.path.insert(0, os.path.abspath(model_dir))
        import attn_model
        self.model = attn_model

    def scale_eff(self, scale, emax):
        return self.model.effective_scale(scale, emax)

    def logit(self, score, scale_eff):
        return self.model.logit(score, scale_eff)

    def quantize(self, x):
        return self.model.quantized_logit(x)

    def weight(self, distance):
        """Mantissa and shift of the weight; a zero mantissa for a zero weight."""
        code = self.model.weight_code(distance)
        if code is None:
            return 0, 0
        shift, fraction = code
        return self.model.WEIGHT_MANTISSAS[fraction], shift

    def term(self, mantissa, shift, value, exponent):
        if mantissa == 0:
            return 0
        fraction = self.model.WEIGHT_MANTISSAS.index(mantissa)
        return self.model.value_terms([value], exponent, (shift, fraction))[0]

    def r17(self, total):
        return self.model.reciprocal_r17(total)

    def bf16(self, accumulator, total):
        return self.model.output_bf16(accumulator, total)


class Softmax:
    """Running state of the score pass, with the first-token flag."""

    def __init__(self, model):
        self.model = model.model
        self.state = None

    def update(self, x, xq):
        self.state = self.model.softmax_update(self.state, x, xq)

    @property
    def first(self):
        return self.state is None

    @property
    def m(self):
        return 0 if self.state is None else self.state[0]

    @property
    def mq(self):
        return 0 if self.state is None else self.state[1]

    @property
    def L(self):
        return 0 if self.state is None else self.state[2]


def hex_of(value, bits):
    return format(value & ((1 << bits) - 1), "0{}x".format((bits + 3) // 4))


# Scales and scores
def random_scale(rng, low=100, high=150):
    return (rng.randint(low, high) << 23) | rng.getrandbits(23)


def corner_scores():
    scores = [0, 1, -1, 2, -2, 3, -3, 32767, -32768, -32767, 32766]
    for k in range(15):
        scores += [1 << k, -(1 << k), (1 << k) - 1, -((1 << k) - 1), (1 << k) + 1, -((1 << k) + 1)]
    return [s for s in scores if -32768 <= s <= 32767]


def random_score(rng):
    kind = rng.random()
    if kind < 0.4:
        return rng.randint(-32768, 32767)
    if kind < 0.7:
        return rng.randint(-300, 300)
    bits = rng.randint(1, 15)
    return rng.randint(-(1 << bits), (1 << bits) - 1)


def gen_logit(model, rng, count, out):
    scales = [0, 0x3B0293EE, 0x3D000000, 0x3D800000, 0x3E000000, 0x00800000, 0x00FFFFFF,
              0x7F7FFFFF, 0x7F000000, 0x70000000, 0x47800000, 0x477FFFFF, 0x46FFFE00,
              0xBB0293EE, 0xBD000000, 0x3F800001, 0x3FFFFFFF]
    cases = []
    for scale in scales:
        for score in corner_scores():
            cases.append((score, scale))
    while len(cases) < count:
        kind = rng.random()
        if kind < 0.5:
            scale = random_scale(rng, 90, 140)
        elif kind < 0.7:
            scale = random_scale(rng, 1, 254)
        elif kind < 0.85:
            scale = (rng.randint(110, 125) << 23)
        else:
            scale = random_scale(rng, 135, 145)
        if rng.random() < 0.1:
            scale |= 1 << 31
        cases.append((random_score(rng), scale))
    with open(out, "w") as handle:
        for score, scale in cases:
            x = model.logit(score, scale)
            xq = model.quantize(x)
            handle.write("{} {} {} {}\n".format(hex_of(score, 16), hex_of(scale, 32), hex_of(x, 32),
                                                hex_of(xq, 21)))
    print("logit: {} cases".format(len(cases)))


# Score-pass sequences
def step_scores(rng, kind):
    if kind == "uniform":
        return [rng.randint(-32768, 32767) for _ in range(SLOTS)]
    if kind == "narrow":
        base = rng.randint(-2000, 2000)
        return [base + rng.randint(-400, 400) for _ in range(SLOTS)]
    if kind == "rising":
        start = rng.randint(-32768, -20000)
        return [min(32767, start + i * rng.randint(1, 90)) for i in range(SLOTS)]
    if kind == "falling":
        start = rng.randint(20000, 32767)
        return [max(-32768, start - i * rng.randint(1, 90)) for i in range(SLOTS)]
    if kind == "flat":
        value = rng.randint(-32768, 32767)
        return [value] * SLOTS
    if kind == "dominant":
        scores = [rng.randint(-3000, 0) for _ in range(SLOTS)]
        scores[rng.randrange(SLOTS)] = 32767
        return scores
    if kind == "steps":
        scores = []
        level = -32768
        for _ in range(SLOTS):
            if rng.random() < 0.2:
                level = min(32767, level + rng.randint(0, 4000))
            scores.append(max(-32768, level + rng.randint(-50, 0)))
        return scores
    raise ValueError(kind)


def step_mask(rng, kind):
    if kind == "all":
        return [1] * SLOTS
    if kind == "none":
        return [0] * SLOTS
    if kind == "one":
        mask = [0] * SLOTS
        mask[rng.randrange(SLOTS)] = 1
        return mask
    if kind == "late":
        first = rng.randrange(SLOTS)
        return [1 if i >= first else 0 for i in range(SLOTS)]
    density = {"half": 0.5, "sparse": 0.05, "dense": 0.95}[kind]
    return [1 if rng.random() < density else 0 for _ in range(SLOTS)]


STEP_KINDS = ["uniform", "narrow", "rising", "falling", "flat", "dominant", "steps"]
MASK_KINDS = ["all", "all", "half", "sparse", "dense", "late", "one", "none"]


def step_config(rng, index):
    corners = [(0x3B0293EE, 127), (0x3B0293EE, 0), (0x00000000, 130), (0x3B0293EE, 254),
               (0x7F000000, 200), (0x3B0293EE, 1), (0x3D800000, 127), (0x3C000000, 131)]
    if index < len(corners):
        return corners[index]
    scale = random_scale(rng, 112, 128) if rng.random() < 0.8 else random_scale(rng, 1, 254)
    return scale, rng.randint(110, 145)


def run_softmax(model, seff, scores, mask):
    state = Softmax(model)
    trace = []
    for score, valid in zip(scores, mask):
        x = model.logit(score, seff)
        xq = model.quantize(x)
        if valid:
            state.update(x, xq)
        trace.append((state.m, state.mq, state.L, state.first))
    return state, trace


def gen_softmax(model, rng, count, out):
    with open(out, "w") as handle:
        handle.write("{}\n".format(count))
        for index in range(count):
            scale, emax = step_config(rng, index)
            kind = STEP_KINDS[index % len(STEP_KINDS)]
            mask_kind = MASK_KINDS[(index // len(STEP_KINDS)) % len(MASK_KINDS)]
            scores = step_scores(rng, kind)
            mask = step_mask(rng, mask_kind)
            seff = model.scale_eff(scale, emax)
            state, trace = run_softmax(model, seff, scores, mask)
            r17 = model.r17(state.L) if state.L else 0
            handle.write("{} {} {}\n".format(hex_of(scale, 32), hex_of(emax, 8), hex_of(r17, 17)))
            for score, valid, (m, mq, L, first) in zip(scores, mask, trace):
                handle.write("{} {} {} {} {} {}\n".format(hex_of(score, 16), valid, int(first),
                                                          hex_of(m, 32), hex_of(mq, 21), hex_of(L, 32)))
    print("softmax: {} steps of {} slots".format(count, SLOTS))


# Value-pass accumulation
def gen_lanes(model, rng, count, out):
    with open(out, "w") as handle:
        handle.write("{}\n".format(count))
        for index in range(count):
            acc = [0] * 128
            extreme = {1: -128, 2: 127}.get(index)
            handle_lines = []
            for _ in range(SLOTS):
                if extreme is not None:
                    mantissa, shift, exp = 255, 0, 15
                    values = [extreme] * 128
                else:
                    mantissa, shift = model.weight(rng.randint(0, 300))
                    if rng.random() < 0.05:
                        mantissa, shift = 0, rng.randint(0, 15)
                    exp = rng.randint(0, 15)
                    values = [rng.randint(-128, 127) for _ in range(128)]
                for element in range(128):
                    acc[element] += model.term(mantissa, shift, values[element], exp)
                data = "".join(hex_of(v, 8) for v in reversed(values))
                handle_lines.append("{} {} {} {}\n".format(hex_of(mantissa, 8), hex_of(shift, 4),
                                                           hex_of(exp, 4), data))
            handle.writelines(handle_lines)
            for element in range(128):
                handle.write("{}\n".format(hex_of(acc[element], ACC_BITS)))
    print("lanes: {} passes of {} slots".format(count, SLOTS))


# Result drain
def random_acc(rng):
    kind = rng.random()
    if kind < 0.05:
        return 0
    if kind < 0.1:
        return rng.choice([(1 << 40) - 1, -(1 << 40), 1, -1, (1 << 15), -(1 << 15)])
    bits = rng.randint(0, 40)
    return rng.randint(-(1 << bits), (1 << bits) - 1)


def random_sum(rng, index):
    corners = [0x437F0000, 0x4B7FFFFF, 0x4B000000, 0x7F7FFFFF, 0x00800000, 0x3F800000,
               0x1F000000, 0x60000000, 0]
    if index < len(corners):
        return corners[index]
    if rng.random() < 0.7:
        return random_scale(rng, 134, 145)
    return random_scale(rng, 1, 254)


def gen_drain(model, rng, count, out):
    with open(out, "w") as handle:
        handle.write("{}\n".format(count))
        for index in range(count):
            total = random_sum(rng, index)
            r17 = model.r17(total)
            handle.write("{} {} {}\n".format(hex_of(total, 32), hex_of(r17, 17),
                                             hex_of((total >> 23) & 0xFF, 8)))
            for _ in range(128):
                acc = random_acc(rng)
                handle.write("{} {}\n".format(hex_of(acc, ACC_BITS), hex_of(model.bf16(acc, total), 16)))
    print("drain: {} drains of 128 values".format(count))


# Whole steps through the tile
def slot_order(tile):
    order = []
    for k in range(16):
        for j in range(5):
            source = (tile + j) % 5
            order.append((source, k))
    for r in range(112):
        for j in range(4):
            order.append(((tile + j) % 4, 16 + r))
    return order


def gen_tile(model, rng, count, out):
    with open(out, "w") as handle:
        handle.write("{}\n".format(count))
        for index in range(count):
            tile = rng.randrange(4)
            scale, emax = step_config(rng, index)
            kind = STEP_KINDS[index % len(STEP_KINDS)]
            mask_kind = MASK_KINDS[(index // len(STEP_KINDS)) % len(MASK_KINDS)]
            if index < 3:
                mask_kind = "all"
            scores = step_scores(rng, kind)
            mask = step_mask(rng, mask_kind)
            seff = model.scale_eff(scale, emax)
            state, _ = run_softmax(model, seff, scores, mask)
            acc = [0] * 128
            slots = []
            for slot, (source, local) in enumerate(slot_order(tile)):
                exp = rng.randint(0, 15)
                values = [rng.randint(-128, 127) for _ in range(128)]
                mantissa, shift = 0, 0
                if mask[slot]:
                    xq = model.quantize(model.logit(scores[slot], seff))
                    mantissa, shift = model.weight(state.mq - xq)
                    for element in range(128):
                        acc[element] += model.term(mantissa, shift, values[element], exp)
                slots.append((source, local, mask[slot], scores[slot], exp, mantissa, shift, values))
            handle.write("{} {}\n".format(hex_of(scale, 32), hex_of(emax, 8)))
            for source, local, valid, score, exp, mantissa, shift, values in slots:
                data = "".join(hex_of(v, 8) for v in reversed(values))
                handle.write("{} {} {} {} {} {} {} {}\n".format(source, hex_of(local, 7), valid, hex_of(score, 16),
                                                                hex_of(exp, 4), hex_of(mantissa, 8),
                                                                hex_of(shift, 4), data))
            for beat in range(32):
                words = [model.bf16(acc[4 * beat + j], state.L) for j in range(4)]
                handle.write("{}\n".format("".join(hex_of(w, 16) for w in reversed(words))))
    print("tile: {} steps".format(count))


DEFAULT_COUNTS = {"logit": 20000, "softmax": 64, "lanes": 8, "drain": 120, "tile": 12}


def main():
    args = parse_args()
    model = Model(args.model_dir)
    rng = random.Random(args.seed)
    count = args.count or DEFAULT_COUNTS[args.bench]
    generator = {"logit": gen_logit, "softmax": gen_softmax, "lanes": gen_lanes,
                 "drain": gen_drain, "tile": gen_tile}[args.bench]
    generator(model, rng, count, args.out)


if __name__ == "__main__":
    main()

"""Query intake vectors for the top smoke bench, from the reference model."""

import pathlib
import random
import sys

ROOT = pathlib.Path(__file__).resolve().parents[3]
sys.path.insert(0, str(ROOT / "model"))

import attn_model as model

QUERIES = 4
SEED = 2718


def random_value(generator, spread):
    """One BF16 value, with zeros, subnormals and the top exponent mixed in."""
    pick = generator.random()
    sign = generator.getrandbits(1) << 15
    mantissa = generator.getrandbits(7)
    if pick < 0.05:
        return sign
    if pick < 0.08:
        return sign | mantissa
    if pick < 0.10:
        return sign | 0xFF << 7 | mantissa
    return sign | generator.randint(127 - spread, 127 + 2) << 7 | mantissa


def main():
    output = pathlib.Path(sys.argv[1])
    generator = random.Random(SEED)
    lines = []
    for query in range(QUERIES):
        for beat in range(model.QUERY_BEATS):
            spread = generator.choice((0, 3, 9, 40))
            values = [random_value(generator, spread) for _ in range(model.WORD_ELEMENTS)]
            if query == 0 and beat == 5:
                values = [0] * model.WORD_ELEMENTS
            codes, exponent = model.bf16_word_to_int8(values)
            data = model.pack(values, 16)
            packed_codes = model.pack(codes, 8)
            lines.append(f"{exponent:02x}{packed_codes:032x}{data:064x}")
    output.parent.mkdir(parents=True, exist_ok=True)
    output.write_text("\n".join(lines) + "\n")
    print(f"gen_query_vectors: wrote {len(lines)} beats to {output}")


if __name__ == "__main__":
    main()

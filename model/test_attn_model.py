# Reference model unit tests

import pathlib
import random
import struct
import sys
from decimal import Decimal
from decimal import getcontext
from fractions import Fraction

import pytest

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))

import attn_model as model

ONE = 0x3F800000


# Stimulus helpers

def random_token(rng, key_exponent=2, value_exponent=5):
    return model.make_token([rng.randint(-128, 127) for _ in range(128)], key_exponent,
                            [rng.randint(-128, 127) for _ in range(128)], value_exponent)


def random_heads(rng, scale_field=127):
    return [[(rng.getrandbits(1) << 15) | (rng.randint(scale_field - 2, scale_field) << 7) | rng.getrandbits(7)
             for _ in range(128)] for _ in range(model.HEADS)]


def send_append(engine, token, prefill, length=model.APPEND_BEATS):
    beats = model.append_frame_data(token)[:length]
    while len(beats) < length:
        beats.append(0)
    for index, data in enumerate(beats):
        exponent = token.key_exponent if index < 4 else token.value_exponent
        engine.append_beat(data, exponent, prefill, index == length - 1)


def send_query(engine, heads, length=model.QUERY_BEATS, finish=True):
    beats = model.query_frame_data(heads)[:length]
    while len(beats) < length:
        beats.append(0)
    for index, data in enumerate(beats):
        engine.query_beat(data, finish and index == length - 1)


def run_step(engine, token, heads):
    send_append(engine, token, False)
    send_query(engine, heads)
    results = engine.take_results()
    assert len(results) == 1
    return outputs_from_frame(results[0])


def outputs_from_frame(frame):
    outputs = [[0] * model.ELEMENTS for _ in range(model.HEADS)]
    for beat, data in enumerate(frame):
        values = model.unpack(data, 16, 16, False)
        for head in range(model.HEADS):
            for lane in range(4):
                outputs[head][4 * beat + lane] = values[4 * head + lane]
    return outputs


def value_of(token, element):
    return Fraction(token.value[element]) * Fraction(2) ** (token.value_exponent - 8)


def bf16_nearest(value):
    if value == 0:
        return 0
    sign = 0x8000 if value < 0 else 0
    magnitude = abs(value)
    exponent = 0
    while magnitude >= 256:
        magnitude /= 2
        exponent += 1
    while magnitude < 128:
        magnitude *= 2
        exponent -= 1
    significand = round(magnitude)
    if significand == 256:
        significand = 128
        exponent += 1
    return sign | (exponent + 134) << 7 | (significand - 128)


# Tables

def test_weight_mantissas_follow_formula():
    getcontext().prec = 50
    for fraction, mantissa in enumerate(model.WEIGHT_MANTISSAS):
        exact = Decimal(255) * Decimal(2) ** (Decimal(-fraction) / 16)
        assert mantissa == int(exact.to_integral_value())


def test_rescale_factors_are_nearest_fp32():
    getcontext().prec = 50
    for fraction, bits in enumerate(model.RESCALE_FACTORS):
        exact = Decimal(2) ** (Decimal(-fraction) / 16)
        value = Decimal(model.fp32_to_fraction(bits).numerator) / Decimal(model.fp32_to_fraction(bits).denominator)
        ulp = Decimal(2) ** -24 if fraction else Decimal(2) ** -23
        assert abs(value - exact) <= ulp / 2


# FP32 arithmetic

def test_fp32_add_rounds_ties_to_even():
    half_ulp = model.fp32_from_dyadic(1, -24)
    assert model.fp32_add(ONE, half_ulp) == ONE
    assert model.fp32_add(ONE + 1, half_ulp) == ONE + 2
    assert model.fp32_add(ONE, model.fp32_from_dyadic(3, -25)) == ONE + 1


def test_fp32_flushes_and_saturates():
    smallest = 0x00800000
    half = 0x3F000000
    assert model.fp32_mul(smallest, half) == 0
    assert model.fp32_mul(smallest | 0x80000000, half) == 0x80000000
    assert model.fp32_mul(model.FP32_MAX, 0x40000000) == model.FP32_MAX
    assert model.fp32_mul(model.FP32_MAX, 0xC0000000) == 0x80000000 | model.FP32_MAX
    assert model.fp32_add(ONE, ONE | 0x80000000) == 0


def test_fp32_matches_native_single_precision():
    rng = random.Random(20)

    def native(value):
        return struct.unpack("<I", struct.pack("<f", value))[0]

    def as_float(bits):
        return struct.unpack("<f", struct.pack("<I", bits))[0]

    for _ in range(3000):
        left = rng.getrandbits(1) << 31 | rng.randint(100, 150) << 23 | rng.getrandbits(23)
        right = rng.getrandbits(1) << 31 | rng.randint(100, 150) << 23 | rng.getrandbits(23)
        assert model.fp32_mul(left, right) == native(as_float(left) * as_float(right))
        if abs(((left >> 23) & 0xFF) - ((right >> 23) & 0xFF)) < 28:
            expected = native(as_float(left) + as_float(right))
            assert model.fp32_add(left, right) == (expected if expected & 0x7FFFFFFF else 0)


# Query intake

def test_bf16_word_to_int8_by_hand():
    values = [0x3F80, 0x3F00, 0xBF40, 0x3A80, 0x0000, 0x0001, 0x3FFF, 0x3C80,
              0x3C40, 0xBC40, 0x8000, 0x3F80, 0x3F80, 0x3F80, 0x3F80, 0x3F80]
    codes, exponent = model.bf16_word_to_int8(values)
    assert exponent == 127
    assert codes == [64, 32, -48, 0, 0, 0, 127, 1, 1, -1, 0, 64, 64, 64, 64, 64]


def test_bf16_infinity_and_zero_word():
    codes, exponent = model.bf16_word_to_int8([0x7F80] + [0x3F80] * 15)
    assert exponent == 254 and codes == [64] + [0] * 15
    assert model.bf16_word_to_int8([0] * 16) == ([0] * 16, 0)


# Score

def test_score_aligns_words_and_requantizes():
    zero_word = (0,) * 16
    query_words = [(1,) * 16, (-1,) * 16] + [zero_word] * 6
    exponents = [127, 125] + [0] * 6
    key_words = [(2,) * 16, (6,) * 15 + (7,)] + [(100,) * 16] * 6
    partials = [model.word_partial(q, k) for q, k in zip(query_words, key_words)]
    assert partials[:2] == [32, -97]
    assert model.aligned_sum(partials, exponents) == 32 + (-97 >> 2)
    assert model.token_score(query_words, exponents, key_words, 3) == model.rnd(7 << 3, 8) == 0
    assert model.token_score(query_words, exponents, key_words, 9) == (7 * 512 + 128) >> 8
    big = [(127,) * 16] * 8
    assert model.token_score(big, [127] * 8, [(127,) * 16] * 8, 15) == 32767
    assert model.token_score(big, [127] * 8, [(-128,) * 16] * 8, 15) == -32768


# Logit

def test_effective_scale_limits():
    assert model.effective_scale(model.SCALE_RESET, 129) == model.SCALE_RESET + (2 << 23)
    assert model.effective_scale(model.SCALE_RESET, 0) == 0
    assert model.effective_scale(0, 130) == 0
    assert model.effective_scale(0x00800000, 126) == 0
    assert model.effective_scale(0x7F000000, 128) == model.FP32_MAX
    assert model.effective_scale(0x7F000000, 127) == 0x7F000000


def test_quantized_logit_rounds_half_up_and_saturates():
    assert model.quantized_logit(0x3F840000) == 17
    assert model.quantized_logit(0xBF840000) == -16
    assert model.quantized_logit(0x3D000000) == 1
    assert model.quantized_logit(0x3C800000) == 0
    assert model.quantized_logit(model.FP32_MAX) == (1 << 20) - 1
    assert model.quantized_logit(model.FP32_MAX | 0x80000000) == -(1 << 20)


# Online softmax

def test_online_sum_by_hand():
    state = None
    for x in (0, ONE, 0x3F000000):
        state = model.softmax_update(state, x, model.quantized_logit(x))
    assert model.fp32_to_fraction(state[2]) == Fraction(255, 2) + 255 + 180
    assert state[:2] == (ONE, 16)
    state = model.softmax_update(state, 0x42000000, 512)
    assert state[2] == model.SUM_UNIT


# Output

def test_output_bf16_by_hand():
    assert model.reciprocal_r17(model.SUM_UNIT) == 32896
    assert model.output_bf16(1000, model.SUM_UNIT) == 0x3C7B
    assert model.output_bf16(-1000, model.SUM_UNIT) == 0xBC7B
    assert model.output_bf16(255 * 64, model.SUM_UNIT) == 0x3E80
    assert model.output_bf16(0, model.SUM_UNIT) == 0
    assert model.output_bf16(5, 0) == 0


# Pass order and ring

def test_pass_order_covers_every_slot_once():
    expected = {(model.SINK_SOURCE, k) for k in range(16)}
    expected |= {(bank, index) for bank in range(4) for index in range(128)}
    for tile, order in enumerate(model.PASS_ORDERS):
        assert len(order) == model.PASS_SLOTS and set(order) == expected
        assert [source for source, _ in order[:5]] == [(tile + j) % 5 for j in range(5)]
        assert order[-1] == ((tile + 3) % 4, 127)


def test_window_slots_wrap():
    assert model.window_slot(0) == (0, 0)
    assert model.window_slot(5) == (1, 1)
    assert model.window_slot(511) == (3, 127)
    assert model.window_slot(513) == (1, 0)


# Engine: weights that must not vanish

def test_single_token_gives_its_value():
    rng = random.Random(1)
    engine = model.Engine()
    token = random_token(rng)
    outputs = run_step(engine, token, random_heads(rng))
    for head in outputs:
        assert [model.bf16_to_fraction(bits) for bits in head] == [value_of(token, i) for i in range(128)]


def test_flat_full_window_gives_mean_of_values():
    rng = random.Random(2)
    engine = model.Engine()
    key = [rng.randint(-128, 127) for _ in range(128)]
    tokens = [model.make_token(key, 2, [rng.randint(-128, 127) for _ in range(128)], rng.randint(3, 8))
              for _ in range(528)]
    for token in tokens[:-1]:
        send_append(engine, token, True)
    outputs = run_step(engine, tokens[-1], random_heads(rng))
    exact = 0
    for head in outputs:
        for element, bits in enumerate(head):
            mean = sum(value_of(token, element) for token in tokens) / 528
            nearest = bf16_nearest(mean)
            assert abs(bits - nearest) <= 1
            exact += bits == nearest
    assert exact >= 500


def dominant_engine(rng, scale):
    engine = model.Engine()
    engine.reg_write(model.REG_SCALE, scale)
    dominant = model.make_token([8] * 16 + [0] * 112, 4, [rng.randint(-128, 127) for _ in range(128)], 6)
    others = [model.make_token([0] * 128, 4, [rng.randint(-128, 127) for _ in range(128)], rng.randint(3, 8))
              for _ in range(527)]
    send_append(engine, dominant, True)
    for token in others[:-1]:
        send_append(engine, token, True)
    heads = [[0x3F80] * 16 + [0] * 112] * 4
    return engine, dominant, others, run_step(engine, others[-1], heads)


def test_dominant_score_with_527_small_weights():
    engine, dominant, others, outputs = dominant_engine(random.Random(3), 0x3C900000)
    total = Fraction(255) + 527 * Fraction(255, 512)
    for record_head in engine.records[-1].heads:
        assert model.fp32_to_fraction(record_head.total) == total
    exact = 0
    for element in range(128):
        accumulator = (255 * dominant.value[element]) << dominant.value_exponent
        for token in others:
            accumulator += ((255 * token.value[element] << token.value_exponent) + 256) >> 9
        nearest = bf16_nearest(Fraction(accumulator) / total / 256)
        for head in outputs:
            assert abs(head[element] - nearest) <= 1
            exact += head[element] == nearest
    assert exact >= 500


def test_dominant_score_beyond_weight_range():
    _, dominant, _, outputs = dominant_engine(random.Random(4), 0x3D000000)
    for head in outputs:
        assert [model.bf16_to_fraction(bits) for bits in head] == [value_of(dominant, i) for i in range(128)]


# Engine: query exponent per step

def filled_engine(seed, count):
    rng = random.Random(seed)
    engine = model.Engine()
    for _ in range(count):
        send_append(engine, random_token(rng, rng.randint(1, 3)), True)
    return engine, rng


def test_query_scale_changes_result():
    engine_low, rng = filled_engine(5, 60)
    engine_high, _ = filled_engine(5, 60)
    token = random_token(rng)
    heads = random_heads(rng)
    scaled = [[bits + (2 << 7) for bits in head] for head in heads]
    low = run_step(engine_low, token, heads)
    high = run_step(engine_high, token, scaled)
    for query_low, query_high in zip(engine_low.records[0].queries, engine_high.records[0].queries):
        assert query_low.words == query_high.words
    assert sum(a != b for x, y in zip(low, high) for a, b in zip(x, y)) > 400


def test_back_to_back_steps_keep_their_own_exponent():
    engine, rng = filled_engine(6, 80)
    alone, _ = filled_engine(6, 80)
    first = random_token(rng)
    second = random_token(rng)
    heads_first = random_heads(rng, 130)
    heads_second = random_heads(rng, 124)

    # Offer both queries before either append
    send_query(engine, heads_first)
    send_query(engine, heads_second)
    send_append(engine, first, False)
    send_append(engine, second, False)
    results = [outputs_from_frame(frame) for frame in engine.take_results()]
    assert len(results) == 2
    assert results[0] == run_step(alone, first, heads_first)
    assert results[1] == run_step(alone, second, heads_second)

    # Show that the other step's exponent would change the first result
    record = engine.records[0]
    for head, query, other in zip(record.heads, record.queries, engine.records[1].queries):
        scores = [model.token_score(query.words, query.exponents, t.key_words, t.key_exponent)
                  for t in record.tokens]
        stale = model.effective_scale(record.scale, model.head_exponent(other.exponents))
        accumulators = model.value_pass(scores, record.tokens, stale, head.maximum_quantized)
        assert [model.output_bf16(a, head.total) for a in accumulators] != head.outputs


def test_scale_write_takes_effect_at_next_step():
    engine, rng = filled_engine(7, 40)
    reference, _ = filled_engine(7, 40)
    tokens = [random_token(rng) for _ in range(2)]
    heads = random_heads(rng)
    first = run_step(engine, tokens[0], heads)
    engine.reg_write(model.REG_SCALE, 0x3B800000, live=True)
    second = run_step(engine, tokens[1], heads)
    assert first == run_step(reference, tokens[0], heads)
    reference.reg_write(model.REG_SCALE, 0x3B800000)
    assert second == run_step(reference, tokens[1], heads)
    assert first != second


def test_live_write_needs_a_started_step():
    engine = model.Engine()
    with pytest.raises(model.ModelError):
        engine.reg_write(model.REG_SCALE, 0x3B800000, live=True)


# Engine: clear, flush and pairing

def test_clear_then_prefill_attends_to_new_tokens_only():
    engine, rng = filled_engine(8, 300)
    run_step(engine, random_token(rng), random_heads(rng))
    engine.reg_write(model.REG_CONTROL, model.CONTROL_CLEAR)
    assert engine.reg_read(model.REG_FILL) == 0
    fresh = model.Engine()
    new_tokens = [random_token(rng) for _ in range(30)]
    for token in new_tokens[:-1]:
        send_append(engine, token, True)
        send_append(fresh, token, True)
    heads = random_heads(rng)
    assert run_step(engine, new_tokens[-1], heads) == run_step(fresh, new_tokens[-1], heads)
    assert len(engine.records[-1].tokens) == 30


def test_clear_waits_for_a_waiting_decode_append():
    engine, rng = filled_engine(9, 20)
    send_append(engine, random_token(rng), False)
    engine.reg_write(model.REG_CONTROL, model.CONTROL_CLEAR)
    assert engine.reg_read(model.REG_STATUS) == model.STATUS_CLEAR_PENDING | model.STATUS_DECODE_WAITING
    assert engine.reg_read(model.REG_FILL) == 0x00100005
    send_query(engine, random_heads(rng))
    assert len(engine.take_results()) == 1 and len(engine.records[-1].tokens) == 21
    assert engine.reg_read(model.REG_STATUS) == 0
    assert engine.reg_read(model.REG_FILL) == 0


def test_clear_keeps_a_held_query():
    engine, rng = filled_engine(10, 20)
    heads = random_heads(rng)
    send_query(engine, heads)
    engine.reg_write(model.REG_CONTROL, model.CONTROL_CLEAR)
    assert engine.reg_read(model.REG_STATUS) == model.STATUS_QUERY_HELD
    token = random_token(rng)
    send_append(engine, token, False)
    results = engine.take_results()
    assert len(results) == 1 and engine.records[-1].tokens == [token]
    assert outputs_from_frame(results[0]) == run_step(model.Engine(), token, heads)


def test_flush_turns_waiting_decode_into_prefill():
    engine, rng = filled_engine(11, 20)
    reference, _ = filled_engine(11, 20)
    waiting = random_token(rng)
    send_append(engine, waiting, False)
    assert engine.reg_read(model.REG_STATUS) == model.STATUS_DECODE_WAITING
    engine.reg_write(model.REG_CONTROL, model.CONTROL_FLUSH)
    assert engine.reg_read(model.REG_STATUS) == 0
    assert engine.take_results() == []
    send_append(reference, waiting, True)
    token = random_token(rng)
    heads = random_heads(rng)
    assert run_step(engine, token, heads) == run_step(reference, token, heads)


def test_flush_discards_held_and_partial_queries():
    engine, rng = filled_engine(12, 20)
    reference, _ = filled_engine(12, 20)
    send_query(engine, random_heads(rng))
    engine.reg_write(model.REG_CONTROL, model.CONTROL_FLUSH)
    send_query(engine, random_heads(rng), length=12, finish=False)
    engine.reg_write(model.REG_CONTROL, model.CONTROL_FLUSH)
    assert engine.reg_read(model.REG_DROPS) == 0
    token = random_token(rng)
    heads = random_heads(rng)
    assert run_step(engine, token, heads) == run_step(reference, token, heads)


def test_barrier_with_blocked_beats_is_an_error():
    engine, rng = filled_engine(13, 4)
    send_append(engine, random_token(rng), False)
    send_append(engine, random_token(rng), True)
    with pytest.raises(model.ModelError):
        engine.barrier()


# Engine: dropped frames

def test_dropped_frames_leave_the_window_unchanged():
    engine, rng = filled_engine(14, 40)
    reference, _ = filled_engine(14, 40)
    send_append(engine, random_token(rng), True, length=7)
    send_append(engine, random_token(rng), True, length=9)
    send_query(engine, random_heads(rng), length=31)
    send_query(engine, random_heads(rng), length=33)
    assert engine.reg_read(model.REG_DROPS) == 0x00020002
    assert engine.reg_read(model.REG_STATUS) == 0
    token = random_token(rng)
    heads = random_heads(rng)
    assert run_step(engine, token, heads) == run_step(reference, token, heads)


def test_dropped_append_with_full_window_marks_slot_empty():
    engine, rng = filled_engine(15, 528)
    oldest = engine.banks[0][0]
    send_append(engine, random_token(rng), True, length=3)
    assert engine.reg_read(model.REG_STATUS) == model.STATUS_EMPTY_SLOT
    assert engine.reg_read(model.REG_FILL) == 0x001001FF
    assert engine.slot_token(0, 0) is None and oldest is not None
    token = random_token(rng)
    run_step(engine, token, random_heads(rng))
    assert engine.reg_read(model.REG_STATUS) == 0
    assert engine.reg_read(model.REG_FILL) == 0x00100200
    assert engine.slot_token(0, 0) == token


# Registers

def test_register_map():
    engine = model.Engine()
    assert engine.reg_read(model.REG_ID) == 0x4154544E
    assert engine.reg_read(model.REG_PARAM) == (model.LANES | 4 << 8 | 512 << 16)
    assert engine.reg_read(model.REG_SCALE) == 0x3B0293EE
    engine.reg_write(model.REG_SCALE, 0xBF000000)
    assert engine.reg_read(model.REG_SCALE) == 0x3F000000
    engine.reg_write(model.REG_ID, 0)
    engine.reg_write(0x3F, 0xFFFFFFFF)
    assert engine.reg_read(model.REG_ID) == 0x4154544E
    assert engine.reg_read(0x3F) == 0 and engine.reg_read(model.REG_CONTROL) == 0


# Committed cases

def replay_case(name):
    path = pathlib.Path(__file__).resolve().parent.parent / "tests" / "cases" / name / "stim.hex"
    engine = model.Engine()
    produced = []
    for line in path.read_text().splitlines():
        if line.startswith("//"):
            continue
        kind, flags, data = int(line[0:2], 16), int(line[2:4], 16), int(line[4:], 16)
        address, value = (data >> 32) & 0x3F, data & 0xFFFFFFFF
        if kind == 0x01:
            engine.append_beat(data, flags & 0xF, bool(flags & 0x10), bool(flags & 0x20))
        elif kind == 0x02:
            engine.query_beat(data, bool(flags & 0x20))
        elif kind in (0x03, 0x07):
            engine.reg_write(address, value, live=kind == 0x07)
        elif kind == 0x04:
            assert engine.reg_read(address) == value
        elif kind == 0x05:
            if not produced:
                produced = [beat for frame in engine.take_results() for beat in frame]
            assert produced.pop(0) == data and (len(produced) % 32 == 0) == bool(flags & 0x20)
        elif kind == 0x06:
            engine.barrier()
        else:
            assert kind == 0x00
            break
    assert not produced and not engine.take_results()


@pytest.mark.parametrize("name", ["workload", "random", "flat", "qscale", "latemax", "frames",
                                  "clear", "post_reset", "registers", "rounding", "clear_race"])
def test_committed_case_matches_model(name):
    replay_case(name)

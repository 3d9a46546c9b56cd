# Sulmona-ATTN reference model

from collections import deque
from collections import namedtuple
from fractions import Fraction
from operator import mul

# Geometry
LANES = 8
BANKS = 4
SOURCES = 5
SINK_SOURCE = 4
HEADS = 4
BANK_TOKENS = 128
WINDOW_TOKENS = 512
SINK_TOKENS = 16
WORDS = 8
WORD_ELEMENTS = 16
ELEMENTS = WORDS * WORD_ELEMENTS
PHASE1_ROUNDS = 16
PHASE2_ROUNDS = 112
PASS_SLOTS = PHASE1_ROUNDS * SOURCES + PHASE2_ROUNDS * BANKS

# Frame lengths in beats
QUERY_BEATS = 32
APPEND_BEATS = 8
RESULT_BEATS = 32

# Register map
REG_ID = 0x00
REG_PARAM = 0x01
REG_CONTROL = 0x02
REG_SCALE = 0x03
REG_STATUS = 0x04
REG_FILL = 0x05
REG_STEPS = 0x06
REG_DROPS = 0x07
CONTROL_CLEAR = 0x1
CONTROL_FLUSH = 0x2
BLOCK_ID = 0x4154544E
PARAM_VALUE = LANES | BANKS << 8 | WINDOW_TOKENS << 16
SCALE_RESET = 0x3B0293EE

# Status bits seen after a barrier
STATUS_CLEAR_PENDING = 0x02
STATUS_QUERY_HELD = 0x04
STATUS_DECODE_WAITING = 0x08
STATUS_EMPTY_SLOT = 0x20

# Number formats
SCORE_BITS = 16
LOGIT_BITS = 21
ACCUMULATOR_BITS = 41
FP32_MAX = 0x7F7FFFFF
BF16_MAX = 0x7F7F
SUM_UNIT = 0x437F0000
COUNTER_MAX = 0xFFFF

# Weight mantissas M8(f) = round(255 * 2**(-f/16))
WEIGHT_MANTISSAS = (255, 244, 234, 224, 214, 205, 197, 188,
                    180, 173, 165, 158, 152, 145, 139, 133)

# Rescale factors R(f), nearest FP32 of 2**(-f/16)
RESCALE_FACTORS = (0x3F800000, 0x3F75257D, 0x3F6AC0C7, 0x3F60CCDF,
                   0x3F5744FD, 0x3F4E248C, 0x3F45672A, 0x3F3D08A4,
                   0x3F3504F3, 0x3F2D583F, 0x3F25FED7, 0x3F1EF532,
                   0x3F1837F0, 0x3F11C3D3, 0x3F0B95C2, 0x3F05AAC3)


# Integer steps

def rnd(value, shift):
    if shift == 0:
        return value
    return (value + (1 << (shift - 1))) >> shift


def sat(value, bits):
    high = (1 << (bits - 1)) - 1
    return max(-high - 1, min(high, value))


def fits_signed(value, bits):
    return -(1 << (bits - 1)) <= value < 1 << (bits - 1)


# Rounding to a significand width, ties to even

def round_significand(magnitude, exponent, width):
    shift = magnitude.bit_length() - width
    if shift <= 0:
        return magnitude << -shift, exponent + shift
    kept = magnitude >> shift
    rest = magnitude - (kept << shift)
    half = 1 << (shift - 1)
    if rest > half or (rest == half and kept & 1):
        kept += 1
        if kept >> width:
            kept >>= 1
            shift += 1
    return kept, exponent + shift


# FP32 words

def fp32_from_dyadic(mantissa, exponent):
    if mantissa == 0:
        return 0
    sign = 0x80000000 if mantissa < 0 else 0
    significand, exponent = round_significand(abs(mantissa), exponent, 24)
    field = exponent + 150

    # Flush below the smallest normal, saturate above the largest finite
    if field < 1:
        return sign
    if field > 254:
        return sign | FP32_MAX
    return sign | field << 23 | (significand - (1 << 23))


def fp32_from_int(value):
    return fp32_from_dyadic(value, 0)


def fp32_split(bits):
    field = (bits >> 23) & 0xFF
    if field == 0:
        return 0, 0
    if field == 255:
        raise ValueError(f"FP32 infinity or NaN 0x{bits:08X}")
    mantissa = (bits & 0x7FFFFF) | 0x800000
    if bits >> 31:
        mantissa = -mantissa
    return mantissa, field - 150


def fp32_mul(left, right):
    left_mantissa, left_exponent = fp32_split(left)
    right_mantissa, right_exponent = fp32_split(right)
    return fp32_from_dyadic(left_mantissa * right_mantissa, left_exponent + right_exponent)


def fp32_add(left, right):
    left_mantissa, left_exponent = fp32_split(left)
    right_mantissa, right_exponent = fp32_split(right)
    if left_mantissa == 0:
        return fp32_from_dyadic(right_mantissa, right_exponent)
    if right_mantissa == 0:
        return fp32_from_dyadic(left_mantissa, left_exponent)
    exponent = min(left_exponent, right_exponent)
    total = (left_mantissa << (left_exponent - exponent)) + (right_mantissa << (right_exponent - exponent))
    return fp32_from_dyadic(total, exponent)


def fp32_key(bits):
    magnitude = bits & 0x7FFFFFFF
    return -magnitude if bits >> 31 else magnitude


def fp32_to_fraction(bits):
    mantissa, exponent = fp32_split(bits)
    return Fraction(mantissa) * Fraction(2) ** exponent


def bf16_to_fraction(bits):
    field = (bits >> 7) & 0xFF
    if field == 0:
        return Fraction(0)
    value = Fraction(0x80 | (bits & 0x7F)) * Fraction(2) ** (field - 134)
    return -value if bits & 0x8000 else value


# Query intake

def bf16_word_to_int8(values):
    fields = [min((value >> 7) & 0xFF, 254) for value in values]
    word_exponent = max(fields)
    codes = []
    for value, field in zip(values, fields):
        if field == 0:
            codes.append(0)
            continue
        magnitude = min(127, rnd(0x80 | (value & 0x7F), word_exponent - field + 1))
        codes.append(-magnitude if value & 0x8000 else magnitude)
    return codes, word_exponent


def head_exponent(word_exponents):
    return max(word_exponents)


# Score

def word_partial(query_codes, key_codes):
    return sum(map(mul, query_codes, key_codes))


def aligned_sum(partials, word_exponents):
    top = head_exponent(word_exponents)
    return sum(p >> min(top - e, 31) for p, e in zip(partials, word_exponents))


def requantize_score(total, key_exponent):
    return sat(rnd(total << key_exponent, 8), SCORE_BITS)


def token_score(query_words, word_exponents, key_words, key_exponent):
    partials = [word_partial(q, k) for q, k in zip(query_words, key_words)]
    total = aligned_sum(partials, word_exponents)
    assert fits_signed(total, 23)
    return requantize_score(total, key_exponent)


# Logit

def effective_scale(scale, top_exponent):
    field = (scale >> 23) & 0xFF
    sign = scale & 0x80000000
    if field == 0 or top_exponent == 0:
        return 0
    raised = field + top_exponent - 127
    if raised <= 0:
        return 0
    if raised > 254:
        return sign | FP32_MAX
    return (scale & 0x807FFFFF) | raised << 23


def logit(score, scale_eff):
    return fp32_mul(fp32_from_int(score), scale_eff)


def quantized_logit(x):
    mantissa, exponent = fp32_split(x)
    shift = exponent + 4

    # Round 16x to an integer, halves up
    if shift >= 0:
        scaled = mantissa << shift
    else:
        scaled = rnd(mantissa, -shift)
    return sat(scaled, LOGIT_BITS)


# Online softmax tables

def rescale_factor(difference):
    if difference < 0:
        raise ValueError("negative rescale difference")
    if difference >= 256:
        return 0
    base = RESCALE_FACTORS[difference % 16]
    return base - ((difference // 16) << 23)


def sum_weight(distance):
    if distance < 0:
        raise ValueError("negative weight distance")
    if distance >= 256:
        return 0
    return fp32_from_dyadic(WEIGHT_MANTISSAS[distance % 16], -(distance // 16))


# Online softmax update

def softmax_start(x, xq):
    return x, xq, SUM_UNIT


def softmax_update(state, x, xq):
    if state is None:
        return softmax_start(x, xq)
    maximum, maximum_quantized, total = state

    # Rescale the sum on a new maximum
    if fp32_key(x) > fp32_key(maximum):
        factor = rescale_factor(xq - maximum_quantized)
        total = fp32_add(fp32_mul(total, factor), SUM_UNIT)
        return x, xq, total

    # Add the weight below the maximum
    total = fp32_add(total, sum_weight(maximum_quantized - xq))
    return maximum, maximum_quantized, total


# Weight code

def weight_code(distance):
    if distance < 0:
        raise ValueError("negative weight distance")
    if distance >= 256:
        return None
    return distance // 16, distance % 16


# Value accumulation

def value_terms(value_codes, value_exponent, code):
    if code is None:
        return [0] * len(value_codes)
    shift, fraction = code
    factor = WEIGHT_MANTISSAS[fraction] << value_exponent
    if shift == 0:
        return [factor * v for v in value_codes]
    half = 1 << (shift - 1)
    return [(factor * v + half) >> shift for v in value_codes]


def accumulate(accumulators, value_codes, value_exponent, code):
    terms = value_terms(value_codes, value_exponent, code)
    return [a + t for a, t in zip(accumulators, terms)]


# Output

def reciprocal_r17(total):
    significand = (total & 0x7FFFFF) | 0x800000
    return (1 << 39) // significand


def output_bf16(accumulator, total):
    if accumulator == 0 or total & 0x7FFFFFFF == 0:
        return 0
    magnitude = abs(accumulator)
    top_bit = magnitude.bit_length() - 1

    # Normalize the accumulator to 16 bits
    if top_bit <= 15:
        normalized = magnitude << (15 - top_bit)
    else:
        normalized = magnitude >> (top_bit - 15)

    # Multiply by the reciprocal and round to BF16
    sum_field = (total >> 23) & 0xFF
    product = normalized * reciprocal_r17(total)
    significand, exponent = round_significand(product, top_bit + 88 - sum_field, 8)
    field = exponent + 7 + 127
    sign = 0x8000 if accumulator < 0 else 0
    if field < 1:
        return sign
    if field > 254:
        return sign | BF16_MAX
    return sign | field << 7 | (significand - 0x80)


# Pass order and ring addressing

def pass_order(tile):
    order = []
    for round_index in range(PHASE1_ROUNDS):
        for slot in range(SOURCES):
            order.append(((tile + slot) % SOURCES, round_index))
    for round_index in range(PHASE2_ROUNDS):
        for slot in range(BANKS):
            order.append(((tile + slot) % BANKS, PHASE1_ROUNDS + round_index))
    return order


PASS_ORDERS = [pass_order(tile) for tile in range(HEADS)]


def window_slot(number):
    return number % BANKS, (number // BANKS) % BANK_TOKENS


# Tokens and queries

Token = namedtuple("Token", "key_words key_exponent value value_exponent")
Query = namedtuple("Query", "words exponents")
HeadResult = namedtuple("HeadResult", "outputs accumulators total maximum_quantized scale_eff scores")


def make_token(key, key_exponent, value, value_exponent):
    words = tuple(tuple(key[w * WORD_ELEMENTS:(w + 1) * WORD_ELEMENTS]) for w in range(WORDS))
    return Token(words, key_exponent, tuple(value), value_exponent)


def token_key(token):
    return [code for word in token.key_words for code in word]


# Passes of one tile

def score_pass(scores, scale_eff):
    state = None
    for score in scores:
        if score is None:
            continue
        x = logit(score, scale_eff)
        state = softmax_update(state, x, quantized_logit(x))
    return state


def value_pass(scores, tokens, scale_eff, maximum_quantized):
    accumulators = [0] * ELEMENTS
    for score, token in zip(scores, tokens):
        if score is None:
            continue
        code = weight_code(maximum_quantized - quantized_logit(logit(score, scale_eff)))
        accumulators = accumulate(accumulators, token.value, token.value_exponent, code)
    return accumulators


def head_result(query, scale, tokens):
    scale_eff = effective_scale(scale, head_exponent(query.exponents))
    scores = [None if token is None else
              token_score(query.words, query.exponents, token.key_words, token.key_exponent)
              for token in tokens]
    state = score_pass(scores, scale_eff)
    if state is None:
        return HeadResult([0] * ELEMENTS, [0] * ELEMENTS, 0, None, scale_eff, scores)
    _, maximum_quantized, total = state
    accumulators = value_pass(scores, tokens, scale_eff, maximum_quantized)
    for accumulator in accumulators:
        assert fits_signed(accumulator, ACCUMULATOR_BITS)
    outputs = [output_bf16(a, total) for a in accumulators]
    return HeadResult(outputs, accumulators, total, maximum_quantized, scale_eff, scores)


# Beat packing

def pack(values, width):
    mask = (1 << width) - 1
    data = 0
    for index, value in enumerate(values):
        data |= (value & mask) << (width * index)
    return data


def unpack(data, width, count, signed):
    mask = (1 << width) - 1
    values = []
    for index in range(count):
        value = (data >> (width * index)) & mask
        if signed and value >> (width - 1):
            value -= 1 << width
        values.append(value)
    return values


def append_frame_data(token):
    key = token_key(token)
    beats = []
    for half in (key, token.value):
        for beat in range(4):
            beats.append(pack(half[32 * beat:32 * beat + 32], 8))
    return beats


def query_frame_data(heads):
    return [pack(heads[beat // WORDS][16 * (beat % WORDS):16 * (beat % WORDS) + 16], 16)
            for beat in range(QUERY_BEATS)]


def result_frame_data(outputs):
    beats = []
    for beat in range(RESULT_BEATS):
        values = [outputs[head][4 * beat + lane] for head in range(HEADS) for lane in range(4)]
        beats.append(pack(values, 16))
    return beats


def query_from_beats(beats):
    heads = []
    for head in range(HEADS):
        words = []
        exponents = []
        for word in range(WORDS):
            codes, exponent = bf16_word_to_int8(unpack(beats[head * WORDS + word], 16, 16, False))
            words.append(tuple(codes))
            exponents.append(exponent)
        heads.append(Query(tuple(words), tuple(exponents)))
    return heads


def token_from_beats(beats):
    halves = []
    for start in (0, 4):
        codes = []
        for data, _, _ in beats[start:start + 4]:
            codes.extend(unpack(data, 8, 32, True))
        halves.append(codes)
    return make_token(halves[0], beats[0][1], halves[1], beats[4][1])


# Engine

StepRecord = namedtuple("StepRecord", "queries scale tokens heads")


class ModelError(Exception):
    pass


class Engine:

    def __init__(self):
        self.scale = SCALE_RESET
        self.steps = 0
        self.query_drops = 0
        self.append_drops = 0
        self.query_queue = deque()
        self.append_queue = deque()
        self.query_frame = []
        self.append_frame = []
        self.held_query = None
        self.decode_waiting = False
        self.clear_pending = False
        self.step_started = False
        self.results = []
        self.records = []
        self.clear_window()

    # Window contents

    def clear_window(self):
        self.sinks = [None] * SINK_TOKENS
        self.banks = [[None] * BANK_TOKENS for _ in range(BANKS)]
        self.sink_count = 0
        self.window_count = 0
        self.empty_marked = False

    def window_fill(self):
        return min(self.window_count, WINDOW_TOKENS) - int(self.empty_marked)

    def slot_token(self, source, index):
        if source == SINK_SOURCE:
            return self.sinks[index] if index < self.sink_count else None
        if self.window_count < WINDOW_TOKENS and BANKS * index + source >= self.window_count:
            return None
        if self.empty_marked and window_slot(self.window_count) == (source, index):
            return None
        return self.banks[source][index]

    def store_token(self, token):
        if self.sink_count < SINK_TOKENS:
            self.sinks[self.sink_count] = token
            self.sink_count += 1
            return
        bank, index = window_slot(self.window_count)
        self.banks[bank][index] = token
        self.window_count += 1
        self.empty_marked = False

    # Offered beats

    def append_beat(self, data, exponent, prefill, last):
        self.append_queue.append((data, exponent, prefill, last))
        self.advance()

    def query_beat(self, data, last):
        self.query_queue.append((data, last))
        self.advance()

    def advance(self):
        moved = True
        while moved:
            moved = False
            if self.query_queue and self.held_query is None:
                self.accept_query_beat(*self.query_queue.popleft())
                moved = True
            if self.append_queue and not self.decode_waiting:
                self.accept_append_beat(*self.append_queue.popleft())
                moved = True

    def accept_query_beat(self, data, last):
        self.query_frame.append(data)
        if not last:
            return
        beats = self.query_frame
        self.query_frame = []
        if len(beats) != QUERY_BEATS:
            self.query_drops = min(self.query_drops + 1, COUNTER_MAX)
            return
        self.held_query = query_from_beats(beats)
        self.try_step()

    def accept_append_beat(self, data, exponent, prefill, last):
        self.append_frame.append((data, exponent, prefill))
        if not last:
            return
        beats = self.append_frame
        self.append_frame = []

        # Drop a wrong-length frame; a full window loses its oldest token
        if len(beats) != APPEND_BEATS:
            self.append_drops = min(self.append_drops + 1, COUNTER_MAX)
            if self.sink_count == SINK_TOKENS and self.window_count >= WINDOW_TOKENS:
                self.empty_marked = True
            return

        self.store_token(token_from_beats(beats))
        if not beats[0][2]:
            self.decode_waiting = True
            self.try_step()

    # Steps

    def try_step(self):
        if self.held_query is None or not self.decode_waiting:
            return
        self.run_step(self.held_query)
        self.held_query = None
        self.decode_waiting = False
        self.step_started = True
        self.apply_pending_clear()

    def run_step(self, queries):
        heads = []
        for tile in range(HEADS):
            tokens = [self.slot_token(source, index) for source, index in PASS_ORDERS[tile]]
            heads.append(head_result(queries[tile], self.scale, tokens))
        valid = [token for token in (self.slot_token(s, i) for s, i in PASS_ORDERS[0]) if token is not None]
        self.records.append(StepRecord(queries, self.scale, valid, heads))
        self.results.append(result_frame_data([head.outputs for head in heads]))
        self.steps = (self.steps + 1) & 0xFFFFFFFF

    def take_results(self):
        results = self.results
        self.results = []
        return results

    def apply_pending_clear(self):
        if self.clear_pending and not self.decode_waiting:
            self.clear_window()
            self.clear_pending = False

    # Register port

    def barrier(self):
        if self.query_queue or self.append_queue:
            raise ModelError("barrier while offered beats are blocked")
        self.step_started = False

    def reg_write(self, address, data, live=False):
        if live:
            if self.query_queue or self.append_queue or not self.step_started:
                raise ModelError("live register write without a started step")
        else:
            self.barrier()
        if address == REG_SCALE:
            self.scale = data & 0x7FFFFFFF
        elif address == REG_CONTROL:
            if data & CONTROL_FLUSH:
                self.flush()
            if data & CONTROL_CLEAR:
                self.clear_pending = True
                self.apply_pending_clear()

    def flush(self):
        self.held_query = None
        self.query_frame = []
        self.decode_waiting = False
        self.apply_pending_clear()

    def status(self):
        value = 0
        if self.clear_pending:
            value |= STATUS_CLEAR_PENDING
        if self.held_query is not None:
            value |= STATUS_QUERY_HELD
        if self.decode_waiting:
            value |= STATUS_DECODE_WAITING
        if self.empty_marked:
            value |= STATUS_EMPTY_SLOT
        return value

    def reg_read(self, address):
        self.barrier()
        values = {
            REG_ID: BLOCK_ID,
            REG_PARAM: PARAM_VALUE,
            REG_SCALE: self.scale,
            REG_STATUS: self.status(),
            REG_FILL: self.window_fill() | self.sink_count << 16,
            REG_STEPS: self.steps,
            REG_DROPS: self.query_drops | self.append_drops << 16,
        }
        return values.get(address, 0)

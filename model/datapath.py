# Crosstrees-CGRA element and permute datapath

LANE_W32 = 0
LANE_W16 = 1
LANE_W8 = 2

OP_PASS = 0
OP_ADD = 1
OP_SUB = 2
OP_ADDS = 3
OP_SUBS = 4
OP_MIN = 5
OP_MAX = 6
OP_ABS = 7
OP_AND = 8
OP_OR = 9
OP_XOR = 10
OP_SHL = 11
OP_SHRA = 12
OP_MUL = 13
OP_CMUL = 14
OP_CMULC = 15

ALU_OPS = tuple(range(OP_PASS, OP_SHRA + 1))
MULTIPLIER_OPS = (OP_MUL, OP_CMUL, OP_CMULC)
COMPLEX_OPS = (OP_CMUL, OP_CMULC)
SINGLE_OPERAND_OPS = (OP_PASS, OP_ABS)

OP_NAMES = ("PASS", "ADD", "SUB", "ADDS", "SUBS", "MIN", "MAX", "ABS", "AND",
            "OR", "XOR", "SHL", "SHRA", "MUL", "CMUL", "CMULC")

ACC_NONE = 0
ACC_LOAD = 1
ACC_ADD = 2
ACC_SUB = 3

LANE_WIDTH = {LANE_W32: 32, LANE_W16: 16, LANE_W8: 8}
ACC_LANE_WIDTH = {LANE_W32: 80, LANE_W16: 40, LANE_W8: 20}

ACC_BITS = 80
WORD_MASK = 0xFFFFFFFF
BEAT_MASK = (1 << 64) - 1


class ModelError(Exception):
    pass


class UndefinedValue(ModelError):
    pass


def mask(bits):
    return (1 << bits) - 1


def to_signed(value, bits):
    value &= mask(bits)
    if value >> (bits - 1):
        return value - (1 << bits)
    return value


def saturate(value, bits):
    high = (1 << (bits - 1)) - 1
    low = -(1 << (bits - 1))
    return max(low, min(high, value))


def split_lanes(word, width):
    return [to_signed(word >> (width * i), width) for i in range(32 // width)]


def join_lanes(lanes, width):
    word = 0
    for i, lane in enumerate(lanes):
        word |= (lane & mask(width)) << (width * i)
    return word


def check_lane_mode(op, lane):
    if lane not in LANE_WIDTH:
        raise ModelError(f"reserved lane code {lane}")
    if op in COMPLEX_OPS and lane == LANE_W32:
        raise ModelError(f"{OP_NAMES[op]} in W32 is reserved")


# ALU operations
def alu(op, lane, a, b):
    check_lane_mode(op, lane)
    width = LANE_WIDTH[lane]
    if op == OP_PASS:
        return a & WORD_MASK
    if op == OP_AND:
        return a & b & WORD_MASK
    if op == OP_OR:
        return (a | b) & WORD_MASK
    if op == OP_XOR:
        return (a ^ b) & WORD_MASK

    lanes_a = split_lanes(a, width)
    lanes_b = split_lanes(b, width) if b is not None else [0] * len(lanes_a)
    count_mask = width - 1
    result = []
    for x, y in zip(lanes_a, lanes_b):
        if op == OP_ADD:
            r = x + y
        elif op == OP_SUB:
            r = x - y
        elif op == OP_ADDS:
            r = saturate(x + y, width)
        elif op == OP_SUBS:
            r = saturate(x - y, width)
        elif op == OP_MIN:
            r = min(x, y)
        elif op == OP_MAX:
            r = max(x, y)
        elif op == OP_ABS:
            r = saturate(abs(x), width)
        elif op == OP_SHL:
            r = x << (y & count_mask)
        elif op == OP_SHRA:
            r = x >> (y & count_mask)
        else:
            raise ModelError(f"operation {op} is not an ALU operation")
        result.append(r)
    return join_lanes(result, width)


# Multiplier products, one per accumulator lane
def products(op, lane, a, b):
    check_lane_mode(op, lane)
    width = LANE_WIDTH[lane]
    lanes_a = split_lanes(a, width)
    lanes_b = split_lanes(b, width)
    if op == OP_MUL:
        return [x * y for x, y in zip(lanes_a, lanes_b)]

    result = []
    for k in range(len(lanes_a) // 2):
        a_i, a_q = lanes_a[2 * k], lanes_a[2 * k + 1]
        b_i, b_q = lanes_b[2 * k], lanes_b[2 * k + 1]
        if op == OP_CMUL:
            result.append(a_i * b_i - a_q * b_q)
            result.append(a_i * b_q + a_q * b_i)
        elif op == OP_CMULC:
            result.append(a_i * b_i + a_q * b_q)
            result.append(a_q * b_i - a_i * b_q)
        else:
            raise ModelError(f"operation {op} is not a multiplier operation")
    return result


def acc_lanes(acc, lane):
    width = ACC_LANE_WIDTH[lane]
    return [to_signed(acc >> (width * i), width) for i in range(ACC_BITS // width)]


def acc_join(lanes, lane):
    width = ACC_LANE_WIDTH[lane]
    acc = 0
    for i, value in enumerate(lanes):
        acc |= (value & mask(width)) << (width * i)
    return acc


# Accumulator control: returns the new accumulator and the read-out values
def accumulate(acc, control, lane, lane_products):
    width = ACC_LANE_WIDTH[lane]
    extended = [to_signed(p, width) for p in lane_products]
    if control == ACC_NONE:
        return acc, extended
    if control == ACC_LOAD:
        return acc_join(extended, lane), extended
    if acc is None:
        raise UndefinedValue("accumulate onto an undefined accumulator")
    old = acc_lanes(acc, lane)
    if control == ACC_ADD:
        new = [saturate(x + p, width) for x, p in zip(old, extended)]
    elif control == ACC_SUB:
        new = [saturate(x - p, width) for x, p in zip(old, extended)]
    else:
        raise ModelError(f"accumulator control {control} out of range")
    return acc_join(new, lane), new


# Read-out rounding, saturation and packing
def round_half_up(value, shift):
    if shift == 0:
        return value
    return (value + (1 << (shift - 1))) >> shift


def read_out(values, lane, shift):
    width = LANE_WIDTH[lane]
    lanes = [saturate(round_half_up(v, shift), width) for v in values]
    return join_lanes(lanes, width)


# Byte shuffle, output bytes 3..0 in terms of input bytes
SHUFFLES = (
    (3, 2, 1, 0),
    (1, 0, 3, 2),
    (2, 3, 0, 1),
    (0, 1, 2, 3),
    (1, 0, 1, 0),
    (3, 2, 3, 2),
    (0, 0, 0, 0),
    (3, 1, 2, 0),
)


def shuffle(word, code):
    order = SHUFFLES[code]
    result = 0
    for position, source in zip((3, 2, 1, 0), order):
        result |= ((word >> (8 * source)) & 0xFF) << (8 * position)
    return result


# Element step: returns (result word, new accumulator)
def element_step(op, lane, acc_control, a, b, acc, shift, shuffle_code):
    check_lane_mode(op, lane)
    if a is None:
        raise UndefinedValue("operand A is undefined")
    if b is None and op not in SINGLE_OPERAND_OPS:
        raise UndefinedValue("operand B is undefined")
    if op in MULTIPLIER_OPS:
        lane_products = products(op, lane, a, b)
        acc, values = accumulate(acc, acc_control, lane, lane_products)
        word = read_out(values, lane, shift)
    else:
        word = alu(op, lane, a, b)
    return shuffle(word, shuffle_code), acc


# Benes network on eight byte lanes
BENES_STAGE_BITS = (2, 1, 0, 1, 2)
PERM_STRAIGHT = 0
PERM_CROSS = 1
PERM_BROADCAST_P = 2
PERM_BROADCAST_Q = 3


def benes_switches(stage):
    bit = BENES_STAGE_BITS[stage]
    lows = [p for p in range(8) if not (p >> bit) & 1]
    return [(p, p | (1 << bit)) for p in lows]


def benes_setting_shift(stage, switch):
    return 2 * (4 * stage + switch)


def benes(beat, pattern):
    lanes = [(beat >> (8 * i)) & 0xFF for i in range(8)]
    for stage in range(5):
        out = list(lanes)
        for k, (p, q) in enumerate(benes_switches(stage)):
            setting = (pattern >> benes_setting_shift(stage, k)) & 3
            if setting == PERM_STRAIGHT:
                out[p], out[q] = lanes[p], lanes[q]
            elif setting == PERM_CROSS:
                out[p], out[q] = lanes[q], lanes[p]
            elif setting == PERM_BROADCAST_P:
                out[p], out[q] = lanes[p], lanes[p]
            else:
                out[p], out[q] = lanes[q], lanes[q]
        lanes = out
    return sum(value << (8 * i) for i, value in enumerate(lanes))


def benes_pattern(settings):
    """Pack settings given as settings[stage][switch] into a 40-bit pattern."""
    pattern = 0
    for stage in range(5):
        for k in range(4):
            pattern |= (settings[stage][k] & 3) << benes_setting_shift(stage, k)
    return pattern

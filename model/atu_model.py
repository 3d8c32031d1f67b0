"""ATU reference model"""

MASK64 = (1 << 64) - 1

# operations
OP_CMPXCHG = 0
OP_XCHG = 1
OP_ADD = 2
OP_MIN = 3
OP_MAX = 4
OP_AND = 5
OP_OR = 6
OP_XOR = 7
OP_NAMES = ["CMPXCHG", "XCHG", "ADD", "MIN", "MAX", "AND", "OR", "XOR"]

# formats
FMT_R64UI = 0
FMT_R32UI = 1
FMT_R32SI = 2
FMT_R32F = 3
FMT_RG16F = 4
FMT_RGBA16F = 5
FMT_UNORM8 = 6
FMT_SNORM8 = 7
FMT_NAMES = ["R64UI", "R32UI", "R32SI", "R32F", "RG16F", "RGBA16F",
             "RGBA8_UNORM", "RGBA8_SNORM"]

# response status
STATUS_OK = 0
STATUS_ILLEGAL = 1
STATUS_DISABLED = 2

# channel width in bits per format
CHANNEL_BITS = [64, 32, 32, 32, 16, 16, 8, 8]

# floating-point layouts: (exponent bits, fraction bits)
FP16 = (5, 10)
FP32 = (8, 23)

WORDS_PER_LINE = 16
SETS = 64


# IEEE binary formats

def fp_canonical_nan(layout):
    ebits, mbits = layout
    return (((1 << ebits) - 1) << mbits) | (1 << (mbits - 1))


def fp_is_nan(x, layout):
    ebits, mbits = layout
    emax = (1 << ebits) - 1
    return ((x >> mbits) & emax) == emax and (x & ((1 << mbits) - 1)) != 0


def fp_is_inf(x, layout):
    ebits, mbits = layout
    emax = (1 << ebits) - 1
    return ((x >> mbits) & emax) == emax and (x & ((1 << mbits) - 1)) == 0


def fp_add(a, b, layout):
    """IEEE add, round to nearest even, subnormals kept, canonical NaN."""
    ebits, mbits = layout
    emax = (1 << ebits) - 1
    sign_shift = ebits + mbits
    if fp_is_nan(a, layout) or fp_is_nan(b, layout):
        return fp_canonical_nan(layout)
    sign_a = a >> sign_shift
    sign_b = b >> sign_shift
    if fp_is_inf(a, layout) and fp_is_inf(b, layout):
        if sign_a != sign_b:
            return fp_canonical_nan(layout)
        return a
    if fp_is_inf(a, layout):
        return a
    if fp_is_inf(b, layout):
        return b

    # exact sum in units of the smallest subnormal
    def scaled(x):
        exponent = (x >> mbits) & emax
        fraction = x & ((1 << mbits) - 1)
        if exponent == 0:
            magnitude = fraction
        else:
            magnitude = ((1 << mbits) | fraction) << (exponent - 1)
        return -magnitude if (x >> sign_shift) else magnitude

    total = scaled(a) + scaled(b)
    if total == 0:
        negative = sign_a == 1 and sign_b == 1
        return (1 << sign_shift) if negative else 0
    sign = 1 if total < 0 else 0
    magnitude = -total if total < 0 else total

    # subnormal or smallest binade: the encoding equals the magnitude
    length = magnitude.bit_length()
    if length <= mbits + 1:
        return (sign << sign_shift) | magnitude

    # round to nearest, ties to even
    shift = length - (mbits + 1)
    kept = magnitude >> shift
    rest = magnitude & ((1 << shift) - 1)
    half = 1 << (shift - 1)
    if rest > half or (rest == half and (kept & 1)):
        kept += 1
    if kept == (1 << (mbits + 1)):
        kept >>= 1
        shift += 1
    exponent = shift + 1
    if exponent >= emax:
        return (sign << sign_shift) | (emax << mbits)
    return (sign << sign_shift) | (exponent << mbits) | (kept & ((1 << mbits) - 1))


def fp_order_key(x, layout):
    ebits, mbits = layout
    sign_shift = ebits + mbits
    magnitude = x & ((1 << sign_shift) - 1)
    if x >> sign_shift:
        return -2 * magnitude - 1
    return 2 * magnitude


def fp_minmax(stored, operand, layout, take_max):
    """minNum and maxNum; one NaN gives the other operand, -0 is below +0."""
    stored_nan = fp_is_nan(stored, layout)
    operand_nan = fp_is_nan(operand, layout)
    if stored_nan and operand_nan:
        return fp_canonical_nan(layout)
    if stored_nan:
        return operand
    if operand_nan:
        return stored
    key_stored = fp_order_key(stored, layout)
    key_operand = fp_order_key(operand, layout)
    if take_max:
        return stored if key_stored >= key_operand else operand
    return stored if key_stored <= key_operand else operand


# channel operations

def to_signed(value, bits):
    return value - (1 << bits) if value >> (bits - 1) else value


def channel_op(op, fmt, old, operand, compare):
    bits = CHANNEL_BITS[fmt]
    mask = (1 << bits) - 1
    if op == OP_CMPXCHG:
        return operand if old == compare else old
    if op == OP_XCHG:
        return operand
    if op == OP_AND:
        return old & operand
    if op == OP_OR:
        return old | operand
    if op == OP_XOR:
        return old ^ operand

    if fmt in (FMT_R32F, FMT_RG16F, FMT_RGBA16F):
        layout = FP32 if fmt == FMT_R32F else FP16
        if op == OP_ADD:
            return fp_add(old, operand, layout)
        return fp_minmax(old, operand, layout, op == OP_MAX)

    signed = fmt in (FMT_R32SI, FMT_SNORM8)
    if op == OP_ADD:
        if fmt == FMT_UNORM8:
            return min(old + operand, 255)
        if fmt == FMT_SNORM8:
            total = to_signed(old, 8) + to_signed(operand, 8)
            return max(-127, min(127, total)) & mask
        return (old + operand) & mask
    if signed:
        old_value = to_signed(old, bits)
        operand_value = to_signed(operand, bits)
    else:
        old_value = old
        operand_value = operand
    if op == OP_MIN:
        return old if old_value <= operand_value else operand
    return old if old_value >= operand_value else operand


def op_legal(op, fmt):
    integer_format = fmt in (FMT_R64UI, FMT_R32UI, FMT_R32SI)
    return integer_format or op not in (OP_AND, OP_OR, OP_XOR)


def texel_is_32(fmt):
    return fmt not in (FMT_R64UI, FMT_RGBA16F)


def request_status(op, fmt, format_enable):
    if not (format_enable >> fmt) & 1:
        return STATUS_DISABLED
    if not op_legal(op, fmt):
        return STATUS_ILLEGAL
    return STATUS_OK


def word_op(op, fmt, half, old, operand, compare):
    """New value of one word for a legal request; half is its 2-bit half mask."""
    bits = CHANNEL_BITS[fmt]
    mask = (1 << bits) - 1
    result = 0
    for channel in range(64 // bits):
        shift = channel * bits
        value = channel_op(op, fmt, (old >> shift) & mask,
                           (operand >> shift) & mask, (compare >> shift) & mask)
        result |= (value & mask) << shift
    if texel_is_32(fmt):
        merged = 0
        for texel in range(2):
            source = result if (half >> texel) & 1 else old
            merged |= source & (0xFFFFFFFF << (32 * texel))
        result = merged
    return result


# initial L2 contents, shared with the testbench

def init_word(line, word):
    z = ((line << 4) | word) & MASK64
    z = (z + 0x9E3779B97F4A7C15) & MASK64
    z = ((z ^ (z >> 30)) * 0xBF58476D1CE4E5B9) & MASK64
    z = ((z ^ (z >> 27)) * 0x94D049BB133111EB) & MASK64
    return z ^ (z >> 31)


class Request:
    def __init__(self, addr, sector, op, fmt, word_mask, half_mask,
                 operand, compare):
        self.addr = addr & 0xFFFFFFFF
        self.sector = sector & 3
        self.op = op & 7
        self.fmt = fmt & 7
        self.word_mask = word_mask & 0xF
        self.half_mask = half_mask & 0xFF
        self.operand = list(operand)
        self.compare = list(compare)


class Response:
    def __init__(self, status, old, new):
        self.status = status
        self.old = old
        self.new = new


class AtuModel:
    """Line store as seen from the ports, executed in acceptance order."""

    def __init__(self):
        self.lines = {}
        self.format_enable = 0xFF

    def line(self, addr):
        if addr not in self.lines:
            self.lines[addr] = [init_word(addr, w) for w in range(WORDS_PER_LINE)]
        return self.lines[addr]

    def execute(self, request):
        status = request_status(request.op, request.fmt, self.format_enable)
        words = self.line(request.addr)
        old = [0, 0, 0, 0]
        new = [0, 0, 0, 0]
        for j in range(4):
            if not (request.word_mask >> j) & 1:
                continue
            index = 4 * request.sector + j
            old[j] = words[index]
            if status == STATUS_OK:
                half = (request.half_mask >> (2 * j)) & 3
                words[index] = word_op(request.op, request.fmt, half, old[j],
                                       request.operand[j], request.compare[j])
            new[j] = words[index]
        return Response(status, old, new)

    def image(self):
        return {addr: list(words) for addr, words in self.lines.items()}
